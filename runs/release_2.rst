Release 2.0 from a clean clone
=============================

A fresh clone of commit eb58c43, with an empty build folder and an empty
home, ran ``make signoff`` with 8 threads, beside a CI run of the same
commit with 6 threads. It rebuilt both levels from the sources to GDS,
frozen, after the rank ECO and release 2.0, and ran the whole sign-off
with the release bars on all six configurations, the project's own checks
on the three databases of each level, and the spare reach of release 2.0
and of release 1.0, in 68 minutes (4,053 s). Since commit 34e4521, whose
working build gave the record runs ``mor_sector_rev2_signoff_1`` and
``mor_top_rev2_signoff_1``, only documents and run records changed.

::

    pass  sector-build (42 s)
    pass  sector-signoff (228 s)
          SIGNOFF PASS mor_sector: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    pass  top-build (80 s)
    pass  top-signoff (885 s)
          SIGNOFF PASS mor_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    pass  scan-shift (5 s)
    pass  four-state (1 s)
    pass  flat-timing (114 s)
    pass  targets (5 s)
    pass  eco-sector-build (43 s)
    pass  eco-sector-signoff (253 s)
          SIGNOFF PASS mor_sector_eco: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    pass  eco-top-build (25 s)
    pass  eco-top-signoff (888 s)
          SIGNOFF PASS mor_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    pass  eco-scan-shift (5 s)
    pass  eco-four-state (0 s)
    pass  eco-flat-timing (118 s)
    pass  eco-targets (6 s)
    pass  rev2-sector-build (57 s)
    pass  rev2-sector-signoff (231 s)
          SIGNOFF PASS mor_sector_rev2: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    pass  rev2-top-build (61 s)
    pass  rev2-top-signoff (865 s)
          SIGNOFF PASS mor_top_rev2: 31 passed; not applicable: lock, rebuilt, faults
    pass  rev2-scan-shift (6 s)
    pass  rev2-four-state (0 s)
    pass  rev2-flat-timing (118 s)
    pass  rev2-targets (4 s)
    pass  spare-reach (10 s)
    pass  spare-reach-before (3 s)
    signoff: 26 passed, 0 failed

The step ``spare-reach-before`` passes when the reach check fails on the
rank ECO's databases, as it must there: the partition's twelve clusters
of release 1.0 hold no buffer of drive 4 and the top has no spares, so
every flip-flop of both levels is out of reach (without the buffer, 1,204
of the partition's 2,303 would still be). On release 2.0 the check
passes at both levels: 0 of 2,314 partition flip-flops and 0 of 4,245 top
flip-flops out of reach (111 and 264 qualifying clusters).

The worst slacks equal those of the record runs to the picosecond, and
each record check passed against ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at ss (ns)
     - Hold at ff (ns)
   * - ``mor_sector``
     - +0.947
     - +0.084
   * - ``mor_top``
     - +1.282
     - +0.095
   * - ``mor_sector_eco``
     - +0.525
     - +0.080
   * - ``mor_top_eco``
     - +1.282
     - +0.095
   * - ``mor_sector_rev2``
     - +0.535
     - +0.079
   * - ``mor_top_rev2``
     - +1.281
     - +0.095

Flat timing across both levels of release 2.0 passes in both modes at ss
and ff; in the function mode it gives +0.256 ns setup at ss and +0.078 ns
hold at ff, as in run ``mor_rev2``; static IR drop is
0.008% in the partition, 0.247% at the top and 0.26% together. The lock
check is not applicable in a clone outside the project's own tree, as in
run ``release_1_repeat``; in the project's tree ``signoff lock`` gives
LOCK PASS at the same commit.

``make handoff`` then ran in the same clone and collected the frozen, rank
ECO and release 2.0 sets of both levels in ``build/handoff``; release
2.0's set holds each level's GDS, abstract LEF, Liberty and SPEF at ss, tt
and ff, netlist, SDC of both modes, timing reports of both modes at the
three corners and the IR reports. Their worst slacks equal the excerpts in
``runs/handoff.rst`` to the picosecond.
