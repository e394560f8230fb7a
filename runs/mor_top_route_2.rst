mor_top: global route without overflow, and the clock tree's spread
=====================================================================

The eleven-chain top of ``mor_top_route`` left 34 tracks of overflow over
the global router's 20% reserve after the tree, on 34 gcell edges, and its
clock arrivals had spread from 0.19 to 0.44 ns (sign-off's figure). These
runs took the same netlist and partition views through placement, the
tree and global routing (``make top-place top-cts top-grt``, 8 threads,
about 75 seconds each) and judged each change there. The last one went on
to the final DEF, GDS and timing (``make top-route top-final top-gds
top-final-timing``), at commit 2ebe534. Clock figures below come from the
project's own report (``clock_arrivals.tcl`` in the final timing, extracted
wires, func at ss) and are not sign-off's. SRAM figures are estimates from
the typical-only model.

.. image:: mor_top_route.png
   :width: 600

Congestion
----------

Of the 34 edges, 29 were horizontal in the west half of the middle SRAM
channel and at the mouth of the column channel. There the lookup paths of
sectors 1 and 2 both leave their SRAMs, because copy A and B of both rows
face the channel with their data pins. The overflowing nets were mostly the
repair's inverter pairs on the capture-to-gather paths, with two to five
scan links and up to two scan-enable branches on each edge. The short scan
bands of chains 3 to 5 were slices about 25 um high that ran the whole
width through that channel.

Map of the overflowing edges by 100 um tile (H horizontal, V vertical),
after the tree:

.. list-table::
   :header-rows: 1

   * - Tile (x, y in um)
     - Before
     - After
   * - 800-900, 1000-1100 (west mouth, middle channel)
     - 7 H, 1 V
     - none
   * - 800-900, 1100-1200
     - 1 H
     - none
   * - 1000-1200, 1000-1100 (middle channel)
     - 3 H
     - none
   * - 1200-1300, 1000-1200 (column channel mouth)
     - 18 H
     - none
   * - 1800-1900, 1000-1100 (copy B's east edge)
     - 1 V
     - none
   * - 2100-2200, 1200-1300 (east strip)
     - 2 V
     - none
   * - whole die
     - 34 tracks on 34 edges
     - none

Each change was judged at global route after the tree:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks on edges)
   * - before
     - eleven chains as in ``mor_top_route``
     - 34 on 34
   * - bands
     - short bands as compact blocks of the east strip's flops at the
       height of their partition's pin
     - 61 on 59, still in the middle channel
   * - pitch
     - middle SRAM channel 112.44 um (row pitch 558.9 um), the outer rows
       6.9 um further out
     - 2 on 2, vertical, one at copy A's west edge and one in the east strip
   * - pins
     - result pins six tracks apart in place of four
     - 13 on 12, in the east strip and over copy B's north edge; dropped
   * - iterations
     - rip-up and reroute 100 iterations in place of 30, since the overflow
       still fell at the 30th
     - 2 on 2 from the 40th iteration on
   * - density 0.50
     - global placement density 0.50 in place of 0.55
     - 2 on 2, at other edges
   * - met4 straps
     - the top's met4 straps 54.28 um apart in place of 27.14, with 0.50
     - none; 1 on 1 with density 0.55

The short bands alone did not help: the capture registers in the channel
are still strung by one of the long bands, and the channel's own data paths
were the most of the demand. The wider channel took the overflow from the
middle channel. What was left was a track on single vertical met2 or met4
edges, where the top's met4 straps and their via stacks to met1 took part of
the capacity. The top's drop was 0.23% of its 2% share, so the straps were
halved. Detailed routing then ended with no violation, and antenna repair
after global route left nothing for the router but 108 jumpers and a diode.

Clock tree
----------

The tree is built and balanced on placement estimates. The table gives the
routed arrivals at ss by unit:

.. list-table::
   :header-rows: 1

   * - Registers
     - Before (ns)
     - After (ns)
   * - all 4,143 clk flops
     - 3.807 to 4.186, mean 4.082
     - 3.932 to 4.156, mean 4.057
   * - ``u_cfg_core`` (north)
     - mean 3.852
     - mean 3.994
   * - ``u_schedule``
     - mean 3.917
     - mean 4.040
   * - ``u_lookup0`` to ``u_lookup3``
     - means 4.010, 4.098, 4.103, 4.042
     - means 4.045, 4.087, 4.071, 4.034
   * - ``u_sort``, ``u_result``
     - means 4.093, 4.112
     - means 4.057, 4.070
   * - port registers (152 to 156)
     - 0.204 ns from the mean, ``u_lookup0.payload[0][20]`` earliest
     - 0.060 ns from the mean
   * - clock-pin slew at ss, tt
     - 0.207, 0.124 ns
     - 0.215, 0.132 ns

Before, the register port and the schedule in the north ran 0.17 to 0.23 ns
ahead of the mean, and the middle and east units (lookups 1 and 2, sort,
result) behind it. Their routed clock wires were longer than the estimate
where they crossed the congested channels and the east strip, while the
north branch was not. With the congestion gone, the units' means lie within
0.09 ns of each other. The spread that stays (0.22 ns) is inside the lookup
units, between the capture registers at the SRAM pins and the payload
registers in the channels, and stays within the limits.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup slack, func at ss (flow's extraction)
     - +0.982 ns
     - +1.050 ns
   * - Hold slack, func at ff (flow's extraction)
     - +0.104 ns
     - +0.078 ns
   * - Hold buffers after the tree and at global route
     - 189 and 1,008
     - 261 and 1,309
   * - Signal wire, vias
     - 2,504 mm, 231,046
     - 2,433 mm, 225,775
   * - Router violations at the end
     - 0
     - 0

Hold at ff came out 0.026 ns thinner than before, still positive. The
whole sign-off of this layout (``mor_top_signoff_5``) passed with 29
checks: setup +1.282 ns at ss, hold +0.095 ns at ff, clock skew 0.204 ns
and port skew 0.113 ns at ss (0.440 and 0.269 ns before), drop 0.244%::

    PASS  clocks  port_skew/func/ss_100C_1v60/clk: 0.11302 ns (at most 0.5),
          u_lookup2.capture[0][14]$_DFF_P_/CLK at 4.084, mean 3.971
    PASS  ir      drop/VSS: 0.24417 % (at most 2), 4.39 mV at u_lookup2.u_sram_a.u_macro
    SIGNOFF PASS mor_top: 29 passed
