Rebuild from a clean checkout
=============================

This run checked that the layouts that passed sign-off come back from the
sources alone. A fresh clone of commit 25f49ab, with an empty build folder
and an empty home, ran ``make THREADS=4 handoff``. It synthesized both
levels, took the partition and then the top through every stage to GDS,
wrote the views of both levels and collected them in ``build/handoff/``, in
3 minutes 55 seconds.

.. list-table::
   :header-rows: 1

   * - File
     - Against the signed-off build (8 threads)
   * - ``mor_sector`` final DEF
     - identical
   * - ``mor_sector`` final netlist
     - identical
   * - ``mor_top`` final DEF
     - identical
   * - ``mor_top`` final netlist
     - identical

Because the layouts are identical byte for byte, the whole sign-off runs
``mor_sector_signoff_3`` (with its repeat on the same layout) and
``mor_top_signoff_4`` hold for the rebuilt layouts. The sign-off command was
not run again in the clean clone. ``make signoff`` in the working copy, on
the same layouts, gave SIGNOFF PASS for ``mor_sector`` (28 checks) and for
``mor_top`` (31 checks), and every one of the project's own checks passed
(``signoff: 8 passed, 0 failed``, 44 minutes).
