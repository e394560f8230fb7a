mor_sector: whole sign-off after the leaf bound
===============================================

The second whole run, ``signoff run signoff/mor_sector.toml -j 8
--record``, judged the partition routed again with leaf clusters of at most
100 um (``mor_sector_route``). It took 6 min 47 s and wrote the
partition's row of ``runs/signoff.csv``, so its record check had nothing to
compare:

::

   PASS  slack        30 of 30 items passed
           setup/func/ss_100C_1v60: 0.94719 ns, fraction[2] to c3_duplicate[7]
           output_setup/func/ss_100C_1v60: 4.0953 ns, out_index[7]
           hold/func/ff_n40C_1v95: 0.083573 ns, in_data[247] to link_data[247]
           output_hold/func/ff_n40C_1v95: 0.21592 ns, out_info[8]
   PASS  clocks       10 of 10 items passed
           slew/func/tt_025C_1v80: 121.64 ps (at most 150), c1_words[0]/CLK
           port_skew/func/ss_100C_1v60/clk: 0.043421 ns (at most 0.3)
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.0082222 % (at most 1)
   PASS  lvs          9 of 9 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mor_sector: 27 passed; not applicable: frozen, macros,
     rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Setup slack, func at ss (ns)
     - +0.477
     - +0.947
   * - Hold slack, func at ff (ns)
     - +0.045
     - +0.084
   * - Clock-pin slew at tt (ps)
     - 145.0
     - 121.6
   * - Port registers from the mean arrival at ss (ns)
     - 0.112
     - 0.043
   * - Clock skew (ns)
     - 0.181
     - 0.214
   * - Power on the workload (mW)
     - 4.246
     - 4.252

The skew figure rose by 33 ps. It is bound by no limit, the port
registers sit closer to the mean than before, and no path fails, so its
cause was not traced further. The density rules were not run (``note:
density was not checked``), and the drop was computed with the supplies fed
over all met4 straps at once.
