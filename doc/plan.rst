Implementation plan
===================

The muon overlap resolver is the second-stage trigger block that cleans up
muon candidates before the global trigger sees them. Each of four sector
links delivers up to eight candidates per bunch crossing. The block removes
candidates that are the same muon seen twice (they share tube hits), gives
the shared hits to the better candidate, looks up each survivor's pT in a
per-sector table and sends the eight highest-pT muons of all 32 downstream.
It runs on sky130 with the sky130_fd_sc_hd cells and eight
sky130_sram_1kbyte_1rw1r_8x1024_8 macros, at 80.16 MHz (12.475 ns), two core
cycles per crossing, with a fixed latency of 16 cycles.

The ports, registers and exact rules are in the interface specification
(doc/interface.rst). This page covers how the block is built: hierarchy,
pipeline, clocks, floorplan, power and the budgets behind them.

Hierarchy
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Contents
     - Estimate
   * - partition
     - ``mor_sector``
     - one sector: input registers and framing, hit counts and station cut,
       pair array, rank and duplicate test, survivor chain, reassignment,
       station patterns and table index
     - 9,052 cells after synthesis (first estimate 14,000), placed four
       times
   * - top
     - ``mor_top``
     - link buffers, framing copy, pT lookup with eight SRAMs, 32-to-8 sort,
       result port, register port, pause control, reset synchronizers
     - 14,656 cells after synthesis, SRAMs included (estimate 14,000)

The partition is hardened once and placed four times (``u_sector0`` to
``u_sector3``, sector 0 northmost). The size parameter ``SLOTS`` is 8, which
is also its ceiling: a sector's two dual-port SRAMs give exactly eight
lookups per two-cycle crossing. At eight slots the partition is well under
its first estimate of 14,000 cells, so the estimate was corrected and not the
design.

Pipeline
--------

Cycle 0 is the cycle in which beat 0 of a crossing is on the link ports. Every
path is single-cycle. Registers that hold a whole crossing load every second
cycle through a clock gate.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Level
     - Work
   * - 0
     - partition
     - beat 0 into the input registers (the links cross the top through
       buffers only)
   * - 1
     - partition
     - beat 1 registered; framing from the registered strobe; hit counts and
       station cut of beat 0
   * - 2
     - partition
     - 28 intersections and shared counts, 28 rank bits, counts and station
       cut of beat 1
   * - 3
     - partition
     - F times each count, 28 duplicate bits
   * - 4, 5
     - partition
     - survivor chain
   * - 6
     - partition
     - reassignment
   * - 7
     - partition
     - station patterns and table index; output beat 0 registered
   * - 8
     - top
     - beat 0 from the partition pins through the address multiplexers into
       the SRAMs' input registers
   * - 9
     - top
     - half-cycle SRAM read of beat 0, captured beside the SRAM; beat 1
       addressed
   * - 10
     - top
     - beat 1 captured
   * - 11
     - top
     - all 32 candidates gathered in the east strip
   * - 12 to 14
     - top
     - sort of each sector's list, then two merges
   * - 15, 16
     - top
     - ranks 0 to 3, then ranks 4 to 7, picked into the output register
   * - 16, 17
     - ports
     - ranks 0 to 3, then ranks 4 to 7

The station cut is made on the raw hits in cycles 1 and 2, before duplicate
removal, so a candidate that is cut never removes another. F times each
count sits in cycle 3 and not after the 40-input popcount in cycle 2, because
the two together are longer than the usable cycle at the slow corner.

The gather has a cycle of its own (cycle 11). Sorting straight from the
capture registers beside the SRAMs left only 0.02 to 0.09 ns at placement,
because those registers sit up to 1,000 um from the sort. Only keys and
candidate numbers move through the sort, and the payloads are picked by
number on the way into the output register.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 12.475 ns
     - links, partitions, SRAMs, sort, results, register file
   * - ``cfg_clk``
     - 50 ns
     - register port handshake, asynchronous to ``clk``

In the mode ``shift`` both clock ports carry the 25 MHz scan clock (40 ns) in
phase, and chains never mix the domains. Constraints are written for the
modes ``func`` and ``shift`` at both levels.

The core reset is asserted asynchronously and released through a two-stage
synchronizer. One more plain flip-flop gives a copy that is asserted and
released on ``clk`` edges. That copy is the partitions' reset, which they
use synchronously, and it forces the SRAM chip selects inactive and resets
the table-access registers. The SRAM inputs therefore come only from
registers without asynchronous reset, so a reset near a clock edge cannot
give the two copies of a table different writes.

The register port crosses between the clocks with a four-phase handshake.
The ``cfg_clk`` side holds the request in registers without reset and raises
a request level. The core synchronizes it, performs the access, loads a held
read-data register and raises a done level, which returns through a
synchronizer. ``cfg_ack`` and ``cfg_rdata`` leave from ``cfg_clk`` flops, so
the port's 25 ns budgets are ``cfg_clk`` paths. The ``cfg_clk`` side is reset
by ``cfg_rst_n`` and by the core reset, so a core reset mid-access makes the
port take the held request again and acknowledge it once. Each crossing is
bounded by a maximum delay of one ``clk`` period.

Timing budgets
--------------

The usable cycle at ss (ss_100C_1v60) is the period less the 0.375 ns setup
uncertainty and the 5% late derate on the data path, with about 0.2 ns left
for the clock's own derated spread: 12.475 - 0.375 = 12.10 ns, and
12.10 / 1.05 = 11.5 ns, so about 11.3 ns for logic and wire.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - link input at the top
     - 5.0 ns outside, about 1 ns through the top's buffers and the
       ``sl_first`` fan-out to five destinations, so the partition pins see
       the links by 6.5 ns; the partition is constrained with 7.0 ns outside
   * - partition outputs
     - leave from registers; 6.0 ns outside, which the top's cycle 8 to the
       SRAM pins must meet
   * - SRAM read
     - data 0.43 ns after the falling edge (0.392 ns typical at 6.9 fF plus
       the 10% derate for a typical-only view; 0.56 ns at the 27.6 fF ``dout``
       limit), so about 5.0 ns from the falling edge to the capture register;
       an estimate, because the SRAM has only a typical-corner model
   * - results
     - 5.6 ns outside; output registers at the east edge
   * - register port
     - 25 ns in and out against ``cfg_clk``
   * - ECO margin
     - the new rank path (layer count, then a 15-bit compare, about 9 ns)
       must fit cycle 2 beside the shared counts, derived in the ECO section

SRAM pins
~~~~~~~~~

The macro's Liberty puts a 0.04 ns transition limit on its address and mask
pins that no cell meets at ss (``buf_8`` gives 0.045 ns rising into 7 fF).
The flow reads a run-time copy of the view without that limit, the SDC sets
its own limit on those pins, a strong buffer drives each one, and the
sign-off configuration lists the 168 pins with this reason. A ``dout`` pin
may drive at most 27.6 fF, so each capture register sits within about
100 um of its pin.

Floorplan
---------

The floorplan follows the data flow from west to east. The outlines below
come from the first synthesis at full size (runs ``mor_sector_place`` and
``mor_top_place``); the plan's first estimate was a partition of 820 by
410 um.

Partition
~~~~~~~~~

The partition is a rectangle of about 2:1, wide west to east, with inputs on
the west edge and outputs on the east edge, on met3. It routes on met1 to
met4. Synthesis gives 117,996 um2 of cells with every flip-flop counted as
its scan twin, so 48% starting utilization needs 245,800 um2 of core. At 2:1
that is a core of 696.44 by 350.88 um (129 rows of 2.72 um). The die adds
5.52 um (twelve sites) west and east for the pins and 5.44 um (two rows)
north and south for the ends of the straps: 707.48 by 361.76 um. The outline
is fixed from here on, because the top places four copies and the ECO keeps
it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Pitch
   * - west
     - ``clk``, ``rst_n``, ``in_first``, ``in_valid``, ``in_crossing[11:0]``,
       ``in_data[255:0]``, ``in_enable``, ``thr_fraction[4:0]``,
       ``thr_min_stations[2:0]``, ``scan_en``, ``scan_in[3:0]``: 286
     - 350.88 um / 286 = 1.23 um, almost two met3 tracks (0.68 um)
   * - east
     - ``out_first``, ``out_valid[3:0]``, ``out_index[39:0]``,
       ``out_info[67:0]``, ``out_crossing[11:0]``, ``out_link_valid``,
       ``scan_out[3:0]``: 130
     - 350.88 um / 130 = 2.7 um

Top
~~~

The top's die is 2,200 by 2,150 um, and its core runs from (5.52, 5.44) to
(2194.20, 2143.36) um, two sites and two rows in from the die edge. The
height follows from the SRAM column: four rows of 446.46 um at pitches of
517.5, 558.9 and 517.5 um, with 57 um north and 51 um south of the column
(die edge included) for the register port and the clock, reset and scan
entry, make 2,150 um.
The width is the 25 um link strip, the 707.48 um partitions, the 100 um gap,
two SRAMs with their 70 um channel (980.6 um), the 40 um corridor and the
sort region of about 335 um, which is 34% full at placement, so the die could
shrink by about 60 um if the partition stays at its present outline.

- The four partitions are stacked north to south in sector order, 25 um from
  the west edge, with plain channels of 29.92 um between them:
  4 x 361.76 + 3 x 29.92 = 1,537 um. The strip to their west holds the link
  input buffers.
- East of them the eight SRAMs (455.3 by 446.46 um each) stand in four rows
  of two, unrotated (R0 or MX), one row per sector beside its partition,
  copy A west and copy B east. A 100 um gap separates the partitions from
  copy A and a 70 um channel the two columns. The rows stand 517.5, 558.9
  and 517.5 um apart (channels of 71.04, 112.44 and 71.04 um), with each top
  edge 0.8 um above a multiple of 6.9 um, where the router reaches the pins.
  The middle channel is the widest because the lookups of sectors 1 and 2
  both have their data pins in it, so it carries twice the lanes of the
  others. At 98.64 um it left 34 to 61 tracks of overflow in global
  routing (run ``mor_top_route_2``).
  These channels hold the address multiplexers and the capture registers
  beside the pins they serve. The first estimate of 45 and 55 um channels
  overflowed global routing by 24,305 tracks (run ``mor_top_place``).
- The gather, sort and result registers, with their logic, are held in a
  region east of copy B beside the two middle SRAM rows, behind a 40 um
  corridor that copy B's east address pins need. The results leave on the
  east edge near its middle.
- The register port sits in the strip north of the partitions, under the
  north pins. Clock, reset and scan enter at the south.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - ``sl_first``; ``sl{k}_data``, ``sl{k}_valid``, ``sl{k}_crossing`` for
       k = 0 to 3, sector 0 northmost
     - 1,077, about 2.0 um apart
   * - east
     - ``res_data[127:0]``, ``res_valid``, ``res_first``,
       ``res_crossing[11:0]``
     - 142
   * - north
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr[15:0]``,
       ``cfg_wdata[31:0]``, ``cfg_ack``, ``cfg_rdata[31:0]``
     - 85
   * - south
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[11:0]``,
       ``scan_out[11:0]``
     - 28

All top pins are on met3. The top routes on met1 to met5.

Power
-----

The partition has met1 rails and met4 straps, and its met4 straps are its
supply pins. The top adds met4 straps over its own logic and met5 straps
across everything, which join the partitions' met4 pins and the SRAMs' met4
rings (``vccd1``, ``vssd1``) with via4. The supply enters at the ends of the
met5 straps on the west and east edges. The 3% static drop per rail is
shared: 1.0% inside the partition and 2.0% at the top, because the drops of
the two levels add. Each SRAM counts 3 mW in the IR analysis.

Scan and clock gating
---------------------

Every flip-flop is a scan flip-flop except the first stage of each
synchronizer. The partition has four chains, stitched by location after
global placement. The top joins them with its own segments into chains of
at most about 1,300 flip-flops in the ``clk`` domain, plus one chain in the
``cfg_clk`` domain. The partitions hold 4 x 2,291 flip-flops and the top
about 4,140 of its own in the ``clk`` domain, so 13,300 flip-flops need at
least eleven chains (1,210 each): five run through two partition chains and
a short band of the top's flip-flops, six through one partition chain and a
longer band. Eight chains, the first estimate, would hold 1,663 each. This
takes the south edge from 22 to 28 pins. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells behind a wrapper, with ``scan_en`` on SCE.
In test mode the SRAM chip selects are held inactive, so shifting cannot
write the tables.

ECO provisions
--------------

About 1% of the partition's cells are spare gates, multiplexers and
flip-flops, in 12 clusters spread over the core after global placement, with
tied inputs. Each cluster holds one ``nand2``, ``nor2``, ``and2``, ``or2``,
``inv``, ``xor2``, ``a21oi``, ``mux2`` and a scan flip-flop on the core
clock.

ECO: rank by hit layers
-----------------------

After closure the duplicate rule changes inside the partition. Rank becomes
quality, then hit layers, then the lower phi, then the lower slot (rule 4 of
the interface specification, after the ECO). A layer counts when any of its
five tubes is hit in the candidate's received bitmap, so the count runs from
0 to 8. The transverse momentum no longer ranks candidates inside a sector.
The top's sort still orders results by the table's pT.

Where the change sits
~~~~~~~~~~~~~~~~~~~~~

Rank is formed in one place, ``mor_rank``, inside the pair array of cycle 2,
and the survivor chain (cycles 4 and 5) and reassignment (cycle 6) only read
the 28 registered rank bits. The ECO changes ``mor_rank`` and the pair array
that feeds it, and adds one small module for the layer count of a candidate.
The eight layer counts are formed in cycle 2 from the same words as the pair
terms (slots 0 to 3 from the cycle 1 registers, slots 4 to 7 from the link
registers), and each feeds the seven comparators of its slot. The counts are
not registered. The rank bits stay in the 28 registers ``c2_outranks`` that
hold them now, so no register is added or removed, the clock tree keeps its
sinks, and latency (16 cycles) and throughput (one crossing every two
cycles) are unchanged.

A comparator becomes ``a_outranks_b = {quality(a), layers(a), ~phi(a)} >=
{quality(b), layers(b), ~phi(b)}`` for a pair with a on the lower slot. The
``>=`` gives a full tie to the lower slot, as before. The comparison grows
from 10 to 15 bits.

Rank path at ss
~~~~~~~~~~~~~~~

The usable cycle is about 11.3 ns (see the budgets above), and the scan
flip-flop's setup takes about 0.4 ns of it, so 10.9 ns are left. The new
path runs from a word register through the layer OR, the count and the
compare into ``c2_outranks``:

.. list-table::
   :header-rows: 1

   * - Step
     - ss estimate
   * - clock to output of the word register, with the load of the hit nets
       (seven intersections, the count, the station cut and the new OR)
     - 1.1 ns
   * - OR of five tubes (two levels)
     - 0.7 to 1.0 ns
   * - 8-input count (two full-adder levels, then two half adders)
     - 3.4 to 3.6 ns
   * - fan-out of the count to seven comparators
     - 0.6 ns
   * - 15-bit compare (four levels)
     - 2.4 ns
   * - wire between the slot's words and the comparators
     - 0.5 ns
   * - total
     - 8.7 to 9.2 ns

This would leave 1.7 to 2.2 ns at ss. The ECO database shows less: the
synthesis with the frozen settings builds the compare as a chain of
``o221ai`` gates after three full-adder levels, and the worst rank path
takes about 11 ns, so the partition's worst setup slack at ss fell from
+0.80 to +0.25 ns by the flow's own extraction (run ``mor_sector_eco``). A trial synthesis of the eight counts and 28
comparators alone, between registers, met the clock with 1.5 ns to spare
before any wire, built for area. The quality and phi terms of the compare
settle early, so the layer bits are the last to arrive. The new ORs load
the 320 hit nets that also start the 40-bit shared counts of cycle 2, so
both path groups are timed again on the ECO database.

Cells
~~~~~

The trial synthesis gave about 800 gates for the new counts and comparators,
against about 360 for the 28 comparators of quality and pT that they
replace. The patched partition synthesized with the frozen settings has
917 gates in the 28 new cones. With 30% more for repair buffers and
resizing, the change may add at most 1,200 functional instances. Fill,
decap, tap and antenna diode cells do not count.

The ECO uses a spare gate where the new netlist has a gate of the spare's
kind within about 40 um of where the new gate would go. Every other new
gate is placed beside the cells that it connects to and legalized into
free space, with every unchanged cell held in place. Fill cells are
removed first and inserted again after routing. At 56% utilization the
partition has room for the new gates near the pair array.

The ECO flow
~~~~~~~~~~~~

The ECO is a scripted stage that starts from the routed database of the
frozen partition and leaves the frozen sources and scripts untouched. The
RTL, model, vector and testbench changes stand as patches in ``eco/``,
applied to a copy in the build folder. The patched RTL is synthesized with
the same script and settings. Only the combinational cones that feed the D
pins of the 28 ``c2_outranks`` registers are taken from that netlist. They
stop at register outputs and partition inputs, and the registers keep
their scan, scan enable and clock connections as routed, so the chains and
the clock tree are not touched. The old gates that no longer drive
anything are removed. New cells are placed and legalized, timing is
repaired at both corners, and the changed nets are routed incrementally,
followed by antenna repair, fill, the GDS and the views.

The sign-off of the ECO partition keeps the ports, the pin shapes, the pin
order, the outline and the clock tree of the frozen database. The scan
shift simulation of the ECO netlists compares every chain flop by flop
with the frozen chain order. The top then takes the new views and GDS into
its frozen routed layout. Its own cells change only where timing at the
new views needs it, by a scripted ECO on the top's routed database that
may resize cells or add buffers and holds every other cell in place. Its
sign-off keeps ports, pins, pin order, outline, logic (which admits sizes
and buffers), placement (no start cell moved or removed) and clock tree.
Both ECO databases are signed off with the same locked limits as the
frozen ones. The testbench, model and vectors of the ECO are the patched
copies, and the project's own checks run on the ECO databases too: scan
shift through every chain, the four-state run, flat timing across both
levels at ss and ff in both modes, and the targets that the sign-off
command does not measure. The hand-off carries the timing and IR reports
of both levels before and after the ECO.

Release 1.1: survivors without stations
---------------------------------------

Release 1.1 changes rule 7 of the interface specification: a survivor whose
station pattern is 0000 gives no result. The release is defined as a
change to a block whose base layers are in manufacture, so it may change
only metal and via masks (mcon, met1 to met4 and via to via3 in the
partition). Every cell, fill included, stays where it is, and the logic
comes from the spare gates that the partition carries. It was not made,
because the spares lie too far from the registers that the change reads
(run ``mor_sector_eco2``). The patches stand in ``eco/empty_pattern/`` for
a base-layer revision.

A sector with a survivor always gives a result under the new rule. Its
highest-ranked survivor is outranked by none, so rule 6 takes none of its
hits, and a slot whose bitmap is zero is empty and never survives. An
emptied survivor still removes its lower duplicates by rule 5 and keeps its
hits from lower survivors by rule 6.

Where the change sits
~~~~~~~~~~~~~~~~~~~~~

The lanes of cycles 7 and 8 (``mor_sector_lanes``) show slot j on beat 0
and slot j+4 on beat 1, and zero a lane whose slot did not survive. The
change gives each slot a result bit, ``survive & (pattern != 0)``, that
takes the place of ``survive`` there. In the netlist this can be built at
the registers, per slot, or at the lanes, per lane (below). Reassignment, the survivor chain and
every register stay as they are, so latency (16 cycles) and throughput (one
crossing every two cycles) do not change.

In the routed netlist the survivor bits are the outputs of the eight
``c6_survive`` registers, and the station bits those of the 32
``c6_pattern`` registers. Each survivor net has one or two functional loads
(the lane's ``a22oi`` and, for slots 4 to 7, one gate of the beat-1 index
logic) and one scan load. The ECO moves the functional loads to a new net
driven by the result gate and leaves the register output on its scan load,
so no gate enters a chain and the chain order stays. All 40 register nets
are routed again, so their shift hold at ff and transition at ss are timed
again on the new database. The scan flip-flops are ``sdfxtp_1``.

Gates
~~~~~

Each slot needs an OR of its four station bits p0 to p3 and an AND with the
survivor bit s. Every form takes four spare gates:

.. list-table::
   :header-rows: 1

   * - Form
     - Gates and pins
   * - OR and mux
     - ``or2`` (p0, p1) gives c; ``nor2`` (p2, p3) gives n; ``and2`` (s, c)
       gives g; ``mux2`` with S = n, A0 = s, A1 = g
   * - two ORs and mux
     - ``or2`` (p0, p1) gives c; ``or2`` (p2, p3) gives d; ``and2`` (s, d)
       gives g; ``mux2`` with S = c, A0 = g, A1 = s
   * - NOR and mux
     - ``nor2`` (p0, p1) gives m; ``or2`` (p2, p3) gives d; ``and2`` (s, d)
       gives g; ``mux2`` with S = m, A0 = s, A1 = g
   * - NAND and AND
     - ``nor2`` (p0, p1) and ``nor2`` (p2, p3); ``nand2`` of the two; ``and2``
       with s
   * - NAND and mux
     - as above, with ``mux2`` S = s, A0 on the cluster's tie, A1 = the
       ``nand2``
   * - inverter and ``a21oi``
     - ``nor2`` (p0, p1) and ``nor2`` (p2, p3) to A1 and A2, ``inv`` of s to
       B1

An ``a21oi`` with A1 and A2 on one net serves as a NOR, and a ``mux2``
whose select also drives A1 serves as an OR, so the pairs of station bits
may also use those kinds. The eight slots need 32 gates. Each of the 12
clusters holds one gate of each kind, and the rank ECO used the ``inv`` and
``nor2`` of clusters 0 and 6, so 92 are free.

.. list-table::
   :header-rows: 1

   * - Clusters
     - x (um)
     - y (um)
   * - 0 to 5
     - 58, 175, 295, 410, 524, 637
     - about 92
   * - 6 to 11
     - 58, 172, 296, 418, 527, 637
     - about 267

Distances and budgets
~~~~~~~~~~~~~~~~~~~~~

The 40 registers sit at x = 495 to 570 um, and the station bits of one slot
are spread in y by up to 250 um (slot 0 from 69 to 314 um). Only clusters 4
and 10 lie within 120 um of most of them, and clusters 3, 5, 9 and 11 are
another 100 um away. Clusters 4 and 10 are 178 um apart.

Timing is not the limit. The cycle-7 paths from ``c6_survive`` have +7.9 ns
of setup slack at ss and those from ``c6_pattern`` +10.1 ns (flow
extraction, rank ECO database). Within the reach below, a new path runs
through at most four spare gates and four nets, which adds less than 3 ns
at ss, so the slack stays above 4.9 ns. At ff the new functional paths are
only longer.

The limit is the design's transition limit of 0.75 ns at ss. An
``sdfxtp_1`` output passes it at about 48 fF, about 170 um of routed wire
with its existing loads. We hold each net's half-perimeter within its
driver's reach: 150 um from a register, 140 um from a spare's inverting
output (``nor2``, ``nand2``, ``a21oi``, ``inv``) and 250 um from a buffered
one (``or2``, ``and2``, ``mux2``). The choice of spares
(``flow/mor_sector_eco2/assign.py``) searches every assignment within
those limits. Slots 0 and 4 can each be built in only 6 ways, because their
bits span both rows of clusters, and the slots compete for the gates of
clusters 4 and 10. At most three slots can be served at once, and four
with every reach raised to 170, 160 and 280 um, where the sign-off already
reads more than 0.75 ns on such register nets. Spares used as buffers would
not help, since a buffer of a register net must itself sit within the
register's reach and takes a gate there.

Gating at the lanes
~~~~~~~~~~~~~~~~~~~

The netlist offers a second place. Each lane's index bits 9:6 are the
station bits of the survivor it shows, already zero when it shows none, so
their OR is the lane's new valid bit, from four gates (``a22o_1``) rather
than five registers. The lane's other 23 bits and its valid bit take their
selects from survivor logic that the station-bit gates share. At each
point where a select net feeds only the other bits (two to three a lane,
found from the netlist by ``survey.tcl``), those loads move to the select
anded with the OR. A lane then needs three gates for the OR (as a balanced
tree or a chain, with a NAND of two inverted bits as a further OR), an
inverter for the valid bit when the OR comes out inverted, and an AND (or a
NAND and an inverter) at each cut, 5 to 9 gates a lane. Since the loads
that a select drives are many, each AND output is judged by its estimated
load against the driver's limit at ss, and a cut may be split over two
ANDs.

A run of this form with half-perimeter limits only used 29 spares from
clusters 3, 4, 5, 10 and 11, routed with no violation, kept every base
layer and met timing (+0.250 ns setup at ss and +0.073 ns hold at ff by the
flow's extraction). Two select nets broke the transition limit (26 pins,
worst 1.187 ns at ss by the sign-off): an ``xor2_1`` used as an inverter
for eight loads, and an ``and2_2`` for sixteen. The sign-off's equivalence
check also failed on 112 lane registers. The synthesized beat-0 select is
``first & (first & s[j] | second & s[j+4])``, so when both beat strobes are
high, a state that the pipeline never reaches but that a register-by-
register proof covers, the OR of the station bits follows slot j while the
release 1.1 RTL shows slot j+4's result. Matching it would need RTL written
for that state. With the load of every select net held within its
driver's limit, the choice serves at most three of the four lanes, among
the 1,500 cheapest OR trees of each lane and the ten cheapest ANDs of each
cut, because lanes 2 and 3 both need most of the AND-capable gates of
clusters 4 and 5.

Flow
~~~~

The stage starts from the rank ECO's routed database. It lists each
lane's station-bit gates, its select cuts and the free spares, chooses the
spares, wires them in by a map, destroys the wires of every net whose pins changed, and
routes those nets again incrementally. Antenna violations stop the stage,
since diodes would be new cells. The views, GDS, timing and sign-off would
then follow as for the rank ECO, with a frozen table that keeps placement
and base layers as well, and a goal of no added cell. The top would take
the new views into the rank ECO's top with none of its own cells or wires
changed.

A first run chose spares for the least total wire without the reach
limits. It routed with no violation, kept every base layer (the sign-off's
frozen check passed) and met timing in both modes at both corners, but 14
nets broke the transition limit (44 pins, worst 0.946 ns at ss). Four
attempts in all (two at the registers with the reach limits, two at the
lanes) found no choice that serves the whole change within the limit, so
the stage stops at the choice of spares.

Tests
~~~~~

The release 1.1 testbench adds directed cases with a survivor left at 0000
on each lane on each beat, a survivor with one station kept at MIN_STATIONS
2 and 4, crossings in which every survivor but the highest is emptied, an
emptied survivor that removes its duplicate, and sorts in which an emptied
survivor would otherwise push the eighth muon out. The reset runs start
with crossings that empty a survivor on every link. The rank ECO's
testbench fails on the release 1.1 RTL and the reverse
(``make eco2-bench-cross``).

Release 2.0: base-layer revision
--------------------------------

Release 2.0 carries rule 7 of release 1.1 in the partition's base layers
and gives both levels spare cells planned from what the metal attempt of
release 1.1 measured, so that the next functional change can be made in
metal. The function is the rank ECO's with rule 7 (the patches in
``eco/empty_pattern/``). Latency, throughput, the partition's ports, pins,
pin order and outline, and the top's outline, ports, pins and own logic
stay as they are, and the top takes the new partition's views and GDS.
Release 1.0 stays buildable and signed off as it was.

Method
~~~~~~

We revise the routed rank-ECO database of each level rather than place
anew, so that the closed placement, clock tree and routing stay wherever
the change does not reach. No existing cell moves at either level.

1. Spares. New clusters go into free sites with every existing cell
   locked. Fill and decap are taken out first and put back where they
   still fit, and the new nets are routed incrementally. This database
   keeps the rank ECO's function.
2. Rule 7, partition only. The release 2.0 synthesis is compared with the
   step 1 netlist register by register, and the new cones of the 112 lane
   registers that differ (``out_valid``, ``out_index`` and ``out_info`` of
   the four lanes) are copied in by the rank ECO's steps: edit, legalize
   with every other cell locked, repair on global routes, route, repair on
   extracted wires, route.

3. Reach top-up, partition only. The rule 7 cones read the ``c6_pattern``
   and ``c6_survive`` registers, and their new loads left eight of them
   short of reach on the step 2 database. The plan is made again on that
   database with the clusters in place counted at their routed distance,
   and only the registers that they leave short are split (eight) or get
   a new cluster (three, ``spare3_N``), by the step 1 script.

The top's step 2 only reads the new partition views. Its own wires do not
change, so its timing is checked at those views on the step 1 extraction
and the database is taken over when no endpoint fails.

Reach rule
~~~~~~~~~~

A metal change taps a flip-flop's output and runs a new wire to a spare
gate. That wire and the gate's input are new load on the flip-flop, so the
spare must lie within the distance at which the flip-flop's own cell still
meets the design's 0.75 ns transition limit at ss with its present load.
We call that distance its reach::

    reach = (0.95 * C_limit - C_present - C_pin) / 0.25 fF per um

``C_limit`` is the load at which the cell's slower output edge reaches
0.75 ns at ss, read from the kit's tables at a clock transition of 0.3 ns.
``C_present`` is the net's extracted wire capacitance at ss plus the input
capacitance of its loads. ``C_pin`` is the largest input of the spare
kinds that a change taps (4.46 fF, the ``inv_2`` input). A new wire is
taken as 0.2 fF per um of route and 1.25 um of route per um of
half-perimeter, as the routed release 1.1 attempts showed. Distances are
half-perimeters between cell centres. ``make spare-survey`` measures the
same rule from the register's output pin to the nearest input pin of each
spare gate as well, and gives the cover under the review's stricter
readings (run ``spare_survey``).

.. list-table:: Load limits and reach by flip-flop kind, rank ECO databases
   :header-rows: 1

   * - Kind
     - Limit (fF)
     - Partition reach, 10% / median (um)
     - Top reach, 10% / median (um)
   * - ``sdfxtp_1``
     - 48.0
     - 72 / 137
     - 86 / 139
   * - ``sdfxtp_2``
     - 90.8
     - 138 / 178
     - 167 / 221
   * - ``sdfxtp_4``
     - 159.5
     - 199 / 255
     - 290 / 365
   * - ``sdfrtp_1``
     - 54.2
     - none
     - 103 / 162

The rule is that every flip-flop of a level has at least two qualifying
clusters within its reach. A cluster qualifies while it holds a free
AND-capable gate (``and2`` or ``nand2``), a free OR-capable gate (``or2``
or ``nor2``), a free inverter and a free ``buf_4``, and a gate is free
while every input sits on its cluster's tie net. A cluster's distance is
that of its farthest gate among the four. ``make spare-reach`` measures the
rule on both levels of release 2.0, and ``make spare-reach-before`` shows
it failing on release 1.0, where the partition's clusters hold no
``buf_4`` and the top has no spares (2,303 and 4,210 flip-flops out of
reach).

Clusters
~~~~~~~~

Each new cluster (``spare2_N``) holds one ``conb_1`` tie cell and seven
gates with their inputs on its ``LO`` output: ``and2_2``, ``or2_2``,
``nand2_2``, ``nor2_2``, ``inv_2``, ``buf_4`` and ``mux2_2``. Every second
cluster also holds an ``sdfxtp_1`` whose D, SCD and SCE are tied low and
whose clock pin joins a last-level net of a free-running clock (``clk``,
or at the top also ``cfg_clk``) within 15 um of one of that net's sinks,
one spare per net. A longer stub broke the sign-off's 150 ps clock slew
limit at tt at the spare's own pin (205 ps at 30 um). A spare flip-flop
without such a net nearby is left out. The partition keeps 11 of its 56,
because most of its registers sit behind clock gates and only 46
last-level nets are free-running. The top keeps 35 of 132, two of them on
``cfg_clk`` beside the register port. Spare flip-flops stand outside the
scan chains and have no reset, so a change that uses one must add it to a
chain or accept it as unscanned, and must not read it before its first
load. The gates are ``dont_touch``, so that repair leaves them.

Clusters are placed by ``flow/mor_rev2/plan.py`` on the rank ECO database
of each level. Candidate places lie on a 10 um grid wherever the 30 um
square around them holds at least one and a half times a cluster's area in
free sites (fill and decap count as free, macros with their halo as
taken). A flip-flop counts a candidate when the distance plus 15 um, for
the legalizer's spread of a cluster, lies within 90% of its reach, since
the revised layout's own extraction moves each net's load a little. Fixed clusters
come first, at the free place nearest the centre of each group below, and
the rest are chosen greedily, each the candidate that serves the most
remaining need, with clusters at least 10 um apart, until every
flip-flop has two.

.. list-table:: Fixed clusters
   :header-rows: 1

   * - Level
     - Beside
   * - Partition
     - the registers of cycles 5 and 6 (``c5_*``, ``c6_survive``,
       ``c6_pattern``) and the output lane registers (``out_*``)
   * - Top
     - each lookup (``u_lookup0`` to ``u_lookup3``, one SRAM pair each),
       the sort and the results in the east strip (``u_sort``,
       ``u_result``), and the register port (``u_cfg_port``,
       ``u_cfg_core``)

A flip-flop whose reach is under 40 um cannot have two clusters within
it once the spread and spacing are allowed for. Such a register gives all
its loads to a new ``buf_4`` placed beside it (a load split), so that it
drives only the buffer's input and its reach grows to about 150 um. The
``buf_4`` drives those loads faster than the ``sdfxtp_1`` did, which makes
up part of its own delay, but a split on the rank path still cost 0.057 ns
of setup at ss by the flow's extraction (``link_data[155]``), so clusters
may stand 10 um apart, which leaves that register unsplit (run
``mor_rev2``). A register that the cover still leaves
with fewer than two clusters is split as well, and the cover is made
again. In the partition 30 registers are split (``c1_words`` and
``link_data`` bits, three of them already at their limit, one of them in
the crowded west strip). The top has none.

.. list-table:: Spare plan by level
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Flip-flops
     - 2,303
     - 4,210
   * - Clusters
     - 108, and 3 after rule 7
     - 264
   * - Load splits
     - 30, and 8 after rule 7
     - 0
   * - Cells added, bound
     - 1,400
     - 2,400

The partition's bound covers 111 clusters of eight cells, up to 56 spare
flip-flops, 38 split buffers, the 139 gates of rule 7 and the repair after
it. The top's covers 264 clusters, up to 132 spare flip-flops and any
repair. The
release 1.0 clusters of the partition stay, and step 2 may use their gates
as the rank ECO did.

What-if on the failed change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.1 stage (slot form) is run once on the partition after
step 1 and before rule 7, as a check of the plan and not as a release. Its
choice of spares must serve all eight slots within the limits that stopped
it on release 1.0, and the wired and routed result must pass the
sign-off's frozen, electrical and equivalence checks with ``base_layers``
kept against the step 1 database (``signoff/mor_sector_rev2_metal.toml``).
On the step 1 database it served all eight slots from 32 spares, changed
only mcon, met1 to met4 and via to via3, and passed all three checks, where
on release 1.0 it served three (run ``mor_sector_rev2_metal``).

Release 2.1: zero table entries in metal
----------------------------------------

Release 2.1 makes a survivor whose pT table entry is zero give no result
(interface specification, section on results). It is the first functional
change made in metal only, on the routed release 2.0 top, with release
2.0's spares. The partition, its views and its GDS are release 2.0's.
Releases 2.0 and 1.0 stay buildable and signed off.

Where the change goes
~~~~~~~~~~~~~~~~~~~~~

A zero-entry survivor keeps its place in the sort, because ``{valid, pt}``
already puts it below every survivor with a non-zero entry. So the sort
need not change. Only the words that leave must: a word whose pT is zero
leaves as zero. The RTL patch (``eco/zero_entry/``) says exactly that at
the result port.

Each of the four word columns (rank r in column r mod 4) reaches its 32
``res_data`` registers through the sort's payload and key multiplexers.
Synthesis folded the result port's ``send ? words : 0`` into those
multiplexers, so every word bit is cleared outside a result beat by nets
that carry the two result-beat registers (``token[15]`` for ranks 0 to 3,
``token[16]`` for ranks 4 to 7). For each column we:

1. form the OR of the pT bits of the column's two ranks at the rank
   registers (``final_list``), one OR of eight bits for each rank, and
   choose between them with the upper beat's register, as the words are
   chosen,
2. hold a set of the nets that carry the beat at their value outside a
   beat wherever the column's own gates read them, while that OR is zero:
   an AND with the OR for a net that is 0 outside a beat, an OR with its
   inverse for one that is 1.

A gate is the column's own when every register that it feeds is one of the
column's 24 bits other than pT (valid, the 17 info bits, sector and station
pattern). The pT bits are zero anyway when the OR is zero. Nothing that
feeds a pT bit or another column changes, and the OR reads registers, so no
loop is formed. While the OR is one every hold passes its net unchanged. So
the change matches the patched RTL in every state, not only in reachable
ones.

The held nets are chosen by ``flow/mor_top_rev21/plan.py`` on the routed
release 2.0 netlist. A three-valued simulation with both beat registers
clear and every other register unknown marks the nets that carry the beat.
The own gates' inputs among them that meet an unknown input, and the D
pins, clear the column when held all at once; each of these is dropped in
turn while the rest still clear it. A least cut of the remaining paths from
the beat registers is then found by augmenting paths, where a net counts
only if the hold's delay after the later of the net and the OR still
leaves 0.5 ns of its setup slack at ss, and if its driver has room for the
hold's input. A last simulation with only the held nets at their values
proves that the column is cleared. On the release 2.0 top this holds 27
nets at 67 pins (run ``mor_top_rev21``).

Three forms were routed (run ``mor_top_rev21``):

.. list-table::
   :header-rows: 1

   * - Form
     - OR taken from
     - Held nets
     - Spares
     - Setup at ss (flow)
   * - 1
     - the words' pT bits at the ``res_data`` D pins
     - the fewest nets of the beat registers alone, 14 holds at 22 pins
     - 50 in 19 clusters
     - -3.029 ns, 84 endpoints
   * - 2
     - the rank registers, with the beat's multiplexer
     - the same 14 holds
     - 87 in 37 clusters
     - -1.332 ns, 28 endpoints
   * - 3
     - the rank registers, with the beat's multiplexer
     - the least cut where the hold fits in the slack, 27 holds at 67 pins
     - 113 in 41 clusters
     - +0.360 ns

In form 1 the words' pT bits settle only after the beat's own select tree,
at 8.7 ns, and the held nets enter the column's 32-to-1 payload
multiplexer at its decode, so the OR ran in series with the whole
multiplexer. Form 2 took the OR from the rank registers, which settle at
4.8 ns, but the tree, the beat's multiplexer and the buffers still reached
the decode about 3.6 ns after the held nets. Form 3 holds later nets, where the
slack allows the OR's arrival. Form 3 is release 2.1.

Spares and limits
~~~~~~~~~~~~~~~~~

Each column takes two OR trees of seven gates, the beat's ``mux2``, one
AND or OR for each held net (with an ``inv_2`` beside each OR) and one or
more ``buf_4`` where the holds lie apart. The holds choose first, because a
held net's driver may be weak and its gate must then lie close. The rank
registers' pairs then take ``or2`` and ``mux2`` gates (a ``mux2`` as an OR
has one input on two pins) by a matching of least wire among the gates
that keep both registers within their limits. A pair left out takes a
``nor2`` with an inverter. Above them a ``nor2`` and then a ``nand2`` give
the OR again, from kinds that the first level leaves free, or ``or2`` and
``mux2`` gates where a ``nor2``'s weak output would be over its limit.

Every rewired net must stay within the design's 0.75 ns transition limit
at ss and its driver's capacitance limit. No limit is widened and no
exception is added. The choice checks every changed net by the reach
rule's estimate: 0.25 fF per um of half-perimeter plus the input pins,
against 95% of the load at which the driver's slower output edge reaches
0.75 ns at ss with 0.3 ns on its input. A new branch of an existing net is
taken from that net's nearest pin. A held net loses its moved pins and
gains the hold's input. Several held nets are gate outputs, which the
reach rule does not cover (finding R20-2); they are checked by the same
estimate. The choice stops when any net is over. After routing, ``make
rev21-taps`` compares every changed net's extracted load and worst
transition at ss with the estimate and the limits, and fails on a net over
either.

Layout
~~~~~~

The stage (``tools/rev21.mk``) runs on the release 2.0 top's routed
database: the arrival and slack of every net, the choice, the edit, which
connects the spare gates and moves the held pins, and an incremental route
of the nets whose pins changed, with every other net kept. No cell is
added, removed, moved or resized, and fill, decap, taps and tie cells stay.
The router cures the new wires' antenna violations with metal bridges
alone, since a diode would be a cell, and a violation left stops the
stage.

Masks
~~~~~

Only the wiring changes. Spare inputs leave their cluster's tie and new
nets run on met1 to met5, so mcon, met1 to met5 and via to via4 may change
at the top. Diffusion, poly, implants, wells, li1 and licon stay, because
every cell is where it was. ``make rev21-mask-list`` compares the GDS with
release 2.0's and fails on any other layer. The partition does not
change.

Test and scan
~~~~~~~~~~~~~

The new gates lie between registers and take part in no chain. The
``res_data`` registers keep their scan connections, and with ``scan_en``
high their D inputs are not used, so the chains shift as before. A reset
clears the ``res_data`` registers and both beat registers, which hold every
word bit at zero as in release 2.0.

Release 3.0: power on the workload
----------------------------------

Release 3.0 cuts the power of the design's own logic on the workload run,
at both levels, with release 2.1's function: the rank ECO, rule 7 and the
zero-entry rule are all in its RTL (``eco/power/`` applies to release
2.1's sources). Both levels are laid out again. The outlines, ports, pins
and pin order stay release 2.0's, so the chip's floorplan does not change,
and releases 1.0, 2.0 and 2.1 stay buildable and signed off.

The targets are the sign-off's power on the ``workload`` run at tt: the
top's own cells (``power_mw - macro_power_mw``) at most 75% of release
2.1's 14.44 mW, that is 10.83 mW, and the partition at most 85% of its
4.67 mW, that is 3.97 mW. The SRAMs are outside these targets. Their
Liberty charges the same energy at every clock edge whether ``csb`` is
asserted or not, so a modelled saving from gating their clocks would show
the model rather than the silicon.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures below are read from the sign-off's per-instance power tables
of release 2.1 (``mor_sector_rev2`` and ``mor_top_rev21`` in run
``release_21``). The workload run lasts 2,822 clk cycles. Its links are
valid in only 640 of them (``sl0_valid`` is high 22.7% of the time),
because the run first sets the thresholds and writes up to 69 table
entries through the register port, about 24 clk cycles an access, while
paused. A register clocked in every cycle therefore costs about 3.4 uW,
whatever it holds, while one behind a stage gate costs about 0.45 uW. The
registers clocked in every cycle and the free-running clock tree that
reaches them are most of the figure at both levels. So most of what gates
can save on this run lies in its paused setup, and little in its traffic.
The layout record also gives the power over the traffic alone, between
the testbench's ``traffic_start_ns`` and ``traffic_end_ns`` marks, beside
the targets, which are the whole run's.

.. list-table:: Partition, release 2.0 (mW, 4.669 in all)
   :header-rows: 1

   * - Part
     - Cells
     - Power
     - Clock
   * - ``link_data`` and ``link_crossing``, the west edge
     - 268
     - 0.901
     - every cycle
   * - ``out_*``, the east edge
     - 126
     - 0.416
     - every cycle
   * - stage registers ``c1_`` to ``c6_``
     - 1,878
     - 0.908
     - stage gates
   * - free-running clock tree, leaves and trunk
     - 67
     - 1.064
     -
   * - the six stage gates and the trees below them
     - 202
     - 0.461
     -
   * - repair and port buffers
     - 3,393
     - 0.576
     -
   * - logic, spares and the other west-edge registers
     - about 6,000
     - 0.339
     -

.. list-table:: Top's own cells, release 2.1 (mW, 14.444 in all)
   :header-rows: 1

   * - Part
     - Cells
     - Power
     - Clock
   * - free-running clock tree, trunk and the partition pin buffers
     - 106
     - 2.558
     -
   * - free-running clock tree, leaves
     - 202
     - 2.246
     -
   * - the sort's five gates and the trees below them
     - 466
     - 0.941
     -
   * - ``u_lookupN.capture`` and ``payload``
     - 832
     - 2.805
     - every cycle
   * - ``u_result`` output and summary registers
     - 193
     - 0.755
     - every cycle
   * - ``u_cfg_core`` access and read data
     - 60
     - 0.19
     - every cycle
   * - sort registers
     - 3,008
     - 1.42
     - sort gates
   * - repair buffers (``rebuffer``, ``load_slew``, ``hold``, port and SRAM pin buffers)
     - 10,977
     - 2.616
     -
   * - logic, spares and the other registers
     - about 12,100
     - 0.90
     -

Within these rows, ``make rev3-power`` lists every register group, repair
buffer kind and unit. At the top the repair buffers are mostly the
``rebuffer`` cells (2.08 mW on 6,770 cells), about 0.88 mW of them on the
480 long nets from the capture registers over the SRAM rows to the sort,
and the logic is mostly the sort (0.27 mW) and the result port (0.19 mW).
In the partition the repair and port buffers, with the cells that the
rank ECO named, take 0.58 mW and the logic and spares 0.34 mW, spread over
the stages.

So at both levels the clocks of registers that load in every cycle, most of
the time with nothing to load, are the first cause. At the top the
free-running trunk, which spans the die to reach the partitions, the SRAMs
and the sort, comes next, and the repair buffers after it.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Measure
     - Level
     - Estimated saving
     - Risk
     - Decision
   * - Gate the west-edge link registers, a quarter word a gate, and the
       crossing number while the pins and the register are zero
     - partition
     - 0.75 mW of 0.90, and the leaves that reach them
     - the enable comes from the pins at 7.0 ns and meets the gate's early
       clock, so it costs setup margin
     - taken
   * - Gate the east-edge output registers outside the output beats
     - partition
     - 0.31 mW of 0.42
     - none, the enable is registered
     - taken
   * - Gate each lookup lane's payload and capture registers on the lane's
       valid bit
     - top
     - 2.4 mW of 2.8
     - 32 new gates, one per lane register, beside the SRAMs
     - taken
   * - The free-running leaves that reach the newly gated registers, which
       then hang below closed gates while paused
     - top
     - 1.4 to 1.8 mW of the 2.0 mW that these leaves take (lookups 1.44,
       result port 0.41, register port 0.15)
     - follows from the gates above
     - taken with them
   * - Gate the result port outside the result beats, and its summary
       stages by the stage tokens
     - top
     - 0.55 mW
     - the result registers are port registers, so their clock arrival
       stays within the port skew limit
     - taken
   * - Gate the register port's access and read-data registers on their
       loads
     - top
     - 0.17 mW
     - none
     - taken
   * - Cost of the new gates and of the flip-flops that hold their state
     - both
     - about 0.19 mW more at the top and 0.08 mW in the partition, at
       3.3 uW a gate and 3.4 uW a free-running flip-flop
     - none
     - counted against the savings
   * - Gate each stage register of the partition by slot, or each of the
       sort's lanes
     - both
     - 0.3 mW in the partition and 0.8 mW at the top, in traffic only
     - about 30 gates at each level and logic on every enable
     - left, since the first layout met both targets without it
   * - Clock trees built for power: fewer leaf buffers once most sinks are
       gates, smaller trunk buffers
     - both
     - judged from the first layout's tree
     - the tree's own skew goal (0.15 ns) and the clock slew limit
       (150 ps at tt)
     - left, since the first layout met both targets with release 2.1's
       settings
   * - Multicycle paths behind the new gates
     - both
     - none in power, only in area
     - needs a proof, since the testbench is locked
     - left
   * - Gating the SRAM clocks
     - top
     - a figure of the model, not of the silicon
     -
     - left

Clock gates
~~~~~~~~~~~

Every new gate is a ``mor_clock_gate`` with ``scan_en`` on its test
input, and every enable is formed so that a register whose clock is held
would have loaded the value that it already holds. So each register holds
exactly release 2.1's value in every cycle after the first reset, and
nothing can read a stale value. The argument for each group:

.. list-table::
   :header-rows: 1

   * - Registers
     - Enable
     - Why a held clock changes nothing
   * - partition ``link_data``, one gate per 16 bits (a quarter word)
     - the 16 bits at the pins or in the register are non-zero
     - with both zero, the load would write zero over zero
   * - partition ``link_crossing``
     - the pins or the register are non-zero
     - the same
   * - partition ``out_*``
     - ``shown``, or ``shown`` one cycle before (``east_held``), or reset
     - outside the two output beats and in reset every east register
       loads zero (a lane without a survivor is zero), and ``east_held``
       low means that the last load, or the reset, left zero
   * - top ``u_lookupN.payload``, one gate per lane
     - the lane's valid bit at the partition's pins or in the register, or
       reset
     - an invalid lane is zero at the pins, so a register whose valid bit
       is low holds zero and would load zero again. Reset loads the
       cleared partition outputs after power-up
   * - top ``u_lookupN.capture``, one gate per lane
     - a read on the lane's port, or one cycle before (``capture_held``),
       or reset
     - without a read the register loads the masked pT and an invalid
       payload, which are zero
   * - top ``u_result`` output registers
     - ``send`` or ``send`` one cycle before (``result_held``)
     - outside the result beats every output register loads zero, and the
       asynchronous reset clears them without a clock
   * - top ``u_result.summary_stage``
     - the stage's own load token
     - the former load enable
   * - top ``u_cfg_core`` access and read-data registers
     - ``take``, and the decode or table-data state
     - the former load enables

The partition's link gates are the only ones whose enable does not come
from a register, because the words arrive on the pins in the same cycle.
The enable must settle before the gate's clock, which leaves the tree
about 1.2 ns ahead of the registers' mean arrival that the 7.0 ns port
budget counts from. With one gate per 64-bit word the enable was an OR of
128 bits behind the input buffers, 2.9 ns from the pin, and the partition
closed with only +0.201 ns at ss in the flow (+0.231 ns at sign-off),
against release 2.0's +0.535 ns. A gate per 16 bits ORs 32 bits, about
1 ns faster, and the same flow then closed with +0.538 ns (run
``mor_rev3``). The same flow on release 2.1's RTL without gates gave
+0.418 ns, so the quarter-word gates give no margin away. The 12 more gates
cost about 0.04 mW, and a quarter is held whenever its word would be, so
the finer gates hold the registers at least as often.

The link gates save only while the pins carry zeros, as the workload's
idle beats and empty slots do. A link that sends other words on beats
without valid keeps them open. Opening them only with ``in_valid`` as well
would close them there, since no slot of such a beat is live and its words
never reach a port. We tried it, and the release 3.0 top's global route
then inserted 2,129 hold buffers, against 668 without it, and closed hold
at ff with +0.050 ns in the flow, against +0.088 ns, in two builds that
differ in that term alone (run ``mor_rev3``). Its cause was not traced
further. The term was not taken, and the integration notes
give the condition.

The reset terms matter only after power-up, when a register and its held
flag can disagree. The core reset lasts at least four clk cycles, and the
top's ``sync_rst_n`` stays low for at least six edges, while the
partitions clear their outputs on the third, so the forced loads in reset
leave zero in every gated register.

Clock trees
~~~~~~~~~~~

The first layout keeps the clock tree settings of release 2.1, so that the
saving of the gates can be read alone. With the gates most sinks of the
free-running tree become gate inputs, and the leaf buffers that fed
registers now sit below gates that stay closed while paused. The trunk of
the top, which spans the die to the partitions, SRAMs and sort, stays.
Both targets were met with these settings, so no tree was rebuilt for
power, and the top's free-running trunk still takes 2.5 mW (run
``mor_rev3``).

Spares
~~~~~~

Both levels take spares by release 2.0's reach rule and its scripts, on
their new routed databases, with release 2.0's anchors (``flow/mor_rev2/``).
With nearly every register behind a gate, the partition may have no
last-level net of the free-running clock that drives flip-flops alone, so
its spare flip-flops may also join a last-level net that drives clock
gates, within the same 15 um stub. The top keeps release 2.0's rule,
because its leaves that drive gates run long, and a spare flip-flop at the
end of one reached 151 ps of clock slew at tt, over the 150 ps limit.
Every spare is then free, so the capacity beside the sort and the result
registers that release 2.1 used (finding R21-3) is there again, and
``make spare-reach`` must pass at both levels. The layout records give the
spare count in the east strip against release 2.1's change of 113 gates in
41 clusters.

Flow
~~~~

Both levels are built by the frozen flow's own rules from release 3.0's
RTL into ``build/mor_rev3/`` (``flow/mor_rev3/rules.mk``), then take their
spares, GDS, timing and views in ``build/mor_sector_rev3/`` and
``build/mor_top_rev3/`` (``tools/rev3.mk``). The top is laid out at the
release 3.0 partition's views and merges its GDS. The flow repairs hold
after its last repair of slew and capacitance, and on the first release 3.0
top two hold buffers at the partition's east pins drove lookup registers
480 um away at 1.37 ns of slew at ss. The top's global route therefore ends
with a repair of the design rules after the antenna repair, and the
antennas are repaired once more after it
(``flow/mor_rev3/top_global_route.tcl``).

Tests
~~~~~

Release 2.1's testbench, model and vectors are locked and are release
3.0's, with no patch of their own. The testbench runs on the RTL and, in
the sign-off's gate-level runs, on the synthesized and the final netlists
from random and all-ones starts, which exercise the reset terms. The
equivalence check proves each netlist equal to release 3.0's RTL. The
scan shift and four-state runs, flat timing across both levels at ss and
ff in both modes, the targets check and the spare reach run on both
release 3.0 databases. The new gates open in shift, because ``scan_en``
drives their test inputs, so every chain shifts as before.

Outcome
~~~~~~~

On the workload at tt the partition draws 3.137 mW (release 2.0: 4.669)
and the top's own cells 9.381 mW (release 2.1: 14.444), both within their
goals, and the top with partitions and SRAMs 70.10 mW. Setup at ss is
+0.760 ns in the partition, +1.962 ns at the top and +0.539 ns flat, and
hold at ff +0.097 ns, +0.089 ns and +0.095 ns (runs
``mor_sector_rev3_signoff_1`` and ``mor_top_rev3_signoff_1``). Over the
traffic alone the savings are 4% in the partition and 8% at the top
(run ``mor_rev3``).

Release 4.0: the top in a smaller outline
-----------------------------------------

Release 4.0 lays release 3.0's top out again in a smaller outline. The
partition is release 3.0's as released (its GDS, LEF, Liberty and netlist
from the ``mor_sector_rev3`` build), placed four times and not laid out
again. The top starts from release 3.0's synthesized netlist, so its
function, latency and throughput are release 3.0's, and release 3.0's
testbench is release 4.0's with no patch. The outline and the pin positions
change, while every pin keeps its edge and its place in the order along
it. Releases 1.0 to 3.0 stay buildable. Releases 1.0, 2.0 and 2.1 stay
signed off. Releases 3.0 and 4.0 are not signed off while
``rev3-start-utilization`` is open: release 3.0's partition, which
release 4.0 keeps, starts at 50.0% utilization against the
specification's 48% within 1.5 points.

The target is the top's die area at most 85% of release 3.0's
4,730,000 um2, that is 4,020,500 um2. The top's own cells must stay within
release 3.0's 9.381 mW on the workload run at tt, and every other target
of the specification holds as in release 3.0.

Where the area goes
~~~~~~~~~~~~~~~~~~~

Release 3.0's own cells take 272,961 um2, 13% of the core outside the
macros. The table splits the routed release 3.0 top into strips from west
to east and gives the cells in each and the routed wire on each layer
against the strip's tracks over the die's full height (``make
rev4-outline``, which reads release 3.0's final DEF). Fill, decap and tap
cells are left out.

.. list-table::
   :header-rows: 1

   * - Strip
     - Width (um)
     - Cells (um2)
     - met1
     - met2
     - met3
     - met4
     - met5
   * - core margin and link strip
     - 30.36
     - 7,321
     - 8%
     - 19%
     - 17%
     - 22%
     - 0%
   * - partition column
     - 707.48
     - 5,736
     - 1%
     - 0%
     - 1%
     - 0%
     - 2%
   * - gap
     - 100.28
     - 13,624
     - 6%
     - 21%
     - 9%
     - 24%
     - 1%
   * - SRAM column A with its row channels
     - 455.30
     - 19,477
     - 6%
     - 1%
     - 7%
     - 0%
     - 28%
   * - column channel
     - 70.02
     - 17,270
     - 7%
     - 22%
     - 7%
     - 25%
     - 3%
   * - SRAM column B with its row channels
     - 455.30
     - 11,861
     - 5%
     - 1%
     - 6%
     - 0%
     - 24%
   * - corridor
     - 40.00
     - 8,616
     - 5%
     - 30%
     - 7%
     - 30%
     - 3%
   * - east strip
     - 341.26
     - 189,055
     - 15%
     - 28%
     - 20%
     - 27%
     - 0%

The east strip holds 69% of the top's own cells: 84,326 um2 of flip-flops,
68,772 um2 of logic, 19,854 um2 of inverters, 15,302 um2 of buffers and
801 um2 of tie cells and clock gates.
In release 3.0 they fill 35% of their region, the band between the middles
of the northmost and the southmost SRAM rows. The lanes cross the SRAMs on
met5 alone, and the gap and the column channel carry the partitions'
outputs up and down to the channels on met2 and met4.

Two parts of the die cannot shrink. The SRAM column sets the height: four
rows of 446.46 um, one per sector beside its partition, with channels that
carry four lanes each and margins that carry two. The partition stack is
only 1,537 um tall, so in any outline with one SRAM row per sector beside
its partition about 370,000 um2 above and below the partitions stay free,
9% of the target area. The area therefore comes out of the widths east of
the partitions, out of the row channels and out of the margins.

Outline
~~~~~~~

Release 4.0's die is 1,956 by 2,055 um, 4,019,580 um2, 84.98% of release
3.0's. Its core runs from (5.52, 5.44) to (1950.20, 2048.16) um.
``make rev4-outline`` adds the figures up as placed: the settings (link
strip 20, gap 65, column channel 55, corridor 20 um) are snapped as the
macro placement snaps them, macro origins to 0.92 um and row tops to
0.8 um above a multiple of 6.9 um.

.. list-table:: Width, west to east (um)
   :header-rows: 1

   * - Part
     - Release 3.0
     - Release 4.0
   * - core margin
     - 5.52
     - 5.52
   * - link strip
     - 24.84
     - 20.24
   * - partition
     - 707.48
     - 707.48
   * - gap to copy A
     - 100.28
     - 65.32
   * - SRAM copy A
     - 455.30
     - 455.30
   * - column channel
     - 70.02
     - 55.30
   * - SRAM copy B
     - 455.30
     - 455.30
   * - corridor
     - 40
     - 20
   * - east strip
     - 335.46
     - 165.74
   * - core margin
     - 5.80
     - 5.80
   * - die
     - 2,200
     - 1,956

.. list-table:: Height, south to north (um)
   :header-rows: 1

   * - Part
     - Release 3.0
     - Release 4.0
   * - core margin
     - 5.44
     - 5.44
   * - below row 3
     - 45.70
     - 18.10
   * - four SRAM rows
     - 4 x 446.46
     - 4 x 446.46
   * - channels, rows 2-3, 1-2, 0-1
     - 71.04, 112.44, 71.04
     - 71.04, 77.94, 71.04
   * - above row 0
     - 51.86
     - 18.76
   * - core margin
     - 6.64
     - 6.84
   * - die
     - 2,150
     - 2,055

Each figure was set from the placed trials below.

- The link strip holds 7,321 um2 of link buffers, 24% of it at 20 um. At
  17 um (trial 5) the met4 strap with its via stacks left the link wires
  no way to the partitions' west pins, and global routing overflowed by
  48,920 tracks over the partitions.
- The gap carries the partitions' outputs north and south to their
  channels, the clock trunk and the reset and scan enable trees. At 55 um
  it overflowed on met2 and met4 beside partitions 0 and 1 (trial 2); at
  65 um it stays clean.
- The column channel is 55 um. Its overflow sits at the junction with the
  middle channel, at 55 and at 60 um alike.
- Each row channel holds four lanes: port 0 of the row above it and port 1
  of the row below, with their address buffers, payload delay registers
  and capture registers. At 57.24 um the channels overflowed along their
  length (trials 3 and 4). At 71.04 um they stay clean but for the
  junctions. The middle channel gets one grid step more, 77.94 um, because
  partitions 1 and 2 both face it (release 3.0 gave it 112.44 um).
- The margins above row 0 and below row 3 hold two lanes each. At
  16.04 um above row 0 (trial 7) four whole rows stood clear of the
  2.5 um halo, none of them held a cell, and row 0's port 1 capture
  buffers stood beside the SRAMs, more than 100 um from their dout pins,
  with five pins over the 27.6 fF limit. With five whole rows (trial 10)
  they stand right above their pins. The core height is chosen so that the
  6.9 um grid of the row tops leaves 18.76 and 18.10 um, five rows clear of
  the halo on each side.
- The corridor keeps lane 3's address wires to copy B's east pins. It
  showed no overflow at 30 or at 20 um.
- The register port keeps its corner north of the partitions, about
  250 um tall beside row 0 of the SRAMs, where release 3.0 had 5,493 um2
  of cells.
- The east strip gets the rest, 165.74 um. The sort and result region
  spans the whole SRAM column (``MOR_EAST_BAND=column``), 165.74 by
  2,005.86 um, and release 3.0's cells would fill 56.9% of it. Its wires cross it north and
  south as the sectors' lists merge, so its overflow sits in bands across
  the middle rows, where the merged lists meet.

The top's cells then fill 21.6% of the core outside the macros and their
halos (1,265,044 um2), and the placed design 74% of the core with the
macros counted. On the routing tracks, global routing's capacity falls by
31%, from 1,626,101 to about 1,114,600 tracks after the 20% adjustments,
while the demand stays at about 366,000 (trials 10 and 12). That is more than the
tracks can carry: in every trial the global router ended its passes on
the tracks with overflow (3,735 tracks in trial 10) and then routed met3
to met5 off the track grid, at the least pitch that their rules allow or
in step with the straps, which raises their capacity by 5%, 16% and 51%
on met3, met5 and met4 (1,219,090 tracks in all). Release 3.0 stayed on its
tracks. The trials are read on both bases below. The detailed router
routed every routed trial without a fault, and the sign-off's DRC and LVS
pass the off-track wires (run ``mor_top_rev4_signoff_1``). Kept to the
tracks with the flow's 100 passes (``-keep_to_tracks``), the router
brings trial 12's placement down to 222 tracks of overflow.

.. list-table:: Global routing capacity by layer, tracks after the adjustments
   :header-rows: 1

   * - Layer
     - Release 3.0
     - Trial 12, on the tracks
     - Trial 12, off the tracks on met3 to met5
   * - met1
     - 492,879
     - 317,712
     - 317,712
   * - met2
     - 465,952
     - 315,599
     - 315,227
   * - met3
     - 305,966
     - 211,490
     - 222,708
   * - met4
     - 211,369
     - 142,589
     - 215,873
   * - met5
     - 149,935
     - 127,277
     - 147,618
   * - total
     - 1,626,101
     - 1,114,667
     - 1,219,138

The gather is a sixth of the wire. In release 3.0, 482 register
outputs of the lookups reach the sort through buffers only, over 520 mm of
wire (met1 162, met2 119, met3 110, met4 78 and met5 51 mm). They enter
the east strip through the row channels and over the SRAMs on met5. In
trial 12 the same wires take 521 mm (met1 129, met2 119, met3 104, met4 99
and met5 70 mm): the narrower strip moves them from met1 to met4 and
met5.

Pins
~~~~

Every pin keeps its edge and its place in the order. The pin script is
release 1.0's: link pins face the partition pins that they feed, the
result pins are centred on the east edge, the register port spreads over
the partitions' width on the north edge, and clock, reset and test enter
at the south in the gap.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Needed on met3
     - Span
   * - west
     - 1,077, at least two tracks apart
     - 1,465 um
     - the partition stack, 1,537 um; about 1,540 um as placed
   * - east
     - 142, eight tracks apart (release 3.0: four)
     - 773 um
     - 2,043 um
   * - north
     - 85, two tracks apart
     - 116 um
     - the partitions' width, 707 um
   * - south
     - 28
     - 38 um
     - 1,945 um

The west edge is as long as the partition stack needs. Each link pin
faces the partition pin that it feeds, so each sector's 269 pins take
about 364.5 um against the partition's 361.76 um, and the edge's pins span
about 1,540 um from 12 um above the stack's south end to 15 um past its
north end, as in release 3.0, well within the 2,055 um edge. The result pins are
spread over twice release 3.0's span, so that the wires from the result
registers leave the narrower strip over more rows (trial 2). At twelve
tracks (trial 6) the wires that ran north and south to the outer pins
overflowed the strip's vertical layers, so eight tracks stay.

Power grid
~~~~~~~~~~

The grid keeps release 3.0's form: met1 rails, met4 straps over the top's
own cells, met5 straps across the die fed at their west and east ends. The
met4 straps stand 108.56 um apart, twice release 3.0's pitch, because each
strap pair with its via stacks takes met2, met3 and met4 tracks that the
denser east strip needs. The first trial, with straps at 54.28 um,
overflowed by 2,942 tracks across the east strip. The met5 pitch stays
54.4 um.

Release 3.0's top dropped 0.232% of the supply. Doubling the met4 pitch
doubles the current in each met4 strap and the length of rail that each
strap feeds, which at most quadruples the drop below met5. The met5
straps are 11% shorter. The estimate is therefore under 0.93%, within the
top's 2% share, and sign-off measures it.

Clock tree
~~~~~~~~~~

The tree is built by the flow's tree builder with release 3.0's settings
for the new floorplan. The trunk's span (the die's half perimeter) falls
from 4,350 to 4,011 um, so the free-running trunk, 2.49 mW in release 3.0,
is estimated at 2.3 mW. The tree is balanced to the partitions: their
clock pins lie on their west edges, and their views give about 2.1 ns of
insertion delay at ss (2.08 ns in trial 10), so the top's registers are
clocked that much after the partition pins. The tree's latency at ss
therefore follows the branch to the partitions' pins, which runs through
the partition channels and the link strip. By the tree builder's report of
its latest register, it came out at 3.55 to 4.54 ns in trials 1 to 8
(release 3.0: 3.64 ns), and by the flow's extraction the registers' mean
arrival at ss was 4.26 ns in trial 10 (release 3.0: 3.77 ns). The port
budgets follow the tree, so a later tree takes the same time from the
test-mode reset paths, whose bound counts from the port (trial 8 missed it
by 0.240 ns in shift mode at a mean arrival of 4.86 ns). The flow
therefore repairs setup to 0.2 ns in hand (``SETUP_SLACK_MARGIN``) in
release 4.0.

Left to itself, the builder took plain and double buffers for the new
floorplan (``bufbuf_8``, ``buf_12``, ``buf_16``), where it had taken clock
buffers and inverters for release 3.0. The first layout through sign-off
(trial 11) then drew 9.686 mW of its own, over the 9.381 mW goal, and its
free-running tree alone 2.765 mW against release 3.0's 2.425 mW. The tree
is therefore kept to release 3.0's families, ``clkbuf`` and ``inv``
(``-buf_list``, trial 12). Clock buffers alone, without the inverters,
put the latest register 1.48 ns later than trial 8's (trial 9). With both
families the tree comes out 0.72 ns later than trial 10's by the
builder's report, and the registers' mean arrival at ss is 4.98 ns by the
flow's extraction, but the free-running tree draws 2.58 mW and the top's
own cells 9.379 mW. The builder keeps its skew target of 0.15 ns, but
the registers of ``clk`` arrive over a wider spread: 4.755 to 5.075 ns at
ss in trial 12 (release 3.0: 3.611 to 3.892 ns). The port registers'
skew is a sign-off figure (section on the outcome).

Margins kept
~~~~~~~~~~~~

Release 3.0's sign-off run gave +1.962 ns of setup at ss and +0.089 ns of
hold at ff at the top, and its flat timing check +0.539 and +0.095 ns
across both levels.
Release 4.0 keeps at least +1.0 ns of setup at the top. It gives up to
0.96 ns of release 3.0's setup margin away, because the denser east strip
puts the sort's compare chains into a region at 57% and the later tree
(above) moves the port budgets. The flat setup path lies inside the
partition, which does not change, so the flat margin stays +0.5 ns or
more. Hold keeps the flow's 0.1 ns target at ff, so at least +0.08 ns at
the top and flat, release 3.0's figures less the difference between the
flow's estimate and extraction.

Spares
~~~~~~

The top takes spares by release 2.0's reach rule, scripts and anchors on
its new routed database, as in release 3.0. The new top's clock tree is
built from the plain buffer family, and its trunk passes through
``bufbuf_8`` cells, which release 2.0's search for free-running leaves did
not count as clock buffers, so it found no leaf for the spare flip-flops
and stopped. The search now counts them. No clock tree of releases 1.0 to
3.0 holds such a cell (their few ``bufbuf_8`` cells drive data), so their
spares do not change. The partition's spares are release 3.0's.
``make rev4-spare-reach`` must pass at the top, and the layout record
gives the free clusters in the east strip against release 2.1's change of
113 gates in 41 clusters.

Flow
~~~~

``tools/rev4.mk`` runs the flow's stages for the top into
``build/mor_top_rev4/`` with the settings in ``flow/mor_rev4/rules.mk``,
from release 3.0's synthesized netlist, around release 3.0's partition
views, scan chains and GDS, with release 3.0's repair of the design rules
at the end of global routing. The outline's figures are options of the
frozen flow's floorplan, pin, region and grid scripts
(``MOR_EAST_CORRIDOR``, ``MOR_EAST_BAND``, ``MOR_EAST_PIN_TRACKS``,
``MOR_MET4_PITCH``), whose defaults give release 1.0 to 3.0's layouts, so
that those stay as they were. The targets check takes the link strip's
width as an option too (``--west-strip``, 25 um unless given). The spare step, GDS, timing and views follow
as in release 3.0.

Tests
~~~~~

The locked testbench, model and vectors are release 3.0's, with no patch.
Sign-off runs them on release 3.0's RTL and on the new final netlist, and
proves the netlist equal to release 3.0's RTL. Its ``[frozen]`` table
compares the ports and the pin order with release 3.0's final DEF. The
scan shift through every chain, the four-state run, flat timing across
both levels at ss and ff in both modes, the targets check and the spare
reach run on the release 4.0 database.

Placed trials
~~~~~~~~~~~~~

Each trial ran the flow to global routing at 8 threads. Overflow is the
global router's, in tracks over its adjusted capacity, first at the end of
its passes on the tracks and then after it routed met3 to met5 off the
track grid. Its routability check passed trial 7, and detailed routing
then ended clean. Timing is the flow's extraction after detailed routing,
where a trial went that far.

.. list-table::
   :header-rows: 1

   * - Trial
     - Die (um)
     - Change
     - Overflow on tracks
     - Overflow
     - Outcome
   * - 1
     - 1,960 x 2,044
     - channels 57/71/57, gap 70, column channel 50, corridor 30,
       east strip 155.6, release 3.0's grid and pins
     - 8,915
     - 2,942
     - east strip overflowed across its middle rows; gap clean
   * - 2
     - 1,972 x 2,037
     - gap 55, column channel 55, link strip 20, met4 at 108.56 um,
       result pins eight tracks apart
     - 4,005
     - 443
     - east strip nearly clean; gap overflowed beside partitions 0 and 1
   * - 3
     - 1,980 x 2,030
     - gap 65, column channel 60
     - 4,444
     - 421
     - gap clean; row channels 2-3 overflowed along their length
   * - 4
     - 1,980 x 2,030
     - channels 57/78/64
     - 3,813
     - 607
     - channels 0-1 and 2-3 still overflowed
   * - 5
     - 1,950 x 2,061
     - channels 71/85/71, link strip 17, corridor 20
     - 64,018
     - 48,920
     - link wires could not reach the partitions
   * - 6
     - 1,957 x 2,054
     - channels 71/78/71, link strip 20, result pins twelve tracks apart
     - 4,738
     - 595
     - channels clean; east strip overflowed north and south
   * - 7
     - 1,957 x 2,054
     - column channel 55, result pins eight tracks apart
     - 4,023
     - 303
     - routed clean; setup +1.288 ns, hold +0.071 ns; five dout pins
       over 27.6 fF above row 0 (16.04 um margin, no rows)
   * - 8
     - 1,953 x 2,058
     - channels 71/71/71, margins about 21 um
     - 4,545
     - 391
     - routed clean; shift-mode reset path -0.240 ns behind a tree at
       4.86 ns at ss
   * - 9
     - 1,953 x 2,058
     - tree kept to clock buffers
     - not routed
     - not routed
     - latest register 5.89 ns after the tree, 1.48 ns later than trial 8
   * - 10
     - 1,956 x 2,055
     - channels 71/78/71, margins 18.76 and 18.10 um, setup repaired to
       0.2 ns
     - 3,735
     - 238
     - routed clean; setup +1.324 ns, hold +0.088 ns, no pin over a limit
   * - 11
     - 1,956 x 2,055
     - trial 10 with spares, through sign-off
     - 3,735
     - 238
     - all checks passed but the own-power goal: 9.686 mW (tree of plain
       and double buffers)
   * - 12
     - 1,956 x 2,055
     - tree kept to clock buffers and inverters
     - 3,761
     - 305
     - routed clean; setup +1.067 ns, hold +0.101 ns; 9.379 mW

Trial 10 set release 4.0's outline, and trial 12, the same outline with the
tree kept to release 3.0's families, is release 4.0's layout. Every trial
reached the area target, and none showed room to shrink further: the east
strip, the row channels and the gap each overflowed when narrowed by one
step.

Review
~~~~~~

The section was reviewed at commit fe3174f, after trials 1 to 10 and
before the layouts that went through sign-off, by a reviewer who did not
write it, with the requirements ("Release 4.0 review" in
``doc/design_review.rst``). The section above carries the fixes of its
four findings: the trials read on and off the routing tracks (R40-1), the
power goal at release 3.0's figure from its sign-off run and the tree's
cell families (R40-2), the clock figures (R40-3) and the outline as
placed (R40-4).

Outcome
~~~~~~~

Release 4.0's top is 1,956 by 2,055 um, 4,019,580 um2, 84.98% of release
3.0's. Its own cells draw 9.379 mW on the workload (release 3.0: 9.381)
and 28.93 mW over the traffic alone (29.40). Setup at ss is +1.210 ns at
the top and +0.539 ns flat, and hold at ff +0.096 ns and +0.090 ns, so the
top gives away 0.75 ns of release 3.0's setup margin, within the +1.0 ns
that the section keeps, and keeps its hold margin. The static drop is
0.223% (0.231% with the partition), clock skew 0.284 ns and port skew
0.165 ns at ss (runs ``mor_top_rev4`` and ``mor_top_rev4_signoff_1``).
