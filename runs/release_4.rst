Release 4.0 from a clean clone
==============================

A fresh clone of commit 1073afe, with an empty build folder and an empty
home, ran ``make signoff`` with 8 threads, beside a CI run of the same
commit for its first 25 minutes. It rebuilt both levels from the sources
to GDS, frozen, after the rank ECO, release 2.0 and release 3.0, made
release 2.1 in the metal of the rebuilt release 2.0 top and the release
4.0 top in its new outline around the rebuilt release 3.0 partition, and
ran the whole sign-off with the release bars on all ten configurations and
the project's own checks on each database, in 215 minutes. Release 4.0
is declared from this run. The release 3.0 and 4.0 tops' final DEFs are
byte for byte those of the working build (runs ``mor_rev3`` and
``mor_top_rev4``), and the figures of all ten configurations equal those
of runs ``release_3`` and ``mor_top_rev4_signoff_1``.

::

    pass  sector-build (68 s)
    pass  sector-signoff (345 s)
          SIGNOFF PASS mor_sector: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    pass  top-build (139 s)
    pass  top-signoff (1394 s)
          SIGNOFF PASS mor_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    pass  scan-shift (9 s)
    pass  four-state (1 s)
    pass  flat-timing (210 s)
    pass  targets (7 s)
    pass  eco-sector-build (61 s)
    pass  eco-sector-signoff (328 s)
          SIGNOFF PASS mor_sector_eco: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    pass  eco-top-build (50 s)
    pass  eco-top-signoff (1423 s)
          SIGNOFF PASS mor_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    pass  eco-scan-shift (8 s)
    pass  eco-four-state (1 s)
    pass  eco-flat-timing (217 s)
    pass  eco-targets (9 s)
    pass  rev2-sector-build (97 s)
    pass  rev2-sector-signoff (367 s)
          SIGNOFF PASS mor_sector_rev2: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    pass  rev2-top-build (113 s)
    pass  rev2-top-signoff (1518 s)
          SIGNOFF PASS mor_top_rev2: 31 passed; not applicable: lock, rebuilt, faults
    pass  rev2-scan-shift (8 s)
    pass  rev2-four-state (2 s)
    pass  rev2-flat-timing (226 s)
    pass  rev2-targets (8 s)
    pass  spare-reach (17 s)
    pass  spare-reach-before (6 s)
    pass  spare-survey (212 s)
    pass  rev21-top-build (91 s)
    pass  rev21-top-signoff (1488 s)
          SIGNOFF PASS mor_top_rev21: 31 passed; not applicable: lock, rebuilt, faults
    pass  rev21-scan-shift (9 s)
    pass  rev21-four-state (1 s)
    pass  rev21-flat-timing (207 s)
    pass  rev21-targets (7 s)
    pass  rev21-taps (3 s)
    pass  rev21-mask-list (384 s)
    pass  rev3-sector-build (79 s)
    pass  rev3-sector-signoff (359 s)
          SIGNOFF PASS mor_sector_rev3: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    pass  rev3-top-build (172 s)
    pass  rev3-top-signoff (1460 s)
          SIGNOFF PASS mor_top_rev3: 31 passed; not applicable: lock, rebuilt, faults
    pass  rev3-scan-shift (5 s)
    pass  rev3-four-state (1 s)
    pass  rev3-flat-timing (205 s)
    pass  rev3-targets (7 s)
    pass  rev3-spare-reach (15 s)
    pass  rev4-top-build (208 s)
    pass  rev4-top-signoff (1108 s)
          SIGNOFF PASS mor_top_rev4: 31 passed; not applicable: lock, rebuilt, faults
    pass  rev4-scan-shift (9 s)
    pass  rev4-four-state (2 s)
    pass  rev4-flat-timing (220 s)
    pass  rev4-targets (5 s)
    pass  rev4-spare-reach (11 s)

The lock check is not applicable in the clone, which has no lock beside
it; ``signoff lock`` in the working checkout passes with the locked
testbench.

.. list-table:: Slacks and power from the run's reports
   :header-rows: 1

   * - Configuration
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Power on the workload (mW)
   * - ``mor_sector``
     - +0.947
     - +0.084
     - 4.25
   * - ``mor_top``
     - +1.282
     - +0.095
     - 79.03
   * - ``mor_sector_eco``
     - +0.525
     - +0.080
     - 4.61
   * - ``mor_top_eco``
     - +1.282
     - +0.095
     - 80.88
   * - ``mor_sector_rev2``
     - +0.535
     - +0.079
     - 4.67
   * - ``mor_top_rev2``
     - +1.280
     - +0.095
     - 81.27
   * - ``mor_top_rev21``
     - +0.700
     - +0.096
     - 81.29
   * - ``mor_sector_rev3``
     - +0.760
     - +0.097
     - 3.14
   * - ``mor_top_rev3``
     - +1.962
     - +0.089
     - 70.10
   * - ``mor_top_rev4``
     - +1.210
     - +0.096
     - 70.09

The tops' power holds their partitions, the eight SRAMs by their Liberty
(24.17 mW) and the fixed 3.0 mW for each SRAM (24.0 mW). The top's own
cells draw 13.86, 14.29, 14.43, 14.44, 9.38 and 9.38 mW in the six top
configurations.

``make handoff`` in the same clone then built the six sets
(``build/handoff/frozen``, ``eco``, ``rev2``, ``rev21``, ``rev3`` and
``rev4``, 198 files); the release 4.0 set (22 files) holds the top's GDS
with release 3.0's partition merged, LEF, Liberty and SPEF per corner,
netlist, SDC by mode, timing reports by mode and corner, IR reports and
the sign-off's power table with its breakdown by part, and points to
release 3.0's partition.

The CI run of the same clone passed its 29 steps in 24.6 minutes, beside
this run.
