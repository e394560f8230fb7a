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

![placed sector partition](runs/mor_sector_place.png)

The picture is the placed partition `mor_sector` (707 by 362 um) from the
run `mor_sector_place`.

## Status

Figures come from commit 5412d8c unless a row names another run. Nothing is
signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 80.16 MHz (12.475 ns) at ss, 0.375 ns uncertainty, 5% OCV | partition WNS +0.794 ns at placement, ideal clocks | `mor_sector_place` |
| Throughput | one crossing every 2 cycles | 2 cycles per crossing | testbench, `workload` run |
| Latency | 16 cycles, fixed | 16 cycles for every crossing | testbench, every run |
| Partition size | about 14,000 cells | 9,052 cells after synthesis at `SLOTS = 8` | `mor_sector_place` |
| Top's own logic | about 14,000 cells | 14,656 cells after synthesis, macros included | synthesis of `mor_top` |
| Partition utilization | 48% at the start | 48.3% at the start, 55.2% after placement | `mor_sector_place` |
| Hold at ff | met | +0.265 ns at ss before the tree; ff not timed yet | `mor_sector_place` |
| Static IR drop | 3% (1% partition, 2% top) | not measured yet | |
| DRC, LVS, antennas | clean | not run yet | |

What is closed:

- the specification (`doc/interface.rst`), the plan (`doc/plan.rst`) and the
  review table (`doc/design_review.rst`);
- the RTL of both levels and the reference model;
- the testbench: all eight runs pass at both levels, with line and branch
  coverage above 90%; at the partition the mutant bars are met;
- constraints of both levels in both modes (`func`, `shift`);
- the partition through scan stitching and placement, proved equal to its
  RTL, with early sign-off passing at both levels.

What is open (each miss is also a row of `signoff/pending`):

- 23 of 30 mutants over all modules are caught at the top, where 26 are
  needed;
- the top's placement, the clock trees, routing, GDS and the whole sign-off
  of both levels;
- the locked planned cell count (28,000 for each level) is twice the
  specification's 14,000; the row `planned_cells` says so.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the generator of the bench's vectors |
| `tests/cases/` | vectors and bad inputs written by the project |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, spares and placement scripts |
| `tools/` | the make include and scripts that run the team's tools, with their versions (`tools/README.rst`) |
| `scripts/` | the project's own checks and the CI steps |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, plan, review table |
| `runs/` | the runs table, run records and layout pictures |

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
It runs the model's test, checks that the committed vectors are current, runs
the sign-off command's function checks (sources, bench, coverage, mutants) at
both levels, takes the partition through placement with its floorplan,
constraint and equivalence checks, and runs early sign-off at both levels.

The project needs the sign-off command `signoff`, the team's tools named in
`tools/README.rst`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, OpenSTA,
Verilator and the sky130A PDK in `$PDK_ROOT`. `build/` holds every result and
may be a link to a cache folder.
