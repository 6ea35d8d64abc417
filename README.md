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

![Top level after the post-route ECO, run top-37: four lanes in a row, the merge banks at the north centre and the top logic in the strip above the lanes](runs/top-37-eco.png)

The lane passes the sign-off command on its own layout, but the top does not,
and the design is **not signed off**. The top's current layouts are from run
top-37, on the frozen RTL of `86e9ac1`, built in the project checkout by
`make top-route-global` and `make top-final` on lane-route-8's lane. The
whole `signoff` run on its first post-route ECO gives `SIGNOFF FAIL
nairn_lce`: setup misses by 30.8 ps at SS in func and mbist on one endpoint,
the completion ready into lane 3 (`u_lane3/cmp_ready`), and the rtl check
finds 497 registers whose next states differ from the RTL, a failure whose
cause has not been found. Hold, clocks, electrical, routing, DRC, LVS, IR,
equivalence and the gate-level bench pass. The ECO of the committed flow
closes the setup miss (below). Flat timing and the top's own clock-path slew
check fail, and a single clean `make signoff` run is still open (below and
in [signoff/pending](signoff/pending)).

The lane's run lane-route-7 (the lane flow of `7c5f2b5`, RTL of `2568447`),
built by `make` in a clone of the project, gives `SIGNOFF PASS nairn_lane`
with 28 checks passed: setup +13.1 ps at SS, hold +0.3 ps at FF,
port-register skew 39.9 ps against 47.2 ps, and 51.3 ps of clock-path slew at
TT at worst in the own check. `make lane-final` from an empty build folder in
the checkout gave the same layout again (run lane-route-8): every line of the
global route, detailed route and swap that lane-route-7's record quotes came
out the same, and its whole sign-off run gives `SIGNOFF PASS nairn_lane`
again, with 29 checks passed and the same figures.

The top was laid out again for `86e9ac1`, which gates the AXI4-Lite response
valids with the `aresetn` pin (design review C10), so no ECO script or patch
was needed for that change. On top-37 the earlier top-36's misses are gone:
the port registers lie within 42.8 ps of the mean (48.8 ps in top-36), the
merge banks' read enable keeps 132.1 ps of setup against 60 ps (34.0 ps),
and hold reads +1.0 ps at FF. The path into `u_lane3/cmp_ready`, which
top-36 met on its base layout, misses instead: its register stands 288 um
from lane 3's pin, while the paths into the register keep 243 ps.

Flat timing across both levels (top-37's first ECO with lane-route-8) fails at SS in
every mode and passes at FF: setup -29.1 ps on the same lane 3 path, and
port registers up to 60.2 ps from the chip's register mean at SS, where the
lanes are clocked 18 to 28 ps before the top's registers. The own clock-path
slew check fails at 6 of the top's 19,818 clock-tree pins (70.0 ps at TT
against 60). Each miss stands with its figure in
[signoff/pending](signoff/pending).

The post-route ECO now takes the clock of that one register from two levels
higher up its tree, which launches it some 80 ps earlier (run top-37, second
ECO, `make top-eco` from top-37's base layout in a variant of its own, with the
flow of `da2cd8b`). Its detailed route ended with no violation, and a
sign-off run of the checks that the ECO touches (timing, clocks, electrical,
routing, LVS, IR, equivalence, placement and the grid) reads setup +12.0 ps
at SS and hold at worst +0.3 ps at FF, in every mode, so the top's timing closes on
that layout. Its whole sign-off run, DRC, the rtl check, the own checks and
the whole-chip runs have not been made on it yet, so the figures in the
table below are those of the first ECO's layout unless marked otherwise.
Flat timing on that layout meets setup (+0.8 ps at SS) and hold (+0.9 ps at
FF) and fails only on the port registers at SS (60.9 ps), where the lanes
are still clocked 19 to 27 ps before the top's registers.

**RTL freeze** was declared at commit `d72f17f`. Later RTL changes need a
reason from a report, a review or a failing test, named in the commit. These
have followed:

| commit | change | report that asked for it |
|---|---|---|
| `305ed68` | top bank and tag FIFO write enables, write-queue beat select and write gate enable from flops | setup misses of run top-18 (design review C6) |
| `b86bc22` | lane `rd_valid` from two flops of its own | -425.6 ps from `u_lane3/rd_valid` in the top-19 sign-off (C6) |
| `2568447` | lane `wr_ready` and `cmp_valid` from copies of the port block, 600 ps output budget | -262.1 and -227.0 ps from them on top-20's global routes (C8) |
| `fca9a90` | top write gate enable as a register, completion merge on the free clock | -266.0 ps at the write gate enable and -173.5 ps at a lane `cmp_ready` in top-20 (C8) |
| `e95974e` | lanes' `rd_ready` from a flop equal to the lanes' wake term | -165.7 ps at `u_lane3/rd_ready` after top-21's tree |
| `117f165`, `a14a2f1` | merge buffer count and empty flags formed from flops (the decoded entry enables of `117f165` were taken back) | -110.0 ps at `bank_room` after top-21's tree; 14,043 overflows in top-22 |
| `5c1600f` | host write input register loads whenever it is free after the edge | -44.9 ps from `host_wr_valid` on 279 endpoints on top-23's global routes |
| `45740a7` | read return output stage stepped in each slice, read gate enable as a register, one read-enable flag pair per merge bank, lane `rd_ready` as one flop | -147.5 ps from `host_rd_ready`, -91.5 ps from a lane `rd_valid`, -104.5 ps at the read gate enable, -68.1 ps at bank 6 `ren`, -49.2 ps at lane 3 `rd_ready` on top-23's global routes (design review C9) |
| `cf687f5` | host read output stage as three entries a slice on registered write and read selects, completion output as two entries; merge-bank write enable, address and data from registers at each bank | -128.9 ps from `host_rd_ready` into the output stage's data enables (751 endpoints) in the top-24 sign-off; -22.2 ps at bank 7 `wen_in` against 60 ps in the own SRAM-path check of top-24 |
| `86e9ac1` | `axi_bvalid` and `axi_rvalid` also gated by the `aresetn` pin | a held write or read response stayed valid for three `aclk` edges after `aresetn` fell, against the AXI protocol specification, section A3.1.2 (design review C10) |

The frozen RTL is now `86e9ac1`. Lane bench 14 of 14 and top bench 16 of
16 pass on it (the top bench of `f4c0602`), with decode latency 5 in the lane
and 7 at the top.

## Targets and results

Figures come from the runs named, on the commit given in each run record under
[runs/](runs/runs.rst). "Bench" figures are from the sign-off command's bench
check on the RTL; "own" marks the project's own scripts.

| target | specification | measured | run |
|---|---|---|---|
| lane setup at SS, extracted | WNS 0 | +13.1 ps, hold +0.3 ps at FF, after the threshold-swap step's 28 cells | lane sign-off, lane-route-7 |
| lane detailed route | no violation | 0 after 2 h 7 min on 8 threads (29.9 GB) | lane-route-7 |
| lane clock-pin slew at TT | at most 60 ps | 41.6 ps at register pins, passes; 51.3 ps at TT and 54.5 ps at SS at worst over every tree pin (own check), passes | lane sign-off clocks check and own clock-slew script, lane-route-7 |
| lane port-register skew | within 5% of the period of the mean | 39.9 ps at SS, none of 1,364 over 47.2 | lane sign-off clocks check, lane-route-7 |
| lane static IR drop | at most 0.8% | 0.47% | lane sign-off, lane-route-7 |
| lane slew, capacitance, fanout | Liberty and SDC limits | pass | lane sign-off electrical check, lane-route-7 |
| lane DRC, LVS, equivalence, crossings | clean | pass | lane sign-off, lane-route-7 |
| top setup at SS, extracted | WNS 0 | second ECO: +12.0 ps in func (out of `u_lane3` into the read return), +16.7 ps in mbist, passes (partial sign-off run); first ECO: -30.8 ps in func and mbist on 1 of 31,128 endpoints, into `u_lane3/cmp_ready` (+127.8 ps at TT, +183.8 ps at FF) | top sign-off, top-37 |
| top hold, extracted | 0 | second ECO: +20.5 ps at SS, +0.3 ps at FF, passes (partial sign-off run); first ECO: +19.0 ps at SS, +5.3 ps at TT, +1.0 ps at FF in func and shift, +21.4, +14.1 and +5.6 ps in mbist | top sign-off, top-37 |
| top slew, capacitance, fanout | Liberty and SDC limits | pass | top sign-off electrical check, top-37 |
| top clock tree | port registers within 47 ps of the mean | 42.8 ps at SS on 2,242 port registers (`u_read_return.stage_count[0]`, late), mean 737.8 ps at SS; 43.1 ps after the second ECO; passes | top sign-off clocks check, top-37 |
| top clock-pin slew at TT | at most 60 ps | register clock pins 42.2 ps at worst, pass (sign-off); 70.0 ps at 6 of 19,818 tree pins, fails (own check) | top sign-off clocks check and own clock-slew script, top-37 |
| top routing | no overflow, no violation | global route 0 overflow; detailed route 0 violations in 1 h 33 min (27.9 GB on 14 threads); ECO: every net routed again on its guides, 0 violations in 1 h 33 min (27.9 GB); sign-off routing check passes | top-37 |
| top static IR drop | at most 1.7% | 1.30% VDD, 1.59% VSS | top sign-off IR check, top-37 |
| top DRC | clean | clean on the windows that the deck ran on (337 of 1,682, stock classes only) | top sign-off, top-37 |
| top LVS, equivalence | clean | pass; the final netlist against the RTL (rtl check) fails on 497 registers, cause not found | top sign-off, top-37 |
| top gate-level MBIST and bench | pass | pass (24 of 24 gatesim items, 16 of 16 bench items) | top sign-off, top-37 |
| setup slack at SRAM pins | at least 60 ps | lane 252.8 ps (worst, out of bank 3, lane-route-7); top 132.1 ps into the merge banks (bank 0 `ren_in`) and 250.0 ps out of them (top-37) | own, lane-route-7 and top-37 |
| idle standard-cell power | at most 14% of full load | own gate-level idle simulation: lane 4.44% at the end of the workload and 0.64% in the idle run (lane-route-7); whole chip 4.22% and 3.34% (top-36 with four lane-route-7 lanes); sign-off power windows: lane 4.45% (lane-route-8), top 10.23% of its own cells (top-37, first ECO), chip 5.75% | own, `make lane-idle-power` and `top-idle-power`, and two sign-off power windows of each level's workload |
| utilization per partition | 54% | lane 52.4% after routing (lane-route-7); top 17.9% (top-37) | own, lane-route-7 and top-37 |
| SLVT share | at most 28% of cells | lane 7.9% (lane-route-7); top 8.1% (4,973 of 61,695 cells, top-37); chip 7.9% | own, lane-route-7 and top-37 |
| scan chains | at most 700 flops, none across a partition | lane 21 of up to 590 flops (lane-route-7); top 106 chains through its ports, the longest 664 flops (top-37) | own chain list |
| scan shift | every chain | lane 21 chains, 0 wrong bits (lane-route-7); top 106 of 106 chains, 0 wrong bits; whole chip through the top's ports, 0 wrong bits (top-37 with lane-route-8) | own |
| scan capture, one clock each | every captured bit | only `clk`: 63,544 bits checked, 0 wrong; only `aclk`: 63,544 bits checked, 0 wrong | own whole-chip simulation, top-37 with lane-route-8 |
| host write throughput, interleaved channels | 990 lines a kcycle | 1,000 | bench, top `test=workload` |
| host read throughput | 990 lines a kcycle | 1,000 | bench, top `test=workload` |
| host writes on random channels | 0.97 lines a cycle | 0.993 (model 0.992) | bench, top `test=random` |
| lane throughput each way | 495 lines a kcycle | 500 and 500 | bench, lane `test=workload` |
| decode latency, top | at most 8 cycles | 7 | bench, s2_top_bench3 |
| decode latency, lane | at most 8 cycles | 5 | bench, lane sign-off |
| MBIST, 24 macros | at most 10,000 cycles | 2,568 in RTL and on the whole chip's netlists; a stuck bit in two banks reads exactly their two flags | bench; own whole-chip simulation, top-37 with lane-route-8 |
| lane size in synthesis | the sign-off size check against twice the 26,000-cell estimate | 69,130 cells, passes | lane sign-off size check |
| top size in synthesis | at most 1.5 times the planned 32,000 cells | 39,789 cells without buffers and ties, 13 inferred gates, passes | top sign-off size check, top-28 |
| coverage | 90% lines and branches | lane 100% and 99.7%; top 99.8% and 99.6% | runs v3_lane_full, top sign-off of top-24 |
| mutants | 26 of 30, 14 of 20 in control | lane 30 and 19 (mutant 95 survives, listed); top 30 and 20 on `cf687f5` with the drain check | run v3_lane_full; mutants check on the bench of `c9a655a` |
| hand-off views | LEF, Liberty, GDS as the layout | lane LEF matches its GDS outline and pins; lane Liberty, with input-transition tables, within 2 ps of the lane's own timing at every table point at SS, TT and FF (15,408 setup and hold values a corner); merged top GDS holds the lanes (192 cells, 0 differences); 53 files with a manifest | own hand-off checks, lane-route-7 and top-36 |
| flat timing across both levels | WNS 0 | second ECO: setup +0.8 ps at SS, hold +2.5 ps at SS and +0.9 ps at FF, port registers 60.9 ps from the chip's mean at SS (fails) and 36.7 ps at FF; first ECO: setup -29.1 ps at SS on the lane 3 path that the top missed, port registers 60.2 ps at SS; no net without parasitics | own, top-37 with lane-route-8 |

## Using it

The project needs these tools on the path: `verilator` (5.x), `iverilog` (13), `yosys` with
`read_slang`, `openroad` and `sta`, OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, `klayout` for pictures, Python 3, and the machine's
sign-off command `signoff`, which judges every level. Only a `SIGNOFF PASS`
from `signoff` counts as signed off.

| command | what it does |
|---|---|
| `make test` | the landing checks (what CI runs through `.ci/run`): model unit tests, both benches with mutants, the lane flow through placement with its placement, constraint and supply checks, the floorplan and scan target check (and its failure on a bad input), top synthesis, and early sign-off of both levels |
| `make cases` | regenerates the test inputs in `tests/cases/` from the reference model |
| `make lane-place`, `make top-place`, `make top-global-route` | the physical flow of each level; every stage reruns only when its inputs' content changes |
| `make lane-final`, `make top-final` | each level from synthesis to GDS |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make top-eco`, `make lane-eco` | post-route ECO on a level's routed database in a variant of its own: an earlier clock for the registers that the level lists, repeaters on far lane inputs, repair on extracted parasitics, delay cells at the hold endpoints left, the stock detailed route (the top's on every net, on its guides), the threshold swap and the finish; the top's is the last stage of `top-final`, the lane's runs by hand |
| `make chip-mbist`, `chip-mbist-stuck`, `chip-scan-shift`, `chip-capture-clk`, `chip-capture-aclk` | gate-level simulations of the whole chip (the top's netlist with four lanes) |
| `make handoff-checks`, `make mbist-map`, `make reports` | the hand-off checks, the MBIST macro map and the report tables in `doc/` |
| `make signoff` | both levels from a clean checkout to GDS, then `signoff` at each level and the project's own scripts (scan chain list and shift, own checks, flat timing, idle power, four-state check, whole-chip simulations, hand-off checks, reports) |

The project's own scripts stand in for what `signoff` does not measure. Each
fails on a miss and has a target that shows it failing on a bad input:
`lane-scan-chains-bad`, `lane-scan-shift-bad`, `own-checks-bad`,
`flat-timing-bad`, `idle-ratio-bad`, `idle-power-bad`, `xcheck-bad`,
`lane-floorplan-check-bad`, `chip-mbist-bad`, `chip-scan-shift-bad`,
`chip-capture-bad`, `handoff-checks-bad`, `reports-bad`,
`bench-lane-enable-bad` and `bench-drain-bad`.

`make signoff` has not yet run end to end from a clean checkout as one
command. The lane's final layout was built by `make lane-final` in a clone
of the project (lane-route-7) and again in the checkout (lane-route-8), and
the top's by `make top-route-global` and `make top-final` in the checkout
(top-37). The sign-off command and the project's scripts then ran on those
results one step at a time. The threshold swap is a step of `make
lane-final` and `make top-final`, and the post-route ECO is the last stage of
`make top-final`. A detailed route needs up to 30 GB, so no two may run at
once, nor one beside a top sign-off. The lane's detailed route takes about
2 h 10 min on 8 threads, and the top's two about 1 h 35 min each on 14
threads. Every stage runs again when the content of its inputs changes, and
only then, so a checkout laid anew over a kept build folder rebuilds
nothing.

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
| `doc/` | the plan (specification), the interface, integration notes, the design review, the reports, the lane port budgets, the hand-off notes with the MBIST macro map, scan and power notes, and the whole-chip simulations |
| `runs/` | the run table and a record of each run that decided something |
