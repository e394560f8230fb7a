Own checks on the delivered databases
=====================================

Release 4.0 (its top around release 3.0's partition) is the delivered
design, yet four of the project's own checks and deliverables measured or
carried release 1.0 or the rank ECO. The targets check took release 1.0's
synthesized partition for the starting utilization of releases 3.0 and 4.0,
CI gated only release 1.0's placement, constraints, proof and early
sign-off, the SRAM margins came from the rank ECO top, and the hand-off SDC
sourced the sign-off installation's helper. None of this needed a new
layout. These runs were made in the working build at commits e768e99 to
f90aeb4, on release 3.0's partition and release 4.0's top rebuilt from the
sources, with sign-off runs of ``mor_sector_rev3`` (SIGNOFF PASS, setup
+0.760 ns, hold +0.097 ns) and ``mor_top_rev4`` (setup +1.210 ns, hold
+0.096 ns, 70.095 mW, the figures of run ``mor_top_rev4_signoff_1``; its
levels check failed only because the partition's report it read came from
a run that failed for a missing input, repeated afterwards with SIGNOFF
PASS, and only its parasitics and figures are used here).

Starting utilization
--------------------

The targets check now takes the synthesis and the placement that the
partition was placed from, and first holds the netlist's registers and
clock gates to the placement's (the placer's spares aside). Releases 1.1 to
2.1 change release 1.0's placed partition by ECO and keep its netlist.

::

    make rev4-targets-check
    pass  mor_sector: the synthesized netlist's 2308 registers and clock gates are the placed DEF's (0 not placed [], 0 not synthesized [])
    OPEN  mor_sector: starting utilization 50.0% (9628 cells with scan flops, 122221 um2 in 244367 um2 of rows), 48% within 1.5 points, listed in signoff/pending as rev3-start-utilization
    check_targets: all passed, open in signoff/pending: rev3-start-utilization

    make rev3-targets-netlist-bad
    FAIL  mor_sector: the synthesized netlist's 2297 registers and clock gates are the placed DEF's (8 not placed ['c1_words[104]$_DFF_P_', ...], 19 not synthesized ['east_held$_DFF_P_', 'g_link_group[0].u_gate.u_gate', ...])

.. list-table::
   :header-rows: 1

   * - Partition
     - Cells
     - Cell area with scan flops
     - Starting utilization
   * - release 1.0 (also 1.1 to 2.1)
     - 9,052
     - 117,996 um2
     - 48.3%
   * - release 3.0 (also 4.0)
     - 9,628
     - 122,221 um2
     - 50.0%, outside 48% within 1.5 points

Release 3.0's clock gates, rank rule and rule 7 add 576 cells in release
1.0's frozen outline (244,367 um2 of rows). The miss is the open row
``rev3-start-utilization``, and the targets and floorplan checks print it
as OPEN only while that row gives the same figure; the tolerance stays 1.5
points.

CI gates
--------

Six steps were added after the release 1.0 ones and passed from a clean
clone of 0fd1619 with an empty home (35 passed, 0 failed, 31.8 minutes,
beside a release run)::

    pass  rev3-sector-place (18 s)
    pass  rev3-constraints (74 s)
    pass  rev3-floorplan (2 s)
    pass  rev3-sector-equivalence (18 s)
    pass  rev3-sector-early (25 s)
    pass  rev4-top-early (90 s)

The constraint case adds an exception on ``c1_words[40]`` and
``c1_words[41]``, which release 1.0 holds and release 3.0's synthesis
removes. It passes on release 1.0 and fails on release 3.0 ("instance
'c1_words\[40\]*' not found"). Release 1.0's placed partition against
release 3.0's RTL ends not equivalent, with a difference at ``out_index[0]``.
Early sign-off of the release 4.0 top reads its placed DEF, so its
floorplan options are exercised (placement, constrained, exceptions, sdc
and taps on 23,477 cells: SIGNOFF PARTIAL).

SRAM margins of the release 4.0 top
-----------------------------------

``make sram-margins`` now reads the release 4.0 top's final database, its
sign-off parasitics and release 3.0's partition views. Every SRAM figure
is an estimate from the typical-only model.

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - Worst slack (ns)
     - Limit (ns)
     - Rank ECO top (ns)
   * - clock to ``dout``
     - setup at ss
     - +2.942
     - 3.061
     - 3.174
   * - ``addr``
     - hold at ff
     - +0.431
     - 0.375
     - 0.324
   * - ``din0``
     - hold at ff
     - +0.428
     - 0.372
     - 0.394

The read limit is 0.11 ns lower than the rank ECO top's, which follows the
later tree of release 4.0. The bad cases now include release 3.0's top
parasitics on release 4.0's database, whose netlist is the same: 17,792
loaded nets are left without parasitics and no table is written.

Hand-off SDC
------------

Each hand-off SDC names the register whose clock arrival is nearest the
mean at all three corners as ``-reference_pin``, sets propagated clocks and
sources nothing. The hand-off SDCs of all six sets (20 files) were made in
the working build, and each, read alone at each corner, gave the same port
slack as the committed SDC with the helper (0.0 ps difference in all 60
reads, 30 minutes with two jobs of 4 threads).

.. list-table::
   :header-rows: 1

   * - Set
     - Clock
     - Reference pin
     - Mean arrival slow / typical / fast (ns)
   * - release 3.0 partition
     - ``clk``
     - ``c2_hits[263]$_DFF_P_/CLK``
     - 2.343 / 1.234 / 0.787
   * - release 4.0 top
     - ``clk``
     - ``u_sort.beat0[0][17]$_DFF_P_/CLK``
     - 4.749 / 2.612 / 1.752
   * - release 4.0 top
     - ``cfg_clk``
     - ``u_cfg_port.cfg_rdata[18]$_DFF_PP0_/CLK``
     - 0.689 / 0.391 / 0.270

The check fails on the committed ``constraints/mor_top.func.sdc`` ("line 3
sources /opt/signoff/sdc.tcl, a file outside the hand-off set" and "line 37
calls at_mean_arrival"). The hand-off netlists leave out the antenna diodes
that the DEF and SPEF hold (108 at the release 4.0 top), so the timer warns
on the SPEF and the top's output paths read 1.8 ps optimistic at ss; the
comparison above is on the netlist as handed off. This is listed open.
