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

<img src="runs/mor_top_route.png" alt="routed top level" width="400">

The routed top (2,200 by 2,150 um, run `mor_top_route_2`): the four partitions
on the west, the eight SRAMs in four rows of two, the sort in the east strip.

## Release 1.0

This is release 1.0. It holds two databases of each level. The frozen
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
| Power on the workload | | 79.0 mW (top with partitions and SRAMs) | 80.9 mW | same |

## Release 1.1: not made

Release 1.1 changes rule 7 of the resolver: a survivor whose station pattern
is 0000 gives no result (`doc/interface.rst`). It was to be made in metal
only, on the spare gates of the rank ECO's routed partition. Its RTL, model,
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
never reaches. With every net held within its driver's limit, at most
three of the eight slots, or three of the four lanes, can be built from
the spares at once (run `mor_sector_eco2`, `doc/plan.rst`). The change
therefore needs a base-layer revision of the partition, and release 1.0
stays the released design.

## What is closed and what is open

Closed:

- the specification (`doc/interface.rst`), the plan with the ECO's section
  (`doc/plan.rst`), the review tables of the plan and of the ECO
  (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`);
- the RTL of both levels (frozen), the reference model and the testbench,
  with its nine runs at both levels, coverage above the bars and every
  control mutant of the partition caught;
- the ECO: patches of the RTL, model, vectors and testbench in `eco/`, the
  scripted stage on the routed partition, the top's check at the new views,
  and the frozen and ECO testbenches shown to fail on each other's RTL
  (`make eco-bench-cross`);
- both levels from synthesis to GDS, before and after the ECO, with the
  whole sign-off passing with the release bars and the project's own checks
  (scan shift through every chain, the four-state run, flat timing across
  both levels at ss and ff in both modes, and the targets that the sign-off
  command does not measure);
- the hand-off views and reports of both levels before and after the ECO
  (`make handoff`);
- the SRAM timing margins for a real slow-corner model of the macro
  (`doc/integration.rst`, `make sram-margins`, estimates from the typical
  model) and the comparison of the flow's and the sign-off's extraction on
  the partition (`runs/flat_timing_extraction.rst`).

Open, with nothing listed in `signoff/pending`:

- release 1.1 is not made in layout (see above). Its stage stops at the
  choice of spares, so it is not part of `make signoff`;
- the top's own 14,585 cells carry no spare gates, so no later change to
  the gather, the sort, the lookups or the register port can be made in
  metal. `doc/integration.rst` gives the share, kinds and places that the
  next base revision of the top should give them;
- flat timing reads the flow's extraction, which is pessimistic against the
  sign-off's by 0.14 to 0.30 ns on the partition's worst ten setup paths
  (`runs/flat_timing_extraction.rst`);

- metal fill and the density rules were not run; they are left to the chip
  (`doc/integration.rst`), and the top's DRC takes the partitions and SRAMs
  as black boxes;
- hold margins at ff are thin at both levels (+0.078 to +0.095 ns);
- six mutants of the top-level draw survive, within the bars. The testbench
  lists why the ports cannot show them (`tb/README.rst`); one of them, a reset
  synchronizer released an edge early, could be caught if the interface gave
  the first link beat accepted after a reset;
- the rank path of the ECO takes about 11 ns at ss, longer than the plan's
  estimate, and leaves +0.525 ns;
- the reset ports' budgets count from the tree's mean arrival while their
  max-delay bound ignores the capture latency (about 4 ns pessimistic at ss).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file (frozen) |
| `eco/` | the ECO's patches of the RTL, model, vector generator and testbench, and those of release 1.1 in `eco/empty_pattern/` |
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
both levels and for the ECO and release 1.1, crosses the frozen, ECO and
release 1.1 testbenches on their RTLs, takes the partition through placement
with its floorplan, constraint and equivalence checks, checks that the
mask-list comparison fails on a changed poly shape, runs early sign-off at
both levels and compares the ECO's cones with the routed partition. It takes
about fifteen minutes (16.5 minutes in a clean clone of commit cfccfbe).

`make signoff` rebuilds both levels from the sources to GDS, the ECO
included, runs the whole sign-off with the release bars on the four
configurations (`mor_sector`, `mor_top`, `mor_sector_eco`, `mor_top_eco`)
and the project's own checks on both databases (about 85 to 90
minutes). The release 1.1 stage (`make eco2-sector`) stops at its choice of
spares and is not part of it. `make sram-margins` and `make
extraction-compare` read the sign-off's parasitics, so they run after it. `make handoff`, after it, collects the GDS, LEF, Liberty per
corner, netlist, SPEF per corner, SDC by mode and the timing and IR reports
of both levels before and after the ECO in `build/handoff/`.

The project needs the sign-off command `signoff`, the team's tools named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, OpenSTA,
KLayout, Verilator, `patch` and the sky130A PDK in `$PDK_ROOT`. `build/` holds
every result and may be a link to a cache folder. make gives each tracked
source the date at which its content last changed (`scripts/content_dates.py`),
so a kept `build/` is rebuilt only where content changed.
