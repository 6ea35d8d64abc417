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

![Top level after the post-route ECO, run top-36: four lanes in a row, the merge banks at the north centre and the top logic in the strip above the lanes](runs/top-36.png)

The lane passes the sign-off command on its own layout, but the top does not,
and the design is **not signed off**. The top's RTL has changed since its last
layout: `86e9ac1` gates the AXI4-Lite response valids with the `aresetn` pin
(design review C10), so the top must be laid out again before its sign-off
can stand, and the top figures below are those of top-36, on the RTL before
that change. The lane is not affected. The top's run on the new RTL, top-37,
is routed through its post-route ECO without violations, but its finish and
sign-off are still open. On the flow's extraction it misses setup by 30.8 ps
at SS into `u_lane3/cmp_ready` after the ECO (37.6 ps on the base layout). On top-36, setup misses by 1.8 ps at SS
on one endpoint and one port register lies 48.8 ps from the register mean
against 47.15 ps. Flat timing, the SRAM-path slack into one merge bank and the
top's own clock-path slew check fail too, and a single clean `make signoff`
run is still open (below and in [signoff/pending](signoff/pending)).

Both final layouts were built by `make` in a clone of the project. The lane's
run lane-route-7 (the lane flow of `7c5f2b5`, RTL of `2568447`) gives
`SIGNOFF PASS nairn_lane` with 28 checks passed: setup +13.1 ps at SS, hold
+0.3 ps at FF, port-register skew 39.9 ps against 47.2 ps, and 51.3 ps of
clock-path slew at TT at worst in the own check. `make lane-final` from an
empty build folder gave the same layout again (run lane-route-8): every line
of the global route, detailed route and swap that lane-route-7's record
quotes came out the same, and its whole sign-off run gives `SIGNOFF PASS
nairn_lane` again, with 29 checks passed and the same figures.

The top's run top-36 is `make top-route-global` and `make top-final` at
`b4d7f71` (RTL of `cf687f5`), from synthesis through the post-route ECO, on
lane-route-7's layout and views. `signoff` gives `SIGNOFF FAIL nairn_lce`:
setup -1.8 ps at SS in func and mbist from `u_lane3/rd_valid` into the read
return, and port-register skew 48.8 ps at `u_merge_buffer.bank_room[0]`.
Hold passes in every mode. The two lane 3 inputs that the earlier top-33
missed by 68.9 ps now meet timing, with no fence and no stronger repeater, and
the slew violators on their nets are gone.

Flat timing across both levels (top-36 with lane-route-7) fails in every
mode: setup -9.6 ps at SS on the same lane 3 path, hold -0.2 ps at FF from
`host_rd_ready`, and port registers up to 66.0 ps from the chip's register
mean at SS, where the lanes are clocked some 30 ps before the top's registers.
The own checks fail at merge bank 0's `ren_in` (34.0 ps of setup against 60)
and at 32 of the top's 19,950 clock-tree pins (71.4 ps at TT against 60). Each
miss stands with its figure in [signoff/pending](signoff/pending).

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
| top setup at SS, extracted | WNS 0 | -1.8 ps in func and mbist on 1 of 31,128 endpoints, from `u_lane3/rd_valid` into the read return (+120.7 ps at TT, +179.9 ps at FF); top-33 read -68.9 ps on two lane 3 inputs | top sign-off, top-36 |
| top hold, extracted | 0 | +16.4 ps at SS, +17.6 ps at TT, +1.2 ps at FF, in every mode | top sign-off, top-36 |
| top slew, capacitance, fanout | Liberty and SDC limits | pass (the check fails only on its stale open row from top-33) | top sign-off electrical check, top-36 |
| top clock tree | port registers within 47 ps of the mean | fails: 48.8 ps at SS on 1 of 2,242 (`u_merge_buffer.bank_room[0]`, early), mean 740.7 ps at SS | top sign-off clocks check, top-36 |
| top clock-pin slew at TT | at most 60 ps | register clock pins 55.4 ps at worst, pass (sign-off); 71.4 ps at 32 of 19,950 tree pins, fails (own check) | top sign-off clocks check and own clock-slew script, top-36 |
| top routing | no overflow, no violation | global route 0 overflow; detailed route 0 violations in 69 min (27.3 GB on 10 threads); ECO: every net routed again on its guides, 0 violations in 67 min (26.9 GB); sign-off routing check passes | top-36 |
| top static IR drop | at most 1.7% | 1.59% | top sign-off IR check, top-36 |
| top DRC | clean | clean on the windows that the deck ran on (337 of 1,682, stock classes only) | top sign-off, top-36 |
| top LVS, equivalence | clean | pass | top sign-off, top-36 |
| top gate-level MBIST and bench | pass | pass (24 of 24 gatesim items, 16 of 16 bench items) | top sign-off, top-36 |
| setup slack at SRAM pins | at least 60 ps | lane 252.8 ps (worst, out of bank 3, lane-route-7); top fails at merge bank 0's `ren_in`, 34.0 ps, and every other merge-bank pin group keeps 217.0 ps or more (top-36) | own, lane-route-7 and top-36 |
| idle standard-cell power | at most 14% of full load | own gate-level idle simulation: lane 4.44% at the end of the workload and 0.64% in the idle run (lane-route-7); whole chip 4.22% and 3.34% (top-36 with four lane-route-7 lanes); sign-off power windows: lane 4.45% (lane-route-7), top 10.34% of its own cells (top-36), chip 5.78% | own, `make lane-idle-power` and `top-idle-power`, and two sign-off power windows of each level's workload |
| utilization per partition | 54% | lane 52.4% after routing (lane-route-7); top 17.9% (top-36) | own, lane-route-7 and top-36 |
| SLVT share | at most 28% of cells | lane 7.9% (lane-route-7); top 8.7% (5,378 of 61,788 cells, top-36); chip 8.0% | own, lane-route-7 and top-36 |
| scan chains | at most 700 flops, none across a partition | lane 21 of up to 590 flops (lane-route-7); top 106 chains through its ports, the longest 664 flops (top-36) | own chain list |
| scan shift | every chain | lane 21 chains, 0 wrong bits (lane-route-7); top 106 of 106 chains, 0 wrong bits (1,500 test cycles); whole chip through the top's ports, 0 wrong bits (top-36 with lane-route-7) | own |
| scan capture, one clock each | every captured bit | only `clk`: 63,544 bits checked, 0 wrong; only `aclk`: 63,544 bits checked, 0 wrong | own whole-chip simulation, top-36 with lane-route-7 |
| host write throughput, interleaved channels | 990 lines a kcycle | 1,000 | bench, top `test=workload` |
| host read throughput | 990 lines a kcycle | 1,000 | bench, top `test=workload` |
| host writes on random channels | 0.97 lines a cycle | 0.993 (model 0.992) | bench, top `test=random` |
| lane throughput each way | 495 lines a kcycle | 500 and 500 | bench, lane `test=workload` |
| decode latency, top | at most 8 cycles | 7 | bench, s2_top_bench3 |
| decode latency, lane | at most 8 cycles | 5 | bench, lane sign-off |
| MBIST, 24 macros | at most 10,000 cycles | 2,568 in RTL and on the whole chip's netlists; a stuck bit in two banks reads exactly their two flags | bench; own whole-chip simulation, top-36 with lane-route-7 |
| lane size in synthesis | the sign-off size check against twice the 26,000-cell estimate | 69,130 cells, passes | lane sign-off size check |
| top size in synthesis | at most 1.5 times the planned 32,000 cells | 39,789 cells without buffers and ties, 13 inferred gates, passes | top sign-off size check, top-28 |
| coverage | 90% lines and branches | lane 100% and 99.7%; top 99.8% and 99.6% | runs v3_lane_full, top sign-off of top-24 |
| mutants | 26 of 30, 14 of 20 in control | lane 30 and 19 (mutant 95 survives, listed); top 30 and 20 on `cf687f5` with the drain check | run v3_lane_full; mutants check on the bench of `c9a655a` |
| hand-off views | LEF, Liberty, GDS as the layout | lane LEF matches its GDS outline and pins; lane Liberty, with input-transition tables, within 2 ps of the lane's own timing at every table point at SS, TT and FF (15,408 setup and hold values a corner); merged top GDS holds the lanes (192 cells, 0 differences); 53 files with a manifest | own hand-off checks, lane-route-7 and top-36 |
| flat timing across both levels | WNS 0 | fails: setup -9.6 ps at SS in func and mbist on the lane 3 path that the top misses; hold -0.2 ps at FF from `host_rd_ready`; port registers up to 66.0 ps from the chip's mean at SS (47.4 ps at FF); hold +5.7 ps at SS; no net without parasitics | own, top-36 with lane-route-7 |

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
| `make top-eco`, `make lane-eco` | post-route ECO on a level's routed database in a variant of its own: repeaters on far lane inputs, repair on extracted parasitics, delay cells at the hold endpoints left, the stock detailed route (the top's on every net, on its guides), the threshold swap and the finish; the top's is the last stage of `top-final`, the lane's runs by hand |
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
command. Both final layouts were built by `make` in a clone of the project:
the lane by `make lane-final` (lane-route-7) and the top by
`make top-route-global` and `make top-final` (top-36). The sign-off command
and the project's scripts then ran on that clone's results one step at a
time. The threshold swap is a step of `make lane-final` and `make top-final`,
and the post-route ECO is the last stage of `make top-final`. A detailed
route needs up to 30 GB, so no two may run at once, nor one beside a top
sign-off. The lane's detailed route takes about 2 h 10 min on 8 threads, and
the top's two about 70 min each on 10 threads.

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
