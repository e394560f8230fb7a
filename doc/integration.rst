Integration notes
=================

These notes are for the chip team that places ``mor_top`` as a hard block.
The ports, registers and behaviour are in the interface specification, and
the plan gives the floorplan and budgets behind them.

Block views
-----------

``make handoff`` builds both levels from the sources and collects the views
in ``build/handoff/``, one folder a set and level.

.. list-table::
   :header-rows: 1

   * - View
     - ``mor_top``
     - ``mor_sector``
   * - GDS
     - merged with the four partitions and the eight SRAMs
     - the partition alone
   * - LEF
     - abstract, pins on met3, supply pins on met5
     - abstract, pins on met3, supply pins on met4
   * - Liberty
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
     - the same corners
   * - netlist
     - routed, with the partitions as modules
     - routed
   * - SPEF
     - one per corner
     - one per corner
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``

The hand-off holds six sets of these views. Each set comes with its timing
reports (setup and hold by mode and corner) and the static IR reports of
its sign-off, and ``make handoff`` needs a run of ``make signoff`` before it
for the latter. The table gives what each set changes against the one
before it.

.. list-table::
   :header-rows: 1

   * - Set
     - Release
     - Against the set before
   * - ``frozen``
     - 1.0
     - The design as closed, with the rank of quality and pT.
   * - ``eco``
     - rank ECO
     - The partition carries the ECO's duplicate rule (rank by quality, hit
       layers and the lower phi). Its outline, pins, pin order, supply
       pins and port budgets are the frozen partition's, so its views
       replace the frozen ones with no change around the block. Inside
       ``mor_top`` only the partitions differ: the top's own cells and
       wires are the frozen layout's.
   * - ``rev2``
     - 2.0
     - A base-layer revision of both levels: spare clusters at both levels
       and rule 7 in the partition. Outlines, pins, pin order, supply pins
       and port budgets are unchanged; cells and wires change at both
       levels.
   * - ``rev21``
     - 2.1
     - The top's metal layers only (the zero-entry rule on spare gates).
       The partition is release 2.0's (``rev21/mor_sector.txt`` points to
       it), and the top's base layers, outline and pins are release 2.0's.
   * - ``rev3``
     - 3.0
     - Both levels laid out again from release 3.0's RTL, with clock gates
       for power. Outlines, pins, pin order and supply pins are release
       2.0's and 2.1's; every cell and wire inside may differ. The set also
       holds the sign-off's power table of each level and its breakdown by
       part.
   * - ``rev4``
     - 4.0
     - The top laid out again in a smaller outline, 1,956 by 2,055 um
       against 2,200 by 2,150 um, around release 3.0's partition
       (``rev4/mor_sector.txt`` points to it) and with release 3.0's
       function. Every pin keeps its edge and its place in the order, but
       the pins and the supply pins move (section on the release 4.0
       boundary). The set holds the top's power table and breakdown.

The SRAM has a typical-corner model only. Every timing figure through an
SRAM, in the views and in the reports, is an estimate carried at the slow
and fast corners with a 10% derate.

Release 4.0 boundary
--------------------

Release 4.0's top is 1,956 by 2,055 um (release 3.0: 2,200 by 2,150 um),
with its core from (5.52, 5.44) to (1950.20, 2048.16) um. Every pin keeps
its edge, its layer and its place in the order along the edge, and the
port budgets, the clocks and the modes are release 3.0's, so only the
positions below change. The figures are read from the final DEF of run
``mor_top_rev4``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Release 3.0 span (um)
     - Release 4.0 span (um)
   * - west
     - 1,077 link pins, ``sl3_data[255]`` southmost to ``sl0_data[0]``
       northmost
     - y 319.26 to 1,858.78
     - y 270.30 to 1,809.82
   * - east
     - 142 result pins, ``res_data[0]`` southmost to ``res_first``
       northmost, eight tracks apart (release 3.0: four)
     - y 882.98 to 1,266.50
     - y 644.30 to 1,411.34
   * - north
     - 85 register port pins, ``cfg_rdata[31]`` westmost to
       ``cfg_wdata[0]`` eastmost
     - x 34.34 to 733.38
     - x 30.26 to 729.30
   * - south
     - 28 clock, reset and test pins, ``scan_in[0]`` westmost to
       ``scan_en`` eastmost
     - x 45.22 to 802.74
     - x 40.46 to 780.98

The supply enters on met5 at the west and east ends of the top's met5
straps, at x 0 to 3.4 um and 1,952.6 to 1,956.0 um (release 3.0: to
2,200 um). The straps keep their pitch of 54.4 um and their offsets: VDD
at y 19.04 to 2,031.84 um (38 straps, release 3.0: 40), VSS at y 46.24 to
2,004.64 um (37 straps, release 3.0: 39), 1.6 um wide, each with a pin at
both ends. The chip's grid must meet these pins where release 3.0's stood
further out. The partitions inside are release 3.0's, so their views and
budgets do not change.

Placement and power
-------------------

Release 4.0's die is 1,956 by 2,055 um (releases 1.0 to 3.0: 2,200 by
2,150 um). The sector links enter on the west edge, the results leave on
the east edge near its middle, the register port is on the north edge,
and clock, reset and scan are on the south edge, all on met3.
The block routes on met1 to met5 and keeps its power on met4 and met5. Its
supply (VDD and VSS) is taken at the ends of the met5 straps on the west and
east edges, 54.4 um apart. The 3% static drop per rail is shared with the
chip: 1.0% inside each partition and 2.0% in the top's own grid, so the
chip's grid must deliver the supply at those strap ends within its own share
on top of the 3%.

Power
-----

The sign-off's power runs at tt on the testbench's ``workload`` run, a
stream of 320 crossings after a register-port setup of about 2,200 clk
cycles while paused. The top's figure holds, besides its own cells, the
eight SRAMs by their Liberty (3.02 mW each) and a fixed 3.0 mW for each
SRAM that the specification sets for the IR analysis and that the power
figure counts as well, and the four partitions by the partition's own run.

.. list-table:: Power on the workload at tt (mW)
   :header-rows: 1

   * - Release
     - Top's own cells
     - Partition, each
     - SRAMs by Liberty
     - SRAMs, fixed 3.0 mW each
     - Total
   * - 1.0, frozen
     - 13.85
     - 4.25
     - 24.17
     - 24.00
     - 79.03
   * - 1.0, rank ECO
     - 14.28
     - 4.61
     - 24.17
     - 24.00
     - 80.88
   * - 2.0
     - 14.43
     - 4.67
     - 24.17
     - 24.00
     - 81.27
   * - 2.1
     - 14.44
     - 4.67
     - 24.17
     - 24.00
     - 81.29
   * - 3.0
     - 9.38
     - 3.14
     - 24.17
     - 24.00
     - 70.10
   * - 4.0
     - 9.38
     - 3.14
     - 24.17
     - 24.00
     - 70.09

Release 3.0 puts nearly every register that loaded in every cycle behind
a clock gate, so most of its saving lies in the paused setup of the run.
Over the stream alone the top's own cells draw 29.40 mW (release 2.1:
32.11 mW) and a partition 10.97 mW (11.47 mW). The partition's link gates
close only while the link carries zero words, on empty slots and on idle
beats. A link that sends other words while it is not valid keeps them
open, and the partition then draws up to about 0.7 mW more than on the
workload. The SRAMs' energy per clock edge does not depend on the chip
select in their Liberty, so the SRAM figures do not change between
releases.

The workload's total is not the power in operation. About three quarters
of its 2,822 cycles are the paused setup, and its links are valid in 640.
Over the traffic alone, between the testbench's marks, the same runs give
(``signoff/*_traffic.toml``, ``make rev3-traffic-power`` and ``make
rev4-traffic-power``):

.. list-table:: Power over the traffic alone and on the whole workload at tt (mW)
   :header-rows: 1

   * - Release
     - Top's own cells
     - Partition, each
     - SRAMs as counted
     - Total over the traffic
     - Total on the workload
   * - 3.0
     - 29.40
     - 10.97
     - 48.19
     - 121.47
     - 70.10
   * - 4.0
     - 28.93
     - 10.97
     - 48.19
     - 121.00
     - 70.09

The SRAMs are counted as in the workload's figure, by their Liberty and
the fixed 3.0 mW each. Release 4.0's partition is release 3.0's, so its
figure is the same.

Release 3.0 changes nothing at the boundary: the outline, the ports, pin
shapes, pin order and supply pins are those of release 2.1, and so are the
port budgets. The clock insertion delay and the port timing of the views
differ, as for any new layout (``rev3`` views and reports).

Left to the chip
----------------

The block is delivered without metal fill. Its GDS holds filler and decap
cells in every free site, but no fill shapes on met1 to met5, and the
density rules of the sky130 DRC deck were not run on it. Density is a rule
over windows of the whole die, which the chip's own fill decides once every
block and the pad ring are in place, so fill and the density check are left
to the chip. The block has room for fill in the channels between the SRAMs
and over its own logic. The SRAMs and the partitions are black boxes in the
top's DRC.

The supply must be connected at the ends of the block's met5 straps on the
west and east edges (VDD and VSS alternate, 54.4 um apart). No other supply
pin is offered. Both resets and ``test_mode`` are the chip's to sequence as
given below, and every SRAM timing figure is an estimate from the
macro's typical-only model.

Clocks and resets
-----------------

``clk`` (80.16 MHz) and ``cfg_clk`` (20 MHz or slower, and free to stop
between accesses) are asynchronous to each other. Each set's Liberty view
carries the clock insertion delay of its own layout. In release 4.0 the mean
``clk`` arrival at the top's registers is 4.75 ns at ss on the extraction
that the views and the hand-off SPEF come from, and 4.90 ns on the
sign-off's extraction. Both resets are asserted asynchronously and
released inside the block. ``rst_n`` must stay low for at least 4 ``clk``
cycles and ``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles. ``test_mode``
may change only while ``rst_n`` is low, with two ``clk`` edges on each side
of the change.

Scan
----

Both clock ports carry the 25 MHz scan clock in the mode ``shift``. There are
eleven chains in the ``clk`` domain (``scan_in[10:0]`` to ``scan_out[10:0]``)
and one in the ``cfg_clk`` domain (``scan_in[11]`` to ``scan_out[11]``). Each
``clk`` chain runs through one or two of the partitions' chains and a band
of the top's own flip-flops. The order is written to ``scan_chains.txt``
beside the placed top. In test mode the SRAM chip selects are held inactive,
so shifting cannot write the pT tables.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``sl*``
     - ``clk``
     - inputs arrive 5.0 ns after the clock at its registers
   * - ``res_*``
     - ``clk``
     - outputs are needed 5.6 ns before the next edge
   * - ``cfg_*``
     - ``cfg_clk``
     - 25 ns in and out
   * - ``scan_*`` (chains 0 to 10)
     - ``clk``
     - as the links and results
   * - ``scan_*`` (chain 11)
     - ``cfg_clk``
     - as the register port

Budgets count from the mean clock arrival at the block's registers. Each
port is driven by a ``sky130_fd_sc_hd__buf_4`` and loaded with 10 fF in the
block's constraints.

In the hand-off SDC, every ``set_input_delay`` and ``set_output_delay``
names one register's clock pin with ``-reference_pin``. That register is
the one whose clock arrival lies nearest the mean arrival at the block's
registers at all three corners, with the SRAMs, the partitions and the
clock gates left out, and it is picked on the set's final layout with the
SPEF of the set. The header of each file gives the register, the mean and
the register's arrival at every corner. At one corner the register can sit
a few picoseconds from the mean (at most 5.3 ps, in the release 3.0
partition at typical). The budgets hold only with propagated clocks, which
each file sets. The files need nothing beyond the set's netlist, Liberty
and SPEF. Read alone in OpenSTA at each corner, they give the same port
slack as the block's own constraints, within 1 ps (``make handoff`` checks
this for every set).

SRAM timing margins
-------------------

The SRAM has a typical-corner Liberty model only (1.8 V, 25 C). At ss it is
timed beside the ss_100C_1v60 cells and at ff beside the ff_n40C_1v95 cells,
and the timer reads its tables at the model's own conditions with a scale
factor of 1, so its delays and checks are typical figures at both corners.
The constraints add 10% to the SRAM's own delays either way. Every figure
below is therefore an estimate.

The table gives each class of SRAM path on the worst path of that class over
all eight SRAMs and both ports. The model's value is the arc of the typical
model at that path's slew and load, and the limit is the value of the arc at
which that path has zero slack. Setup is at ss and hold at ff, in the
functional mode, from ``make sram-margins`` on the routed database of the
release 4.0 top with the parasitics that sign-off extracted for it and
release 3.0's partition views (run ``release_4_checks``).

.. list-table::
   :header-rows: 1

   * - Path class
     - Check
     - Model (ns)
     - Worst slack (ns)
     - Limit (ns)
   * - clock to ``dout0``, ``dout1`` (falling edge)
     - setup at ss
     - 0.386
     - +2.942
     - 3.061
   * - ``addr0``, ``addr1``
     - setup at ss
     - 0.103
     - +5.411
     - 5.514
   * - ``din0``
     - setup at ss
     - 0.103
     - +5.966
     - 6.069
   * - ``web0``
     - setup at ss
     - 0.103
     - +7.772
     - 7.875
   * - ``csb0``, ``csb1``
     - setup at ss
     - 0.103
     - +6.153
     - 6.256
   * - ``addr0``, ``addr1``
     - hold at ff
     - -0.056
     - +0.431
     - 0.375
   * - ``din0``
     - hold at ff
     - -0.056
     - +0.428
     - 0.372
   * - ``web0``
     - hold at ff
     - -0.056
     - +0.617
     - 0.561
   * - ``csb0``, ``csb1``
     - hold at ff
     - -0.056
     - +0.508
     - 0.452
   * - clock to ``dout0``, ``dout1`` (falling edge)
     - hold at ff
     - 0.371
     - +6.601
     - none

``wmask0`` is tied high on every SRAM and has no timing check. The read
limit is the longest clock to ``dout`` of the model, and it already counts
the 10% derate (0.424 ns as timed, 3.367 ns at the limit). A read launched
on the falling edge holds at the capture register for any clock to ``dout``.

To judge a real slow-corner model, we read its clock to ``dout`` at a clock
slew of 0.13 ns and a load of 6 fF, and its setup times at a clock slew of
0.19 ns, and compare them with the limits above (a fast-corner model's hold
times at a clock slew of 0.11 ns go against the hold limits, the smallest
being 0.372 ns). These clock slews lie beyond the 0.04 ns at which the
typical tables end, so the values must come from the new model's own tables.
If the new model is timed with the cells' 5% derate in place of the 10%, the
read limit becomes (0.424 + 2.942) / 1.05 = 3.206 ns.

Changes in metal
----------------

Release 2.0 gives both levels spare clusters placed by reach, so that a
later change can be made in metal. Each new cluster holds a ``conb_1`` tie
cell and one ``and2_2``, ``or2_2``, ``nand2_2``, ``nor2_2``, ``inv_2``,
``buf_4`` and ``mux2_2`` with their inputs on its ``LO`` output, and some
hold an ``sdfxtp_1`` on a last-level net of a free-running clock. Every
flip-flop of both levels has at least two clusters with a free AND, OR,
inverter and ``buf_4`` within the distance at which its own cell still
meets the 0.75 ns transition limit at ss with its present load (the plan,
section on release 2.0, gives the rule and ``make spare-reach`` measures
it).

.. list-table:: Spares of release 2.0
   :header-rows: 1

   * - Level
     - Clusters (new)
     - Spare flip-flops on the clock tree
     - Older spares
   * - Partition
     - 111 (``spare2_0`` to ``spare2_107``, ``spare3_0`` to ``spare3_2``)
     - 11 on ``clk`` (most of its registers sit behind clock gates)
     - the 12 clusters of release 1.0 (``spare_N``), without ``buf_4``
   * - Top
     - 264 (``spare2_0`` to ``spare2_263``)
     - 33 on ``clk``, 2 on ``cfg_clk`` beside the register port
     - none

The inventory of every cluster, with its place, free cells, spare
flip-flop clock and the flip-flops that have it within reach, is generated
for the newest release, release 3.0's partition and release 4.0's top,
into ``doc/spare_inventory.rst`` (``make spare-inventory``), which names
the databases that it reads. A change should take its gates from a cluster
that the inventory lists within reach of every register that it reads, and
should check the new nets' transition at ss before routing. Spare
flip-flops have no reset and stand outside the scan chains.

The reach rule bounds transition, not setup. With every register output
net loaded to its limit, six partition registers would miss setup at ss
in flat timing: ``link_data[64]``, ``[65]``, ``[80]``, ``[141]``,
``[150]`` and ``c1_words[225]`` (worst -0.211 ns on the flow's
extraction). A tap on one of them should stay within the shorter reach that
``make spare-survey`` lists for it (``setup_reach_um``); every flip-flop
keeps two clusters within that reach. The same run measures the cover at
the pins, under the review's stricter cluster readings and for the
capacity of register groups (run ``spare_survey``).

Release 1.1 (a survivor whose station pattern is 0000 gives no result)
could not be made in metal on release 1.0, because the partition's 12
clusters were too far from the 40 registers that it reads (run
``mor_sector_eco2``). Release 2.0 carries it in the base layers, and the
same change was wired from the release 2.0 spares in metal as a check of
the plan (run ``mor_sector_rev2_metal``).

The mask list of a metal change comes from a layer-by-layer XOR of the two
GDS files of a level (``make mask-list``, ``scripts/gds_layers_diff.py``),
which fails when any base layer (diffusion, tap, wells, implants, poly,
licon1 or li1) differs. For a base-layer revision it lists every changed
layer and fails only when no base layer changed.

Release 2.0 against the rank ECO of release 1.0 (``make rev2-mask-list``,
run ``mor_rev2``) changes these masks:

.. list-table::
   :header-rows: 1

   * - Level
     - Base layers
     - Metal and via layers
   * - Partition
     - diff, poly, licon1, li1, psdm, npc (and the nwell, pwell, poly and
       li1 pin and short shapes of the new cells)
     - mcon, met1 to met4, via to via3
   * - Top, with the partitions
     - the same as the partition
     - mcon, met1 to met5, via to via4

The nwell, tap, nsdm and hvtp drawings show no difference at either
level. The first, unreleased wiring of release 1.1 changed
mcon, met1 to met4 and via to via3 only (run ``mor_sector_eco2``). On the
top, the comparison takes about six minutes.

Release 2.1 against release 2.0 (``make rev21-mask-list``, run
``mor_top_rev21``) changes these masks at the top: mcon, met1 to met5 and
via to via4. No base layer differs, and the partition, its views and its
GDS are release 2.0's, so its masks do not change.

Spares after release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 wires 113 gates of 41 top clusters (24 ``or2_2``, 33
``mux2_2``, 14 ``nor2_2``, 6 ``nand2_2``, 10 ``and2_2``, 14 ``inv_2`` and
12 ``buf_4``), all in the east strip beside the sort and the result
registers. No spare flip-flop and no partition spare is used.

In the east strip (x 1,850 to 2,200 um, y 850 to 1,750 um), 41 of the 72
clusters still qualify under the reach rule, against 72 in release 2.0,
and these gates are left free there:

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 2.0
     - Release 2.1
   * - ``and2_2``
     - 72
     - 64
   * - ``nand2_2``
     - 71
     - 65
   * - ``or2_2``
     - 70
     - 47
   * - ``nor2_2``
     - 69
     - 55
   * - ``mux2_2``
     - 72
     - 41
   * - ``inv_2``
     - 72
     - 60
   * - ``buf_4``
     - 72
     - 60

By count, that is about one more change of this size. By reach it is not:
the rule no longer holds for 209 of the top's 4,245 flip-flops, all in the
sort (105 of 208 ``pair_list``, 65 of 112 ``final_list``, 20
``payload_late``, 11 ``sector_list`` and 8 ``beat0``, ``beat1`` and
``payload_early`` bits), because release 2.1 loads the rank registers with
its taps and takes the clusters beside them. Every ``res_data`` register
keeps two qualifying clusters in reach. A second change that reads the
rank registers would need the next base-layer revision to put clusters back
beside ``u_sort``.

Spares after release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 takes new spares by release 2.0's reach rule on its new
layouts, so every spare gate is free again: 104 clusters and 24 load
splits in the partition, 283 clusters and one load split in the top, and
every flip-flop of both levels has two qualifying clusters within reach
(``make rev3-spare-reach``). The east strip beside the sort and the result
registers holds 80 clusters, each with a free ``and2_2``, ``nand2_2``,
``or2_2``, ``nor2_2``, ``mux2_2``, ``inv_2`` and ``buf_4``. A change of
release 2.1's size there would leave 39 clusters untouched and at least 47
gates of each kind free (``mux2_2``, of which release 2.1 took 33). Only 2
of the partition's 52 and 3 of the top's 142 planned spare flip-flops found
a free-running clock leaf within 15 um, because nearly every register now
sits behind a clock gate. The others were left out. Spare flip-flops still
have no reset and stand outside the scan chains.

Spares after release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~

Release 4.0's top takes new spares by the same rule on its new layout:
234 clusters and two load splits, every gate free, and every flip-flop of
the top has two qualifying clusters within reach (``make
rev4-spare-reach``). The partition's spares are release 3.0's. The east
strip, now 166 um wide over the whole SRAM column, holds 139 of the
clusters. A change of release 2.1's size (113 gates in 41 clusters) would
leave 98 of them untouched. Of the top's 117 planned spare flip-flops, 5
found a free-running clock leaf within 15 um and the others were left
out.
