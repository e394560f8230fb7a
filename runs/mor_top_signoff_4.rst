mor_top: whole sign-off after the partition's new run
=====================================================

The fourth whole run, ``signoff run signoff/mor_top.toml -j 8``, judged the
same routed top as ``mor_top_signoff_3``, after the partition's whole
sign-off had been run again on its unchanged layout. It took 31 minutes and
passed, with its figures compared against the row that the third run
recorded:

::

   PASS  crossings    8 of 8 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 96 s
   PASS  slack        45 of 45 items passed, 242 s
           setup/func/ss_100C_1v60: 1.2302 ns, u_sort.beat0[14][22] to
           u_sort.sector_list[3][91]
           hold/func/ff_n40C_1v95: 0.095384 ns, u_sort.payload_early[1][14]
           to u_sort.payload_late[1][14]
           recovery/shift/ss_100C_1v60: 1.3638 ns, rst_n to
           u_result.res_data[42]
   PASS  clocks       16 of 16 items passed, 507 s
           port_skew/func/ss_100C_1v60/clk: 0.2692 ns (at most 0.5)
           slew/func/tt_025C_1v80: 113.11 ps (at most 150)
   PASS  ir           2 of 2 items passed, 635 s
           drop/VDD: 0.23194 % (at most 2)
   PASS  lvs          11 of 11 items passed, 1107 s
   PASS  drc          3 of 3 items passed, 1821 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mor_top: 31 passed; not applicable: frozen, rebuilt, faults

The project's own checks then ran on the final netlists and layouts
(``CHECK_STAGE=final``), each with its bad case:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-sim``
     - 4 partition chains of 572 or 573 flops, 11 clk chains of 1,209 or
       1,210 and the cfg_clk chain of 65, each traced flop by flop against
       its chain file and shifted 64 bits; tables unchanged after the
       test-mode exit
   * - ``four-state``
     - 600 clk and 146 cfg_clk cycles, no unknown control output after reset
   * - ``flat-timing``
     - setup +0.802 ns (func, ss), hold +0.104 ns (ff), 0 unannotated nets
       with a load, partition registers 0.068 ns ahead of the top's at ss
   * - ``targets-check``
     - every target passed, IR drop of both levels 0.24%, latency 16 cycles
   * - the four ``-bad`` targets
     - each failed on its bad case as it must

``make signoff`` then ran the whole sequence once more (44 minutes). Both
levels were up to date, so nothing was rebuilt, and every step passed:

::

   pass  sector-signoff (440 s)
         SIGNOFF PASS mor_sector: 28 passed
   pass  top-signoff (1900 s)
         SIGNOFF PASS mor_top: 31 passed
   pass  scan-shift, four-state, flat-timing, targets
   signoff: 8 passed, 0 failed

Before this the top's chains could not be checked flop by flop. The trace
stopped at ``bufbuf`` and ``bufinv`` cells that repair had put on a chain,
and it named the partitions' flops under the top's module, so that every
clk chain failed the comparison with the chain file. The trace now takes
every buffer and inverter of the slow library from its Liberty, and names a
flop by its path below the traced level, as the stitchers write it. On the
same final netlists the old trace failed 11 of 12 chains, and the new one
passes all 12.

Flat timing of the eight-chain top had read partition SPEF files older than
the partition's final netlist. The partition's routed timing now copies
each corner's SPEF beside its final DEF, as the top's does, and the whole
sign-off builds both:

.. list-table::
   :header-rows: 1

   * - Flat timing, func
     - Stale partition SPEF
     - Regenerated
   * - Unannotated nets with a load
     - 29,352
     - 0
   * - Worst hold slack over ss and ff
     - -0.165 ns
     - +0.104 ns

Every SRAM path rests on the macro's typical-only view, so its slack is an
estimate. The DRC deck took the partition and the SRAMs as black boxes, and
the density rules were not run. The bad cases of the scan trace hold no
``bufbuf`` cell and no partition, so the two fixes above are shown by the
final netlists only.
