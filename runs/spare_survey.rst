Spare reach at the pins, and the review's open findings measured
================================================================

Run ``spare_survey``: ``make spare-survey`` and ``make rev2-metal-taps`` on
the release 2.0 databases of both levels and the release 1.1 what-if,
built from commit 60d117f (the databases of run ``release_2``), with the
scripts of commit 8bca4fc. Both read the flow's extraction at ss, as
``make spare-reach`` does. The figures measure the open parts of review
findings R20-2, R20-3 and R20-9 (``doc/design_review.rst``, release 2.0
review). Only the plan's rule measured at the pins passes or fails; the
other figures are measurements that the plan does not bound.

The rule at the pins
--------------------

The plan's rule, with each distance taken from the register's output pin
to the nearest input pin of each spare gate (the pins' shapes from the cell
LEF, placed and oriented) rather than between cell centres::

    mor_sector: 2314 flip-flops, 111 qualifying clusters
    rule at the pins: 0 of 2314 flip-flops out of reach, measured from the output pin to the nearest input pin of each gate; least margin 1.0 um, 1st percentile 12.8 um
    pass  mor_sector: every flip-flop has two qualifying clusters within reach, measured at the pins
    mor_top: 4245 flip-flops, 264 qualifying clusters
    rule at the pins: 0 of 4245 flip-flops out of reach, measured from the output pin to the nearest input pin of each gate; least margin 10.1 um, 1st percentile 18.5 um
    pass  mor_top: every flip-flop has two qualifying clusters within reach, measured at the pins

On the rank ECO's databases of release 1.0 the same check fails at both
levels, as it must (2,303 of 2,303 and 4,210 of 4,210 out of reach, no
qualifying cluster), and ``make spare-survey`` passes only with that
failure.

The rule's wire model against the what-if
-----------------------------------------

``make rev2-metal-taps`` compares, on each register net that the release
1.1 what-if tapped (run ``mor_sector_rev2_metal``), the rule's estimate of
the added load with the increase of the net's extracted load between the
step 1 database and the what-if::

    spare_taps: 40 register nets tapped, 8 of them also lost pins
    rule estimate against extraction: at most 0.8 fF low (c6_pattern[7], 29.9 fF estimated, 30.7 fF extracted), 5.4 fF high on average
    wire per um of half-perimeter, output pin to new pin, on 24 single taps of 10 um or more: median 0.202, 90th percentile 0.271, largest 0.355 fF
    pass  spare_taps: no estimate falls short by more than 5% of the register's limit

It fails when an estimate falls short by more than the 5% of the limit that
the rule keeps in hand. Its bad case raises ``c6_pattern[19]`` by 5 fF in a
copy of the what-if's SPEF (``tests/cases/spare_taps_bad``), and the check
then fails on that net alone (33.6 fF estimated, 38.2 fF extracted). The
figure of 0.8 fF is the one the scratch comparison gave earlier. The
stage's own estimate of 13.1 fF against 17.3 fF for ``c6_pattern[10]``,
which the what-if's record reports, is not reproduced: on the flow's
extraction that net went from 7.0 fF to 14.4 fF (2.72 fF of wire before,
5.67 fF after, 4.42 fF of new pin), and the source of the 17.3 fF is not
known.

Measured against the review's proposals
---------------------------------------

Wire per um at the 90th percentile (R20-2). With 0.271 fF per um in place
of the rule's 0.25::

    mor_sector: 1 of 2314 flip-flops out of reach
      short  link_data[151]$_DFF_P_ sdfxtp_1 reach 41.4 um, second cluster at 44.0 um
    mor_top: 0 of 4245 flip-flops out of reach

Setup with a tap (R20-2). Both levels timed flat at ss in the function
mode (``scripts/spare_setup.tcl``), once with the extracted wires and once
with every register output net loaded to its limit, the tap's pin
included. A path crosses one register output net, so each register's
slack in the loaded run is its slack with its own tap at full reach.
``set_load`` replaces a net's extracted wire by one lumped capacitance; with
the extracted values put back that way the worst slack moved by 1.6 ps,
the lumped form being the slower::

    spare_setup: 13374 registers, worst setup slack 0.256 ns with the extracted wires
    spare_setup: worst setup slack -0.211 ns with every register net at its limit
    mor_sector: 6 of 2314 registers would fail, worst link_data[80]$_DFF_P_ -0.211 ns (from +0.378 ns); by register: link_data 5, c1_words 1
    mor_sector: with each reach also cut to the load that keeps setup slack at zero, 0 of 2314 flip-flops have fewer than two clusters in reach
    mor_top: 0 of 4245 registers would fail, worst u_sort.beat0[14][22]$_DFF_P_ +0.279 ns (from +1.050 ns)

Five of the six partition registers (``link_data[64]``, ``[65]``,
``[80]``, ``[141]``, ``[150]``) start the rank ECO's paths to
``c2_outranks``, which close with the least margin, and the sixth
(``c1_words[225]``) a path to ``c2_shared[130]``. The flow's extraction that flat timing reads is pessimistic
against the sign-off's by 0.14 to 0.30 ns on that path
(``runs/flat_timing_extraction.rst``). A tap on one of them should stay
within the reach that the per-register list gives
(``build/checks_own/spare_survey/rev2/mor_sector_flops.txt``, column
``setup_reach_um``).

Cluster boxes (R20-9). Every cell of a cluster's name, after legalization::

    mor_sector: larger side median 17.0 um, largest 47.8 um; 27 of 123 wider or taller than 20 um; 24 pairs overlap
    mor_sector: with overlapping clusters counted as one, 18 of 2314 flip-flops have fewer than two in reach; with clusters over 20 um left out as well, 61
    mor_top: larger side median 11.0 um, largest 21.2 um; 2 of 264 wider or taller than 20 um; 20 pairs overlap
    mor_top: with overlapping clusters counted as one, 55 of 4245 flip-flops have fewer than two in reach; with clusters over 20 um left out as well, 57

Under the review's proposed cluster definition the cover therefore misses
18 and 55 flip-flops (61 and 57 with the 20 um box as well). Their clusters
are in place; what those flip-flops lack is a second separate place, not a
gate.

Capacity of register groups (R20-3). For each group, the largest number of
its registers that can each take a distinct free gate of the class whose
output lies within the given distance of the register's D pin::

    partition lanes (out_info, out_index, out_valid), 112 registers: 25 um: 22 and, 27 or; 50 um: 45 and, 46 or; 100 um: 67 and, 70 or
    partition cycle 5 (c5_*), 9 registers: 25 um: 2 and, 3 or; 50 um: 9 and, 9 or
    partition cycle 6 (c6_*), 230 registers: 25 um: 54 and, 56 or; 50 um: 73 and, 75 or; 100 um: 78 and, 79 or
    top result words (u_result.res_data), 128 registers: 25 um: 31 and, 29 or; 50 um: 67 and, 67 or; 100 um: 108 and, 108 or
    top final list (u_sort.final_list), 112 registers: 25 um: 11 and, 11 or; 50 um: 22 and, 23 or; 100 um: 40 and, 42 or
    top register port (u_cfg_port, u_cfg_core), 148 registers: 25 um: 26 and, 27 or; 50 um: 28 and, 28 or; 100 um: 32 and, 32 or

A change that gates every lane register (112 AND gates) would find 67
within 100 um in the partition; release 1.0 offered 8. Such a change
remains out of reach of the spares, as finding R20-3 says.

Not run
-------

Hold was not measured with the taps (a heavier load only delays the
launching register's paths), nor setup in the shift mode or at the other
corners. The setup figures take the linear interpolation between the two
loads for each register's setup-limited reach. The group distances of 25,
50 and 100 um are a choice of this survey, not a limit of the plan.
