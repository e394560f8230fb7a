Release 2.0: spares by reach and rule 7 in the base layers
==========================================================

Release 2.0 revises the routed rank-ECO databases of both levels. Step 1
adds spare clusters planned by reach to each level with every existing
cell locked. Step 2 makes rule 7 of release 1.1 in the partition by the
rank ECO's steps, step 3 tops the partition's spares up where rule 7 left
registers short of reach, and the top takes the new partition views and
GDS. The figures below come from the working build at commit 34e4521 with
eight threads for every layout step, the sign-off runs
``mor_sector_rev2_signoff_1`` and ``mor_top_rev2_signoff_1`` (``--record``)
and the own checks on the same databases.

Steps and what they did
-----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Partition
     - Top
   * - Plan (``flow/mor_rev2/plan.py``)
     - 108 clusters, 30 load splits, 2,303 flip-flops
     - 264 clusters, no split, 4,210 flip-flops
   * - 1, spares
     - 904 cells: 108 ties, 756 gates, 10 spare flip-flops on ``clk`` of
       54 planned, 30 ``buf_4`` splits; 178 nets routed, 0 violations
       after the router's third pass, 0 antenna violations
     - 2,147 cells: 264 ties, 1,848 gates, 35 spare flip-flops (33 on
       ``clk``, 2 on ``cfg_clk``) of 132 planned; 299 nets routed, 0
       violations, 0 antenna violations
   * - 2, rule 7
     - 112 lane registers differ (``out_valid``, ``out_index``,
       ``out_info``), 138 gates added and 142 removed, one release 1.0
       spare used; repair on global routes added 17 and resized 9, repair
       on extracted wires resized 1
     - timing at the new views: 0 setup and 0 hold endpoints fail
   * - 3, top-up
     - 8 splits (seven ``c6_pattern`` bits, ``c6_survive[0]``) and 3
       clusters (``spare3_N``), 33 cells
     - not needed

The partition's cells added come to 1,092 against the plan's bound of
1,400 (sign-off ``cells_added``), with 142 removed by rule 7, none moved
and none resized among the start cells.

Attempts that did not stand
---------------------------

- Spare flip-flops first joined any net that clocks a flip-flop. Nets
  ahead of the clock gates count as such, so some spares were clocked
  0.3 ns ahead of every register, and long stubs (up to 127 um) widened
  the partition's insertion spread at ff from 0.064 to 0.678 ns. Only
  last-level nets whose every load is a flip-flop's clock pin count now.
- With a stub of up to 30 um, the sign-off's clock check failed at tt::

      fail slew/func/tt_025C_1v80: 205.48 ps (at most 150), spare2_0_flop/CLK; 3 of 2327 pins over

  A stub of 15 um and one spare per net keep the partition's worst clock
  pin at its release 1.0 value (0.133 ns at tt, ``c1_words[0]``).
- Load splits first moved the farther half of a register's loads to a
  ``buf_2`` at their centre. That left some registers with their long wire
  (``c1_words[188]`` kept 12 um of reach) and put a ``buf_2`` on the rank
  path, which took 0.136 ns of setup at ss by the flow's extraction. A
  ``buf_4`` beside the register with every load gives about 150 um of
  reach and still cost 0.057 ns on that path. With clusters allowed 10 um
  apart instead of 15 um, the rank path's ``link_data[155]`` needs no
  split.
- On the step 2 database ``make spare-reach`` failed for the partition:

      FAIL  mor_sector: 8 of 2313 flip-flops out of reach

  The rule 7 cones load the ``c6_pattern`` and ``c6_survive`` registers
  that they read (``c6_pattern[18]`` fell to -5.8 um of reach), which the
  review had predicted (R20-1). Step 3 makes the plan again on that
  database, with the clusters in place counted.

Reach
-----

``make spare-reach-before`` on the rank ECO databases, and ``make
spare-reach`` on release 2.0::

    FAIL  mor_sector: 2303 of 2303 flip-flops out of reach
    FAIL  mor_top: 4210 of 4210 flip-flops out of reach

    mor_sector: 2314 flip-flops, 123 spare clusters, 111 qualifying
    pass  mor_sector: every flip-flop has two qualifying clusters within reach
    mor_top: 4269 flip-flops, 264 spare clusters, 264 qualifying
    pass  mor_top: every flip-flop has two qualifying clusters within reach

Release 1.0's partition clusters hold no ``buf_4``, so none qualifies.
Without the buffer, 1,204 of its 2,303 flip-flops were out of reach.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Rank ECO (release 1.0)
     - Release 2.0
   * - Partition setup at ss, sign-off (ns)
     - +0.525
     - +0.535
   * - Partition hold at ff, sign-off (ns)
     - +0.080
     - +0.079
   * - Partition setup at ss, flow's extraction (ns)
     - +0.253
     - +0.255
   * - Partition hold at ff, flow's extraction (ns)
     - +0.074
     - +0.073
   * - Top setup at ss, sign-off (ns)
     - +1.282
     - +1.281
   * - Top hold at ff, sign-off (ns)
     - +0.095
     - +0.095
   * - Flat setup at ss, func (ns)
     - +0.254
     - +0.256
   * - Flat hold at ff, func (ns)
     - +0.078
     - +0.078

The partition's hold at ff lost 1.2 ps by the sign-off and 1 ps by the
flow's extraction. By the flow's reports the worst hold path moved from
``in_data[251]`` to ``link_data[251]`` to ``in_data[255]`` to
``link_data[255]``, both input port paths under the link budget, so the
loss sits in the clock arrival at the west link registers. It was not
traced further. It stands because hold is met at both levels and flat
timing across both levels is unchanged.

The top's setup at ss lost 1.5 ps by the sign-off (+1.2805 against
+1.2820 ns) on the same sort path, ``u_sort.beat0[15][21]`` to
``u_sort.sector_list[3][16]``. The top's own cells and their routes did not
change there, but 299 nets around the new clusters were routed again in
step 1, which moves the coupling of their neighbours. It stands because the
path keeps more than 1.2 ns. The top's hold at ff gained 0.4 ps.

Own checks
----------

Scan shift passes through every chain of both levels (4 partition chains
of 572 or 573 flip-flops, 12 top chains, the split buffers in the chains'
paths), the four-state run passes, and flat timing passes in both modes at
ss and ff.

Not run here
------------

The what-if of release 1.1 on the step 1 database has its own record
(``mor_sector_rev2_metal``). Metal fill and density are not run, as for
release 1.0.
