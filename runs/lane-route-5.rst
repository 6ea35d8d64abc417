lane-route-5: the lane tree balanced to its 90th percentile
===========================================================

This run takes lane-route-4's placement (RTL ``2568447``, unchanged since)
through a new tree, global and detailed routing and the finish, in its own
work folder, on 8 threads to the global route and 10 in the detailed route.
The tree step ran the tree scripts of ``709598b``.

Why
---

Lane-route-4's sign-off failed only on port-register skew: 73 of 1,364 port
registers lay up to 49.3 ps from the register mean at SS, against 47.2 ps.
Read on that run's final layout, the late ones (+46 to +50 ps) sit behind
two long-wire buffers of the tree (``u_write_ctrl.buffer_wdata``,
``beat_addr``, ``bist_addr_q``), and the early ones (down to -37.5 ps) are
the decoder's output registers below their own gate. The project's own
clock-path check also failed: the inputs of the bank and split buffers and
of some leaf buffers reached 88 ps at SS, on nets of 7 to 11 buffer loads
driven by a single ``BUFx12``.

What changed
------------

* Branch balance, as the top has it, with the target at the 90th
  percentile of the register arrivals: every branch more than 15 ps early
  gets a delay chain in front of it. On lane-route-4's arrivals, that was
  estimated to raise the mean by about 13 ps and to bring every port
  register within about 36 ps of it.
* Every net of the tree is held to 35 ps at SS on placement estimates, not
  only the register leaves. A slow leaf is split as before. A slow net that
  drives tree buffers gets a stronger driver (``BUFx16f``, then ``BUFx24``)
  and a slow net behind an ``ICGx1`` to ``ICGx3`` gets an ``ICGx4``.

A first tree step split upper nets as it split leaves. Each split copy
needed a new long wire above it, and the latest register moved from 496 to
603 ps on placement estimates, so that step was stopped and the upper nets
are upsized instead.

Tree
----

.. code-block:: text

   [INFO FLW-0946] 138 tree nets over 35 ps in round 0
   [INFO FLW-0946] 81 tree nets over 35 ps in round 1
   [INFO FLW-0946] 61 tree nets over 35 ps in round 2
   [INFO FLW-0953] 12391 sinks from 379.4 to 481.7 ps, target 439.0 ps
   [INFO FLW-0954] 102 chains added, sinks now 416.3, 426.4, 437.9, 455.5 and 481.7 ps at 0, 5, 50, 95 and 100%
   [INFO RSZ-0032] Inserted 7718 hold buffers.

.. list-table::
   :header-rows: 1

   * - figure after the tree, placement estimates
     - lane-route-4
     - lane-route-5
   * - register arrival at SS (spread)
     - 399.2 to 495.9 ps (96.7)
     - 416.3 to 481.7 ps (65.3)
   * - register arrival at FF (spread)
     - 231.0 to 296.2 ps (65.2)
     - 242.6 to 289.7 ps (47.1)
   * - mean register arrival at SS
     - 445.2 ps
     - 439.5 ps
   * - port registers against the register mean at SS (own reading of
       the tree database)
     - not read at this stage; -37.5 to +49.3 ps in sign-off
     - -20.5 to +38.9 ps
   * - tree pins over 55 ps at SS (own reading)
     - not read at this stage; 43 once routed and extracted
     - 4 (bank 2 and 3 and two split buffers, worst 76.8 ps)
   * - hold buffers after the tree
     - 6,662
     - 7,718

The four slow pins are the inputs of buffers that are hung on a tree net
after the tree is built (the bank buffers and leaf splits below
``clknet_3_6_0_lane_clk_regs``), 40 to 50 um from that net's driver, which
is already a ``BUFx24``. Their input wire is what is slow.

Global route
------------

.. code-block:: text

   Total          2888653       1172509           40.59%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 507 buffers in 271 nets.
   repair_timing -setup: final 40.481 ps (margin included), 0 endpoints
   [INFO RSZ-0032] Inserted 708 hold buffers.

Detailed route and finish
-------------------------

.. code-block:: text

   detailed route, violations after each pass: 27945 4162 3012 70 3 3 0
   Elapsed time: 2:04:45[h:]min:sec. ... Peak memory: 30375456KB.

   routed, extracted, each corner (flow's final report)
   corner        min     mean      max   spread
   slow        409.6    432.8    472.8     63.2
   fast        241.1    257.6    290.0     48.9
   worst slack max -2.9
   worst slack min 2.5

Whole sign-off
--------------

The sign-off ran on a copy of this run's final files in the main build
folder (``signoff run signoff/nairn_lane.toml --record``, own output
folder):

.. code-block:: text

   SIGNOFF FAIL nairn_lane (not signed off): 26 passed; failed: slack, clocks
   fail setup/func/SS: -0.002898 ns (at least 0), u_encoder.u_fpc.drop_e2[98]$_DFFE_PP_/QN
     to u_encoder.fpc_line[320]$_DFFE_PP_/D; 1 of 25258 endpoints miss, by 0.002898 ns in all
   fail pending/*: nothing fails under the pending row nairn_lane:clocks: remove the row
   port_skew/func/SS/clk: 0.040005 ns (at most 0.04715), stat_busy$_SDFF_PP0_/CLK at 0.4728,
     mean 0.4328; 0 of 1364 port registers over
   slew/func/TT: 43.657 ps (at most 60); hold/func/FF: 0.00251 ns

The clocks check passes on its own terms, and fails only on its stale open
row, which is removed. Setup misses by 2.9 ps at one endpoint, on a path
that had 40 ps of margin on global routes.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - lane-route-4
     - lane-route-5
   * - port-register skew at SS
     - 49.3 ps on 73 of 1,364 (fail)
     - 40.0 ps, none over 47.2 (pass)
   * - register arrival spread at SS, routed (flow's report)
     - 94.0 ps
     - 63.2 ps
   * - mean register arrival at SS (flow's report)
     - 439.0 ps
     - 432.8 ps
   * - clock-pin slew at TT
     - 47.0 ps
     - 43.7 ps
   * - setup at SS
     - +21.2 ps
     - -2.9 ps at 1 endpoint
   * - hold at FF
     - +3.5 ps
     - +2.5 ps
   * - worst slew (limit 320 ps)
     - none over
     - 301.1 ps at FF, none over
   * - static IR drop
     - 0.47%
     - 0.47% VDD, 0.47% VSS
   * - detailed route
     - 0 after 2 h 35 min, 8 threads, 29.3 GB
     - 0 after 2 h 05 min, 10 threads, 30.4 GB

Post-route ECO
--------------

The one setup miss was repaired by the post-route ECO stage on this run's
routed database (``make lane-eco`` in this run's work folder, with
``ECO_SETUP_MARGIN=40`` and ``ECO_HOLD_MARGIN=5`` on the command line): repair
on the flow's extracted parasitics, the changed nets routed again in eight
strips, then the stock finish. Its own report, on the new extraction:

.. code-block:: text

   corner figure                     before      after
   slow   worst setup (ps)            -2.90      10.11
   slow   worst hold (ps)             23.33      25.30
   fast   worst setup (ps)           151.98     151.95
   fast   worst hold (ps)              2.51       5.32
   ECO: 135 nets rerouted
   ECO: round 8 left 0 violations and 0 of 16 nets unrouted

The ECO's final files were then copied over this run's final files in the
main build folder, and the whole sign-off ran again on them
(``--record``). Setup, hold and every other timing figure passed, but the
rerouted nets broke spacing rules beside wires that the router held as
obstacles only within 5 um of them:

.. code-block:: text

   SIGNOFF FAIL nairn_lane (not signed off): 26 passed; failed: routing, drc
   fail rules/Corner_Spacing/M2: 37 ... _000543_ and net7263 at 69.325 120.555 um ...
   fail rules/Corner_Spacing/M3: 52 ...
   fail rules/Corner_Spacing/M4: 2, rules/Lef58EolKeepOut/M4: 6, rules/Lef58SpacingEndOfLine/M4: 1
   fail rule/M2.S.6: 17 of 'Min. corner-to-corner spacing between two M2 : 20nm'
   fail rule/M3.S.6: 20 of 'Min. corner-to-corner spacing between two M3 : 20nm'

Threshold-swap ECO
------------------

A second ECO stage, written for this miss (``make lane-eco-vt``, from
``1b7b313``), changes no wire: cells on the paths within 15 ps of setup go one
threshold faster (RVT to LVT to SLVT, same outline and pins), and nothing
else may change. The resizer's own threshold move (``repair_timing
-sequence vt_swap``) ended in a segmentation fault here, so the script walks
the paths itself. On this run's routed database it swapped 43 cells in two
rounds, and the stock finish wrote the variant's GDS, netlist and
parasitics:

.. code-block:: text

   [INFO FLW-0996] round 0: 7 endpoints within 15 ps, 27 cells one threshold faster
   [INFO FLW-0996] round 1: 2 endpoints within 15 ps, 16 cells one threshold faster
   worst slack max 16.4    (flow's final report, extracted)
   worst slack min 0.9

Its final files were copied over the main build's copy in turn, and the
whole sign-off ran on them (``--record``); see below. Neither ECO stage is
yet a step of ``make lane-final``, so ``make`` alone rebuilds the layout
before the ECO.

Own checks (sign-off parasitics)
--------------------------------

Run first on the layout before the ECO, then on the signed-off layout of
the threshold-swap ECO with its own sign-off parasitics; the figures below
are the same in both, but for the SLVT count (6,472 and then 6,485 SLVT
cells) and the SS insertion (432.8 and then 431.4 ps).

.. code-block:: text

   PASS  sram_slack: 8 passed (worst 268.1 ps out of bank 2)
   PASS  slvt_share/nairn_lane  7.9% SLVT (6472 of 82045 cells)
   PASS  utilization/nairn_lane  52.4% (at most 54%)
   clock_skew: 27 passed, 0 failed (SS insertion 432.8 ps mean, skew 63.2 ps)
   FAIL  clock_slew/nairn_lane/TT/func  worst 68.7 ps at clkbuf_bank2/A, 4 of 18633 clock-tree pins over 60 ps

The scan shift simulation through the 21 chains on the signed-off netlist
(``make lane-scan-shift`` with that run's netlist) checked 2,128 bits with
0 wrong. The lane's views were then written again from the signed-off
database (``make lane-views``): mean register arrival 408.1 ps in the slow
view.

The four slow tree pins are the inputs of the two east bank buffers and two
split buffers, as the tree's own reading showed (76.8 ps on placement
estimates); lane-route-4 had 15 such pins, worst 80.7 ps. From ``175d9ba``
on, bank buffers stand halfway between their parent net's driver and the
bank; that has not run yet.

Whole sign-off after the threshold-swap ECO
-------------------------------------------

.. image:: lane-route-5.png
   :width: 240

.. code-block:: text

   SIGNOFF PASS nairn_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS: 0.016389 ns, u_encoder.g_bdi[1].u_bdi.take_adjacent_e2[1] to u_encoder.bdi_line[148]
   hold/func/FF: 0.000939 ns, u_encoder.addr_e3[0] to u_encoder.skid_addr[0]
   port_skew/func/SS/clk: 0.041437 ns (at most 0.04715), 0 of 1364 port registers over
   slew/func/TT: 43.657 ps (at most 60); electrical: 0 pins over, worst 301.1 ps at FF
   drop/VDD 0.46743 %, drop/VSS 0.46986 % (at most 0.8)
   routing: 0 violations, 0 opens, 0 shorts; drc deck: 258 rules, pass; lvs: pass

This is the lane's first SIGNOFF PASS. It holds for this database, which
``make lane-final`` followed by ``make lane-eco-vt`` rebuilds, not
``make lane-final`` alone. Hold at FF is +0.9 ps, inside the 4 to 6 ps by
which flat timing at the top has read hold worse than the lane alone, so the
lane's inputs are the first place to look in the next flat timing. The
top has not yet run on this lane's views, and the own clock-path check
still fails on four tree-buffer inputs (68.7 ps at TT).
