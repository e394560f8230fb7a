mor_top: whole sign-off after the scan entries
==============================================

The second whole run, ``signoff run signoff/mor_top.toml -j 8``, judged the
same routed top as ``mor_top_signoff_1`` with the partitions' scan inputs
held low beside ``scan_en`` in both proofs and the scan ports' budgets in the
configuration. It took 28 minutes and passed, against the figures that the
first run recorded:

::

   PASS  equiv        6 of 6 items passed, 66 s
   PASS  slack        45 of 45 items passed, 210 s
           setup/func/ss_100C_1v60: 1.2139 ns, u_sort.beat1[6][23] to
           u_sort.sector_list[1][42]
           hold/func/ff_n40C_1v95: 0.095214 ns, u_sort.beat0[3][11] to
           u_sort.payload_early[3][11]
   PASS  rtl          6 of 6 items passed, 331 s
   PASS  clocks       16 of 16 items passed, 480 s
           slew/func/tt_025C_1v80: 113.96 ps (at most 150)
           port_skew/func/ss_100C_1v60/clk: 0.083818 ns (at most 0.5)
   PASS  sdc          21 of 21 items passed, 541 s
   PASS  ir           2 of 2 items passed, 629 s
           drop/VDD: 0.23106 % (at most 2), 4.16 mV at u_lookup2.u_sram_a
   PASS  lvs          11 of 11 items passed, 1069 s
   PASS  drc          3 of 3 items passed, 1690 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mor_top: 31 passed; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - This run
   * - equiv, macro inputs that differ
     - 16 of 1,416
     - 0
   * - rtl, macro inputs that differ
     - 16 of 1,416
     - 0
   * - sdc, scan ports without a budget
     - 18
     - 0
   * - Verdict
     - FAIL (27 passed)
     - PASS (31 passed)

Every SRAM path rests on the macro's typical-only view, so its slack is an
estimate. The DRC deck took the partition and the SRAMs as black boxes (the
partition passed its own run on the same GDS), and the density rules were
not run (``note: density was not checked``). The drop counts 3 mW for each
SRAM and each partition's power from its own run, fed over the pin shapes
at the met5 strap ends. The top is timed by the partition's Liberty views,
so paths inside the partitions are left to flat timing, which is not part
of this run.
