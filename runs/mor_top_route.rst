mor_top: scan chains, clock tree and route to GDS
=================================================

These runs took the top from its netlist through placement, scan stitching,
the clock tree, global and detailed routing to the final DEF, netlist and
GDS. Each ran ``make top-route top-final top-gds top-final-timing`` with 8
threads, on the views of the routed partition (``mor_sector_route``). The
whole flow takes about three minutes. Timing below is from the sign-off
command's own extraction (``mor_top_signoff_1``) unless a stage is named,
and every SRAM figure rests on the macro's typical-only view, so it is an
estimate.

.. image:: mor_top_route.png
   :width: 600

The picture shows met3 (green) and met4 (red), with the met4 straps over the
top's own logic.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells (no fill, decap or tap)
     - 25,683, 262,274 um2; 62.9% of the core with taps and macros
   * - Signal wire
     - 2,416 mm, 226,090 vias
   * - Setup slack, func at ss
     - +1.214 ns, ``u_sort.beat1[6][23]`` to ``u_sort.sector_list[1][42]``
   * - Hold slack, func at ff
     - +0.095 ns, ``u_sort.beat0[3][11]`` to ``u_sort.payload_early[3][11]``
   * - Clock latency and skew at ss, clock-pin slew at tt
     - 4.159 ns, 0.191 ns, 114 ps
   * - Global route overflow
     - one gcell edge one track over the 20% reserve, with free tracks
   * - Router violations, DRC markers, antenna nets, LVS
     - 0, 0, 0, clean
   * - Power on the workload, IR drop on VDD
     - 78.6 mW (65.2 mW in the partitions and SRAMs), 0.23%

Scan chains
-----------

The chains are stitched by location after global placement. Clk chain k runs
from ``scan_in[k]`` through chains 2(k mod 2) and 2(k mod 2)+1 of partition
k/2 and then through a band of the top's own clk flops, north to south, and
ends at ``scan_out[k]``. Each chain holds 1,663 or 1,664 flops and chain 8
the 65 cfg_clk flops. The order goes to ``scan_chains.txt`` beside the
placed DEF, with the partition's flops named under their instance.

The plan's bound of about 1,300 flops a chain cannot be met with eight clk
chains. The partitions hold 4 x 2,291 flops and the top 4,141 clk flops, so
13,305 flops make 1,663 a chain at the least.

The first stitch ordered each band as a snake through 50 um columns. Global
routing of that placement overflowed by 854 tracks, nearly all of it
horizontal in the middle SRAM channel. Taking each next flop as the nearest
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

On the routed top the arrivals are these (mean, ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - Top flops
     - SRAM clock pins
     - Partition registers
   * - ss
     - 4.259
     - 4.196
     - 4.199
   * - tt
     - 2.335
     - 2.306
     - 2.290
   * - ff
     - 1.566
     - 1.542
     - 1.522

The 3,008 flops behind the sort's five clock gates arrive at 4.266 ns on
average at ss, the 1,135 free ones at 4.240 ns, so the builder balanced the
gated branches with the rest.

Hold was repaired at ff with 0.1 ns in hand. It took 355 hold buffers after
the tree and 1,165 more at global route, nearly all in front of flop data
and scan inputs. The spread of the top's flops at ss grew from 0.07 ns by
the placement estimate to 0.33 ns by the global route's, and is 0.19 ns on
the routed top.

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

Not checked here
----------------

The flow's constraints leave ``test_mode`` free and bound it into the
cfg_clk registers by the clk-to-cfg_clk maximum delay, which ignores the
capture clock's latency while the input delay counts from the tree's mean
arrival. The flow therefore sees those paths 2.25 ns short after the tree
and 0.93 ns short after global route, and spends repair on them. They do
not exist in either sign-off mode, which holds ``test_mode``. Metal density
fill was not added, and the density rules were not run.
