mor_sector: clock tree to GDS
=============================

This run took the placed partition of ``mor_sector_place`` through the
clock tree, global and detailed routing, antenna repair, decap and filler
cells, the final DEF and netlist, the GDS and the views for the top. It ran
``make sector-gds sector-final sector-views sector-route-image`` with 8
threads. Timing below is from the stage reports at ss with 5% derates and
0.375 ns setup uncertainty, and on the routed partition from the sign-off
command's own extraction (``mor_sector_signoff_2``).

.. image:: mor_sector_route.png
   :width: 600

The picture shows met3 (green) and met4 (red) with the met4 straps.

Clock tree
----------

The tree has one root at the clock pin in the middle of the west edge and
balances the six clock gates' branches with the free ones. After the tree
the constraints are read again, so that the port delays count from the
registers' mean arrival, and setup and hold are repaired at ss and ff with
0.1 ns of hold in hand.

The first tree left one leaf that gathered the spare flops and a few
registers of the west edge, 280 um apart, on a clkbuf_16:

::

   clknet_leaf_4_clk  13 loads, wire 107 fF
     link_data[150]/CLK (20, 126)   spare_2_flop/CLK (300, 91)
     fraction[0]/CLK (107, 235)     driver at (122, 159)
   slew/func/tt_025C_1v80: 145.04 ps (at most 150), spare_2_flop/CLK

That met the clock-pin limit by 5 ps only. The builder now limits a leaf
cluster to a span of 100 um, which spreads these sinks over nearby leaves.
At the placement estimate a span of 60 um gave 455 leaves and 88 ps of
skew, and 150 um gave 157 leaves and 69 ps, against 221 leaves and 36 ps at
100 um.

.. list-table::
   :header-rows: 1

   * -
     - Unbounded leaves
     - Leaves within 100 um
   * - Clock buffers, of them leaves
     - 199, 118
     - 263, 221
   * - Insertion delay at ss, placement estimate (ns)
     - 2.111 to 2.158
     - 2.090 to 2.126
   * - Hold buffers after the tree
     - 6
     - 1
   * - Worst setup slack after the tree (ns)
     - +0.696
     - +0.975
   * - Routed setup slack at ss, sign-off (ns)
     - +0.477
     - +0.947
   * - Routed hold slack at ff, sign-off (ns)
     - +0.045
     - +0.084
   * - Clock-pin slew at tt, sign-off (ps)
     - 145.0
     - 121.6
   * - Port registers from the mean arrival at ss (ns)
     - 0.112
     - 0.043
   * - Clock power (mW)
     - 1.447
     - 1.454

On the routed partition the gated branches end where the free ones do.
Late clock arrival at ss with the kit's maximum RC, by the gate that each
register sits behind:

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Arrival (ns)
   * - no gate
     - 415
     - 2.336 to 2.423
   * - ``u_c1_gate``, ``u_c2_gate``
     - 297, 761
     - 2.320 to 2.472
   * - ``u_c3_gate``, ``u_c4_gate``, ``u_c5_gate``, ``u_c6_gate``
     - 36, 545, 8, 229
     - 2.322 to 2.428
   * - spare flops
     - 12
     - 2.350 to 2.558

Routing
-------

Global routing on met1 to met4 with 0.2 of each layer held back ended with
15 gcell edges one track over that adjusted capacity, all with free tracks,
so no edge is short of real tracks:

::

   met1 46.22%   met2 48.76%   met3 63.38%   met4 35.05%
   Tightest area (427.8, 138.0) (455.4, 165.6) um: 105% of what detailed
   routing can fill; 3.8% of the die is above 100%.

Antenna repair on the global routes, with 30% of the ratio kept in hand,
found 27 nets and added 2 diodes. Before detailed routing every gap in the
rows was filled, with decap cells where three sites or more were free
(9,935 decaps) and with fill_2 and fill_1 elsewhere. Detailed routing ended
with no violation after seven iterations (867, 529, 355, 124, 83, 1, 0), and
mended the last antenna faults with 6 jumpers on 5 nets. Setup slack at
the global route's estimate was 0.816 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (no fill, decap or tap)
     - 11,358, 133,846 um2, 56.4% of the core
   * - Signal wire
     - 586,056 um, 107,630 vias
   * - Router violations, DRC markers, antenna nets
     - 0, 0, 0
   * - Power on the workload, IR drop on VDD
     - 4.25 mW, 0.008%

The GDS is streamed from the final DEF, and the 518 pin shapes on met3 and
met4 are copied from the pin purpose to drawn metal, so that the top's
wires meet them. The views for the top are written from the routed
database with the kit's extraction rules, a session a corner, and without
the ports' driving cell: ``mor_sector.lef`` (signal pins on met3, supply
pins on the met4 straps, met1 to met4 blocked over the outline) and
``mor_sector_slow.lib``, ``mor_sector_typical.lib`` and
``mor_sector_fast.lib``.

Not checked here
----------------

The drop was computed with the supplies fed over every met4 strap at once,
as the sign-off command does for a block. The top feeds the straps only
where its met5 straps cross them, every 54.4 um, so the partition's real
share of the drop is somewhat higher, though still far below its 1%. Metal
density fill was not added, and the density rules were not run.
