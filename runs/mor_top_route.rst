mor_top: scan chains, clock tree and route to GDS
=================================================

These runs took the top from its netlist through placement, scan stitching,
the clock tree, global and detailed routing to the final DEF, netlist and
GDS. The last one ran ``make top-synth top-place top-timing top-congestion``
and then ``make top-cts top-grt top-route top-final top-gds
top-final-timing`` with 8 threads, on the views of the routed partition
(``mor_sector_route``), and took under four minutes. It has eleven clk
chains, where the runs before it had eight. Timing below is from the
sign-off command's own extraction (``mor_top_signoff_3``) unless a stage is
named, and every SRAM figure rests on the macro's typical-only view, so it
is an estimate.

.. image:: mor_top_route.png
   :width: 600

The picture shows met3 (green) and met4 (red), with the met4 straps over the
top's own logic.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Eight clk chains
     - Eleven clk chains
   * - Placed cells (no fill, decap or tap)
     - 25,683, 262,274 um2
     - 25,362, 260,908 um2
   * - Utilization of the core with taps and macros
     - 62.9%
     - 62.9%
   * - Signal wire
     - 2,416 mm, 226,090 vias
     - 2,504 mm, 231,046 vias
   * - Setup slack, func at ss
     - +1.214 ns
     - +1.230 ns, ``u_sort.beat0[14][22]`` to ``u_sort.sector_list[3][91]``
   * - Hold slack, func at ff
     - +0.095 ns
     - +0.095 ns, ``u_sort.payload_early[1][14]`` to
       ``u_sort.payload_late[1][14]``
   * - Clock latency and skew at ss, clock-pin slew at tt
     - 4.159 ns, 0.191 ns, 114 ps
     - 3.991 ns, 0.440 ns, 113 ps
   * - Port skew at ss (at most 0.5 ns)
     - 0.084 ns
     - 0.269 ns, ``u_lookup0.payload[0][20]`` early
   * - Global route overflow after the tree
     - 1 track
     - 34 tracks on 33 gcell edges
   * - Router violations, DRC markers, antenna nets, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
   * - Power on the workload, IR drop on VDD
     - 78.6 mW, 0.23%
     - 78.7 mW (65.2 mW in the partitions and SRAMs), 0.23%

Signal wire grew by 88 mm (3.6%). Both skew figures grew and stay inside
their limits. The earliest port register is ``u_lookup0.payload[0][20]``,
at 3.721 ns against the mean of 3.991 ns.

Scan chains
-----------

The chains are stitched by location after global placement. Clk chain k
runs from ``scan_in[k]`` through one or two chains of one partition and
then through a band of the top's own clk flops, and ends at
``scan_out[k]``. The bands split the top's 4,141 clk scan flops north to
south in chain order, sized so that every chain holds the same count, and
each band is ordered nearest flop first from the east pin of the last
partition chain. Chain 11 holds the 65 cfg_clk flops. The order goes to
``scan_chains.txt`` beside the placed DEF, with the partition's flops named
under their instance, and the shift simulation of the final netlists
compares it flop by flop.

The partitions hold 4 x 2,291 flops, so with the top's flops 13,305 flops
share eleven chains of 1,209 or 1,210. Eight chains, as in the first runs,
held 1,663 or 1,664 each, over the plan's bound of about 1,300.

.. list-table::
   :header-rows: 1

   * - Chains
     - Partition chains
     - Flops
     - Top's flops
     - Band length (um)
   * - 0, 1, 2
     - ``u_sector0`` 0 and 1, 2, 3
     - 1,209, 1,210, 1,209
     - 64, 637, 636
     - 2,880, 11,813, 10,624
   * - 3, 4
     - ``u_sector1`` 0 and 1, 2 and 3
     - 1,210, 1,209
     - 65, 63
     - 1,773, 1,838
   * - 5, 6, 7
     - ``u_sector2`` 0 and 1, 2, 3
     - 1,210, 1,209, 1,210
     - 65, 636, 637
     - 1,694, 10,250, 9,782
   * - 8, 9, 10
     - ``u_sector3`` 0 and 1, 2, 3
     - 1,209, 1,210, 1,210
     - 64, 637, 637
     - 1,948, 10,178, 8,372
   * - 11
     - none (cfg_clk)
     - 65
     - 65
     - 1,733

Sixteen partition chains in eleven chains make five pairs, so one partition
takes two pairs, each followed by a short band. We gave that to
partition 1 because the fewest of the top's flops lie level with it. On the
placement of the eight-chain run, the height of each band's mean flop less
that of its partition pin adds up to 1,158 um over the eleven chains,
against 1,766, 2,060 and 2,376 um with the two pairs in partition 2, 0
or 3.

With eight chains, the first stitch ordered each band as a snake through
50 um columns. Global routing of that placement overflowed by 854 tracks,
nearly all of it horizontal in the middle SRAM channel. Taking each next flop as the nearest
one left cut the scan wire by a fifth:

.. list-table::
   :header-rows: 1

   * -
     - Snake through columns
     - Nearest flop first
     - No chains
   * - Scan links (mm)
     - 84
     - 69
     -
   * - Overflow of the placed top (tracks)
     - 854
     - 40
     - 67

Clock tree
----------

The first tree left clock-pin slews up to 0.48 ns at ss. Its slowest leaves
stood at the edges of the sort and register-port regions, up to 330 um from
their flops, because legalization keeps every cell that is not a member out
of a region. The regions now only steer global placement and are removed
after it. The builder also drove the SRAM clock pins from buf_1 cells for
delay (0.26 ns of slew), which a bound on the sink slew cured.

The builder balances the partitions by the insertion delay of their views
(1.95 ns at ss), but by the global route's estimate their registers ran
0.52 ns ahead of the top's flops. A buffer in front of each partition's
clock pin brings them level:

.. list-table::
   :header-rows: 1

   * - Buffer at the partition clock pin
     - None
     - clkbuf_4
     - clkbuf_16
   * - Partition registers less top flops at ss, global route (ns)
     - -0.52
     - +0.09
     - -0.14
   * - Slew at the partition pin at ss (ns)
     -
     - 0.48
     - 0.18

On the routed top the arrivals are these (mean, ns, from the flow's own
extraction):

.. list-table::
   :header-rows: 1

   * - Corner
     - Top flops
     - SRAM clock pins
     - Partition registers
   * - ss
     - 4.082
     - 4.001
     - 4.024
   * - tt
     - 2.250
     - 2.196
     - 2.191
   * - ff
     - 1.508
     - 1.461
     - 1.447

The 3,008 flops behind the sort's five clock gates arrive at 4.093 ns on
average at ss, the 1,133 free ones at 4.053 ns, so the builder balanced the
gated branches with the rest. Flat timing of both levels puts the
partitions' 9,212 registers at 4.014 ns and the top's at 4.081 ns at ss.

Hold was repaired at ff with 0.1 ns in hand. It took 189 hold buffers after
the tree and 1,008 more at global route, nearly all in front of flop data
and scan inputs (355 and 1,165 with eight chains). The spread of the top's
flops at ss is 0.07 ns by the placement estimate after the tree and 0.38 ns
on the routed top (0.19 ns with eight chains).

Routing
-------

With the middle SRAM channel at 84.84 um, global routing after the tree
overflowed by 432 tracks, all horizontal at the channel's west mouth and
along copy A, where the lanes of partitions 1 and 2 meet the pins of both
SRAM rows. The middle row pitch grew from 531.3 to 545.1 um (a 98.64 um
channel), taken from the margins above and below the SRAM column, which
left 19 tracks. The 20% routing reserve on met5 left one of the two met5
tracks that a gcell row holds between the straps, so two nets shared a
track over an SRAM for 66 gcells. Without the reserve on met5 one gcell
edge stays one track over the reserve on the other layers.

After detailed routing six nets still broke the antenna rules. Four carried
the thresholds to partition 0's west pins across the partition on 700 um
of met5 into an inv_1, beyond what a diode covers, and two carried the
write enable to copy B across copy A into a pin of 0.06 um2. Every SRAM
input now has its own buffer beside the pin (248 pins), and after global
route each gate that still breaks a rule is resized until its gate area
covers the ratio with a third in hand (7 gates). Detailed routing then
ended clean after six iterations (1,239, 351, 66, 20, 11, 0 violations)
and repaired the rest with 10 jumpers and one diode.

The partition's LEF carries the gate areas of its inputs, so only the
SRAM's LEF is patched.

With eleven chains, global routing after the tree leaves 34 tracks of
overflow on 33 gcell edges, 28 of the tracks on met3. All but four edges
lie in the west half of the middle SRAM channel and at the mouth of the
column channel (x 855 to 1,283 um, y 1,021 to 1,125 um), beside the
capture registers of sectors 1 and 2. The nets there are the lookup data
path, the scan enable tree and scan links with their hold buffers. The
short bands of chains 3 to 5 are slices about 25 um high (y 1,050 to
1,115 um) that run the whole width from the channel to the east strip, so
three more chains cross this channel lengthwise. Detailed routing still
ended clean after seven iterations (1,068, 375, 125, 26, 4, 1, 0
violations). Antenna repair after global route resized 7 gates, and
after detailed routing 6 jumpers over 12 nets and 2 diodes cleared the
rest.

Flow constraints
----------------

The flow's constraints leave ``scan_en`` and ``test_mode`` free, so that
the flow times the shift paths and the test bypasses at the functional
periods. ``test_mode`` took the link budget against the tree's mean arrival
(5.0 ns), and its paths into the register port's cfg_clk registers, through
the reset synchronizer's bypass, fell under the clk-to-cfg_clk crossing
bound, which ignores the capture clock's latency. The flow therefore saw
them short by about the clk tree's latency and repaired them, although
neither sign-off mode has them, because both hold ``test_mode``.

``test_mode`` may change only while ``rst_n`` is low, so the flow now bounds
it like the resets: one clk period to every register it reaches, counted
from the clock's edge at the pin, with no hold check. ``scan_en`` reaches
chain 11's cfg_clk flops in the same way, and its bound into them now keeps
the capture clock's latency, since its delay counts from the tree. The
sign-off modes' constraints are unchanged. From the flow's own report:

.. list-table::
   :header-rows: 1

   * -
     - ``test_mode`` from the tree
     - Bounded like the resets
   * - Worst setup slack after the tree, before repair
     - -1.092 ns, 29 endpoints, ``u_cfg_port.held_wdata[4]``
     - +0.343 ns, none failing
   * - After repair at the tree
     - -0.434 ns
     - +0.967 ns
   * - Hold buffers after the tree
     - 355
     - 189

A run between the two, with only ``test_mode`` changed, had the scan enable's
paths into chain 11 as its worst endpoints after repair (+0.41 ns). The
recovery path from ``rst_n`` through the bypass keeps the sign-off modes'
constraint, and in shift mode it is the tightest path at ss (+1.364 ns to
``u_result.res_data[42]``).

Not checked here
----------------

Metal density fill was not added, and the density rules were not run. The
placement congestion probe uses the stock 20% reserve on every layer, met5
included, so its overflow (14 tracks for this placement) is not comparable
with the flow's global route.
