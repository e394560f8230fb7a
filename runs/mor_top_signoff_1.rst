mor_top: first whole sign-off
=============================

The first whole run, ``signoff run signoff/mor_top.toml -j 8 --record``,
judged the routed top of ``mor_top_route``. It took 30 minutes, half of it
in the DRC deck, and wrote the top's row of ``runs/signoff.csv``. Three
checks failed, none of them on the layout:

::

   FAIL  equiv        5 of 6 items passed, 197 s
           fail macros: 16 of 1416 macro inputs differ from the synthesised
           netlist: u_sector3/scan_in[0], u_sector3/scan_in[1], ...
   PASS  slack        45 of 45 items passed, 204 s
   PASS  clocks       16 of 16 items passed, 491 s
   FAIL  sdc          17 of 21 items passed, 507 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5
           more: no [[timing.port]] gives input_ns (the SDC has [0, 5] ns
           against the mean clock arrival at ss_100C_1v60); scan_in[8]: ...
           fail output_delay/func: scan_out[0], ... scan_out[8]: ...
   PASS  ir           2 of 2 items passed, 615 s
           pass drop/VDD: 0.23106 % (at most 2)
   FAIL  rtl          5 of 6 items passed, 618 s
           fail macros: 16 of 1416 macro inputs differ from the RTL:
           u_sector3/scan_in[0], ...
   PASS  lvs          11 of 11 items passed, 1106 s
   PASS  drc          3 of 3 items passed, 1796 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL mor_top (not signed off): 27 passed; failed: equiv, rtl, sdc;
     not applicable: frozen, rebuilt, faults, record

Both proofs compare the partitions' inputs as they would the pins of any
macro. The RTL ties each partition's ``scan_in`` low, and the stitcher joins
them to the top's chains, so the 16 pins differ by design. With ``scan_en``
low those pins feed no flop's data inside the partition. The configuration
now holds them at 0 beside ``scan_en`` for both proofs, as inserted scan. A
name of a macro pin among the inserted ports is refused (``matches no port
of the final netlist``), so the hold is the way to state it.

The sdc check wants a budget for every port that the SDC delays. The scan
ports had none in the configuration, because until the chains were
stitched nothing was timed through them. They now take the budgets that the
SDC gives them: 5.0 ns in and 5.6 ns out on clk for chains 0 to 7, as the
links and results, and 25 ns on cfg_clk for chain 8, as the register port.

Each fix passed its own group at once, ``--only equiv`` (6 of 6 items) and
``--only sdc`` (21 of 21 items), before the second whole run
(``mor_top_signoff_2``).

The drop was computed with the supplies fed over the 80 VDD and 78 VSS pin
shapes at the met5 strap ends on the west and east edges, where the supply
enters.
