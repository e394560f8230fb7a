mor_top ECO: the new partition in all four placements
=====================================================

The top took the views and GDS of the ECO partition (``mor_sector_eco``)
into its frozen routed layout (``mor_top_route_2``). ``make eco-top``
timed the frozen top at the new views, at ss and ff with the frozen
layout's extracted wires, and found no setup or hold endpoint failing::

    eco: 0 setup and 0 hold endpoints fail at the ECO views

So no top cell was resized or added. The ECO writes the top's database as
it stands, and the GDS is merged again with the ECO partition's GDS. The
whole sign-off of the result, with its frozen table, is
``mor_top_eco_signoff_1`` (SIGNOFF PASS, 31 checks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (``mor_top_signoff_5``)
     - ECO (``mor_top_eco_signoff_1``)
   * - Setup, func at ss
     - +1.282 ns
     - +1.282 ns
   * - Hold, func at ff
     - +0.095 ns
     - +0.095 ns
   * - Partition registers' clock at ss, mean (flow's extraction)
     - 4.080 ns
     - 4.113 ns
   * - Clock skew, port skew at ss
     - 0.204 ns, 0.113 ns
     - 0.204 ns, 0.113 ns
   * - Static IR drop, worse rail
     - 0.244%
     - 0.247%
   * - Power on the workload
     - 79.0 mW
     - 80.9 mW
   * - Frozen table: ports, pins, pin order, outline, logic, placement,
       clock tree
     -
     - 0 changes each; 0 cells added, removed, resized or moved

The partitions' registers are clocked 0.033 ns later than before, because
clock wires beside the new cells were rerouted inside the partition. Flat
timing across both levels gives +0.254 ns of setup at ss (the partition's
rank path) and +0.078 ns of hold at ff after the ECO.

The repair branch of the top's ECO was not needed and is not written: the
script stops with the failing endpoints if new views ever need one.
