mor_sector: first whole sign-off
================================

The first whole run of ``signoff run signoff/mor_sector.toml -j 8`` judged
the first routed partition, whose clock tree had unbounded leaf clusters
(``mor_sector_route``). It took 7 min 50 s. Every check of the design
passed, and only the record of figures was missing:

::

   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
           setup/func/ss_100C_1v60: 0.47679 ns, fraction[0] to c3_duplicate[6]
           hold/func/ff_n40C_1v95: 0.044718 ns, in_data[254] to link_data[254]
   PASS  equiv        5 of 5 items passed
   PASS  clocks       10 of 10 items passed
           slew/func/tt_025C_1v80: 145.04 ps (at most 150), spare_2_flop/CLK
   PASS  routing      6 of 6 items passed
   PASS  gatesim      16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          9 of 9 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
           runs/signoff.csv has no row for mor_sector: run once with --record
   SIGNOFF FAIL mor_sector (not signed off): 27 passed; failed: record

The record fails until the first run with ``--record`` has written the
partition's figures, so it was no fault of the layout. The run showed two
thin margins, though. The clock-pin slew at typical was 5 ps under its
limit, on one leaf of the tree that spanned 280 um, and hold at ff was met
by 45 ps at the west input registers. The tree builder now bounds a leaf
cluster to 100 um, and the partition was routed again from the clock tree
on. ``mor_sector_signoff_2`` judged that layout.
