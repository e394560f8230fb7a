Release 1.0 repeated from a clean clone
=======================================

A fresh clone of commit b1f7d19, with an empty build folder and an empty
home, ran ``make signoff`` with 6 threads while other jobs shared the
machine. It rebuilt both levels from the sources to GDS, the rank ECO
included, and ran the whole sign-off with the release bars on the four
configurations and the project's own checks on both databases, in 90
minutes. The commit adds the release 1.1 patches and stage, the margin
and mask-list scripts and the dates of content to make; none of them
changes a rule of the four configurations.

::

    pass  sector-build (82 s)
    pass  sector-signoff (605 s)
          SIGNOFF PASS mor_sector: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    pass  top-build (212 s)
    pass  top-signoff (1814 s)
          SIGNOFF PASS mor_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    pass  scan-shift (9 s)
    pass  four-state (1 s)
    pass  flat-timing (216 s)
    pass  targets (8 s)
    pass  eco-sector-build (86 s)
    pass  eco-sector-signoff (469 s)
          SIGNOFF PASS mor_sector_eco: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    pass  eco-top-build (55 s)
    pass  eco-top-signoff (1565 s)
          SIGNOFF PASS mor_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    pass  eco-scan-shift (10 s)
    pass  eco-four-state (2 s)
    pass  eco-flat-timing (257 s)
    pass  eco-targets (10 s)
    signoff: 16 passed, 0 failed

The worst slacks equal those of run ``release_1`` to the picosecond:
setup at ss +0.947, +1.282, +0.525 and +1.282 ns and hold at ff +0.084,
+0.095, +0.080 and +0.095 ns (partition, top, ECO partition, ECO top), and
each record check passed against ``runs/signoff.csv``. The lock check is
not applicable in a clone outside the project's own tree, as before.
