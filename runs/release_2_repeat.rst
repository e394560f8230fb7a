Release 2.0 from a clean clone, repeated with the later checks
==============================================================

A fresh clone of commit 33c3214, with an empty build folder and an empty
home, ran ``make signoff`` with 8 threads, beside a CI run of the same
commit for its first 11 minutes. It rebuilt both levels from the sources
to GDS, frozen, after the rank ECO and release 2.0, and ran the whole
sign-off with the release bars on all six configurations, the project's
own checks on the three databases of each level, the spare reach of
release 2.0 and of release 1.0, and the spare survey (added at commit
8bca4fc), in 77 minutes (4,594 s). Since run ``release_2`` (commit
eb58c43) the layouts' sources did not change: the later commits add the
spare survey, the net-by-net comparison of the what-if's taps, the
interface's first framed link cycle after a reset and its check in the
testbench, and documents.

::

    pass  sector-build (56 s)
    pass  sector-signoff (224 s)
          SIGNOFF PASS mor_sector: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    pass  top-build (85 s)
    pass  top-signoff (923 s)
          SIGNOFF PASS mor_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    pass  scan-shift (5 s)
    pass  four-state (1 s)
    pass  flat-timing (131 s)
    pass  targets (6 s)
    pass  eco-sector-build (45 s)
    pass  eco-sector-signoff (237 s)
          SIGNOFF PASS mor_sector_eco: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    pass  eco-top-build (34 s)
    pass  eco-top-signoff (893 s)
          SIGNOFF PASS mor_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    pass  eco-scan-shift (5 s)
    pass  eco-four-state (1 s)
    pass  eco-flat-timing (154 s)
    pass  eco-targets (6 s)
    pass  rev2-sector-build (69 s)
    pass  rev2-sector-signoff (257 s)
          SIGNOFF PASS mor_sector_rev2: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    pass  rev2-top-build (66 s)
    pass  rev2-top-signoff (1083 s)
          SIGNOFF PASS mor_top_rev2: 31 passed; not applicable: lock, rebuilt, faults
    pass  rev2-scan-shift (6 s)
    pass  rev2-four-state (1 s)
    pass  rev2-flat-timing (152 s)
    pass  rev2-targets (5 s)
    pass  spare-reach (12 s)
    pass  spare-reach-before (4 s)
          FAIL  mor_sector: 2303 of 2303 flip-flops out of reach
          FAIL  mor_top: 4210 of 4210 flip-flops out of reach
    pass  spare-survey (132 s)
    signoff: 27 passed, 0 failed

The two FAIL lines under ``spare-reach-before`` are the reach check on
the rank ECO's databases, which must fail there; the step passes on that
failure. The spare survey gave the figures of run ``spare_survey``: the
rule measured at the pins passes at both release 2.0 levels (0 of 2,314
and 0 of 4,245 flip-flops out of reach, least margins 1.0 um and
10.1 um) and fails on release 1.0; at 0.271 fF per um one partition
flip-flop is out of reach.

The worst slacks equal those of run ``release_2`` and of the record runs
to the picosecond, and each record check passed against
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Clock skew at ss (ns)
     - Static IR drop
   * - ``mor_sector``
     - +0.947
     - +0.084
     - 0.214
     - 0.008%
   * - ``mor_top``
     - +1.282
     - +0.095
     - 0.204
     - 0.244%
   * - ``mor_sector_eco``
     - +0.525
     - +0.080
     - 0.221
     - 0.008%
   * - ``mor_top_eco``
     - +1.282
     - +0.095
     - 0.204
     - 0.247%
   * - ``mor_sector_rev2``
     - +0.535
     - +0.079
     - 0.213
     - 0.008%
   * - ``mor_top_rev2``
     - +1.281
     - +0.095
     - 0.207
     - 0.247%

Flat timing across both levels of release 2.0 passes in both modes at ss
and ff; in the function mode it gives +0.256 ns setup at ss and +0.078 ns
hold at ff, and the two levels' IR drop together is 0.26%. The lock check
is not applicable in a clone outside the project's own tree; in the
project's tree ``signoff lock`` gives LOCK PASS at the same commit.

The CI run of the same commit (``.ci/run`` in a clean clone with an empty
home) gave ``ci: 20 passed, 0 failed`` in 676 s, alongside this run.

``make handoff`` then ran in the same clone and collected the frozen, rank
ECO and release 2.0 sets of both levels in ``build/handoff`` (19 files a
level and state). The partition's release 2.0 timing views were each
written in a session of their own corner; their output arcs' rise delays
span 1.77 to 7.43 ns in the slow view, 0.94 to 3.03 ns in the typical
view and 0.61 to 2.26 ns in the fast view, so the fast view does not
carry the slow corner's clock-to-output (read from the three Liberty
files, all ``cell_rise`` tables).
