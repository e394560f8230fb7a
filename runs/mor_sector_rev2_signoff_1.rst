mor_sector_rev2: whole sign-off of the release 2.0 partition
============================================================

The first whole run of the release 2.0 partition, ``signoff run
signoff/mor_sector_rev2.toml -j 6 --record``, judged the working build at
commit 34e4521 (run ``mor_rev2``) and wrote its row of figures to
``runs/signoff.csv``. It took 10 min 40 s and ended in SIGNOFF PASS:

::

   PASS  slack        30 of 30 items passed
           setup/func/ss_100C_1v60: 0.53468 ns (at least 0), link_data[71]$_DFF_P_/Q to c2_outranks[4]$_DFF_P_/D
           hold/func/ff_n40C_1v95: 0.078848 ns (at least 0), in_data[247] to link_data[247]$_DFF_P_/D
           hold/shift/ff_n40C_1v95: 0.078848 ns (at least 0), in_data[247] to link_data[247]$_DFF_P_/D
   PASS  clocks       10 of 10 items passed
           port_skew/func/ss_100C_1v60/clk: 0.06206 ns (at most 0.3), out_index[19]$_DFF_P_/CLK at 2.389, mean 2.327; 0 of 408 port registers over
           slew/func/tt_025C_1v80: 123.15 ps (at most 150), c1_words[0]$_DFF_P_/CLK; 0 of 2314 pins over
   PASS  frozen       4 of 4 items passed
           ports: 0 changes
           pins: 0 changes
           pin_order: 0 changes
           outline: 0 changes
   PASS  goals        6 of 6 items passed
           cells_moved: 0 (at most 0)
           cells_added: 1092 (at most 1400)
   PASS  equiv        5 of 5 items passed
           registers: 2275 of 2275 registers' next states proved equal to the synthesised netlist
   PASS  mutants      2 of 2 items passed
           all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed
   PASS  lvs          9 of 9 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD: 0.0084444 % (at most 1), 0.152 mV at input2330 (11.04, 318.24)
           drop/VSS: 0.0046667 % (at most 1), 0.084 mV at _13088_ (43.7, 163.2)
   PASS  electrical   13 of 13 items passed
   verdict: PASS

The frozen table keeps the ports, pin shapes, pin order and outline of the
rank ECO's partition, and the goals hold the latency to 16 cycles, the
throughput to two cycles a crossing, no start cell moved and at most 1,400
cells added. Two earlier runs are not kept. One, on a layout whose spare
flip-flops had clock stubs of up to 30 um, failed the clock slew at tt
(205 ps on ``spare2_0_flop``) and was stopped before its end, which led to
the 15 um stub. The other, on the layout before the reach top-up, passed
every check but the record, which had no row yet. The density rules were
not run.
