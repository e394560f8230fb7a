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

