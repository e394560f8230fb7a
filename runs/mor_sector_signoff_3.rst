mor_sector: whole sign-off against the record
=============================================

The third whole run, ``signoff run signoff/mor_sector.toml -j 8``, judged
the same layout as ``mor_sector_signoff_2`` from the committed flow, this
time with the record of figures compared. It took 7 min 13 s:

::

   PASS  slack        30 of 30 items passed
           setup/func/ss_100C_1v60: 0.94719 ns, fraction[2] to c3_duplicate[7]
           hold/func/ff_n40C_1v95: 0.083573 ns, in_data[247] to link_data[247]
   PASS  clocks       10 of 10 items passed
           slew/func/tt_025C_1v80: 121.64 ps (at most 150), c1_words[0]/CLK
   PASS  mutants      2 of 2 items passed
           all: 96.667 % (at least 85), 29 of 30 caught
           control: 85 % (at least 70), 17 of 20 caught
   PASS  drc          3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS mor_sector: 28 passed; not applicable: frozen, macros,
     rebuilt, levels, goals, faults

Every figure of the layout equals that of the second run. A rebuild of the
partition from synthesis in a clean checkout gave the same final DEF. The
bench ran on the testbench of the working tree, which changed between the
runs, and still passed. The density rules were not run.
