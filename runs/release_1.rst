Release 1.0: make signoff from a clean clone
============================================

A fresh clone of commit 1589a08, with an empty build folder and an empty
home, ran ``make signoff`` with 8 threads. It rebuilt both levels from the
sources to GDS, the ECO included, ran the whole sign-off with the release
bars (``--release``) on the four configurations and the project's own
checks on both databases, in 82 minutes 36 seconds. ``make handoff`` then
collected the views and reports of both levels before and after the ECO
(76 files, in a second, since every input was built).

::

    pass  sector-build (64 s)
    pass  sector-signoff (411 s)
          SIGNOFF PASS mor_sector: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    pass  top-build (162 s)
    pass  top-signoff (1665 s)
          SIGNOFF PASS mor_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    pass  scan-shift (7 s)
    pass  four-state (1 s)
    pass  flat-timing (199 s)
    pass  targets (7 s)
    pass  eco-sector-build (72 s)
    pass  eco-sector-signoff (438 s)
          SIGNOFF PASS mor_sector_eco: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    pass  eco-top-build (63 s)
    pass  eco-top-signoff (1631 s)
          SIGNOFF PASS mor_top_eco: 31 passed; not applicable: lock, rebuilt, faults
    pass  eco-scan-shift (9 s)
    pass  eco-four-state (1 s)
    pass  eco-flat-timing (218 s)
    pass  eco-targets (7 s)
    signoff: 16 passed, 0 failed

Each report gives the verdict PASS with the release bars applied, and its
record check found every main figure equal to ``runs/signoff.csv``. The
final DEF of every level and the ECO partition's netlist are the same byte
for byte as those of the working build that the earlier sign-off runs
judged.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Drop (%)
     - Power (mW)
     - Mutants, control mutants
   * - ``mor_sector``
     - +0.947
     - +0.084
     - 0.008
     - 4.25
     - 100%, 100%
   * - ``mor_top``
     - +1.282
     - +0.095
     - 0.244
     - 79.0
     - 90%, 85%
   * - ``mor_sector_eco``
     - +0.525
     - +0.080
     - 0.008
     - 4.61
     - 100%, 100%
   * - ``mor_top_eco``
     - +1.282
     - +0.095
     - 0.247
     - 80.9
     - 90%, 85%

Flat timing across both levels gave +0.802 ns of setup at ss and +0.078 ns
of hold at ff for the frozen design, and +0.254 ns and +0.078 ns after the
ECO. The scan simulation shifted the partition's four chains and the top's
twelve chains flop by flop, before and after the ECO, the ECO netlists
against the frozen chain order.

The lock check was not applicable in the clone, whose folder has no
reference copy of the locked limits beside it. ``signoff lock`` passes in
the working copy on the same files. Metal fill and the
density rules were not run, as for every earlier layout. Six mutants of the
top's draw survive within the bars (``tb/README.rst`` gives why the ports
cannot show them).
