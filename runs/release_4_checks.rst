Own checks on the delivered databases from a clean clone
=======================================================

A fresh clone of commit 281407c, with an empty build folder and an empty
home, ran ``make signoff`` with 8 threads, beside a CI run and runs in the
working build for its first two hours. It rebuilt every level from the
sources to GDS and ran the whole sign-off with the release bars on all ten
configurations and the project's own checks, now with the targets check on
each partition's own synthesis and placement, release 1.0's netlist against
release 3.0's placement as that check's bad case, and the SRAM margins of
the release 4.0 top with their bad cases. 54 steps passed and 0
failed, in 259 minutes. The starting utilization of release 3.0's
partition is printed as open, with its row in ``signoff/pending``. The
figures of all ten configurations equal those of runs ``release_3``,
``release_4`` and ``mor_top_rev4_signoff_1``, and the SRAM margins equal
those of run ``delivered_checks``. ``make handoff`` was not run in this
clone; the hand-off SDCs of all six sets were made and checked in the
working build (run ``delivered_checks``).

::

    pass  sector-build (67 s)
    pass  sector-signoff (383 s)
          SIGNOFF PASS mor_sector: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    pass  top-build (151 s)
    pass  top-signoff (1606 s)
          SIGNOFF PASS mor_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    pass  scan-shift (8 s)
    pass  four-state (1 s)
    pass  flat-timing (245 s)
    pass  targets (9 s)
    pass  eco-sector-build (76 s)
    pass  eco-sector-signoff (363 s)
          SIGNOFF PASS mor_sector_eco: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    pass  eco-top-build (51 s)
    pass  eco-top-signoff (1783 s)
          SIGNOFF PASS mor_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    pass  eco-scan-shift (11 s)
    pass  eco-four-state (2 s)
    pass  eco-flat-timing (258 s)
    pass  eco-targets (12 s)
    pass  rev2-sector-build (90 s)
    pass  rev2-sector-signoff (396 s)
          SIGNOFF PASS mor_sector_rev2: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    pass  rev2-top-build (103 s)
    pass  rev2-top-signoff (1742 s)
          SIGNOFF PASS mor_top_rev2: 31 passed; not applicable: lock, rebuilt, faults
    pass  rev2-scan-shift (7 s)
    pass  rev2-four-state (1 s)
    pass  rev2-flat-timing (199 s)
    pass  rev2-targets (12 s)
    pass  spare-reach (19 s)
    pass  spare-reach-before (7 s)
    pass  spare-survey (271 s)
    pass  rev21-top-build (106 s)
    pass  rev21-top-signoff (1885 s)
          SIGNOFF PASS mor_top_rev21: 31 passed; not applicable: lock, rebuilt, faults
    pass  rev21-scan-shift (10 s)
    pass  rev21-four-state (2 s)
    pass  rev21-flat-timing (260 s)
    pass  rev21-targets (10 s)
    pass  rev21-taps (2 s)
    pass  rev21-mask-list (561 s)
    pass  rev3-sector-build (93 s)
    pass  rev3-sector-signoff (478 s)
          SIGNOFF PASS mor_sector_rev3: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    pass  rev3-top-build (183 s)
    pass  rev3-top-signoff (1867 s)
          SIGNOFF PASS mor_top_rev3: 31 passed; not applicable: lock, rebuilt, faults
    pass  rev3-scan-shift (9 s)
    pass  rev3-four-state (1 s)
    pass  rev3-flat-timing (220 s)
    pass  rev3-targets (13 s)
          OPEN  mor_sector: starting utilization 50.0% (9628 cells with scan flops, 122221 um2 in 244367 um2 of rows), 48% within 1.5 points, listed in signoff/pending as rev3-start-utilization
    pass  rev3-targets-netlist-bad (10 s)
    pass  rev3-spare-reach (19 s)
    pass  rev4-top-build (234 s)
    pass  rev4-top-signoff (1406 s)
          SIGNOFF PASS mor_top_rev4: 31 passed; not applicable: lock, rebuilt, faults
    pass  rev4-scan-shift (10 s)
    pass  rev4-four-state (2 s)
    pass  rev4-flat-timing (242 s)
    pass  rev4-targets (7 s)
          OPEN  mor_sector: starting utilization 50.0% (9628 cells with scan flops, 122221 um2 in 244367 um2 of rows), 48% within 1.5 points, listed in signoff/pending as rev3-start-utilization
    pass  rev4-spare-reach (23 s)
    pass  rev4-sram-margins (5 s)
    pass  sram-margins-bad (3 s)
    signoff: 54 passed, 0 failed
