Integration notes
=================

These notes are for the chip team that places ``mor_top`` as a hard block.
The ports, registers and behaviour are in the interface specification, and
the plan gives the floorplan and budgets behind them.

Block views
-----------

``make handoff`` builds both levels from the sources and collects the views
in ``build/handoff/``, one folder a level, before the ECO (``frozen``) and
after it (``eco``).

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

The hand-off holds two sets of these views. ``frozen`` is the design as
closed, with the rank of quality and pT. ``eco`` carries the duplicate rule
of the ECO (rank by quality, hit layers and the lower phi) in all four
partitions. The two sets have the same outlines, pins, pin order, supply
pins and port timing budgets, so the ECO views replace the frozen ones
without any change around the block. Inside ``mor_top`` only the partitions
differ: the top's own cells and wires are those of the frozen layout. Each
set comes with its timing reports (setup and hold by mode and corner) and
the static IR reports of its sign-off, and ``make handoff`` needs a run of
``make signoff`` before it for the latter.

The SRAM has a typical-corner model only. Every timing figure through an
SRAM, in the views and in the reports, is an estimate carried at the slow
and fast corners with a 10% derate.

Placement and power
-------------------

The die is 2,200 by 2,150 um. The sector links enter on the west edge, the
results leave on the east edge near its middle, the register port is on the
north edge, and clock, reset and scan are on the south edge, all on met3.
The block routes on met1 to met5 and keeps its power on met4 and met5. Its
supply (VDD and VSS) is taken at the ends of the met5 straps on the west and
east edges, 54.4 um apart. The 3% static drop per rail is shared with the
chip: 1.0% inside each partition and 2.0% in the top's own grid, so the
chip's grid must deliver the supply at those strap ends within its own share
on top of the 3%.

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

``clk`` (80.16 MHz) and ``cfg_clk`` (20 MHz) are asynchronous to each other.
The block's clock tree has about 4.2 ns of insertion delay at ss, which the
Liberty view carries. Both resets are asserted asynchronously and released
inside the block. ``rst_n`` must stay low for at least 4 ``clk`` cycles and
``cfg_rst_n`` for at least 4 ``cfg_clk`` cycles. ``test_mode`` may change only
while ``rst_n`` is low, with two ``clk`` edges on each side of the change.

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
