Runs
====

One row per run that decided something. Timing is at ss_100C_1v60 with the
specification's 0.375 ns setup uncertainty and 5% derates; before the clock
tree, clocks are ideal and wires are estimated. SRAM figures rest on the
macro's typical-only model and are estimates. Each run's record is the
``.rst`` of the same name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - ``mor_sector_place``
     - 5412d8c
     - ``mor_sector``
     - placement, global route probe
     - +0.794
     - 0
     - +0.265
     - 7 tracks on 6 edges
     - not run
     - die 707.48 x 361.76 um, cells 134,864 um2 (55.2% with taps)
   * - ``mor_top_place``
     - 8374764
     - ``mor_top``
     - placement, global route probe
     - +1.114
     - 0
     - +0.167
     - 67 tracks
     - not run
     - die 2,200 x 2,150 um, cells 242,071 um2 (22,769 cells)
   * - ``mor_sector_signoff_1``
     - before ff050a9
     - ``mor_sector``
     - whole sign-off, FAIL on ``record`` only (no row yet)
     - +0.477
     - 0
     - +0.045
     - none
     - 0
     - die 707.48 x 361.76 um
   * - ``mor_sector_route``
     - e0fb829
     - ``mor_sector``
     - GDS and views
     - +0.947
     - 0
     - +0.084 (ff)
     - none (15 edges one track over the adjusted capacity)
     - 0
     - cells 133,846 um2 (56.4%)
   * - ``mor_sector_signoff_2``, ``_3``
     - e0fb829, 7443d4c
     - ``mor_sector``
     - whole sign-off, SIGNOFF PASS
     - +0.947
     - 0
     - +0.084 (ff)
     - none
     - 0
     - die 707.48 x 361.76 um
   * - ``mor_top_route``
     - 1666560
     - ``mor_top``
     - GDS, eight clk scan chains of 1,663 flops
     - +1.214
     - 0
     - +0.095 (ff)
     - one edge one track over the 20% reserve
     - 0 router, 0 deck
     - cells 262,274 um2 (25,683 cells), 62.9% with taps and macros
   * - ``mor_top_signoff_1``
     - 5bbf2df
     - ``mor_top``
     - whole sign-off, FAIL on ``equiv``, ``rtl`` and ``sdc`` (configuration)
     - +1.214
     - 0
     - +0.095 (ff)
     - as above
     - 0
     - as above
   * - ``mor_top_signoff_2``
     - 4391abb
     - ``mor_top``
     - whole sign-off, SIGNOFF PASS
     - +1.214
     - 0
     - +0.095 (ff)
     - as above
     - 0
     - as above
   * - ``mor_top_route`` (eleven chains)
     - 25f49ab
     - ``mor_top``
     - GDS, eleven clk chains of 1,210 flops and the cfg_clk chain
     - +1.230
     - 0
     - +0.095 (ff)
     - 34 tracks on 34 edges over the 20% reserve after the tree
     - 0 router, 0 deck
     - cells 260,908 um2 (25,362 cells), 62.9% with taps and macros
   * - ``mor_top_signoff_3``
     - 25f49ab
     - ``mor_top``
     - whole sign-off, FAIL on ``levels`` (partition report older than the top's RTL)
     - +1.230
     - 0
     - +0.095 (ff)
     - as above
     - 0
     - as above
   * - ``mor_top_signoff_4``
     - 25f49ab
     - ``mor_top``
     - whole sign-off, SIGNOFF PASS, own checks pass
     - +1.230
     - 0
     - +0.095 (ff)
     - as above
     - 0
     - as above
   * - ``mor_top_route_2``
     - 2ebe534
     - ``mor_top``
     - global route runs of six changes, then GDS
     - +1.050 (flow's extraction)
     - 0
     - +0.078 (ff, flow's extraction)
     - none after the tree (61, 2, 13, 2, 2 tracks in the runs before)
     - 0 router
     - 62.9% with taps and macros; middle SRAM channel 112.44 um
   * - ``mor_top_signoff_5``
     - 8e39b1f
     - ``mor_top``
     - whole sign-off of ``mor_top_route_2``, SIGNOFF PASS, figures recorded
     - +1.282
     - 0
     - +0.095 (ff)
     - none after the tree
     - 0
     - cells 258,997 um2, 62.9% with taps and macros
   * - ``mor_sector_signoff_4``
     - 8e39b1f
     - ``mor_sector``
     - whole sign-off on the same layout, SIGNOFF PASS, figures recorded
     - +0.947
     - 0
     - +0.084 (ff)
     - none
     - 0
     - die 707.48 x 361.76 um
   * - ``mor_sector_eco``
     - de14488
     - ``mor_sector``
     - ECO of the rank rule on the routed partition, to GDS and views
     - +0.253 (flow's extraction)
     - 0
     - +0.074 (ff, flow's extraction)
     - none (incremental)
     - 0 router
     - 1,129 cells added, 467 removed; 58.5% routed
   * - ``mor_sector_eco_signoff_1``
     - 135a686
     - ``mor_sector`` (ECO)
     - whole sign-off, SIGNOFF PASS, figures recorded
     - +0.525
     - 0
     - +0.080 (ff)
     - none
     - 0
     - die 707.48 x 361.76 um, frozen pins, order, outline and clock tree
   * - ``mor_top_eco_signoff_1``
     - 135a686
     - ``mor_top`` (ECO)
     - the ECO partition's views and GDS in the frozen top, whole sign-off,
       SIGNOFF PASS, figures recorded
     - +1.282
     - 0
     - +0.095 (ff)
     - unchanged
     - 0
     - no top cell added, removed, resized or moved
   * - ``release_1``
     - 1589a08
     - both levels, before and after the ECO
     - ``make signoff`` from a clean clone: SIGNOFF PASS with the release
       bars at all four configurations, every own check passes
     - +0.947, +1.282, +0.525, +1.282
     - 0
     - +0.084, +0.095, +0.080, +0.095 (ff)
     - none
     - 0
     - as in the runs above, byte for byte
   * - ``mor_sector_eco2``
     - b0d95c5, d18f1f2 and the lane form (four attempts)
     - ``mor_sector`` (release 1.1)
     - spare gates wired into the rank ECO partition and routed twice, at
       the registers and at the lanes; sign-off checks with ``--only``:
       electrical fails (44 and 26 pins over 0.75 ns), equivalence fails at
       the lanes; with the limits in the choice, at most 3 of 8 slots or 3
       of 4 lanes; not made
     - +0.522 (sign-off, registers), +0.250 (flow's extraction, lanes)
     - 0
     - +0.080 (ff, sign-off, registers), +0.073 (ff, flow, lanes)
     - none (incremental)
     - 0
     - 0 cells added, moved or resized; base layers unchanged
   * - ``release_1_repeat``
     - b1f7d19
     - both levels, before and after the rank ECO
     - ``make signoff`` from a clean clone: SIGNOFF PASS with the release
       bars at all four configurations, every own check passes
     - +0.947, +1.282, +0.525, +1.282
     - 0
     - +0.084, +0.095, +0.080, +0.095 (ff)
     - none
     - 0
     - as in run ``release_1``
   * - ``mor_rev2``
     - 34e4521
     - both levels (release 2.0)
     - spares by reach at both levels, rule 7 and the reach top-up in the
       partition, views, top at the new views; spare reach passes at both
       levels, scan shift, four-state and flat timing pass
     - +0.255 partition, +1.049 top, +0.256 flat (flow's extraction)
     - 0
     - +0.073 partition, +0.078 top, +0.078 flat (ff)
     - none (incremental)
     - 0
     - 1,092 partition cells and 2,147 top cells added, none moved
   * - ``mor_sector_rev2_signoff_1``
     - 34e4521
     - ``mor_sector`` (release 2.0)
     - whole sign-off with ``--record``: SIGNOFF PASS, 29 passed
     - +0.535
     - 0
     - +0.079 (ff)
     - none
     - 0
     - die 707.48 x 361.76 um, cells 145,220 um2
   * - ``mor_top_rev2_signoff_1``
     - 34e4521
     - ``mor_top`` (release 2.0)
     - whole sign-off with ``--record``: SIGNOFF PASS, 31 passed
     - +1.281
     - 0
     - +0.095 (ff)
     - none
     - 0
     - die 2,200 x 2,150 um, 2,186 cells added, none moved
   * - ``mor_sector_rev2_metal``
     - 34e4521 and the slot form of the release 1.1 stage
     - ``mor_sector`` (what-if, not released)
     - release 1.1 wired from 32 spares on the partition after the release
       2.0 spare step and routed; frozen (base layers included),
       electrical and equivalence pass
     - +0.229 (flow's extraction)
     - 0
     - +0.072 (ff, flow)
     - none (incremental)
     - 0
     - 0 cells added, moved or resized; only mcon, met1 to met4 and via to
       via3 changed
   * - ``release_2``
     - eb58c43
     - both levels, frozen, rank ECO and release 2.0
     - ``make signoff`` from a clean clone: SIGNOFF PASS with the release
       bars at all six configurations, every own check passes, spare reach
       passes on release 2.0 and fails on release 1.0
     - +0.947, +1.282, +0.525, +1.282, +0.535, +1.281
     - 0
     - +0.084, +0.095, +0.080, +0.095, +0.079, +0.095 (ff)
     - none
     - 0
     - as in runs ``release_1``, ``mor_sector_rev2_signoff_1`` and
       ``mor_top_rev2_signoff_1``
   * - ``spare_survey``
     - databases of 60d117f, scripts of 8bca4fc
     - both levels, release 2.0 (and release 1.0 as the bad case)
     - ``make spare-survey`` and ``make rev2-metal-taps``: the reach rule
       measured at the pins passes at both levels and fails on release
       1.0; the rule's estimate is at most 0.8 fF low on the what-if's 40
       tapped nets; review findings R20-2, R20-3 and R20-9 measured
     - +0.256 flat (flow's extraction); -0.211 with every register net at
       its limit
     -
     - not measured
     - not run
     - not run
     -
   * - ``release_2_repeat``
     - 33c3214
     - both levels, frozen, rank ECO and release 2.0
     - ``make signoff`` from a clean clone, with the spare survey: SIGNOFF
       PASS with the release bars at all six configurations, every own
       check passes (27 steps), spare reach and the survey's rule at the
       pins pass on release 2.0 and fail on release 1.0
     - +0.947, +1.282, +0.525, +1.282, +0.535, +1.281
     - 0
     - +0.084, +0.095, +0.080, +0.095, +0.079, +0.095 (ff)
     - none
     - 0
     - as in run ``release_2``
   * - ``mor_top_rev21`` (form 1)
     - f68e29b
     - ``mor_top`` (release 2.1, not kept)
     - pT OR from the words' pT bits, 14 holds of the beat registers' nets
       on 50 spares, routed
     - -3.029 (flow's extraction)
     - -144.736
     - +0.078 (ff, flow)
     - none (incremental)
     - 0
     - 0 cells added, moved or resized
   * - ``mor_top_rev21`` (form 2)
     - working copy between f68e29b and 6524aa7
     - ``mor_top`` (release 2.1, not kept)
     - pT OR from the rank registers, the same 14 holds, on 87 spares,
       routed
     - -1.332 (flow's extraction)
     - -11.593
     - +0.078 (ff, flow)
     - none (incremental)
     - 0
     - 0 cells added, moved or resized
   * - ``mor_top_rev21`` (form 3)
     - bb7e48b
     - ``mor_top`` (release 2.1)
     - the least cut that fits in the slack, 27 holds on 113 spares,
       routed; whole sign-off with the release bars passes but for the
       record row; own checks, changed nets and mask list pass
     - +0.700 (+0.360 flow)
     - 0
     - +0.096 (ff)
     - none (incremental)
     - 0
     - 0 cells added, removed, resized or moved; mcon, met1 to met5 and
       via to via4 changed
   * - ``mor_top_rev21_signoff_1``
     - bb7e48b
     - ``mor_top`` (release 2.1)
     - whole sign-off with ``--record``: SIGNOFF PASS, 31 passed
     - +0.700
     - 0
     - +0.096 (ff)
     - none
     - 0
     - die 2,200 x 2,150 um, no cell added, removed, resized or moved
   * - ``release_21``
     - 448a2b8
     - both levels, all seven configurations
     - clean clone, ``make signoff``: SIGNOFF PASS with the release bars at
       all seven configurations, every own check passing (35 steps);
       ``make handoff`` builds the four sets
     - +0.947, +1.282, +0.525, +1.282, +0.535, +1.281, +0.700
     - 0
     - +0.084, +0.095, +0.080, +0.095, +0.079, +0.095, +0.096 (ff)
     - none
     - 0
     - as in runs ``release_2`` and ``mor_top_rev21``
   * - ``mor_rev3``
     - 609afff to d27d923
     - both levels (release 3.0)
     - five builds of both levels to GDS with spares: one gate per link
       word, a gate per quarter word, with ``in_valid`` in the link gates
       (left), and the final form; a control of release 2.1's partition
       RTL in the same flow
     - partition +0.201, +0.539, +1.067, +0.539 (control +0.418); top
       +0.839, +1.125, +1.497, +1.732 (flow)
     - 0
     - partition +0.094 to +0.100, top +0.050 (with ``in_valid``) to
       +0.105 (ff, flow)
     - none
     - 0
     - outlines of releases 2.0 and 2.1; 104 and 283 spare clusters
   * - ``mor_sector_rev3_signoff_1``
     - d27d923
     - ``mor_sector`` (release 3.0)
     - whole sign-off with ``--record``: SIGNOFF PASS, 29 passed; 3.137 mW
     - +0.760
     - 0
     - +0.097 (ff)
     - none
     - 0
     - die 707.48 x 361.76 um, cells 145,566 um2
   * - ``mor_top_rev3_signoff_1``
     - d27d923
     - ``mor_top`` (release 3.0)
     - whole sign-off with ``--record``: SIGNOFF PASS, 31 passed; own cells
       9.381 mW, 70.10 mW in all
     - +1.962
     - 0
     - +0.089 (ff)
     - none
     - 0
     - die 2,200 x 2,150 um, cells 272,961 um2
   * - ``release_3``
     - 99152cc
     - both levels, all nine configurations
     - clean clone, ``make signoff``: SIGNOFF PASS with the release bars at
       all nine configurations, every own check passing (44 steps);
       ``make handoff`` builds the five sets
     - +0.947, +1.282, +0.525, +1.282, +0.535, +1.280, +0.700, +0.760,
       +1.962
     - 0
     - +0.084, +0.095, +0.080, +0.095, +0.079, +0.095, +0.096, +0.097,
       +0.089 (ff)
     - none
     - 0
     - as in runs ``release_21`` and ``mor_rev3``
   * - ``mor_top_rev4``
     - fe3174f to 390284d
     - ``mor_top`` (release 4.0)
     - twelve trials of the outline: ten to global routing (four of them
       routed), then trial 10 with spares signed off (trial 11) and with
       the tree kept to release 3.0's cell families (trial 12)
     - trial 7 +1.288, trial 8 -0.240 (shift), trial 10 +1.324, trial 12
       +1.067 (flow)
     - trial 8 -3.068, else 0
     - +0.071 to +0.101 (ff, flow)
     - off the tracks: 2,942 (trial 1) to 238 (trial 10), 305 (trial
       12); on the tracks 3,735 to 8,915 (48,920 and 64,018 in trial 5)
     - 0 where routed
     - die 1,956 x 2,055 um from trial 10; 234 spare clusters
   * - ``mor_top_rev4_signoff_1``
     - 390284d
     - ``mor_top`` (release 4.0)
     - whole sign-off with ``--record``: SIGNOFF PASS, 31 passed; own cells
       9.379 mW, 70.09 mW in all (first run, on trial 11: 9.686 mW, FAIL on
       goals, lvs and levels)
     - +1.210
     - 0
     - +0.096 (ff)
     - none
     - 0
     - die 1,956 x 2,055 um (4,019,580 um2), cells 268,824 um2
   * - ``release_4``
     - 1073afe
     - both levels, all ten configurations
     - clean clone, ``make signoff``: SIGNOFF PASS with the release bars at
       all ten configurations, every own check passing (51 steps), 215
       minutes; ``make handoff`` builds the six sets
     - +0.947, +1.282, +0.525, +1.282, +0.535, +1.280, +0.700, +0.760,
       +1.962, +1.210
     - 0
     - +0.084, +0.095, +0.080, +0.095, +0.079, +0.095, +0.096, +0.097,
       +0.089, +0.096 (ff)
     - none
     - 0
     - as in runs ``release_3`` and ``mor_top_rev4``
   * - ``delivered_checks``
     - f90aeb4
     - release 3.0 partition, release 4.0 top
     - the own checks, CI gates, SRAM margins and hand-off SDC on the
       delivered databases (working build): starting utilization 50.0%,
       open; SRAM read limit 3.061 ns at ss; hand-off SDC within 1 ps of
       the block's constraints
     - +0.760, +1.210
     - 0
     - +0.097, +0.096 (ff)
     - none
     - 0
     - as in runs ``mor_rev3`` and ``mor_top_rev4``
   * - ``release_4_checks``
     - 281407c
     - both levels, all ten configurations
     - clean clone, ``make signoff`` with the own checks on the delivered
       databases: SIGNOFF PASS with the release bars at all ten
       configurations, 54 steps passing (starting utilization of release
       3.0's partition open), 259 minutes
     - as in run ``release_4``
     - 0
     - as in run ``release_4``
     - none
     - 0
     - as in runs ``release_3`` and ``mor_top_rev4``
