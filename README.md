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

The routed top (2,200 by 2,150 um, run `mor_top_route`): the four partitions
on the west, the eight SRAMs in four rows of two, the sort in the east strip.

## Status

Both levels are routed to GDS and each has passed a whole run of the sign-off
command `signoff` (SIGNOFF PASS): `mor_sector` in `mor_sector_signoff_3`
and again on the same layout after the top's scan change, `mor_top` in
`mor_top_signoff_4`.
The RTL is frozen at commit 002c3ea. The figures below come from the
layouts of commit 25f49ab and the runs named; SRAM timing rests on the
macro's typical-only model and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss (0.375 ns uncertainty, 5% OCV) | 12.475 ns met | partition +0.947 ns, top +1.230 ns, flat across both levels +0.802 ns | `mor_sector_signoff_3`, `mor_top_signoff_4` |
| Hold at ff | met | partition +0.084 ns, top +0.095 ns, flat +0.104 ns | same |
| Register-port clock | 50 ns, asynchronous | met; crossings bounded at one clk period | `mor_top_signoff_4` |
| Scan shift | 40 ns in both clock ports | met (shift mode at ss and ff) | same |
| Throughput | one crossing every 2 cycles | 2 cycles per crossing | testbench, `workload` run |
| Latency | 16 cycles, fixed | 16 cycles for every crossing | testbench, every run |
| Port budgets | links 5.0 ns in, results 5.6 ns out, register port 25 ns | met, from the mean clock arrival | `mor_top_signoff_4` |
| Clock-pin slew at tt | 150 ps | partition 122 ps, top 113 ps | same |
| Static IR drop | 1% partition, 2% top | 0.008%, 0.232%, 0.24% together | same |
| DRC, LVS, antennas | clean | clean at both levels | same |
| Partition utilization | 48% at the start | 48.3% at the start, 56.4% routed | `mor_sector_place`, `mor_sector_signoff_3` |
| Channels between partitions | at most 30 um | 29.92 um | `mor_top_route` |
| Scan chains | about 1,300 flops | eleven clk chains of 1,209 or 1,210 flops, one cfg_clk chain of 65, each shifted flop by flop | `mor_top_signoff_4` |
| Partition size | about 14,000 cells | 9,052 after synthesis | `mor_sector_place` |
| Top's own logic | about 14,000 cells | 14,585 after synthesis, macros included | `mor_top_signoff_4` |
| Power on the workload | | 78.7 mW, with 3 mW counted for each SRAM in the IR analysis | `mor_top_signoff_4` |

What is closed:

- the specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the
  review table (`doc/design_review.rst`) and the integration notes
  (`doc/integration.rst`);
- the RTL of both levels (frozen), the reference model and the testbench,
  which passes its nine runs at both levels with line and branch coverage
  above 90% and the mutant bars met;
- constraints of both levels in both modes (`func`, `shift`);
- both levels from synthesis to GDS, with their whole sign-off passing, and
  the project's own checks (scan shift through every chain with the
  test-mode exit, the four-state run, flat timing across both levels, and the
  targets that the sign-off command does not measure).

What is open (rows of `signoff/pending` where the sign-off sees them):

- the ECO of the duplicate rule, which has not been started;
- metal density fill and the density rules were not run, and the top's DRC
  takes the partitions and SRAMs as black boxes;
- hold margins at ff are thin (+0.084 ns partition, +0.095 ns top), and the
  top's global route leaves 34 tracks over the 20% reserve in the middle SRAM
  channel before detailed routing, which ends clean;
- the testbench's own list of what it leaves unchecked is in `tb/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of the bench's vectors |
| `tests/cases/` | vectors and bad inputs written by the project |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and view scripts |
| `tools/` | the make rules and scripts that run the team's tools, with their versions (`tools/README.rst`) |
| `scripts/` | the project's own checks, CI and sign-off steps |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | the runs table, run records, sign-off excerpts and layout pictures |

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
It runs the model's test, checks that the committed vectors are current, runs
the sign-off command's function checks (sources, bench, coverage, mutants) at
both levels, takes the partition through placement with its floorplan,
constraint and equivalence checks, and runs early sign-off at both levels.
It takes about ten minutes.

`make signoff` rebuilds both levels from the sources to GDS, runs the whole
sign-off on each and then the project's own checks (about 45 minutes).
`make handoff` collects the GDS, LEF, Liberty, netlist, SPEF and SDC of both
levels in `build/handoff/`.

The project needs the sign-off command `signoff`, the team's tools named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, OpenSTA,
Verilator and the sky130A PDK in `$PDK_ROOT`. `build/` holds every result and
may be a link to a cache folder.
