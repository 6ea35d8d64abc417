# Nairn-LCE

Nairn-LCE is the four-lane cache-line compression engine of a CXL
memory-expander controller. Host writes arrive as 512-bit lines, are steered
to one of four lanes by channel and compressed there (zero line, repeated
value, base-delta-immediate and frequent-pattern encodings, smallest wins)
before they leave toward the DDR5 memory controller in one or two 256-bit
beats. Read returns are expanded in the lane and merged into one stream
toward the host link. The design is SystemVerilog, implemented with
OpenROAD-flow-scripts on ASAP7 at 943 ps (1.06 GHz at SS, 0.63 V, 100 C), as
a top level `nairn_lce` holding four copies of the hardened lane `nairn_lane`
and 24 `fakeregfile_128x64` macros, with scan and MBIST.

![Top level after placement, run top-9: four lanes along the south, merge banks along the north](runs/top-9.png)

The design is **not signed off**. It is placed at both levels, the top has
had a global route, and the lane has had a first clock tree and global route
(detailed routing was stopped unfinished). Routing, GDS and the full sign-off
runs are the next work.

## Targets and results

Figures come from the runs named, on the commit given in each run record under
[runs/](runs/runs.rst). "Bench" figures are from the sign-off command's bench
check on the RTL.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, placed | WNS no worse than -47 ps | lane 0 ps (worst path +62 ps); top -17.7 ps | lane-place-7, top-9 |
| top timing on global-route parasitics | WNS 0 | -134.8 ps before the port reset fix (``host_rd_valid``, ``host_rd_ready``) | top-7 |
| top global-route overflow | 0 | 0 (87 in top-4 before the grant copies) | top-7 |
| host write throughput, interleaved channels | 990 lines a kcycle | 1,000 | bench, top `test=workload` |
| host read throughput | 990 lines a kcycle | 1,000 | bench, top `test=workload` |
| host writes on random channels | 0.97 lines a cycle | 0.992 (model 0.992) | bench, top `test=random` |
| lane throughput each way | 495 lines a kcycle | 500 and 500 | bench, lane `test=workload` |
| decode latency, top | at most 8 cycles | 7 | bench, every top run that reads |
| decode latency, lane | at most 8 cycles | 5 | bench, every lane run that reads |
| MBIST, 24 macros | at most 10,000 cycles | 2,568 (RTL) | bench, top `test=mbist` |
| lane size in synthesis | at most 78,000 logic cells (52,000 planned) | 64,093 logic cells, 12,352 flops | sign-off size check |
| utilization per partition | 54% | lane 55.2% placed | lane-place-7 |
| SLVT share | at most 28% of cells | lane 9.6% | lane-place-6 |
| lane clock tree | clock-pin slew at most 60 ps at TT | 47.8 ps on placement estimates, 61.1 ps on 8 pins on global-route estimates; hold met | lane-cts-4, lane-route-1 |
| lane after tree, global route | WNS 0, no overflow | WNS -249 ps at SS, all at the root gate enable (since removed in the RTL by a wake register); 0 overflow | lane-route-1 |
| coverage | 90% lines and branches | lane 100% and 99.7%; top 99.8% and 99.6% | sign-off coverage check, run i6 |
| mutants | 26 of 30, 14 of 20 in control | lane 30 and 17; top 29 and 19 | sign-off mutants check, run i6 |
| setup slack at SRAM pins | 60 ps | not measured yet | |
| idle standard-cell power | at most 14% of full load | not measured yet | |
| static IR drop | 0.8% lane, 1.7% top | not measured yet | |

What is open stands in [signoff/pending](signoff/pending) with its figure.

## Using it

The project needs these tools on the path: `verilator` (5.x), `yosys` with
`read_slang`, `openroad` and `sta`, OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, `klayout` for pictures, Python 3, and the machine's
sign-off command `signoff`, which judges every level. Only a `SIGNOFF PASS`
from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make test` | the landing checks (what CI runs through `.ci/run`): model unit tests, both benches with mutants, the lane flow through placement with its placement, constraint and supply checks, the floorplan and scan target check (and its failure on a bad input), top synthesis, and early sign-off of both levels |
| `make cases` | regenerates the test inputs in `tests/cases/` from the reference model |
| `make lane-place`, `make top-place`, `make top-global-route` | the physical flow of each level; every stage reruns only when its inputs' content changes |
| `make signoff` | the sign-off command on both levels |

Build results go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL: `nairn_pkg.sv`, shared wrappers in `common/`, the lane in `lane/`, the top in `top/` |
| `tb/` | the lane and top testbenches and the macro model |
| `model/` | the reference model (codec and top-level rules) |
| `tests/` | model unit tests, case generators and the generated cases |
| `constraints/` | SDC by level and mode (`func`, `shift`, `mbist`) |
| `flow/` | ORFS configurations and the project's hook scripts |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | the plan (specification), the interface, integration notes and the design review |
| `runs/` | the run table and a record of each run that decided something |
