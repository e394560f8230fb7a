mor_top: floorplan and placement
================================

These runs fixed the top's floorplan. Each ran ``make top-place top-timing``
and ``make top-congestion`` with 4 threads on the top netlist of
``make top-synth``. Timing is at ss_100C_1v60 with ideal clocks, 5% derates,
0.375 ns setup uncertainty and the 10% derate on the typical-only SRAM view,
on wires estimated from placement, so every SRAM figure is an estimate.
Nothing was routed in detail and no clock tree was built. Runs 1 to 18 used a
provisional abstract of the partition (776 x 397 um, timed by its port
budgets, never committed). Runs 19 to 22 used the partition's own views,
written from its placed database (707.48 x 361.76 um).

Result
------

The last run started from empty build folders. The placed top has 22,769
cells (4,215 flops) on 242,071 um2 plus 26,077 taps, 13.5% of the core left
free by the macros. Global routing of the placement leaves 67 tracks of
overflow, and no path fails:

::

   setup WNS 1.114 ns, TNS 0.000 ns
   hold WNS 0.167 ns, TNS 0.000 ns
   worst                      1.114  test_mode -> u_result.res_data[65]/RESET_B
   link_input                 4.374  sl_first -> u_sector0/in_first
   partition_to_sram          7.516  u_sector2/out_index[28] -> u_lookup2.u_sram_b.u_macro/addr0[8]
   sram_to_capture            3.272  u_lookup3.u_sram_a.u_macro/dout0[7] -> u_lookup3.capture[0][28]/D
   sort_stages                1.522  u_sort.beat0[11][21] -> u_sort.sector_list[2][28]/D
   result_output              3.716  u_result.res_data[108] -> res_data[108]
   register_port_in           2.445  cfg_rst_n -> u_cfg_port.held_addr[9]/D
   SRAM dout pins: worst load 15.6 fF, farthest load 77.0 um
   electrical: 0 slew, 0 capacitance, 0 fanout violations

The worst path is the test-mode bypass of the result registers' reset,
which the flow times at the functional period. Each new set of partition
views moves these figures: the set before gave 0.721 ns and 8 tracks. The
early sign-off run on the placed DEF passed its lock, constrained,
exceptions, sdc and tap checks (SIGNOFF PARTIAL).

.. list-table:: Make targets, 4 threads, from empty build folders
   :header-rows: 1

   * - Target
     - Time
   * - ``top-floorplan``
     - 14 s
   * - ``top-place``
     - 48 s
   * - ``top-timing``
     - 2 s
   * - ``top-congestion``
     - 6 s
   * - ``top-image``
     - 4 s

.. image:: mor_top_place.png
   :width: 600

Channels
--------

The first run took the plan's first estimate: 60 um from the partitions to
copy A, a 45 um column channel and 57.24 um between the SRAM rows. Timing
met, but global routing overflowed by 24,305 tracks, nearly all of it
vertical in the gap west of copy A and in the column channel, up to 318% of
capacity. The partitions' outputs climb there to the channels above and
below their SRAM row, and the table bus runs the full height of both.

Wider channels alone made it worse, because the timing-driven placer then
pulled 43,900 um2 of the sort's registers into the wider gap next to the
lookup. A region for the sort's registers over the whole east strip lined
the sort up along copy B's east edge over the full height of the die
(172,780 tracks). A region beside the two middle SRAM rows held the
registers but not their logic, which synthesis leaves under numbered names.
The region now takes the registers of the sort and the result port with
every combinational cell of their fan-in cones, found by connection, and
spans the middle of the northmost to the middle of the southmost SRAM row,
and the cells in it, taps included, cover 34% of its area.

The rest of the overflow sat where the middle channel opens into the east
strip. Copy B's port 1 has its address pins on its east edge, facing the
sort, so lane 3's address wires and buffers need room there. A 40 um
corridor between copy B and the sort region cleared it. With the platform's
met5 pitch of 27.2 um the same placement overflowed by 1,054 tracks against
82 at 54.4 um, because the lanes cross the SRAMs on met5. Soft blockages at
the channel mouths took it to 59 and shortened the wires by 2.8%.

The partition's own views are 69 um narrower and 35 um lower than the
provisional abstract. Partitions 1 and 2 then face the middle SRAM channel,
and it overflowed by 1,203 tracks along its length. Its pitch grew from
517.5 to 531.3 um (an 84.84 um channel) at the cost of the outer channels,
which serve two lanes each. The run after the partition's views and the top
netlist were rebuilt gave 8 tracks, and the last run the result above.

.. list-table:: Global route overflow of the placed top (tracks)
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - Tightest gcell
   * - 1
     - first estimate of the plan
     - 24,305
     - 318%
   * - 2
     - gap 100 um, column channel 70 um, row channels 71.04 um
     - 36,405
     - 514%
   * - 3
     - sort registers held to the east strip
     - 172,780
     - 2059%
   * - 5
     - sort and its logic beside the middle SRAM rows
     - 5,990
     - 289%
   * - 10
     - taller region, 40 um corridor, met5 at 54.4 um
     - 82
     - 106%
   * - 16
     - soft blockages at the channel mouths
     - 59
     - 117%
   * - 19
     - the partition's own views
     - 1,203
     - 115%
   * - 21
     - 84.84 um middle channel, rebuilt netlist and views
     - 8
     - 102%
   * - 22
     - the same, from empty build folders, newer partition views
     - 67
     - 106%

Setup repair on the placement left 12 slew and one load violation behind
its new buffers. The electrical repair that mends them took the test-mode
reset path to -0.308 ns, so a last setup pass follows it (run 18).

Checks seen to fail
-------------------

The macro placement stopped on a 10 um link strip (``macro_place: u_sector0
leaves a strip of 10.12 um to the core edge; place it flush``) and on an
SRAM row pitch of 517.0 um (``not a multiple of the 6.9 um grid``). The
timing report stopped on a path group that matched no path, with the
provisional constraints that had no crossing bound, and ``sram_lef.py``
refused a LEF that already carries gate areas and one without input pins.

Not checked
-----------

The scan chains of the top are not stitched, so the floorplan check's chain
items and the shift paths were not judged. The clock tree, hold after it,
detailed routing, antennas and IR drop were not run. The met5 pitch keeps
the drop along a strap fed from both ends near 0.4% at 100 mW for the whole
die, by hand, an estimate that the sign-off IR check must confirm.
