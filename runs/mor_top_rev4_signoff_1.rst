mor_top_rev4: whole sign-off of the release 4.0 top
===================================================

The record run of the release 4.0 top, ``signoff run
signoff/mor_top_rev4.toml -j 12 --record``, judged the final top of run
``mor_top_rev4`` (trial 12) with release 3.0's partition views, GDS and
sign-off report, and wrote its row of figures to ``runs/signoff.csv``. It
took about 24 minutes, most of it DRC, and ended in SIGNOFF PASS:

::

   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  frozen       2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        9 of 9 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=4.0196e+06 ... power_mw=70.095 ... setup_slack_ns=1.2097 hold_slack_ns=0.095941 ... own_power_mw=9.3786
   SIGNOFF PASS mor_top_rev4: 31 passed; not applicable: rebuilt, faults, record

Against release 3.0's top: die 4,019,580 um2 (4,730,000, goal at most
4,020,500), cells 268,824 um2 (272,961), the top's own cells 9.379 mW on
the workload (9.381, goal at most 9.381), 70.09 mW with partitions and
SRAMs (70.10), setup at ss +1.210 ns in shift mode and +1.358 ns in
function mode (+1.962), hold at ff +0.096 ns (+0.089), clock skew
0.284 ns (0.328) and port skew 0.165 ns, the registers' mean clock
arrival 4.904 ns at ss, clock slew 121 ps at tt, IR drop 0.223% (0.232%).
The ports and the edge and order of every pin are release 3.0's (frozen
check). Of the mutants 28 of 30 and 18 of 20 are caught, the same
survivors as release 3.0's (``signoff/pending``, row ``rev3-mutants``).

The first whole run, on trial 11, passed every check but three. Its own
cells drew 9.686 mW against the goal, and its LVS and levels checks found
the partition's GDS newer than the partition's own sign-off report, after
release 3.0's partition had been rebuilt in the working build. The
partition's sign-off was run again (SIGNOFF PASS, its figures within its
row), and trial 12 keeps the tree to release 3.0's cell families (run
``mor_top_rev4``). DRC and LVS take the partitions and SRAMs as black
boxes, the density rules were not run, and the DRC passed the wires that
the global router had put off the track grid on met3 to met5 (finding
R40-1).
