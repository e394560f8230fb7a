# Sealane-MOR: muon overlap resolver

The muon overlap resolver is a block of a second-stage muon trigger ASIC. Each
of four sector links delivers up to eight candidates per bunch crossing. The
block removes candidates that share too many tube hits with a better one,
gives shared hits to the survivors, looks up each survivor's pT in a
per-sector SRAM table and sends the eight highest-pT muons of the 32 on. It
takes one crossing every two cycles of its 80.16 MHz clock, with a fixed
latency of 16 cycles, and is built on sky130 (sky130_fd_sc_hd cells and eight
sky130_sram_1kbyte_1rw1r_8x1024_8 macros) as a sector partition placed four
times under a top level.

<img src="runs/mor_top_rev4_route.png" alt="routed top level" width="400">

The routed top of release 4.0 (1,956 by 2,055 um, run `mor_top_rev4`): the
four partitions on the west, the eight SRAMs in four rows of two, the sort
in the east strip.

## Release 4.0

Release 4.0 is an area recovery of the top: release 3.0's top, with its
function and its partition, laid out again in an outline of 85% of
release 3.0's. The partition is release 3.0's as released (GDS, LEF,
Liberty and netlist), placed four times, and the top starts from release
3.0's synthesized netlist, so function, latency and throughput are release
3.0's and its locked testbench passes with no patch. The outline and the
pin positions change, while every pin keeps its edge and its place in the
order along it. The plan derives the outline from release 3.0's strips and
twelve trials (`doc/plan.rst`, section on release 4.0, with its review
R40-1 to R40-4 in `doc/design_review.rst`), and the integration notes give
the new boundary. Releases 1.0, 2.0 and 2.1 stay buildable and signed
off. Releases 3.0 and 4.0 are not signed off while `rev3-start-utilization`
is open: their partition starts at 50.0% utilization.

Release 4.0 is declared at commit 1073afe. One run of `make signoff`
from a clean clone of that commit (run `release_4`, 215 minutes with 8
threads) rebuilt every level from the sources and gave SIGNOFF PASS with
the release bars at all ten configurations, releases 1.0 to 4.0, with
every own check passing (51 steps), and `make handoff` in the same clone
built the release 4.0 set of the top. The figures below come from run
`mor_top_rev4` (trial 12, commit 390284d) and its sign-off run
`mor_top_rev4_signoff_1`, with release 3.0's partition from runs
`mor_rev3` and `mor_sector_rev3_signoff_1`, and run `release_4` gave the
same figures. Later commits change the project's own checks, CI, the
hand-off rules and the documents, not the design. Run `release_4_checks`
repeated `make signoff` from a clean clone of commit 281407c, with the
targets check on release 3.0's own synthesis and the SRAM margins of the
release 4.0 top: SIGNOFF PASS with the release bars at all ten
configurations, with the same figures, and all 54 steps passing, the
partition's starting utilization printed as open (259 minutes).

<img src="runs/mor_top_rev4_congestion.png" alt="release 4.0 global route overflow" width="300">

The global router's overflow over release 4.0's placed top (red), at the
junctions of the column channel with the row channels and in a few rows
of the east strip. Detailed routing and the sign-off's DRC are clean.

| Target | Specification or plan | Release 3.0 | Release 4.0 | Run |
|---|---|---|---|---|
| Top's die area | at most 85% of 4,730,000 um2, 4,020,500 um2 | 2,200 x 2,150 um, 4,730,000 um2 | 1,956 x 2,055 um, 4,019,580 um2 (84.98%) | `mor_top_rev4_signoff_1` |
| Top's own cells, power on the workload at tt | at most release 3.0's 9.381 mW | 9.381 mW | 9.379 mW | same |
| Top with partitions and SRAMs, workload | (record only) | 70.10 mW: own 9.38, partitions 4 x 3.14, SRAMs 24.17 by Liberty and 24.0 fixed | 70.09 mW: own 9.38, partitions and SRAMs as in 3.0 | same |
| Power over the traffic alone | (record only) | 121.47 mW: own 29.40, partitions 4 x 10.97, SRAMs 48.19 as counted (workload: 70.10) | 121.00 mW: own 28.93, partitions 4 x 10.97, SRAMs 48.19 (workload: 70.09) | `mor_rev3`, `mor_top_rev4` (`make rev4-traffic-power`) |
| Core clock, setup at ss | 12.475 ns met | top +1.962 ns, flat +0.539 ns | top +1.210 ns, flat +0.539 ns | `mor_top_rev4_signoff_1`, `make rev4-flat-timing` |
| Hold at ff | met | top +0.089 ns, flat +0.095 ns | top +0.096 ns, flat +0.090 ns | same |
| Function, latency, throughput | release 3.0's; 16 cycles, one crossing every 2 cycles | met | release 3.0's testbench passes on RTL and netlists; equivalence with release 3.0's RTL passes; 16 cycles, 2.0 cycles a crossing | `mor_top_rev4_signoff_1` |
| Clock skew at ss, IR drop | IR within 2% at the top, 3% with the partition | skew 0.328 ns; 0.232% | skew 0.284 ns, port skew 0.165 ns; 0.223%, 0.231% with the partition | same, `make rev4-targets-check` |
| Ports, pin edges and order | release 3.0's | | kept (frozen check) | same |
| Partition's starting utilization | 48% within 1.5 points | 50.0% from its own synthesis, missed | release 3.0's partition: 50.0%, open (`rev3-start-utilization` in `signoff/pending`) | `make rev4-targets-check` |
| Spare reach | two qualifying clusters within every flip-flop's reach | 283 top clusters, 80 in the east strip | 234 top clusters, 139 in the east strip, none out of reach | `mor_top_rev4` (`make rev4-spare-reach`) |
| Mutants | 26 of 30 and 14 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | `mor_top_rev4_signoff_1` |
| DRC, LVS, antennas | clean | clean | clean | same |

## Release 3.0

Release 3.0 cuts the power on the workload with release 2.1's function. It
is a base-layer revision of both levels: the rank ECO, rule 7 and the
zero-entry rule are all in its RTL (`eco/power/` on release 2.1's
sources), and clock gates behind `mor_clock_gate` now hold the registers
that loaded in every cycle with nothing to load: the partition's link
registers while the link and the register are zero, a quarter word a gate,
and its output registers outside the output beats, the top's lookup lanes
on their valid bits, the result port outside the result beats, and the
register port's access registers between accesses. Every gated register
holds exactly release 2.1's value in every cycle, because a gate closes
only where the load would write the value already held (`doc/plan.rst`,
section on release 3.0, with its review R30-1 to R30-8 in
`doc/design_review.rst`). Both levels are laid out again, with spares by
release 2.0's reach rule. Outlines, ports, pins and pin order are release
2.0's and 2.1's, so the chip's floorplan does not change. Releases 1.0,
2.0 and 2.1 stay buildable and signed off.

Release 3.0 is declared at commit 99152cc. One run of `make signoff` from
a clean clone of that commit (run `release_3`, 149 minutes with 8 threads)
rebuilt every level from the sources and gave SIGNOFF PASS with the release
bars at all nine configurations, releases 1.0, 2.0, 2.1 and 3.0, with
every own check passing (44 steps), and `make handoff` in the same clone
built the release 3.0 set of both levels. The figures below come from the
layouts of run `mor_rev3` (commit d27d923) and their sign-off runs
`mor_sector_rev3_signoff_1` and `mor_top_rev3_signoff_1`, and run
`release_3` gave the same figures. Later commits change only documents and
records.

<img src="runs/mor_top_rev3_clock.png" alt="release 3.0 clock network" width="300">

The top's clock network in release 3.0: the free-running tree (dark
blue), the 44 clock gates (red), the buffers and flip-flops below them
(brown and orange) and the partitions' and SRAMs' clock pins (green).

| Target | Specification or plan | Release 2.0 or 2.1 | Release 3.0 | Run |
|---|---|---|---|---|
| Top's own cells, power on the workload at tt | at most 75% of 14.44 mW, 10.83 mW | 14.44 mW (2.1) | 9.38 mW (-35%) | `mor_top_rev3_signoff_1` |
| Partition, power on the workload at tt | at most 85% of 4.67 mW, 3.97 mW | 4.67 mW (2.0) | 3.14 mW (-33%) | `mor_sector_rev3_signoff_1` |
| Top with partitions and SRAMs | | 81.3 mW: own 14.44, partitions 4 x 4.67, SRAMs 24.17 by their Liberty and the fixed 3.0 mW each (24.0) | 70.1 mW: own 9.38, partitions 4 x 3.14, SRAMs 24.17 and 24.0 | same |
| Power over the traffic alone | (record only) | top's own 32.11 mW, partition 11.47 mW | top's own 29.40 mW, partition 10.97 mW | `mor_rev3` (`make rev3-traffic-power`) |
| Core clock, setup at ss | 12.475 ns met | partition +0.535 ns, top +0.700 ns, flat +0.256 ns | partition +0.760 ns, top +1.962 ns, flat +0.539 ns | sign-off runs above, `make rev3-flat-timing` |
| Hold at ff | met | partition +0.079 ns, top +0.096 ns, flat +0.078 ns | partition +0.097 ns, top +0.089 ns, flat +0.095 ns | same |
| Function | release 2.1's | | release 2.1's locked testbench passes on the RTL and both netlists at both levels; equivalence with the 3.0 RTL passes | same |
| Latency and throughput | 16 cycles, one crossing every 2 cycles | met | met | testbench, both levels |
| Clock skew at ss, IR drop | 3% shared, 1% and 2% | partition 0.213 ns, top 0.207 ns; 0.008%, 0.247% | partition 0.221 ns, top 0.328 ns; 0.008%, 0.232% | same |
| Outline, ports, pins, pin order | release 2.0's partition, release 2.1's top | | kept at both levels | sign-off's frozen check |
| Partition's starting utilization | 48% within 1.5 points | 48.3% (release 1.0's synthesis and placement, which the ECOs keep) | 50.0% from its own synthesis (9,628 cells, 122,221 um2 in 244,367 um2 of rows), missed: open (`rev3-start-utilization` in `signoff/pending`) | `make rev3-targets-check` |
| Spare reach | two qualifying clusters within every flip-flop's reach | 209 top flip-flops out of reach after 2.1 | none out of reach; 104 partition and 283 top clusters; 80 in the east strip, all free | `mor_rev3` (`make rev3-spare-reach`) |
| Mutants | 26 of 30 and 14 of 20 | top 27 of 30, 18 of 20 | top 28 of 30, 18 of 20; partition 29 of 30, 20 of 20 | sign-off runs above |
| DRC, LVS, antennas | clean | clean | clean at both levels | same |

## Release 2.1

Release 2.1 makes a survivor whose pT table entry is zero give no result:
it takes no rank, and the ranks that such survivors held become zero words
(`doc/interface.rst`, section on results). It is the first functional
change made in metal only. The routed release 2.0 top takes it on 113 of
its spare gates: for each result word column, an OR of the pT bits at the
rank registers of both beats holds the nets that clear that column outside
a result beat, wherever the column's own gates read them, while the pT is
zero (`doc/plan.rst`, section on release 2.1). No cell was added, removed,
moved or resized, only mcon, met1 to met5 and via to via4 changed, and the
partition is release 2.0's. Releases 2.0 and 1.0 stay buildable and signed
off as they are.

Release 2.1 is declared at commit 448a2b8. One run of `make signoff` from
a clean clone of that commit (run `release_21`, 110 minutes with 8
threads) rebuilt both levels from the sources, made release 2.1 on the
rebuilt release 2.0 top with the same choice of spares, and gave SIGNOFF
PASS with the release bars at all seven configurations, with every own
check passing (35 steps); `make handoff` in the same clone built the
release 2.1 set. The figures below come from run `mor_top_rev21` (form 3
of the stage, commit bb7e48b, in the working build whose release 2.0
databases come from run `release_2_repeat`) and its record run
`mor_top_rev21_signoff_1`; run `release_21` gave the same slacks. Later
commits change only documents, the tools' README and a comment of the
choice script.

<img src="runs/mor_top_rev21_spares.png" alt="release 2.1 spares" width="200">

The top's east strip after release 2.1: the spare gates that it wired
(black), the free ones (red) and the flip-flops (blue).

| Target | Specification or plan | Release 2.0 | Release 2.1 | Run |
|---|---|---|---|---|
| Zero table entry | a survivor at entry 0 gives no result (from 2.1) | not made | made in metal on 113 spares; equivalence with the 2.1 RTL passes | `mor_top_rev21`, `mor_top_rev21_signoff_1` |
| Core clock, setup at ss | 12.475 ns met | partition +0.535 ns, top +1.281 ns, flat +0.256 ns | partition +0.535 ns, top +0.700 ns (a new path), flat +0.256 ns | `mor_top_rev21_signoff_1`, `mor_top_rev21` |
| Hold at ff | met | partition +0.079 ns, top +0.095 ns, flat +0.078 ns | partition +0.079 ns, top +0.096 ns, flat +0.078 ns | same |
| Latency and throughput | 16 cycles, one crossing every 2 cycles | met | met | testbench, both levels |
| Testbenches crossed | the 2.0 bench fails on the 2.1 RTL, the 2.1 bench passes on it, and the reverse | | met (2.0 bench: five runs fail; 2.1 bench: five runs fail on the 2.0 RTL; workload and pairs pass both ways) | `make rev21-bench-cross`, in CI |
| Cells added, removed, resized, moved | none (metal change) | 2,186, 0, 0, 0 | 0, 0, 0, 0 | sign-off runs above |
| Changed nets | within 0.75 ns and the driver's limit at ss | | 248 nets, worst 0.656 ns and 92% of a limit | `mor_top_rev21` (`make rev21-taps`) |
| Mask list against release 2.0 | metal and vias only at the top, none in the partition | | mcon, met1 to met5, via to via4; no base layer | `mor_top_rev21` (`make rev21-mask-list`) |
| Clock skew at ss, IR drop | as release 2.0 | top 0.207 ns; 0.247% | top 0.207 ns; 0.247% | same |
| Power on the workload at tt | | 81.3 mW: top's own cells 14.43, four partitions 4 x 4.67, SRAMs 24.17 by their Liberty and the fixed 3.0 mW each (24.0) | 81.3 mW: top's own cells 14.44, the rest as in 2.0 | same |
| Spares left in the east strip | | 72 qualifying clusters | 41 qualifying; reach rule broken for 209 sort flip-flops | `mor_top_rev21` (`make rev21-spare-reach`) |

## Release 2.0

Release 2.0 is a base-layer revision of both levels. It carries rule 7 of
release 1.1 (a survivor whose station pattern is 0000 gives no result) in
the partition's base layers, and gives both levels spare clusters placed
so that every flip-flop has two clusters with a free AND, OR, inverter
and `buf_4` within the distance at which its own cell still meets the
0.75 ns transition limit at ss (`doc/plan.rst`, section on release 2.0).
Latency, throughput, ports, pins and outlines are those of release 1.0,
no cell of release 1.0 moved, and the top's own logic is unchanged but for
its spares. Release 1.0 stays buildable and signed off as it is.

Release 2.0 is declared at commit eb58c43. One run of `make signoff` from
a clean clone of that commit (run `release_2`) rebuilt both levels from the
sources and gave SIGNOFF PASS with the release bars at all six
configurations, release 1.0's four and release 2.0's two, with every own
check passing on the three databases of each level, the spare reach
passing on release 2.0 and failing on release 1.0; `make handoff` in the
same clone built the release 2.0 set. The figures below come from the
record runs of release 2.0 (`mor_sector_rev2_signoff_1`,
`mor_top_rev2_signoff_1`, with `--record`, on the working build of commit
34e4521; later commits add only the release 1.1 what-if stage, the
hand-off of the release 2.0 set and documents) and from run `mor_rev2`;
run `release_2` gave the same slacks to the picosecond. A second clean
clone, of commit 33c3214 (run `release_2_repeat`), whose layouts come from
the same sources and which adds the spare survey, gave SIGNOFF PASS at the
six configurations again, all 27 steps of `make signoff` passing, with the
same slacks.

<img src="runs/mor_sector_rev2_spares.png" alt="partition spares" width="450"> <img src="runs/mor_top_rev2_spares.png" alt="top spares" width="260">

Spare clusters of release 2.0 (red; the partition's release 1.0 clusters in
orange), load-split buffers (green) and flip-flops (blue) in the partition
(left) and the top (right, with the partitions and SRAMs in grey).

| Target | Specification or plan | Release 1.0, rank ECO | Release 2.0 | Run |
|---|---|---|---|---|
| Core clock, setup at ss | 12.475 ns met | partition +0.525 ns, top +1.282 ns, flat +0.254 ns | partition +0.535 ns, top +1.281 ns, flat +0.256 ns | `mor_sector_rev2_signoff_1`, `mor_top_rev2_signoff_1`, `mor_rev2`, `release_2` |
| Hold at ff | met | partition +0.080 ns, top +0.095 ns, flat +0.078 ns | partition +0.079 ns, top +0.095 ns, flat +0.078 ns | same |
| Rule 7 | a survivor with pattern 0000 gives no result | not made | made: 112 lane registers, equivalence with the release 2.0 RTL passes | `mor_sector_rev2_signoff_1` |
| Latency and throughput | 16 cycles, one crossing every 2 cycles | met | met | testbench, both levels |
| Testbenches crossed | the rank ECO's bench fails on the 2.0 RTL, the 2.0 bench passes on it, and the reverse | | met (6 result mismatches; 17 mismatches and 3 lane errors) | `make eco2-bench-cross`, in CI |
| Spare reach | two qualifying clusters within every flip-flop's reach | 2,303 and 4,210 flip-flops out of reach | none out of reach (111 and 264 new clusters), from cell centres and from the pins | `mor_rev2` (`make spare-reach`), `spare_survey` (`make spare-survey`) |
| Cells added | at most 1,400 partition, 2,400 top (plan) | | 1,092 partition (142 removed), 2,186 top, none moved | sign-off runs above |
| Clock skew at ss, IR drop | as release 1.0 | partition 0.221 ns, top 0.204 ns; 0.008%, 0.247% | partition 0.213 ns, top 0.207 ns; 0.008%, 0.247% | same |
| Mask list against the rank ECO | base layers change | | base and metal layers of both levels (`doc/integration.rst`) | `mor_rev2` (`make rev2-mask-list`) |
| Release 1.1 on the new spares (what-if) | all eight slots within the limits | 3 of 8 slots | all eight slots on 32 spares; frozen with base layers, electrical and equivalence pass; only mcon, met1 to met4 and via to via3 change | `mor_sector_rev2_metal` |

## Release 1.0

Release 1.0 was made first. It holds two databases of each level. The frozen
design was closed with the rank of quality and pT. The ECO then changed the
duplicate rule inside the partition to quality, hit layers and the lower
phi, on the routed partition, and all four placements took it without a
change of the top's own cells. Both databases of both levels give SIGNOFF
PASS with the release bars, and every project check passes, in one run of
`make signoff` from a clean clone (run `release_1`, commit 1589a08, repeated
with the same figures at commit b1f7d19 as run `release_1_repeat`).
The RTL of the frozen design is frozen at commit 002c3ea; the ECO's changes
stand as patches in `eco/`.

The figures below come from the layouts of commit 1589a08. Setup and
hold are sign-off's, with 0.375 ns setup uncertainty and 5% derates; flat
timing is the project's own, across both levels with each level's extracted
wires. SRAM timing rests on the macro's typical-only model, so every figure
through an SRAM is an estimate.

| Target | Specification | Frozen | After the ECO | Run |
|---|---|---|---|---|
| Core clock, setup at ss | 12.475 ns met | partition +0.947 ns, top +1.282 ns, flat +0.802 ns | partition +0.525 ns, top +1.282 ns, flat +0.254 ns | `mor_sector_signoff_4`, `mor_top_signoff_5`, `mor_sector_eco_signoff_1`, `mor_top_eco_signoff_1` |
| Hold at ff | met | partition +0.084 ns, top +0.095 ns, flat +0.078 ns | partition +0.080 ns, top +0.095 ns, flat +0.078 ns | same |
| Register-port clock | 50 ns, asynchronous | met; crossings bounded at one clk period | met | same |
| Scan shift | 40 ns in both clock ports | met at ss and ff | met at ss and ff | same |
| Throughput | one crossing every 2 cycles | 2 cycles per crossing | 2 cycles per crossing | testbench, `workload` run |
| Latency | 16 cycles, fixed | 16 cycles for every crossing | 16 cycles for every crossing | testbench, every run |
| Port budgets | links 5.0 ns in, results 5.6 ns out, register port 25 ns | met | met | sign-off runs above |
| Clock skew at the top's registers (ss) | port registers within 0.5 ns of the mean | 0.204 ns, port skew 0.113 ns | 0.204 ns, port skew 0.113 ns | same |
| Static IR drop | 1% partition, 2% top, 3% together | 0.008%, 0.244%, 0.25% | 0.008%, 0.247%, 0.26% | same |
| DRC, LVS, antennas | clean | clean at both levels | clean at both levels | same |
| Partition outline | 707.48 x 361.76 um | 707.48 x 361.76 um | unchanged (pins, pin order, outline and clock tree kept) | `mor_sector_eco_signoff_1` |
| Top outline | 2,200 x 2,150 um | 2,200 x 2,150 um | unchanged, no top cell changed | `mor_top_eco_signoff_1` |
| Cells of the ECO | at most 1,200 added (plan) | | 1,129 added, 467 removed | `mor_sector_eco` |
| Partition utilization | 48% at the start | 48.3% at the start, 56.4% routed | 58.5% routed | `mor_sector_place`, `mor_sector_eco` |
| Channels between partitions | at most 30 um | 29.92 um | 29.92 um | `release_1` (targets) |
| Scan chains | about 1,300 flops | eleven clk chains of 1,209 or 1,210, one cfg_clk chain of 65, each shifted flop by flop | the same chains, in the frozen order | `release_1` |
| Global route of the top | no overflow over the reserve | none after the tree | unchanged | `mor_top_route_2` |
| Size | about 14,000 cells a partition and for the top's own logic | 9,052 and 14,585 after synthesis | 9,367 a partition | `mor_sector_signoff_4`, `mor_top_signoff_5`, `mor_sector_eco_signoff_1` |
| Power on the workload at tt | | 79.0 mW: top's own cells 13.85, four partitions 4 x 4.25, SRAMs 24.17 by their Liberty and the fixed 3.0 mW each (24.0) | 80.9 mW: top's own cells 14.28, partitions 4 x 4.61, SRAMs as before | same |

## Release 1.1: not made in metal

Release 1.1 changes rule 7 of the resolver: a survivor whose station pattern
is 0000 gives no result (`doc/interface.rst`). It was to be made in metal
only, on the spare gates of the rank ECO's routed partition, and is now
carried by release 2.0 in the base layers. Its RTL, model,
vector and testbench patches stand in `eco/empty_pattern/`, pass the
sign-off's function checks, and the rank ECO's and the release 1.1 testbench
each fail on the other's RTL (`make eco2-bench-cross`). The layout was not
made. Four attempts were made, two of them routed: at the survivor and
station registers (32 spares) and at the output lanes (29 spares). Both
routed runs kept every base layer, changing only mcon, met1 to met4 and
via to via3, and met timing, but nets from the `sdfxtp_1` registers to the
far spare clusters, or select nets with many loads, broke the design's
0.75 ns transition limit (44 and 26 pins, worst 0.946 and 1.187 ns at ss),
and the lane form also failed equivalence in a state that the pipeline
never reaches. With every net held within its driver's limit, an exhaustive search
serves at most three of the eight slots at once, and a search over the
1,500 cheapest OR trees of each lane and the ten cheapest ANDs of each cut
serves at most three of the four lanes (run `mor_sector_eco2`,
`doc/plan.rst`). The change therefore needed a base-layer revision of the
partition.

## What is closed and what is open

Closed:

- the specification (`doc/interface.rst`), the plan with the sections on
  the ECO, release 1.1, release 2.0, release 2.1, release 3.0 and release
  4.0 (`doc/plan.rst`), the review tables
  (`doc/design_review.rst`) and the integration notes with the spare
  inventory of the newest release (`doc/integration.rst`,
  `doc/spare_inventory.rst`);
- the RTL of both levels (frozen), the reference model and the testbench,
  with its nine runs at both levels, coverage above the bars and every
  control mutant of the partition caught;
- the release 3.0 RTL with its clock gates (`eco/power/`, frozen at
  commit bacc404), on which release 2.1's locked testbench, model and
  vectors pass at both levels with coverage and mutants above the bars;
- the ECO, rule 7 and the zero-entry rule: patches of the RTL, model,
  vectors and testbench in `eco/`, `eco/empty_pattern/` and
  `eco/zero_entry/`, and the testbenches of the frozen design, the ECO,
  release 1.1 and release 2.1 shown to fail on each other's RTL (`make
  eco-bench-cross`, `make eco2-bench-cross`, `make rev21-bench-cross`);
- both levels from synthesis to GDS in four states: frozen, after the
  rank ECO, release 2.0 and release 3.0, the top of release 2.1 in metal
  on release 2.0 and the release 4.0 top in its new outline, with the
  whole sign-off passing at all ten configurations and the project's own checks on each (scan
  shift through every chain, the four-state run, flat timing across both
  levels at ss and ff in both modes, and the targets that the sign-off
  command does not measure), and for release 2.1 each changed net against
  the choice's estimate and the mask list against release 2.0;
- the release 4.0 top in its outline of 84.98% of release 3.0's, with
  release 3.0's partition and function, its area and power goals met,
  SIGNOFF PASS and the own checks passing (`make rev4`, run
  `mor_top_rev4`);
- the spare reach of releases 2.0, 3.0 and 4.0 (`make spare-reach`, `make
  rev3-spare-reach`, `make rev4-spare-reach`), failing as it must on release
  1.0 (`make spare-reach-before`), with the capacity beside the sort that
  release 2.1 used (finding R21-3) restored in release 3.0;
- both power targets of release 3.0, with the power of every release by
  part (`doc/integration.rst`, `make rev3-power`,
  `scripts/power_breakdown.py`);
- the hand-off views and reports of both levels before and after the ECO,
  for releases 2.0 and 3.0 and for the release 2.1 and 4.0 tops, for
  releases 3.0 and 4.0 with the power tables, and an SDC by mode for each
  that stands alone, its budgets referenced to a named register's clock pin
  and checked at each corner against the block's own constraints (`make
  handoff`);
- the SRAM timing margins of the release 4.0 top for a real slow-corner
  model of the macro (`doc/integration.rst`, `make sram-margins`,
  estimates from the typical model) and the comparison of the flow's and the sign-off's extraction on
  the partition (`runs/flat_timing_extraction.rst`).

Open, with two rows of the project's own in `signoff/pending`
(`rev3-mutants`, `rev3-start-utilization`) and none that the sign-off
judges:

- releases 3.0 and 4.0 are not signed off: release 3.0's partition,
  which release 4.0 keeps, starts at 50.0% utilization from its own
  synthesis, outside the specification's 48% within 1.5 points. Its clock
  gates, rank rule and rule 7 add 576 cells to release 1.0's 9,052 in
  release 1.0's frozen outline. The targets and floorplan checks print it
  as open while the pending row gives that figure, and fail on any other;

- release 4.0's outline leaves the global router more demand than the
  routing tracks carry: on the tracks it ends with 3,761 tracks of overflow
  and then routes met3 to met5 off the track grid at their least pitch
  (finding R40-1). Detailed routing and the sign-off's DRC, LVS and
  routing checks pass, but there is no room left to widen a channel
  within the area target;
- release 4.0 gives away 0.75 ns of release 3.0's setup margin at the top
  (+1.210 against +1.962 ns at ss): the sort fills 57% of a narrower
  strip, and the tree, balanced to the partitions' clock pins, puts the
  registers' mean arrival at 4.90 ns at ss (3.77 ns in release 3.0), which
  the port budgets and the test-mode reset paths pay for;
- release 4.0's own power meets its goal by 2 uW (9.379 against
  9.381 mW) only with the tree kept to release 3.0's cell families; left
  to itself the tree builder took plain and double buffers and the top
  drew 9.686 mW (run `mor_top_rev4`). Any change to the top's tree or
  repairs must be measured against it;
- the margins above and below the SRAM column hold five rows each, which
  the capture registers need (four left row 0's dout pins over their load
  limit); the targets check does not hold that rule;
- only 5 of release 4.0's 117 planned spare flip-flops at the top found a
  free-running clock leaf;
- the routed netlists, those of the hand-off included, leave out the
  antenna diodes that the DEF, GDS and SPEF hold (108 at the release 4.0
  top, 29 in the release 3.0 partition). Read with the hand-off SPEF, the
  release 4.0 top's output paths come out 1.8 ps optimistic at ss;

- two mutants of release 3.0's top survive in the new gate enables (the
  lookup's `capture_load` held open, and `u_cfg_core.take` without its
  state term): each only opens a clock where the load writes the value
  already held, which no port shows, so the locked testbench cannot catch
  them (28 of 30 and 18 of 20 caught, within the bars); two more survivors
  of that draw lie in release 2.1's logic;
- the partition's link gates save power only while the links carry zero
  words on empty slots and idle beats, as the workload does; a link that
  sends other words while not valid keeps them open (up to about 0.7 mW a
  partition). Opening them with `in_valid` cost hold at the top and was
  not taken (finding R30-4, run `mor_rev3`);
- most of release 3.0's saving lies in the workload's paused setup; over
  the traffic alone the top's own cells save 8% and the partition 4%
  (run `mor_rev3`). The clock trees keep release 2.1's settings, and the
  top's free-running trunk (2.5 mW) was not rebuilt for power;
- in release 3.0 only 2 of the partition's 52 and 3 of the top's 142
  planned spare flip-flops found a free-running clock leaf, because nearly
  every register sits behind a clock gate;
- release 2.1 uses up the spares beside the sort: the reach rule no longer
  holds for 209 of the top's flip-flops there (105 `pair_list`, 65
  `final_list`), so a second change that reads the rank registers needs a
  base-layer revision (finding R21-3, `doc/integration.rst`); its rank
  registers carry the taps at up to 0.656 ns of transition at ss. Release
  3.0 restores that capacity (80 free clusters in the east strip);
- the spare reach is a rule on distance and transition with a mean wire
  per um (findings R20-2, R20-3 and R20-9 in `doc/design_review.rst`).
  Measured at the pins it passes at both levels, but run `spare_survey`
  (`make spare-survey`) shows what it leaves out: at the what-if's
  90th-percentile wire one partition flip-flop is out of reach; with a
  full-reach tap six partition registers, five of them on the rank ECO's
  paths, would miss setup at ss (each keeps two clusters within the
  shorter reach that setup allows); with overlapping clusters counted as
  one, 18 partition and 55 top flip-flops have fewer than two; and a change
  at every lane register would find a distinct free AND within 100 um for
  67 of the 112;
- spare flip-flops have no reset and stand outside the scan chains, and
  only 11 of the partition's 56 planned ones found a free-running clock
  leaf within 15 um (R20-4, R20-6);
- flat timing reads the flow's extraction, which is pessimistic against the
  sign-off's by 0.14 to 0.30 ns on the partition's worst ten setup paths
  (`runs/flat_timing_extraction.rst`);
- metal fill and the density rules were not run; they are left to the chip
  (`doc/integration.rst`), and the top's DRC takes the partitions and SRAMs
  as black boxes;
- hold margins at ff are thin at both levels (+0.078 to +0.097 ns; +0.089
  ns at the release 3.0 top, 7 ps under release 2.1's, and +0.096 ns at the
  release 4.0 top);
- five mutants of the top-level draw survive, within the bars (27 of 30 and
  18 of 20 control mutants caught at `mor_top` and `mor_top_rev2`). The
  testbench lists why the ports cannot show them (`tb/README.rst`). A sixth,
  a reset synchronizer released an edge early, is caught since the
  interface gives the first link cycle framed after a reset and the
  framing run checks it;
- the rank path of the ECO takes about 11 ns at ss, longer than the plan's
  estimate, and leaves +0.525 ns (+0.535 ns in release 2.0);
- the reset ports' budgets count from the tree's mean arrival while their
  max-delay bound ignores the capture latency (about 4 ns pessimistic at ss).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file (frozen) |
| `eco/` | the ECO's patches of the RTL, model, vector generator and testbench, those of release 1.1 in `eco/empty_pattern/`, those of release 2.1 in `eco/zero_entry/` and release 3.0's RTL patch in `eco/power/` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of the bench's vectors |
| `tests/cases/` | vectors and bad inputs written by the project |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing, ECO and view scripts |
| `tools/` | the make rules and scripts that run the team's tools, with their versions (`tools/README.rst`) |
| `scripts/` | the project's own checks, CI and sign-off steps |
| `signoff/` | sign-off configurations of both levels before and after the ECO, locked limits and open items |
| `doc/` | specification, plan, review tables, integration notes |
| `runs/` | the runs table, run records, sign-off excerpts and layout pictures |

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
It runs the model's test, checks that the committed vectors are current, runs
the sign-off command's function checks (sources, bench, coverage, mutants) at
both levels and for the ECO, release 1.1, the release 2.0 and 2.1 tops and
both release 3.0 levels, reads the release 4.0 configuration against the
lock and the design, checks that the power breakdown, the clock and
congestion pictures and the targets check fail on their bad cases, crosses
the frozen, ECO, release 1.1 and release 2.1 testbenches on their RTLs,
takes the partition through placement with its floorplan, constraint and
equivalence checks, checks that the mask-list comparison fails on a
changed poly shape and on a base revision without a base change, runs early
sign-off at both levels and compares the ECO's cones with the routed
partition. It does the same for the delivered databases: release 3.0's
partition through placement with its constraint, floorplan and equivalence
checks and early sign-off, and release 4.0's top placed in its outline for
early sign-off, with a constraint case that holds on release 1.0 and
matches nothing in release 3.0, and release 1.0's placed partition proved
different from release 3.0's RTL. Its 35 steps passed in a clean clone with
an empty home in 30.5 minutes at commit 102e983 (31.8 minutes at commit
0fd1619, beside the first half hour of a release run) (29 steps in 24.6 minutes at commit 1073afe, before
the release 3.0 and 4.0 gates).

`make signoff` rebuilds both levels from the sources to GDS, the rank ECO,
releases 2.0 and 3.0 and the release 2.1 and 4.0 tops included, runs the
whole sign-off with the release bars on the ten configurations
(`mor_sector`, `mor_top`, `mor_sector_eco`, `mor_top_eco`,
`mor_sector_rev2`, `mor_top_rev2`, `mor_top_rev21`, `mor_sector_rev3`,
`mor_top_rev3`, `mor_top_rev4`) and the
project's own checks on each database, with the
spare reach of release 2.0 and of release 1.0 by the plan's rule and at the
pins (`make spare-reach`, `make spare-reach-before`, `make spare-survey`),
and for release 2.1 the changed nets against the choice's estimate (`make
rev21-taps`) and the mask list against release 2.0 (`make
rev21-mask-list`), for release 3.0 the spare reach at both levels
(`make rev3-spare-reach`) and for release 4.0 at the top (`make
rev4-spare-reach`), release 1.0's netlist against release 3.0's placement
as the targets check's bad case (`make rev3-targets-netlist-bad`) and the
SRAM margins of the release 4.0 top with their bad cases (`make
sram-margins`, `make sram-margins-bad`). Its 54 steps took 259 minutes with 8
threads in a clean clone of commit 281407c (run `release_4_checks`; 215
minutes for 51 steps at commit 1073afe, run `release_4`). `make rev3-power`, `make
rev3-traffic-power`, `make rev4-power` and `make rev4-traffic-power` give
the power by part and over the traffic alone from the sign-off's tables,
after it. The release 1.1 stages (`make
eco2-sector-map` on release 1.0, `make rev2-metal`, `make
rev2-metal-signoff` and `make rev2-metal-taps` on release 2.0's spares) are
not part of it, nor is `make rev21-spare-reach`, which measures the spares
that release 2.1 leaves. `make extraction-compare` reads the sign-off's
parasitics, so it runs after it. `make handoff`, after
it, collects the GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC
by mode and the timing and IR reports of both levels, frozen, after the ECO
and for releases 2.0 and 3.0 (with the power tables), and of the release
2.1 and 4.0 tops (4.0 with its power tables), in `build/handoff/`. `make
rev2-mask-list` lists the masks that release 2.0 changes against the rank
ECO, and `make spare-inventory` writes `doc/spare_inventory.rst`.

The project needs the sign-off command `signoff`, the team's tools named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, OpenSTA,
KLayout, Verilator, `patch` and the sky130A PDK in `$PDK_ROOT`. `build/` holds
every result and may be a link to a cache folder. make gives each tracked
source the date at which its content last changed (`scripts/content_dates.py`),
so a kept `build/` is rebuilt only where content changed.
