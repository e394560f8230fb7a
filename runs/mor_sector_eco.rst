mor_sector ECO: rank by hit layers
==================================

This run applied the ECO of the rank rule to the routed database of the
frozen partition (``mor_sector_route``). ``make eco-sector eco-sector-views
eco-sector-timing eco-sector-record`` (8 threads, about a minute) applied
``eco/`` to a copy of the sources, synthesized the patched partition with
the frozen settings, compared it with the routed netlist, and took the new
cones into the database. The whole sign-off of the result is
``mor_sector_eco_signoff_1``, at commit de14488.

How the change went in
----------------------

The comparison of the routed and the new netlist over 16,384 random input
states found exactly the 28 ``c2_outranks`` registers with a new next
state, as the plan says, with 917 gates in their new cones. Their D pins
were cut from the old logic, and the 467 gates that then drove nothing were
removed. Four new gates took spare cells (``spare_0_inv``,
``spare_6_inv``, ``spare_0_nor2``, ``spare_6_nor2``). The others were
spread by global placement to at most 70% density around the rank
registers, where the frozen layout is over 90% full, and legalized with
every other cell locked. Scan input, scan enable and clock of the 28
registers stayed as routed.

Timing was then repaired at ss and ff on global routes with the frozen
margins, with only the new gates and nets free. The worst ss setup went
from -1.52 to +0.58 ns (217 cells added, 37 removed). The changed nets were
routed incrementally, antennas repaired until clean, fill put back, and
timing repaired once more on extracted wires (36 cells, 31 of them hold
buffers on scan paths from the changed registers), then routed again with
no violation.

The new synthesis leaves bits 40 and 41 of each word (pT) unread by the
rank, so 16 registers (8 of ``c1_words``, 8 of ``link_data``) now feed
only the scan chain. They stay in the layout, so that no register is
removed and the clock tree keeps its sinks. The equivalence proof passes
with them in place.

Testbenches
-----------

The ECO's testbench is the frozen one with its patch, reading the vectors
of the patched model, which add the rank cases. ``make eco-bench-cross``
ran the directed and pairs runs of both testbenches on both RTLs. Each
testbench passes only on its own RTL::

    frozen_bench_frozen_rtl  directed  exit 0  result mismatches 0   expected pass  OK
    frozen_bench_frozen_rtl  pairs     exit 0  result mismatches 0   expected pass  OK
    frozen_bench_eco_rtl     directed  exit 1  result mismatches 1   expected fail  OK
    frozen_bench_eco_rtl     pairs     exit 1  result mismatches 20  expected fail  OK
    eco_bench_eco_rtl        directed  exit 0  result mismatches 0   expected pass  OK
    eco_bench_eco_rtl        pairs     exit 0  result mismatches 0   expected pass  OK
    eco_bench_frozen_rtl     directed  exit 1  result mismatches 17  expected fail  OK
    eco_bench_frozen_rtl     pairs     exit 1  result mismatches 20  expected fail  OK

A count of 20 is where the testbench stops itself. The ECO configuration's
mutant draw caught 30 of 30 (control 20 of 20), three of them in
``mor_rank`` and the layer count.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen
     - ECO
   * - Cells added, removed, resized, moved (sign-off ``frozen``)
     -
     - 1,129 (bound 1,200), 467, 0, 0
   * - Nets rerouted
     -
     - 3,207 of about 13,500
   * - Setup, func at ss (sign-off)
     - +0.947 ns
     - +0.525 ns, ``link_data[71]`` to ``c2_outranks[4]``
   * - Hold, func at ff (sign-off)
     - +0.084 ns
     - +0.080 ns
   * - Setup, func at ss (flow's extraction)
     - +0.801 ns
     - +0.253 ns
   * - Cell area
     - 133,850 um2
     - 138,740 um2
   * - Power on the workload
     - 4.25 mW
     - 4.61 mW
   * - Clock insertion delay at ss, mean (flow's extraction)
     - 2.376 ns
     - 2.414 ns
   * - Ports, pins, pin order, outline, clock tree (sign-off ``frozen``)
     -
     - 0 changes each

The worst path is now the new rank path. At about 11 ns at ss it is
longer than the plan's estimate of 8.7 to 9.2 ns, because synthesis builds
the 15-bit compare as a chain of ``o221ai`` gates behind the adder levels.
It still closes with +0.525 ns at sign-off. Nets rerouted are many because
the new cells sit in an area that was already routed and the router moved
neighbouring wires. The insertion delay grew by 0.04 ns where clock wires
were rerouted beside the new cells. The clock tree's cells, places and
sinks are unchanged.

The views of the ECO partition have the frozen one's pins and size. The top
took them without a change of its own cells (``mor_top_eco``).

Not run here: metal fill and the density rules, as for the frozen
partition.
