mor_sector: first placement at full size
========================================

This run fixed the partition's outline and showed which pipeline stage is
deepest. It ran ``make sector-synth sector-place sector-timing sector-equiv
floorplan-check`` on the sector RTL of commit 6aafe13 at ``SLOTS = 8``, with
8 threads. Timing is at ss_100C_1v60 with ideal clocks, 5% derates and
0.375 ns setup uncertainty, on wires estimated from placement. Nothing was
routed and no clock tree was built.

Outline
-------

Synthesis gave 9,052 cells, 2,291 of them flops. With every flop counted
as its scan twin the cells cover 117,996 um2, so the core was sized for 48%
at 2:1 (696.44 x 350.88 um, 129 rows) and the die is 707.48 x 361.76 um.
At eight slots, the most that the lookup serves, the partition is well
under the estimate of 14,000 cells.

.. image:: mor_sector_place.png
   :width: 600

Timing by stage
---------------

No endpoint fails. The deepest stage is cycle 3, which multiplies each
count by DUP_FRACTION and compares it with 16 times the shared count:

::

   fraction[1]$_DFF_P_/Q        0.736
   _13903_/SUM (fa_2)           2.912    F times count, three adder cells
   _13914_/SUM (fa_2)           4.683
   _14342_ .. _14346_ (maj3_1)  9.929    compare, a ripple of five maj3
   c3_duplicate[5]$_DFF_P_/D   10.833    required 11.625, slack 0.792

.. list-table:: Worst slack into each stage's registers
   :header-rows: 1

   * - Cycle
     - Registers
     - Work
     - Slack (ns)
   * - 3
     - ``c3_duplicate``
     - F times count, duplicate compare
     - 0.792
   * - 2
     - ``c2_shared``
     - 28 pair intersections and their counts
     - 1.139
   * - 1, 2
     - ``c1_count``, ``c2_count``
     - 40-bit hit count of each slot
     - 1.670

Paths from ``scan_en`` (7.0 ns outside, then its buffer tree) end at
1.4 ns of slack and more. Hold is met by 0.265 ns before any tree.

Transition limit
----------------

The top needs a design transition limit for the SRAM pins, and the
partition takes the same 0.75 ns so that flat timing sees one value. The
placement was run again without it, on the same netlist:

.. list-table::
   :header-rows: 1

   * - 
     - Without the limit
     - With 0.75 ns
   * - Area added by repair in global placement
     - 2.2%
     - 8.5%
   * - Utilization after detailed placement (taps, port buffers, spares)
     - 52.1%
     - 55.2%
   * - Data pins over 0.75 ns at ss
     - 1,197
     - 0
   * - Worst setup slack
     - 0.871 ns
     - 0.792 ns

Routability
-----------

``make sector-route-probe`` routed the placed partition globally on met1 to
met4 with the platform's 0.2 adjustment. The routes use 47% of the tracks
and leave 7 tracks of overflow on 6 gcell edges, all within the real
capacity:

::

   met1   44.06%    met2   48.05%    met3   61.24%    met4   32.65%
   Tightest area (69.0, 138.0) (96.6, 165.6) um: 105% of what detailed
   routing can fill; 2.1% of the die is above 100%.

The tightest area lies behind the middle of the west edge, where the
control inputs and the clock enter. Worst setup slack on the routes'
estimate is 0.713 ns.

Other results
-------------

The four scan chains hold 572, 573, 573 and 573 flops and the floorplan
check passed. The placed netlist was proved equivalent to the RTL register
by register with ``scan_en`` held at 0.

The supply check, added to the floorplan check after this run, found the
108 spare cells without VPWR and VGND, because they are made after the
grid's global connection. The hook now connects them, and the repeated
placement gave a worst slack of 0.794 ns.

The clock tree, detailed routing, hold at the fast corner and IR drop were
not looked at in this run.
