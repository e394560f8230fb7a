Release 4.0 layouts of the top
==============================

Release 4.0 lays release 3.0's top out again in a smaller outline, from
release 3.0's synthesized netlist and around release 3.0's partition
(``make rev4``, eight threads, about three minutes to the routed database
and six with spares, GDS, timing and views). The plan's section on release
4.0 derives the outline and lists the twelve trials. This record gives
what decided each step, and its review (R40-1 to R40-4) the cases that
these runs answer. The congestion pictures were drawn from the global
router's report by ``flow/common/congestion_picture.py``.

Outline: east strip, gap and channels
-------------------------------------

The first trial (1,960 by 2,044 um) kept release 3.0's met4 straps
(54.28 um) and result pin spacing, and left the east strip 155.6 um. Global
routing overflowed by 2,942 tracks, across the east strip's middle rows,
where the lanes of sectors 1 and 2 enter and the merged lists meet. Doubling
the met4 pitch and spreading the result pins over twice the span (trial 2)
cleared the strip; the gap at 55 um then overflowed beside partitions 0
and 1, where their outputs climb to their channels. At 65 um (trial 3) the
gap was clean, and the row channels of 57.24 um overflowed along their
length, in both outer channels. They need 71.04 um (trials 6 and 7); the
middle channel gets 77.94 um. A link strip of 17 um (trial 5) left the
link wires no way to the partitions' west pins (48,920 tracks), and result
pins twelve tracks apart (trial 6) crowded the strip's vertical layers, so
both went back to 20 um and eight tracks.

.. image:: mor_top_rev4_congestion.png
   :width: 500

The last trial's overflow (release 4.0's layout): gcells over capacity in
red, macros grey. What is left sits at the junction of the column channel
with the middle and lower row channels and in a few rows of the east
strip.

Every trial ended its passes on the routing tracks with overflow (3,735
tracks in trial 10, 3,761 in trial 12) and then routed met3 to met5 off
the track grid, at the least pitch that their rules allow (finding R40-1);
release 3.0 had stayed on its tracks with 1 track over. The detailed router
then routed trials 7, 8, 10 and 12 with no fault, and the sign-off's DRC,
LVS, antenna and routing checks of trial 12 pass (run
``mor_top_rev4_signoff_1``).

A global route of trial 12's placement after the clock tree, kept to the
tracks (``global_route -keep_to_tracks`` with 100 passes and the flow's
adjustments, on a copy), ended with 222 tracks over on 174 gcell edges:
the router leaves the tracks early in the flow rather than for want of
any on-track solution. Its capacity on the tracks is 1,114,667 tracks
(met4 142,589)::

    [INFO GRT-9038] Overflow: 222 tracks on 174 gcell edges, 0 edges short of tracks.

Margins and the dout pins
-------------------------

Trial 7 (1,957 by 2,054 um) routed clean with +1.288 ns of setup and
+0.071 ns of hold, but five ``dout1`` pins of row 0 drove 30 to 40 fF,
over the SRAM's 27.6 fF limit::

    u_lookup0.u_sram_b.u_macro/dout1[4]     0.03    0.04   -0.01 (VIOLATED)

The margin above row 0 was 16.04 um, four rows clear of the halo, and none
of them held a cell: the capture buffers stood at the SRAMs' corners, 136
to 230 um from the pins. The core height of trial 10 leaves five rows on
each side, and the buffers stand right above their pins.

Tree latency and the reset path
-------------------------------

Trial 8 missed the shift mode's reset path by 0.240 ns at ss::

    rst_n (in)                                    4.971
    _11658_/X (sky130_fd_sc_hd__mux2_4)           7.078
    u_result.res_data[90]$_DFF_PP0_/RESET_B      13.104   data arrival
    max_delay 12.475, recovery 0.389             12.864   required
                                                 -0.240   slack (VIOLATED)

The port's delay follows the registers' mean clock arrival, 4.86 ns at ss
against release 3.0's 3.77 ns, and the test-mode bypass runs from the south
pin to the mux beside the reset synchronizer in the north and on to the
result registers in the east. The tree's latency follows the branch to the
partitions' clock pins, which the partitions' 2.1 ns of insertion delay
makes the longest, and it moved by 1 ns between trials with the same
settings. The flow now repairs setup to 0.2 ns in hand, and trial 10 and
the layouts after it meet the path with more than 1.3 ns.

Spare flip-flops
----------------

The spare step of trial 11 stopped at first: ``no last-level net of clk``.
The tree held ``bufbuf_8`` cells in its trunk, which the search for
free-running leaves did not count as clock buffers, so no leaf reached the
port. The search now counts them (no earlier release has one in its
tree), and 3 of 108 spare flip-flops joined a leaf in trial 11, 5 of 117
in trial 12.

Power and the tree's cells
--------------------------

Trial 11, signed off, passed every check but the own-power goal and LVS:
9.686 mW against 9.381 mW, and LVS found the partition's GDS newer than
its own sign-off, which a rebuild of release 3.0's partition in the
working build had left (its netlist and DEF came out the same; its
sign-off was run again and passed). By part (``make rev4-power``):

.. list-table:: Own power on the workload at tt (mW)
   :header-rows: 1

   * - Part
     - Release 3.0
     - Trial 11
     - Trial 12
   * - clk tree, leaf level
     - 1.211
     - 1.334
     - 1.172
   * - clk tree, levels above
     - 1.214
     - 1.431
     - 1.408
   * - clock network in all
     - 3.879
     - 4.100
     - 3.853
   * - registers
     - 2.348
     - 2.380
     - 2.380
   * - repair and port buffers
     - 2.613
     - 2.638
     - 2.576
   * - own total
     - 9.381
     - 9.686
     - 9.379

The builder had built trial 11's tree from plain and double buffers
(33 ``bufbuf_8``, 17 ``buf_12``, 9 ``buf_16``), where it took clock buffers
and inverters for release 3.0, and 91 cells above the leaves against 47.
Trial 11 also took 3,561 hold buffers (release 3.0: 477), most of them for
the repair's 0.1 ns margin (finding R40-2), but the repair and port
buffers with them drew only 0.025 mW more than release 3.0's, against
0.221 mW more in the clock network. Trial 12 keeps the tree to release 3.0's
families (``-buf_list``): 52 cells above the leaves, 789 hold buffers, and
9.379 mW. Its tree is 0.72 ns later by the builder's report, and setup at
ss falls from +1.323 to +1.067 ns.

Release 3.0 rebuilt
-------------------

The options added to the frozen flow's scripts (corridor, band, pin
spacing, met4 pitch) and the spare search were checked by rebuilding
release 3.0 in the working build: its top's flow result came out byte for
byte the same DEF, and its top's final DEF after the spare step the same
as before. The rebuilt partition's GDS differs only in the stream's dates.

Not checked
-----------

The margin of five rows above row 0 and below row 3 is not held by the
targets check. Metal fill and density were not run. DRC and LVS take the
partitions and SRAMs as black boxes. Flat timing reads the flow's
extraction.
