Release 1.1 on spare gates: not made
====================================

Release 1.1 lets a survivor whose station pattern is 0000 give no result
(rule 7 of the interface specification, release 1.1). It was to be made in
metal only on the rank ECO's routed partition, from the spare gates of its
12 clusters, with no cell added, moved or resized. Four attempts were
made, two routed. Both routed runs kept every base layer and met timing,
but broke the design's transition limit, and with the limit put into the
choice of spares no choice serves the whole change, so it is not made in
metal.

First run: at the registers
---------------------------

The first run was made in the working build with the stage's scripts as in
commit b0d95c5, except that the choice of spares then looked only for the
least total wire, by a greedy search, with no limit on any net's length. It
built each slot's ``survive & (pattern != 0)`` from four spare gates:

.. list-table::
   :header-rows: 1

   * - Slot
     - Form
     - Clusters
     - Added wire (um, half-perimeter)
   * - 0
     - two NORs, ``nand2``, ``and2``
     - 4, 10
     - 526
   * - 1
     - two ``or2``, ``and2``, ``mux2``
     - 5, 11
     - 1,197
   * - 2
     - two ``or2``, ``and2``, ``mux2``
     - 9, 10
     - 1,060
   * - 3
     - NOR, ``or2``, ``and2``, ``mux2``
     - 4
     - 489
   * - 4
     - two NORs, ``nand2``, ``and2``
     - 5, 10, 11
     - 937
   * - 5
     - two NORs, ``inv``, ``a21oi``
     - 5, 11
     - 890
   * - 6
     - two NORs, ``nand2``, ``mux2``
     - 3, 9, 10
     - 963
   * - 7
     - NOR, ``or2``, ``and2``, ``mux2``
     - 3
     - 1,058

32 spare gates were wired in from clusters 3, 4, 5, 9, 10 and 11, and the
functional loads of the eight ``c6_survive`` nets moved to the new result
nets, with the scan loads left on the registers. 78 nets had their pins
changed: the 40 register nets, the six clusters' tie nets and 32 new nets.
Their wires were destroyed and routed again incrementally in 4 s, with 0
violations after the router's fourth pass and no antenna violation. The
router also reshaped 48.6 um of two clock nets' wiring near the new wires.
No cell moved, and the netlist compares equal to the release 1.1 synthesis.

The sign-off (``--only``, not a whole run) on that database gave::

    PASS  antenna      1 of 1 items passed
    PASS  equiv        5 of 5 items passed
    FAIL  electrical   11 of 13 items passed
          fail slew/func/ss_100C_1v60: 44 pins over; worst spare_3_and2/A 0.9456 ns (at most 0.75)
    PASS  slack        30 of 30 items passed
    PASS  frozen       7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          9 of 9 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.52185 hold_slack_ns=0.079569

The frozen check kept ports, pins, pin order, outline, clock tree,
placement and base layers, so the run was a true metal-only change. The
layer-by-layer comparison of its GDS with the rank ECO's
(``scripts/gds_layers_diff.py``) agrees::

    layer    name                  class           xor_um2  polygons
    67/20    li1.drawing           base             0.0000         0
    67/44    mcon.drawing          metal            6.9139       250
    68/20    met1.drawing          metal          381.1491       661
    68/44    via.drawing           metal           19.2990       861
    69/20    met2.drawing          metal          538.1016       742
    69/44    via2.drawing          metal           20.8400       521
    70/20    met3.drawing          metal          884.5710       438
    70/44    via3.drawing          metal           10.8800       272
    71/20    met4.drawing          metal          713.0507       132
    labels changed: none
    changed: 67/44 mcon.drawing (metal), 68/20 met1.drawing (metal), ...; base layers changed: no

Every other layer, diff, poly, licon1, li1 and the implants included, shows
no difference, so the mask list of that run would have been mcon, met1 to
met4 and via to via3. Timing
was never close: setup at ss went from +0.525 to +0.522 ns on the rank path,
which the change does not touch, and hold at ff from +0.080 to +0.080 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rank ECO
     - First run
   * - Setup at ss, sign-off (ns)
     - +0.525
     - +0.522
   * - Setup at ss, flow's extraction (ns)
     - +0.253
     - +0.247
   * - Hold at ff, flow's extraction (ns)
     - +0.074
     - +0.074
   * - Cells added, moved, resized since the rank ECO
     - start
     - 0, 0, 0
   * - Pins over 0.75 ns at ss
     - 0
     - 44 on 14 nets

Cause
-----

13 of the 14 nets are driven by ``c6_survive`` and ``c6_pattern`` scan
flip-flops (``sdfxtp_1``), the other by a spare ``nor2_2`` that crossed
177 um between the rows of clusters. By the flow's extraction at ss, the
register outputs pass 0.75 ns at about 48 fF, about 170 um of routed wire
with their existing loads:

.. list-table::
   :header-rows: 1

   * - Register net
     - Routed wire (um)
     - Transition (ns)
   * - ``c6_pattern[0]``
     - 48
     - 0.302
   * - ``c6_pattern[3]``
     - 126
     - 0.556
   * - ``c6_pattern[10]``
     - 180
     - 0.681
   * - ``c6_pattern[24]``
     - 166
     - 0.821
   * - ``c6_pattern[23]``
     - 252
     - 0.932
   * - ``c6_survive[7]``
     - 281
     - 1.003

The 40 registers sit at x = 495 to 570 um, between the cluster rows at
y = 92 and 267 um, and the station bits of one slot spread over up to
250 um in y. Clusters 4 and 10 are the only ones near most of them.

Second and third attempts
-------------------------

The choice of spares (``flow/mor_sector_eco2/assign.py`` in commit
d18f1f2) then held each
net within its driver's reach (150 um of half-perimeter for a register,
140 um for a spare's inverting output, 250 um for a buffered one) and
searches every assignment. It also builds ORs from a ``mux2`` whose select
drives A1, to widen the choice. On the same database it stopped (the
reach line of its output is left out)::

    assign.py: slot 0 can be built in 6 ways within reach
    assign.py: slot 1 can be built in 12 ways within reach
    assign.py: slot 2 can be built in 21 ways within reach
    assign.py: slot 3 can be built in 21 ways within reach
    assign.py: slot 4 can be built in 6 ways within reach
    assign.py: slot 5 can be built in 12 ways within reach
    assign.py: slot 6 can be built in 21 ways within reach
    assign.py: slot 7 can be built in 21 ways within reach
    assign.py: at most 3 slots can be served at once, for example slots 1 2 5
    assign.py: the free spares within reach do not serve all eight slots

A third attempt raised every reach to 170, 160 and 280 um (``assign.py
--reach 170 160 280``), where the sign-off already reads more than 0.75 ns
on such register nets (``c6_pattern[11]``, 210 um routed, 0.765 ns). It
serves at most four slots (0, 1, 3 and 7). Spares used as buffers cannot
widen a register's reach, since the buffer must sit within it.

Fourth attempt: at the lanes
----------------------------

Each lane's index bits 9:6 carry the station bits of the survivor that it
shows, zero when it shows none, so their OR is the lane's new valid bit.
The survey (``survey.tcl`` as committed) finds, in each lane, the select
nets that the station-bit gates share with the lane's other bits, and the
loads of those nets that feed only the other bits (two cuts in lanes 0 and
1, three in lanes 2 and 3). Those loads move to the select anded with the
OR. The first choice of this form held only half-perimeters (150 um from a
station gate, 140 and 250 um from the spares' unbuffered and buffered
outputs, and 100 um from an ``xor2`` used as an inverter) and used 29
spares of clusters 3, 4, 5, 10 and 11 (4,739 um of added wire). 67 nets
were routed again with no violation and no antenna violation. The
sign-off's checks with ``--only`` on that database::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       7 of 7 items passed
    FAIL  equiv        4 of 5 items passed
          fail registers: 112 of 2275 registers' next states differ from the synthesised netlist: out_index[0], ...
    FAIL  electrical   11 of 13 items passed
          fail slew/func/ss_100C_1v60: 26 pins over; worst _08091_/A1 1.187 ns (at most 0.75)
    PASS  slack        30 of 30 items passed

Timing was met (+0.250 ns setup at ss and +0.073 ns hold at ff by the flow's
extraction), and the layer comparison with the rank ECO's GDS again found
only mcon, met1 to met4 and via to via3 changed. The 26 pins lie on two select nets: lane 1's, driven by an
``xor2_1`` used as an inverter (eight loads, 40 fF against the 22 fF at
which it reaches 0.75 ns), and lane 3's, driven by an ``and2_2`` (sixteen
loads, 98 fF against 93 fF). The equivalence failure is in the form itself.
The synthesized beat-0 select is ``first & (first & s[j] | second &
s[j+4])``, so when both beat strobes are high the OR of the station bits
follows slot j, while the release 1.1 RTL shows slot j+4's result. The
pipeline never raises both strobes, but the proof covers that state, and
matching it would need RTL written for it.

The choice now judges each select net by its estimated load against its
driver's limit at ss (95% of the kit's ss table at 0.3 ns input
transition), and may split a cut over two ANDs. ``make eco2-sector-map``
then stops::

    assign.py: lane 0 (2 cuts) can be built in 670 ways within reach
    assign.py: lane 1 (2 cuts) can be built in 760 ways within reach
    assign.py: lane 2 (3 cuts) can be built in 527 ways within reach
    assign.py: lane 3 (3 cuts) can be built in 358 ways within reach
    assign.py: search complete in 387 steps
    assign.py: at most 3 lanes can be served at once
    assign.py: the free spares within reach do not serve all four lanes

The search covers the 1,500 cheapest OR trees of each lane and the ten
cheapest ANDs of each cut. Lanes 2 and 3 both need most of the AND-capable
gates of clusters 4 and 5.

Outcome
-------

The change is not made by adding cells under the name of a metal-only ECO.
It needs a base-layer revision of the partition, for which the RTL, model,
vector and testbench patches stand ready in ``eco/empty_pattern/``. A
revision should also put spare clusters beside the output lanes.

Not run
-------

No whole sign-off, views, top or hand-off set of release 1.1 was made, and
no mask list, since no layout of it is released. The release 1.1 RTL and
testbench were run through the sign-off's function checks and the crossed
testbench runs (``make eco2-bench-cross``).
