mor_top: whole sign-off with eleven clk chains
==============================================

The third whole run, ``signoff run signoff/mor_top.toml -j 8 --record``,
judged the routed top of ``mor_top_route`` with eleven clk chains and the
cfg_clk chain on port 11. It took 26 minutes and wrote the top's row of
``runs/signoff.csv``. Every check of the layout passed, and one check of
the project failed:

::

   PASS  equiv        6 of 6 items passed, 84 s
           macros: 1416 of 1416 macro inputs proved equal to the
           synthesised netlist
   PASS  slack        45 of 45 items passed, 257 s
           setup/func/ss_100C_1v60: 1.2302 ns, u_sort.beat0[14][22] to
           u_sort.sector_list[3][91]
           hold/func/ff_n40C_1v95: 0.095384 ns, u_sort.payload_early[1][14]
           to u_sort.payload_late[1][14]
   PASS  clocks       16 of 16 items passed, 478 s
           port_skew/func/ss_100C_1v60/clk: 0.2692 ns (at most 0.5),
           u_lookup0.payload[0][20]/CLK at 3.721, mean 3.991
           slew/func/tt_025C_1v80: 113.11 ps (at most 150)
   PASS  sdc          21 of 21 items passed, 486 s
   PASS  ir           2 of 2 items passed, 535 s
           drop/VDD: 0.23194 % (at most 2), 4.18 mV at u_lookup2.u_sram_a
   PASS  lvs          11 of 11 items passed, 938 s
   PASS  drc          3 of 3 items passed, 1560 s
   FAIL  levels       0 of 1 items passed, 0 s
           mor_sector: build/signoff/mor_sector/report.json says PASS, but
           changed since: rtl/mor_top.sv
   SIGNOFF FAIL mor_top (not signed off): 29 passed; failed: levels;
     not applicable: frozen, rebuilt, faults, record

The levels check holds the top to a whole run of each partition on the
current GDS and RTL. The partition's last whole run (``mor_sector_signoff_3``)
read every RTL file of the project, the top's bench and the partition's
design file. Since then the top's scan ports were widened
(``rtl/mor_top.sv``, ``tb/tb_mor_top.sv``) and the pair-case bench run was
added (``designs/mor_sector.json``). The partition's GDS, DEF and netlist
are the ones that run judged, byte for byte.

The partition's whole sign-off was therefore run again on the same layout,
without the record, so its row stands: SIGNOFF PASS with 28 checks passed,
and its record check found all 19 figures equal to that row (6 minutes).
``--only levels`` of the top, into a folder of its own, then passed (1 of 1
items). The fourth run (``mor_top_signoff_4``) repeats the whole top.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mor_top_signoff_2`` (eight clk chains)
     - This run (eleven clk chains)
   * - Setup slack, func at ss
     - +1.214 ns
     - +1.230 ns
   * - Hold slack, func at ff
     - +0.0952 ns
     - +0.0954 ns
   * - Port skew at ss
     - 0.084 ns
     - 0.269 ns
   * - Clock-pin slew at tt
     - 114 ps
     - 113 ps
   * - Cell area
     - 262,274 um2
     - 260,908 um2
   * - Wire
     - 2,416 mm
     - 2,504 mm
   * - Power on the workload
     - 78.63 mW
     - 78.75 mW
   * - IR drop on VDD
     - 0.231%
     - 0.232%
   * - Excepted endpoints
     - 898
     - 902

Every SRAM path rests on the macro's typical-only view, so its slack is an
estimate. The DRC deck took the partition and the SRAMs as black boxes, and
the density rules were not run (``note: density was not checked``). The
top is timed by the partition's Liberty views, so paths inside the
partitions are left to flat timing, which is not part of this run.
