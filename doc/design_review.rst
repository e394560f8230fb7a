Design review
=============

The plan was reviewed twice by reading it against the requirements and
working concrete cases through it. The table keeps each finding with its
failing case, its severity, the fix (or why there is none) and the test or
run that covers it. The status column says whether that test or run has
been done on the current design.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - Crossings were framed from the reset release. The synchronizer ends
       the reset after 2 or 3 edges, so half the time beat 0 of the core
       falls on beat 1 of the links and every crossing mixes two.
     - serious
     - ``sl_first`` marks beat 0; the core keeps the frame, re-frames on a
       misplaced strobe, discards the half crossing and sets FRAME_ERROR.
     - bench ``test=framing``: reset released in each phase of the frame,
       strobe early and late
     - passes (run ``framing``)
   * - DR-2
     - With DUP_FRACTION 8 and MIN_STATIONS 2, a one-station slot 0 removed a
       clean four-station slot 1 and was then cut itself, so the sector sent
       nothing.
     - serious
     - The station cut is made on the raw hits before duplicate removal.
     - directed case in ``test=directed``, checked against the model
     - passes (run ``directed``)
   * - DR-3
     - The 40-input popcount and F times the count did not fit one cycle at
       ss (11.3 to 13.7 ns).
     - serious
     - F times each count moved to cycle 3.
     - placed timing of ``mor_sector`` at ss, worst paths of the count and
       duplicate stages
     - met: +0.95 ns at ss after routing, worst path F times count into ``c3_duplicate`` (``mor_sector_signoff_3``)
   * - DR-4
     - A core reset just after the core raised done let ``cfg_ack`` rise while
       the core was still in reset.
     - serious
     - ``rst_n`` also resets the ``cfg_clk`` side of the handshake; the held
       request is taken again after the reset and acknowledged once.
     - bench ``test=resets``: ``rst_n`` at its minimum length in each
       ``clk`` cycle of a register transfer
     - passes (run ``resets +part=transfer``)
   * - DR-5
     - A reset near a clock edge, or a ``test_mode`` exit after a shift, could
       write one table copy, a partly changed address, or both.
     - serious
     - SRAM inputs come from registers without asynchronous reset; chip
       selects are forced off by a ``clk``-aligned reset copy and by
       ``test_mode``; ``rst_n`` must be low when ``test_mode`` changes.
       The scan exit run showed that the reset copy needs a ``clk`` edge
       before ``test_mode`` falls, so the interface asks for two edges on
       each side of the change.
     - bench ``test=resets``: table writes cut by ``rst_n`` in each cycle,
       both copies read back; scan shift simulation ending with a
       ``test_mode`` exit under reset and a table compare
     - passes (run ``resets +part=transfer``, and ``scan-sim`` on the final netlists in ``mor_top_signoff_4``)
   * - DR-6
     - ``cfg_rdata`` came from a ``clk`` register, about -14 ns against its
       25 ns ``cfg_clk`` budget.
     - serious
     - ``cfg_rdata`` and ``cfg_ack`` leave from ``cfg_clk`` flops loaded when
       the synchronized done level rises.
     - ``mor_top`` timing in ``func``: port paths are ``cfg_clk`` paths, the
       crossing a bounded qualified path
     - passes: register-port outputs are ``cfg_clk`` paths and the crossings
       a bounded qualified scheme (``mor_top_signoff_4``)
   * - DR-7
     - The SRAM's 0.04 ns limit on address and mask pins is met by no cell
       at ss, so the electrical check fails and repair stops.
     - serious
     - Run-time copy of the view without the limit, a limit in the SDC, the
       pins listed with their reason, a strong buffer at each pin.
     - electrical check at ``mor_top`` with the listed pins
     - passes: the electrical check holds the 168 listed pins to the SDC's
       0.75 ns (``mor_top_signoff_4``)
   * - DR-8
     - A THRESH read while running was specified two ways.
     - minor
     - THRESH reads always; writes only while paused.
     - bench ``test=regport``: THRESH read while running
     - passes (run ``regport``)
   * - DR-9
     - The north edge has 85 pins, not 86.
     - minor
     - Pin count corrected.
     - pin placement check of ``mor_top``
     - passes: 1,326 top pins on their edges and on met3 (``targets-check``)
   * - DR-10
     - The SRAM read budget left out the output load and the typical-only
       derate.
     - minor
     - 0.43 ns at 6.9 fF with the derate, 0.56 ns at 27.6 fF; capture
       registers within about 100 um of their pins.
     - SRAM capture paths in ``mor_top`` timing at ss, marked as estimates
     - met in ``mor_top_signoff_4``; +3.27 ns at placement, an estimate

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R2-1
     - A ``cfg_rst_n`` during a table write cleared the held address bits at
       different times, so the core could write 0x1155 in place of 0x1555.
     - serious
     - The held address, data and write enable have no reset and load only
       when an access is taken; ``cfg_rst_n`` clears only the request level
       and the port's state.
     - structure: the held registers have no reset pin in the netlist; bench
       ``test=resets``: ``cfg_rst_n`` in each cycle of a table write, table
       read back
     - passes (run ``resets +part=transfer``)
   * - R2-2
     - A core reset just before a ``cfg_clk`` edge cleared the done
       synchronizer but not the request level, and the port hung.
     - serious
     - The request level, the port state, the done synchronizer and
       ``cfg_ack`` share one reset, which both resets assert.
     - bench ``test=resets``: ``rst_n`` at its minimum length in each cycle
       of a register transfer
     - passes (run ``resets +part=transfer``)
   * - R2-3
     - A core reset during a table write could reach copy B's chip select
       before the edge and copy A's after it.
     - serious
     - One register starts the write and drives both copies, and the table
       access control is reset by the ``clk``-aligned reset copy.
     - bench ``test=resets``: table writes cut by ``rst_n`` in each cycle
     - passes (run ``resets +part=transfer``)
   * - R2-4
     - The top could not tell a valid link without survivors from an idle
       link, so ``res_valid`` and ``res_crossing`` were lost.
     - serious
     - The partition has a registered output ``out_link_valid``; the top
       takes ``res_valid`` and ``res_crossing`` from it.
     - directed cases ``link3_valid_no_survivor`` and
       ``all_empty_valid_links``
     - passes (run ``directed``)

ECO review
----------

The ECO plan of the rank rule (the plan's section on the ECO) was reviewed
before the patch was written, with only the requirements and that plan at
hand. Severities follow the tables above.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - ECO-1
     - Reassignment uses the same rank, so outputs change for pairs that
       are not duplicates. Slot 0 (quality 5, four layers) and slot 1
       (quality 5, six layers) share one hit below the threshold: slot 0's
       pattern goes from 1111 to 1110. The plan did not say so.
     - moderate
     - The interface states that the one rank order serves rules 5 and 6,
       with this case as its example. Keeping pT for reassignment would
       need 28 more registers.
     - ECO directed case ``rank_reassign_by_layers`` (with ``_by_phi``
       and ``_by_slot``)
     - passes (ECO run ``directed``; ``make eco-bench-cross``)
   * - ECO-2
     - phi had no encoding, and ``~phi`` is right only for unsigned phi
       (0x7F against 0x80 gives opposite answers signed and unsigned).
     - moderate
     - phi is unsigned, 0 to 255, and compared unsigned.
     - ECO directed cases ``rank_phi_7f_over_80_*`` and
       ``rank_phi_00_over_ff_*``, on either slot
     - passes (ECO run ``directed``)
   * - ECO-3
     - Taking the whole fan-in of the rank registers would also take their
       scan inputs and clocks from the new netlist, breaking the chains and
       the tree.
     - moderate
     - Only the cones of the D pins are taken; scan input, scan enable and
       clock stay as routed.
     - scan shift simulation of the ECO netlists against the frozen chain
       order; ``frozen`` with clock tree kept; equivalence with the patched
       netlist
     - passes: 16 chains of both levels flop by flop, clock tree 0 changes,
       2,275 registers proved (``mor_sector_eco_signoff_1``)
   * - ECO-4
     - The top's frozen list must admit the buffers or resized cells that
       the top's ECO may add.
     - moderate
     - The top keeps logic, which admits sizes and buffers, and placement,
       which counts only start cells moved or removed; its ECO holds every
       start cell in place.
     - ``frozen`` of the top's ECO sign-off
     - passes: no top cell added, moved or resized (``mor_top_eco``)
   * - ECO-5
     - Flat timing, the IR share of each level, the before-and-after
       reports and the top's bench on the patched sources were not in the
       ECO flow.
     - moderate
     - Listed in the ECO flow and run by ``make signoff``.
     - ``make signoff``: own checks on the ECO databases, ``make handoff``
     - passes (``release_1``)
   * - ECO-6
     - The rank budget said 16 bits and 7 ns in one place and 15 bits and
       8.6 ns in another, and left out the capture setup and the hit nets'
       load: 10.9 ns usable against 8.7 to 9.2 ns.
     - minor
     - Budget corrected; both cycle 2 path groups are timed again.
     - ss timing of ``c2_outranks`` and of the shared counts on the ECO
       database
     - met with +0.525 ns on the rank path; the path takes about 11 ns, more
       than the corrected estimate (``mor_sector_eco``)
   * - ECO-7
     - The cell bound came from an area-built trial and did not say what
       counts; fill cells leave no free space.
     - minor
     - The bound counts functional instances, is checked against the
       synthesis with the frozen settings, and fill is removed first.
     - the ECO run's record of cells by class
     - 1,129 added against 1,200, 467 removed, 0 resized (``mor_sector_eco``)

Release 1.1 review
------------------

The plan's section on release 1.1 was reviewed with only the requirements
and that section at hand, after the first spare wiring had been run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R11-1
     - The change is not delivered, so a survivor emptied by rule 6 (the
       DUP_FRACTION 16 example) still takes a result place in all four
       placements, and the section gave no source for the rule that base
       layers may not change.
     - serious
     - The section states that the release is defined as a change to a
       block in manufacture, in metal and via masks only. A placement ECO
       that adds cells would be a base-layer revision, for which the
       patches stand ready.
     - the release 1.1 stage (``mor_sector_eco2``)
     - open, not made in metal
   * - R11-2
     - "At most three slots" had no support in the section: no inventory,
       no reach for buffered outputs, two attempts only, and spares as
       buffers not tried.
     - moderate
     - The section gives the inventory, the reach of each output kind and
       the forms. A third attempt raised every reach to 170, 160 and 280 um
       and serves four slots. Buffers cannot widen a register's reach.
     - ``assign.py`` with default and raised reach, and a fourth attempt
       that gates the selects of each lane
     - four attempts, none serves the whole change within the limit
       (``mor_sector_eco2``)
   * - R11-3
     - The claim that shift is not touched ignored that all 40 register
       nets are routed again, which changes their shift hold at ff and
       their transition.
     - moderate
     - The scan load stays on the register output and no gate enters a
       chain. The 40 nets are timed again in both modes.
     - sign-off slack and electrical checks on the first run's database
     - slack passed in both modes at both corners; transition failed
       (``mor_sector_eco2``)
   * - R11-4
     - The first form named three gates and no mux pins; with A0 and A1
       swapped, pattern 0000 still shows and pattern 0100 loses a muon.
     - minor
     - The section gives every form's gates and pins.
     - equivalence of the spare netlist with the release 1.1 synthesis
     - equiv passed on the first run (``mor_sector_eco2``)
   * - R11-5
     - The 2.5 ns delay rested on 300 um of wire, which the per-net reach
       does not bound.
     - minor
     - The figure is restated from the per-net limits; more than 4.9 ns of
       slack remains.
     - sign-off setup at ss on the first run
     - +0.522 ns overall, the changed paths far from it
   * - R11-6
     - No test was named, and a crossing with every survivor emptied was
       not discussed.
     - minor
     - The section names the tests and shows that every survivor cannot be
       emptied: the highest keeps all its hits and a zero bitmap is empty.
     - release 1.1 directed cases ``empty_pattern_slot_*``,
       ``one_station_kept_*``, ``empty_all_but_highest_f31``,
       ``empty_removes_its_duplicate``, ``empty_sort_*``
     - passes (``make eco2-bench-cross``)
   * - R11-7
     - "Base layers" was not defined, and every spare connection needs a
       new mcon.
     - minor
     - The section lists the masks that may change: mcon, met1 to met4 and
       via to via3.
     - sign-off frozen check of placement and base layers
     - passed on the first run (``mor_sector_eco2``)

Release 2.0 review
------------------

The plan's section on release 2.0 was reviewed with the requirements, rule 7
of the interface specification as changed for release 1.1, and that section.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R20-1
     - The cover is made on the step 1 database, before rule 7. Step 2 then
       loads the registers that the rule 7 cones read (``c6_survive``,
       ``c6_pattern`` and the lane data) and places up to 139 gates and
       their repair in the sites beside ``c6_*`` and ``out_*`` that the
       fixed clusters have just taken. The section does not say that step 2
       leaves the ``spare2_*`` gates unused. A ``sdfxtp_1`` at the
       partition's 10% reach of 72 um counts a cluster at 49.8 um
       (49.8 + 15 = 0.9 x 72). One new input of about 2.4 fF with 25 um of
       wire adds 8.7 fF and cuts its reach to 37 um, so that cluster no
       longer counts. The what-if runs before rule 7 and cannot show this.
     - serious
     - Step 2 leaves the ``spare2_*`` gates unused. The rule is measured on
       the routed step 2 database, and clusters are added there (every
       other cell locked) until it passes again.
     - ``make spare-reach`` on the step 2 partition, with the registers
       whose load changed in step 2 and the clusters that each counts
     - closed: step 3 tops the plan up on the step 2 database (8 splits, 3
       clusters); ``make spare-reach`` first failed there on 8 registers and
       passes on release 2.0 (run ``mor_rev2``). Step 2 uses only release
       1.0 spares.
   * - R20-2
     - The check measures centre to centre against the full reach, while
       the cover was planned at 90% with 15 um for spread. Pins are not
       centres (a ``sdfxtp_1`` is 19.32 um wide with Q near one end), and
       1.25 um of route per um is a mean. For the 10% ``sdfxtp_1``
       (C_present 23.1 fF) a gate at 70 um passes, yet 9 um of pin offset
       and a route ratio of 1.6 in the met1 to met4 partition give
       79 x 1.6 x 0.2 = 25.3 fF. With the 4.46 fF pin the load is 52.9 fF,
       over the 48 fF limit. The rule also covers transition only. The same
       tap slows the register on every existing path, by the order of
       0.1 ns at ss going by its 0.75 ns edge at 48 fF, and a tap on a gate
       output inside a cycle (a pair result or a hit count, which a change
       to the duplicate rule would use) is not covered at all.
     - serious
     - The check measures pin to pin, takes the 90th percentile route ratio
       of the routed attempts and applies the same 90% as the plan. The
       section states the setup slack that a tap may take, and either
       extends the rule to the gate outputs of cycles 5 and 6 or says that
       they are out of its scope.
     - ``make spare-reach`` with pin distances, and the electrical check of
       the routed what-if compared net by net with the rule's prediction
     - open in part: ``make spare-survey`` measures the rule from each
       register's output pin to the nearest input pin of each gate, and it
       passes at both levels (least margin 1.0 um and 10.1 um) and fails
       on release 1.0; ``make rev2-metal-taps`` compares the rule's
       estimate with the extraction on the what-if's 40 tapped nets (at
       most 0.8 fF low) and gives 0.271 fF per um at the 90th percentile,
       at which 1 partition flip-flop would be out of reach. With every
       register net at its limit, 6 partition registers (5 starting the
       rank ECO's paths) would miss setup at ss in flat timing (worst -0.211 ns, flow's
       extraction); with their reach cut to keep setup, every flip-flop
       still has two clusters (run ``spare_survey``). The plan's rule stays
       at the mean ratio, covers transition only, and no gate outputs of
       cycles 5 and 6 are in its scope
   * - R20-3
     - A later change in lane form at the east output lanes (a second
       gating of the lanes like rule 7) needs one AND-capable gate per lane
       bit, 112 in all, with the wire from each to a register's D pin. A
       cluster offers two such gates without an inverter (``and2_2`` and
       ``mux2_2``). The cover stops at two clusters per register, and for
       the 10% ``sdfxtp_1`` a cluster counts only within 49.8 um, so the
       lane group is likely served by two to four clusters, 4 to 12 gates.
       The rule bounds neither the wire from a spare's output nor a cluster
       common to the registers that one gate combines (a lane's survivor
       bit and four pattern bits). If an ``out_*`` register drives its pin
       without a buffer, the top's wire is missing from C_present, and
       100 um of it (25 fF) is more than the 18 fF that a 72 um reach
       allows.
     - serious
     - The lane group and the ``c5_*`` and ``c6_*`` groups get a capacity
       target in gates within a stated distance of each D pin, and each
       set of registers that one gate of a form combines gets a common
       qualifying cluster. C_present on a partition output is taken from
       the flat extraction, or every output is buffered.
     - ``make spare-reach`` with capacity and common cover per group, and
       a lane-form what-if next to the slot form through the frozen,
       electrical and equivalence checks
     - open: the rule gives reach, not capacity, so a lane-wide change is
       not planned for; the inventory lists the flip-flops in reach of each
       cluster (``doc/spare_inventory.rst``). Measured: 67 of the 112 lane
       registers could each take a distinct free AND within 100 um of the D
       pin (45 within 50 um; 8 on release 1.0), with the other groups in
       run ``spare_survey``; no common-cluster check
   * - R20-4
     - A change at the register port that adds a written configuration bit
       needs a flip-flop on cfg_clk (20 MHz, asynchronous) with the port's
       reset. The spares are ``sdfxtp_1`` without reset and join only
       last-level nets of the core clock. The fixed cluster beside
       ``u_cfg_port`` and ``u_cfg_core`` then has either no flip-flop (no
       core net within 30 um) or one on the core clock, which would add an
       unsynchronized crossing from the port. Its gates do serve a
       read-side change, because the 10% ``sdfrtp_1`` reach at the top is
       103 um and a cluster counts up to 0.9 x 103 - 15 = 77.7 um.
     - moderate
     - The clusters beside ``u_cfg_port`` and ``u_cfg_core`` hold a
       ``sdfrtp_1`` each on a last-level net of cfg_clk, with RESET_B on
       the tie cell's high output and in that domain's chain. Spare
       flip-flops are reported by clock domain.
     - the top's spare report by clock domain, and a top what-if that adds
       one written register bit, through the crossing check, the four-state
       reset simulation and the testbench
     - in part: spare flip-flops may join ``cfg_clk``, and two do beside
       the register port (run ``mor_rev2``); spares have no reset
   * - R20-5
     - A spare flip-flop joins a last-level net wherever it lies within
       30 um of any sink, so the stub is measured from a sink rather than
       from the route, and nothing limits the spares on one net. Each adds
       about 11 fF (37.5 um of route and the clock pin), which delays every
       sink of that net against its neighbours and moves hold at ff, where
       the 50 ps uncertainty leaves little room. The fixed clusters beside
       ``u_lookup0`` to ``u_lookup3`` will find the SRAM clock nets that
       time the half-cycle read (about 6.2 ns, an estimate), and a top
       spare on the net to a partition clock pin shifts all 2,303 of that
       partition's registers against the top. The top's step 2 is checked
       at the partition views on the step 1 extraction, not flat.
     - moderate
     - Nets that clock an SRAM, a partition or a clock gate are skipped.
       A last-level net takes at most one spare, and the stub is measured
       on the routed net and routed with the clock's rule. Both levels are
       timed flat with extracted parasitics after step 1 and after step 2.
     - clock skew and insertion delay per last-level net before and after
       step 1, sign-off hold at ff in both modes, and flat timing across
       both levels on the step 2 databases
     - closed: only nets whose every load is a flip-flop clock pin count
       (no SRAM, partition or clock gate), one spare a net, 15 um stubs; the
       sign-off clock checks and flat timing of both levels pass (runs
       ``mor_sector_rev2_signoff_1``, ``mor_top_rev2_signoff_1``,
       ``mor_rev2``)
   * - R20-6
     - The targets ask for full scan, but up to 55 spare flip-flops in
       every partition placement and 134 at the top stay outside the
       chains. The CI check of scan targets and the sign-off equivalence
       and constant-register checks will report them, and the section does
       not say how they are counted. A change cannot accept a spare
       unscanned without missing the full-scan target. Adding it to a
       chain in metal means moving SCE from the tie net to the scan enable
       tree, which may be far off, and cutting a chain between flip-flops
       that may sit on other clock nets, with shift hold at ff unchecked.
       Without reset its Q is unknown after reset unless the change also
       gates D. Whether a net behind a clock gate counts as the
       free-running clock is not said.
     - moderate
     - Every spare flip-flop is stitched into the nearest chain in the base
       layers with only D tied, so that a change moves D alone. The spares
       are listed for the equivalence and constant-register checks, and
       only nets ahead of every clock gate count.
     - scan shift simulation through every chain of release 2.0, the CI
       scan target check with the spares counted, and the sign-off
       equivalence and constant-register reports
     - open: spare flip-flops stay outside the chains and without reset,
       as the plan now says; scan shift passes through every chain of
       release 2.0 (run ``mor_rev2``)
   * - R20-7
     - A split gives every load of the register to the ``buf_4``, the next
       flip-flop's SCD included, so the shift path of 31 registers changes
       without mention. The ``c1_words`` and ``link_data`` bits feed the
       seven comparators per bitmap that decide the kill, and the claim
       that these paths lose no time is not shown, because a lighter Q load
       saves part of the clock-to-output delay while the buffer adds a
       stage. With no cell allowed to move, the buffer of a register in
       the crowded west strip may land well away, and at 40 um (12.5 fF of
       wire) the reach is about 105 um rather than 150 um. The 40 um
       threshold is not forced by the geometry, because 0.9 x 40 - 15 =
       21 um still leaves room for two clusters 15 um apart.
     - moderate
     - The SCD load stays on the register and only functional loads move.
       A split fails when its buffer lands more than 5 um from the
       register. The threshold is stated as a choice.
     - a table of the 31 splits with buffer distance, setup slack at ss and
       shift hold at ff before and after, and the scan shift simulation
     - in part: every load moves to a ``buf_4`` beside the register, the
       SCD load included, and scan shift passes through the split buffers;
       setup at ss is +0.535 ns against +0.525 ns (run ``mor_rev2``). The
       40 um threshold is stated as a choice.
   * - R20-8
     - The section does not say how registers are compared in step 2. A new
       synthesis differs in structure almost everywhere. In function, a
       lane bit that is already zero when the pattern is 0000 does not
       change (the pattern bits of ``out_info``, if it carries them for the
       table index), so fewer than 112 registers differ. If the lane
       registers are clock-gated, the new synthesis may choose another
       enable or grouping, and copying that cone changes a clock gate on a
       tree that the section keeps. No test runs the cases of rule 7 on the
       step 2 netlists: the emptied slot 2 of the DUP_FRACTION 16 example
       in each lane and beat, a one-station survivor under MIN_STATIONS 2,
       and a sector with several survivors of which one is emptied.
     - moderate
     - Each register's next-state function is compared, enable included,
       and the registers that differ are listed with their expected count.
       The register cells keep their clock, SCD and SCE, only the D cone is
       replaced, and any change of enable goes into that cone.
     - equivalence of the step 2 netlist with the release 2.0 RTL, the list
       of differing registers, and the rule 7 cases in every lane and beat
       on the release 2.0 netlists of both levels
     - closed: the comparison is by next-state function (112 lane
       registers listed); the sign-off's equivalence with the release 2.0
       synthesis and its testbench with the rule 7 cases pass (run
       ``mor_sector_rev2_signoff_1``)
   * - R20-9
     - The cluster definition leaves the count open. Spacing is taken
       between grid candidates, so after legalization two clusters can
       interleave and count as a register's two while one crowded spot
       blocks both. A cluster counts when its farthest gate is in reach
       even if its gates are spread 60 um apart, and the wire from its AND
       to its OR is then unbounded. A ``nand2_2`` works as an AND only
       through the single ``inv_2``, so one use takes two of the four
       kinds. It is not said that the top ignores the clusters inside the
       partitions, which a top change cannot reach, and a gate is called
       free by its inputs alone.
     - minor
     - A cluster counts only when its gates lie within a 20 um box after
       legalization, and spacing is measured between those boxes. Kinds
       are counted by the gates a form uses without an extra inverter.
       Each level counts its own clusters, and a free gate has an
       unconnected output.
     - ``make spare-reach`` listing each cluster's legalized box and the
       clusters that each register counts
     - open in part: a cluster's distance is that of its farthest gate, so
       spread counts against reach; each level counts its own clusters and
       a free gate must drive nothing. Measured (run ``spare_survey``): 27
       of 123 partition clusters and 2 of 264 top clusters spread over
       20 um, 24 and 20 pairs of boxes overlap, and with overlapping
       clusters counted as one, 18 partition and 55 top flip-flops have
       fewer than two in reach (61 and 57 with the 20 um box as well); the
       plan's rule does not count them so, and no cluster was added

Release 2.1 review
------------------

The plan's section on release 2.1 was reviewed with the requirements, the
interface specification's section on results and that section. The cases
were worked on the spares that the plan's first form took on the routed
release 2.0 top and on the routed change built from them (form 1 of the
plan's table). The plan then took form 3, and the status column says what
covers each finding on it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R21-1
     - The result registers miss setup at ss. Synthesis folded the result
       gate into the decode of the candidate number, so the held select
       nets enter the column's own gates ahead of the 32-to-1 payload
       multiplexer, and the OR tree now runs in series with that
       multiplexer rather than beside it. On the routed change the path
       from ``token[16]`` through a column 3 key multiplexer (``a22o_1``),
       the ``nor2``, ``nand2`` and ``mux2`` of the OR, a ``buf_4`` and the
       ``mux2`` that holds ``net11320`` reaches the decode about 5 ns later
       than the token net did. ``res_data[99]`` misses by 3.029 ns, and 84
       endpoints fail (TNS -144.7 ns), against +1.049 ns for release 2.0
       with the same extraction. The section expects the new paths to fit
       the +1.281 ns margin, but the choice weighs pins and spares, not
       time.
     - major
     - The choice estimates the OR's arrival at each moved pin and rejects
       a set whose pins lack that slack on the release 2.0 extraction. For
       example, the OR can be taken from the pT bits of both halves at the
       ``final_list`` flip-flops, which the reach rule covers, and selected
       by the token nets, which takes the key multiplexer and the
       ``a22o_1`` taps out of the path. If no set meets timing, the change
       cannot be made in metal at 80.16 MHz and waits for a base-layer
       revision.
     - setup at ss on the routed change (``make rev21-top-timing``), and
       the sign-off timing of ``signoff/mor_top_rev21.toml`` in both modes
     - closed: the OR is taken from the rank registers and the held nets
       are a least cut where the hold fits in the slack (form 3), +0.360 ns
       at ss on the flow's extraction (run ``mor_top_rev21``)
   * - R21-2
     - The patch changes the RTL alone. The reference model, and the
       expected results made from it, still give a zero-entry survivor a
       rank with valid set and pT 0, and the section names no test of the
       release. Built from the patched sources, the testbench fails in
       ``directed`` (``field_extremes``, where sector 1 reads entry 0 and
       0x807fffd9 is expected but a zero word leaves), ``framing`` (2
       beats), ``resets +part=traffic`` (16) and both random seeds (stopped
       at 20 errors each). ``workload``, ``pairs`` and ``regport`` pass. In
       all 59 failing beats the only difference is a valid word with pT 0
       that left as zero. The sign-off bench of
       ``signoff/mor_top_rev21.toml`` runs these cases and fails the same
       way.
     - major
     - A model patch in ``eco/zero_entry/`` drops a survivor whose entry is
       zero before the ranking, and the cases are generated again. Directed
       cases are added for the specification's example, a crossing in which
       every survivor reads entry 0, zero and non-zero entries in the lanes
       of both table copies of one sector, and ``rst_n`` between the two
       result beats and between ``final_load`` and beat 0. The release 2.1
       testbench must fail on the release 2.0 RTL, and the reverse.
     - directed cases of release 2.1, ``make rev21-bench-cross``, and the
       bench of ``signoff/mor_top_rev21.toml`` on the RTL and the final
       netlist
     - closed: model, vector and bench patches with 22 directed cases; the
       crossing passes in CI (run ``mor_top_rev21``)
   * - R21-3
     - After the change the release 2.0 reach rule no longer holds at the
       top. Measured on the routed change, 11 clusters beside the sort and
       the result registers lose a kind that the rule asks for (eight of
       them their ``buf_4``), and 120 of 4,245 flip-flops have fewer than
       two qualifying clusters in reach (51 ``pair_list``, 37
       ``final_list``, 18 ``res_data`` and 12 ``sector_list`` bits,
       ``res_first`` and one ``res_crossing`` bit). Release 2.0 has none.
       The eight ``a22o_1`` pT taps of column 3 keep 2.6 to 15.2 fF by the
       plan's estimate, or 11 to 61 um of new wire, and the nearest free
       ``or2``, ``nor2`` or ``mux2`` lies about 105 to 140 um away. So a
       second change of this size that reads column 3's pT, such as a pT
       threshold, cannot be made there in metal. The section does not say
       so.
     - minor
     - None in metal, because no cell may be added. The section states the
       cover that is left, and the next base-layer revision puts clusters
       back beside ``u_sort`` and ``u_result``.
     - ``make spare-reach`` with ``REACH_TOP_DEF`` and ``REACH_TOP_SPEF``
       set to the release 2.1 top
     - open: on form 3, 33 clusters lose a kind and 209 of 4,245 top
       flip-flops have fewer than two qualifying clusters in reach
       (run ``mor_top_rev21``, ``doc/integration.rst``)
   * - R21-4
     - The specification's example, worked through the layout. Ranks 0 to
       2 hold sector 0 at pT 40, sector 0 at pT 0 and sector 2 at pT 0, and
       ranks 3 to 7 hold no survivor. On beat 0 column 0 passes, the ANDs
       of columns 1 and 2 hold their token and beat nets low, and the
       simulation shows their other 24 bits cleared. Column 3 holds an
       invalid rank whose pT the lookup masked to 0, so it is zero either
       way, and so is beat 1. No fault.
     - none
     - none needed
     - the example as a directed case (R21-2)
     - checked on form 1, no fault; on form 3 the directed case passes on
       the release 2.1 RTL and on the routed netlist (the sign-off's gate
       simulation, run ``mor_top_rev21``)
   * - R21-5
     - Every survivor at entry 0, and zero entries in the lanes of both
       table copies of one sector (copy A serves lanes 0 and 1, copy B
       lanes 2 and 3). Every column's OR is 0 on both beats, so eight zero
       words leave. ``res_valid``, ``res_first`` and ``res_crossing`` have
       registers of their own whose gates belong to no column and keep
       their nets, so ``res_valid`` stays high on both beats. The lanes and
       copies meet only in the sort, and ties among pT 0 survivors change
       nothing because all their words leave as zero. No fault.
     - none
     - none needed
     - directed cases of release 2.1 (R21-2)
     - checked on form 1, no fault; on form 3 the cases pass on the routed
       netlist (run ``mor_top_rev21``)
   * - R21-6
     - ``rst_n`` between the two result beats, or between ``final_load``
       and beat 0, clears ``token[15]``, ``token[16]`` and ``res_data``
       together. With both tokens clear every pT D pin is 0 and every
       select, held or not, is at its value outside a beat, so the
       registers load zero as in release 2.0, also with the sort's
       unreset registers unknown in a four-state simulation. No fault.
     - none
     - none needed
     - reset cases of release 2.1 (R21-2) and the four-state reset
       simulation of the release 2.1 netlist
     - checked on form 1, no fault; on form 3 the reset runs and the
       four-state run pass on the routed netlist (run ``mor_top_rev21``)
   * - R21-7
     - Scan shift through the rewired region. Pins move only on gates whose
       every endpoint is a D pin of their column's 24 registers, so no
       scan input, scan enable or clock pin changes and no spare
       enters a chain. On the routed change shift mode meets setup at ss
       with +1.344 ns and hold at ff with +0.078 ns. No fault.
     - none
     - none needed
     - scan shift simulation through every chain of release 2.1
     - checked on form 1, no fault; on form 3 the scan shift through all
       12 chains passes (run ``mor_top_rev21``)
   * - R21-8
     - Taps on weak gate outputs, which the reach rule does not cover. The
       pT bits of column 3 are taken at eight ``a22o_1`` outputs. Its
       slower edge reaches 0.75 ns at 48.9 fF at ss for input transitions
       from 0.3 to 0.75 ns, so the section's limit of 46.5 fF holds for the
       gate too. The estimates are 26.8 to 39.4 fF, and the routed change
       extracts 24.2 to 30.5 fF with the pins, each below its estimate. No
       fault.
     - none
     - none needed
     - ``make rev21-taps`` and the electrical check of
       ``signoff/mor_top_rev21.toml``
     - checked on form 1, no fault; form 3 takes the pT bits at the rank
       registers, which the reach rule covers, and holds 27 nets, some of
       them gate outputs, each compared with its estimate by ``make
       rev21-taps`` (run ``mor_top_rev21``)
   * - R21-9
     - A table read through the register port. A lane carries a non-zero
       pT with valid low only while a read is captured from port 0. A
       table access is rejected unless PAUSED, which needs no pending beat
       and no token, and PAUSE stops the framing, so no crossing is
       gathered while the read is in flight. The capture registers load on
       every cycle, so the next crossing gathers fresh lanes. That word
       cannot reach the result, and it would leave unchanged in release 2.0,
       in the patch and in the layout alike. A survivor with valid set, pT
       0 and a non-zero payload leaves as zero in the patch and in the
       specification. No fault.
     - none
     - none needed
     - ``regport`` run (TABLE reads rejected while running and read back
       while paused)
     - checked, no fault
   * - R21-10
     - The held values and the proof. A select net is one whose cone starts
       only at ``token[15]`` and ``token[16]``. Through their inverter
       chains the six held nets are ``token[15]`` (``net4532``),
       ``token[16]`` (``net11320``, ``net11321``), ``token[15] | token[16]``
       (``net11390``) and ``token[15] & ~token[16]`` (``net5973``,
       ``net13214``), so each is 0 with both registers clear and an AND can
       hold it. The simulation forces them only at the own gates' pins and
       leaves every other input unknown, which can miss a set but never
       proves a false one. Each of the 32 pT D nets enters its column's OR
       once, and the ``mux2`` forms (S and A1 on one net for OR, A0 on the
       tie for AND) and column 3's ``nor2`` and ``nand2`` levels give the OR
       of eight. With the beat low the D pins stay zero, with a non-zero pT
       the ANDs pass, and with pT 0 the proof clears the 24 bits, which
       matches the patched RTL at every D pin. No fault.
     - none
     - none needed
     - equivalence of ``signoff/mor_top_rev21.toml`` with the release 2.1
       synthesis
     - checked on form 1, no fault; form 3 holds other nets, some at 1 by
       an OR with the OR's inverse, which the choice's last simulation and
       the sign-off's equivalence prove (run ``mor_top_rev21``)

Release 3.0 review
------------------

The plan's section on release 3.0 was worked through with the requirements,
the interface specification and the patched RTL, in its present form with
one gate per quarter word at the west edge. Where a case was run, it was run
on the final release 3.0 databases of both levels as the section's flow
built them, with the flow's extraction. The sign-off of the release 3.0 top
had not run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R30-1
     - The release 3.0 top breaks the slew limit. Its final timing report
       at ss lists nine pins over the 0.75 ns limit, worst 1.34 ns at
       ``u_lookup0.payload[1][20]``. That pin's hold buffer ``hold15412``
       (``dlygate4sd2_1``) stands at the partition's east edge, about
       500 um from the flip-flop. ``payload[1][10]`` reaches 1.20 ns behind
       a ``clkbuf_2`` hold buffer placed the same way, and two
       ``load_slew`` buffers drive 0.87 and 0.79 ns over similar distances.
       At tt the first pin still has 0.80 ns. Release 2.1's top has no
       such line. At ff the hold check keeps +0.698 and +0.677 ns on the
       two payload paths, more than the buffers' own delay of about
       0.3 ns, so they are not needed where they stand. The section's flow
       has no step that repairs this.
     - major
     - Repair slew and capacitance once more after the last hold repair,
       after the clock tree and after global routing, so that a hold
       buffer far from its load is rebuffered or moved beside it. Each
       level's layout record then shows a final timing report without a
       max slew or max capacitance line at ss, tt and ff before the spares
       step.
     - electrical check of the top's release 3.0 sign-off at every corner,
       and the flow's final timing reports
     - fixed: the top's global route ends with a repair of slew and
       capacitance after the antenna repair and the antennas once more
       (flow, section on release 3.0); the final top has no pin over a
       limit at any corner (run ``mor_rev3``) and the electrical check
       passes (run ``mor_top_rev3_signoff_1``)
   * - R30-2
     - The workload figures mostly measure the pause. The run loads 61
       table entries, not 640, at about 24 clk cycles each, and 2,182 of
       its 2,822 cycles have no link valid. From the workload vectors and
       the reference model, each west-edge quarter gate is open in about
       410 cycles and each lookup lane's two gates in about 225, nearly
       all of them within the 660 or so cycles between the testbench's
       traffic marks (62% and 34% of those). The east-edge and result gates
       stay open through the whole back-to-back stream. Over the traffic
       alone the partition's two measures save about 0.3 mW rather than
       1.06 mW, and the result port about 0.1 mW. With every slot of every
       sector full on both beats, every new gate is open in every cycle,
       and the top then draws about 0.19 mW more than release 2.1 (39 gates
       and 17 flip-flops on the free-running clock, at release 2.1's
       3.3 uW for a stage gate and 3.4 uW for a flip-flop).
     - minor
     - Correct the count to 61 entries and say that most of the saving
       lies in the paused setup of the run. The layout record gives,
       beside the targets, the power of the same run over its traffic
       (``FIGURE traffic_start_ns`` to ``traffic_end_ns``, which the
       testbench prints for this). The targets stay as they are.
     - power check of both release 3.0 sign-offs, and the workload's power
       over its traffic window
     - fixed in the plan (the entry count, the saving lies in the paused
       setup); the layout record gives the power over the traffic beside
       the whole run's (run ``mor_rev3``)
   * - R30-3
     - The top's estimate does not reach its target. The three measures
       for the top add to 3.12 mW (2.4, 0.55 and 0.17 mW), which leaves
       14.44 - 3.12 = 11.32 mW against 10.83 mW, before the new cells of
       R30-2 (about 0.19 mW). The rest is left to most of the free-running
       leaves, without a figure. In release 2.1's power table the 202
       free-running leaf cells take 2.25 mW, and those that drive the
       registers gated now take about 2.0 mW (lookups 1.44, result port
       0.41, register port 0.15 mW), so about 0.68 mW of those must go.
       The risk column also names a 0.15 ns skew limit that no target
       sets. Release 2.0's partition has 0.213 ns of skew and passes.
     - minor
     - Give the leaf figure and the gates' own cost in the table, so that
       the estimate shows the target. Name the 0.15 ns as a goal of the
       tree rather than a limit, or drop it.
     - the top's release 3.0 power check against 10.83 mW
     - fixed in the plan: the leaves of the newly gated registers and the
       gates' own cost are rows of the measures, and 0.15 ns is the tree's
       own goal
   * - R30-4
     - The west-edge saving needs zero words on beats without valid,
       which the interface does not ask of the links. By the interface
       specification's framing rules a slot on such a beat is empty
       whatever it carries, and every testbench run but the workload sends
       random words there between its streams. With any non-zero idle
       pattern the 16 quarter gates of a link are open in every cycle and
       save nothing of the 0.75 mW.
     - minor
     - Open each quarter gate only when ``in_valid`` and its present
       enable are both high. A slot can be live only on a beat with valid,
       and the chain and the lanes use live slots alone, so words held
       after a beat without valid never reach a port, and the next beat
       with valid loads every quarter that differs from zero. The workload
       saving is unchanged because its idle beats carry zeros. The
       register-exact argument then covers the beats with valid, and the
       bench and the equivalence check carry the rest. The crossing gate
       stays as it is, because an idle crossing shows the link's crossing
       number at ``out_crossing``. If the RTL stays, the integration notes
       state the condition and give the saving as conditional.
     - the bench's runs with random idle words and the sign-off's
       gate-level runs at both levels, the equivalence check and the power
       check
     - not taken: with ``in_valid`` in the enables the top's global route
       inserted 2,129 hold buffers against 668, and hold at ff fell from
       +0.088 to +0.050 ns in the flow (run ``mor_rev3``); the integration
       notes state the condition
   * - R30-5
     - Reset in mid-crossing and the first crossing after it. With
       ``rst_n`` low for four cycles and falling before edge e1,
       ``sync_rst_n`` is sampled low at e2 to e7. The partition's
       registered reset clears the east registers at e3, the payload
       registers load the cleared lanes at e4 and the capture registers
       load zero at e5, two edges before the forced loads end. In a
       simulation from a random start, where the reset first acts at an
       edge, everything moves one edge later with one edge to spare. With
       ``test_mode`` high the synchronizer is bypassed, the forced loads
       cover e2 to e5 and the capture registers clear on the last of them.
       Outside reset a held register would load the value it holds, in
       every case of the section's table. A crossing with every slot full
       opens every gate in every cycle. One with every link empty opens,
       of the new gates, only the east, result and summary-stage gates,
       and leaves a beat 0 with only ``res_first`` set, as in release 2.1.
       No fault.
     - none
     - none needed
     - the sign-off's bench and gate-level runs from random and all-ones
       starts, the reset runs at minimum length and the four-state
       simulation
     - checked, no fault. The four-state simulation passes on the final
       netlists of both levels with no unknown output
   * - R30-6
     - A TABLE read while paused, cycle by cycle. DECODE in cycle D sets
       ``table_select`` for D+1. The SRAMs take the address at the end of
       D+1 and ``table_read`` rises with it, so ``port_read`` opens the
       capture gates of lanes 0 and 2 in D+2 and the capture registers take
       ``dout`` at its end. In TABLE_DATA (D+3) the read-data gate is open
       and ``read_data`` takes ``table_rdata`` as ``done_level`` rises,
       while ``capture_held`` opens the capture gates once more and they
       clear, as in release 2.1. A write opens no capture gate and loads
       zero read data. Every register that is read while its clock is held
       holds what release 2.1 would hold: the access registers between
       takes, ``read_data`` until the next access, the summary stages
       between their tokens and zero everywhere else. No fault.
     - none
     - none needed
     - ``regport`` run, and the four-state simulation (a TABLE write and
       read of sector 1, index 0x021)
     - checked, no fault. On the final netlists both copies return 0x5a
       to the read
   * - R30-7
     - Scan shift and capture with the new gates. Every new gate has
       ``scan_en`` on SCE and is open in shift. In capture their enables
       come from scan flip-flops or from the pins, and the new flip-flops
       (``east_held``, ``capture_held``, ``result_held``) are in the
       chains. No fault.
     - none
     - none needed
     - scan shift simulation through every chain of both levels
     - checked, no fault. The partition's four chains of 571 and the
       top's twelve chains shift on the final netlists, and 16 table
       entries read back unchanged after a test-mode exit two edges after
       ``rst_n`` fell
   * - R30-8
     - Timing of the gated branches and the drop. At ss the quarter-word
       enables no longer set the partition's worst path (+0.539 ns at
       ``c2_shared``). Flat timing across both levels keeps +2.237 ns into
       the partitions at ss, worst at a quarter gate of ``u_sector2``, and
       +0.091 ns of hold at ff. The half-cycle SRAM read keeps +2.961 ns at
       ss into the gated capture registers (an estimate, because the SRAM
       has only a typical model), and the SRAM inputs keep +0.320 ns of
       hold at ff (``din0``). The gates lower the average power on which
       the static drop is computed, so the drop can only fall from release
       2.1's 0.25% at the top and release 2.0's 0.008% in the partition,
       against 2.0% and 1.0%. No fault apart from R30-1.
     - none
     - none needed
     - flat timing at ss and ff in both modes, the SRAM margins, and the
       timing and drop of both sign-offs
     - checked in the functional mode at ss and ff. On the final
       databases both sign-offs pass, flat timing passes in both modes at
       ss and ff (+0.539 ns setup, +0.095 ns hold) and the drop is 0.23%
       at the top and 0.008% in the partition (runs
       ``mor_sector_rev3_signoff_1``, ``mor_top_rev3_signoff_1``)

Release 4.0 review
------------------

The plan's section on release 4.0 was worked through with the
requirements, the interface specification and the plan's earlier sections
at hand. The cases rest on the section's trial records and on what the
chosen trial (trial 10) left: the logs of its clock tree and global route
stages, its timing reports by mode and corner with the flow's extraction,
and its congestion picture. Release 3.0's routed top, its flow timing and
the sign-off report of the release 3.0 top, with its per-instance power and
IR results, were read as the reference. Two things were run:
``make rev4-outline``, and a global route of release 3.0's routed top on a
copy with its signal wires removed and the flow's layer adjustments. The
release 4.0 top was being rebuilt, so no sign-off, flat timing, power or IR
analysis of release 4.0 was run, and the trial's detailed route and DRC
results were not at hand. Timing figures that touch the SRAMs are
estimates, because the SRAM has only a typical-corner model.

These cases were worked through with no fault found:

- West edge. The 1,077 link pins, two met3 tracks (1.36 um) apart, need
  1,464.7 um and take 1,539.5 um as release 3.0's layout places them
  (R40-4), well within the 2,055 um edge. Each pin stands 0 to 26.5 um
  north of the partition pin that it feeds, which the 20 um link strip
  bridges, and trial 10's picture shows no overflow in the link strip or
  between the partitions.
- SRAM read and gather. In trial 10 the read from ``u_lookup2.u_sram_b``
  to ``u_lookup2.capture[85]`` keeps +4.416 ns at tt and +4.780 ns at ff
  with 14 fF on ``dout0[4]``. At ss the worst path of the whole top is the
  sort's compare chain at +1.324 ns (``u_sort.beat1[5][22]`` to
  ``u_sort.sector_list[1][46]``), so the half-cycle read and the gather into
  the 166.6 um strip keep at least that. The SRAM figures are estimates.
- IR drop. Release 3.0's drop is set by met5 and the SRAMs, 0.232% at an
  SRAM's centre against 0.115% (VDD) and 0.126% (VSS) at worst in the east
  strip. Release 3.0's east-strip cells draw 4.15 mW on the workload. Put
  into the 166.6 um strip, they give a met1 rail fed from one met4 strap
  over 100 um a drop under 0.01%, so neither the 108.56 um pitch nor the
  denser cells can take the top near its 2% share. The section's bound of
  0.93% leaves the density out but still holds.
- Hold. Trial 10 keeps +0.088 ns at ff (``u_result.res_data[39]`` into a
  scan input of ``u_sort``), within the section's +0.08 ns. The case of
  R30-1 came back at global routing, where a hold buffer drove
  ``u_lookup0.payload[29]`` at 2.04 ns of slew and 0.11 pF, and release
  3.0's last repair of slew and capacitance cleared it with 8 buffers in 7
  nets. The cost of the hold buffers is in R40-2. The trial's reports carry
  no slew or capacitance section, so the section's "no pin over a limit"
  was not checked, and flat hold was not run.
- Channels between partitions. Trial 10's picture shows channels of about
  28 um (10 pixels of 2.8 um), and the outline report takes 30.00 um
  against release 3.0's 29.92 um, both within the specification's 30 um.
- Register port. The 85 north pins need 116 um of the 707 um over the
  partitions, the strip north of partition 0 is about 250 um tall, and
  trial 10 keeps +21.4 ns of setup from ``cfg_req`` at ss and +0.113 ns of
  hold at the ``cfg_wdata`` inputs at ff, with the ``cfg_clk`` registers
  within 4 ps of each other.
- Release 4.0's outline. The widths add to 1,956.00 um and the heights to
  2,055.00 um, the four row tops (470.00, 987.50, 1,511.90 and
  2,029.40 um) stand 0.8 um above multiples of 6.9 um, and the die of
  4,019,580 um2 is 84.98% of 4,730,000 um2, 920 um2 under the target. The
  section's 21.6%, 56.6%, 74% and about 370,000 um2 (367,872 um2) check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R40-1
     - Trial 10 is clean in global routing only with wires off the routing
       tracks. On its tracks the router had 1,114,619 tracks after the 20%
       adjustments (met4 142,589), and after eight passes 3,735 tracks were
       still over on 2,999 gcell edges (3,781 and 3,739 in the two passes
       before). It then counted met3, met4 and met5 at their minimum pitch
       rather than their tracks, 5%, 51% and 16% more (1,219,090 in all),
       and came down to the table's 238, or 264 after the repairs later in
       the same stage. The global route of release 3.0's routed top stays
       on its tracks, 1,626,089 tracks (the section's 1,626,101), and ends
       1 track over. So the section's fall from 1,626,101 to 1,219,090
       compares track capacity with off-track capacity. On the tracks the
       fall is 31%, while met4 carries 72,404 tracks of trial 10's wire
       against 41,509 in release 3.0. The picture also shows the column
       channel over capacity beside row 2 from the middle channel down to
       about 550 um, not only at the junction, and the log puts the
       tightest gcell at 133% at (1,228 to 1,256, 745 to 773) um. The
       table does not say on which basis the other trials were read.
     - moderate
     - State that the outline needs wires off the track grid on met3 to
       met5, read every trial on one basis and give both figures for trial
       10. The detailed route and the sign-off must show the off-track
       wires legal over the whole die. If detailed routing needs the
       tracks, the column channel and its junctions need room that the
       area target does not leave (920 um2, less than one more site
       column of 945 um2), and the outline is open again.
     - a global route of the trial 10 placement kept to its tracks (layout
       run), and the routing, DRC and antenna checks of the ``mor_top_rev4``
       sign-off
     - closed: the plan states it and reads every trial on both bases;
       trial 12 routed clean and its sign-off's DRC, LVS, routing and
       antenna checks pass (run ``mor_top_rev4_signoff_1``)
   * - R40-2
     - The own-power target fails at release 3.0's own figure. Release
       3.0's top signed off at 9.381 mW, above the section's 9.38 mW, so a
       release 4.0 that draws what release 3.0 draws fails. The section's
       one estimate is the free-running trunk scaled by the half perimeter,
       2.49 to 2.3 mW. Trial 10 points the other way. Its repair inserted
       1,248 hold buffers after the clock tree and 2,313 at global routing,
       against 668 at release 3.0's global routing and 477 left in release
       3.0's final layout. After the clock tree hold was already at
       +0.032 ns, and at global routing it reached +0.034 ns with 108
       buffers, so about 3,450 buffers served the repair's 0.1 ns margin
       alone. At release 3.0's 0.068 uW a hold buffer on the workload,
       3,000 more take about 0.2 mW, as much as the trunk estimate saves.
       The tree is also later, 4.260 ns mean at ss against 3.766 ns in
       release 3.0 by the flow's extraction, so a shorter trunk is not
       shown. No trial has a power figure.
     - moderate
     - Give the target as release 3.0's signed-off 9.381 mW, or with a
       stated tolerance, and measure the workload power of the chosen
       trial, hold buffers and tree counted, before the outline is fixed.
       If it is over, the hold margin at global routing is the first place
       to look, because most of its buffers serve the margin and not a
       violation, and the section's +0.08 ns of hold is then restated.
     - power check of the ``mor_top_rev4`` sign-off against its own-power
       goal, and a workload power run on the trial 10 database
     - closed: goal 9.381 mW; trial 11 drew 9.686 mW, most of the rise
       in the tree's plain and double buffers (+0.221 mW in the clock
       network, +0.025 mW in repair and hold buffers); trial 12 keeps the
       tree to release 3.0's families and draws 9.379 mW (run
       ``mor_top_rev4_signoff_1``)
   * - R40-3
     - The clock figures do not match the trial. The section bounds skew by
       the builder's 0.15 ns target. In trial 10 at ss the ``clk``
       registers arrive from 4.025 to 4.433 ns, 0.41 ns apart, within
       ``u_lookup2`` alone from 4.159 to 4.433 ns, and the builder's own
       report after the tree puts them 0.59 ns apart with derates. The port
       registers lie 0.184 ns apart at ss (0.120 ns at tt, 0.084 ns at ff)
       and the result registers 0.111 ns, within the sign-off's 0.5 ns, so
       no limit is broken. The latency range of 3.55 to 4.54 ns leaves out
       trials 8 (4.86 ns) and 9 (5.89 ns), trial 9 is 1.03 ns and not
       1.5 ns later than trial 8, and release 3.0's 3.64 ns matches neither
       its flow (3.766 ns mean) nor its sign-off (3.706 ns). The
       partitions' views give 2.08 ns from pin to registers in trial 10,
       not 2.2 ns.
     - minor
     - Replace the 0.15 ns bound with the measured spread and port skew at
       each corner, and correct the latency figures from the trial
       records.
     - clock checks of the ``mor_top_rev4`` sign-off (port skew at every
       corner, clock slew at tt)
     - closed: corrected in the plan from the trial records, with the
       measured spread; port skew in the outcome
   * - R40-4
     - Outline and pin figures. The release 3.0 width column adds to
       2,199.90 um. Release 3.0's layout has a link strip of 24.84 um, a
       gap of 100.28 um, a column channel of 70.02 um and an east strip of
       335.46 um, which add to 2,200.00 um. The west edge needs more than
       the pin table says. In release 3.0's layout, made by the same pin
       script, each sector's 269 link pins take 364.5 um against the
       partition's 361.76 um, and the edge's pins span 1,539.5 um, from
       11.9 um above the stack's south end to 14.6 um past its north end.
       The margins do not meet the section's own rule of rows at least
       14 um tall beside the halo. The halos reach up to 2,031.90 um above
       row 0 and down to 21.04 um below row 3, and rows on the 2.72 um grid
       from 5.44 um leave five rows, 13.6 um, in each margin. Six rows
       would need a margin of at least 18.82 um. The east strip's four
       kinds of cell add to 188,254 um2, not 189,055 um2.
     - minor
     - Correct the release 3.0 column, the west pin figures and the east
       strip's breakdown. State the margin rule as five whole rows clear of
       the halo, which trial 10 had, so that the targets check can hold
       it.
     - ``make rev4-outline`` and the targets check on the release 4.0
       database
     - closed in the plan and ``make rev4-outline`` (as placed); the
       five-row margin is not held by the targets check, listed open
