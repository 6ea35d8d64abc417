lane-route-8: lane-route-7 built again from an empty work folder
================================================================

This run is ``make lane-final FLOW_THREADS=8`` in the project checkout at
``86e9ac1``, from synthesis, with an empty build folder. The lane's RTL and
flow are those of lane-route-7, whose own build was gone with the build
cache. Lane-route-7's placement had come from synthesis at ``915245e`` and
its tree and routes from the flow of ``7c5f2b5``, on 8 threads from the
tree on. The question was whether ``make`` alone gives that layout back,
because the top's next run must stand on a lane built from the checkout.

Result
------

Every line that lane-route-7's record quotes from the global route, the
detailed route and the swap comes out the same here. The global route step's
tree repair moved the same loads and resized the same bank buffers:

.. code-block:: text

   [INFO FLW-0913] 5 clock nets over 55 ps on the global routes in round 0
   [INFO FLW-0914] clknet_3_4_0_lane_clk_regs: 5 of 11 loads moved to clkbuf_route_split0
   [INFO FLW-0914] delaynet_30_clk: 5 of 9 loads moved to clkbuf_route_split1
   [INFO FLW-0914] clknet_bank2: clkbuf_bank2 from BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
   [INFO FLW-0914] clknet_bank3: clkbuf_bank3 from BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
   [WARNING FLW-0916] 5 clock nets left over 55 ps after 2 rounds

The detailed route ended with no violation, and the threshold swap changed
the same 28 cells with the same slacks before and after:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27786.
   [INFO DRT-0199]   Number of violations = 3898.
   [INFO DRT-0199]   Number of violations = 2864.
   [INFO DRT-0199]   Number of violations = 70.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 4:08:55[h:]min:sec. CPU time: user 110336.83 sys 996.29 (745%). Peak memory: 29195128KB.
   [INFO FLW-0990] before, slow: setup WNS -5.9 TNS -5.9 ps, hold WNS 19.4 TNS 0.0 ps
   [INFO FLW-0990] before, fast: setup WNS 144.7 TNS 0.0 ps, hold WNS 0.6 TNS 0.0 ps
   [INFO FLW-0995] 28 cells swapped to another threshold (4 L to SL, 24 R to L), 0 swaps undone for hold, 0 for setup
   [INFO FLW-0990] after, slow: setup WNS 13.1 TNS 0.0 ps, hold WNS 19.4 TNS 0.0 ps
   [INFO FLW-0990] after, fast: setup WNS 144.7 TNS 0.0 ps, hold WNS 0.6 TNS 0.0 ps

The detailed route took 4 h 9 min against lane-route-7's 2 h 7 min, with
twice the CPU time (110,337 s against 55,713 s) on this machine's 2.0 GHz
cores, beside a CI dry run for part of it. The layout is taken as
lane-route-7's, and its sign-off figures stand for it.

Sign-off checks
---------------

``signoff run signoff/nairn_lane.toml --only slack,electrical -j 6`` on
this layout gives lane-route-7's figures (setup +13.1 ps at SS, hold +0.3 ps
at FF):

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 528 s
   PASS  slack        54 of 54 items passed, 530 s
   figures: period_ns=0.943 setup_slack_ns=0.013081 hold_slack_ns=0.000308

Whole sign-off
--------------

The whole run, ``signoff run signoff/nairn_lane.toml -j 6``, was then made
in the project checkout beside the top's global route (64 min):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2635 s
   PASS  lvs          7 of 7 items passed, 455 s
   PASS  slack        54 of 54 items passed, 1446 s
   PASS  clocks       15 of 15 items passed, 3861 s
   PASS  ir           2 of 2 items passed, 2241 s
   figures: ... setup_slack_ns=0.013081 hold_slack_ns=0.000308 timed_endpoints=90022
   SIGNOFF PASS nairn_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make lane-own-checks lane-scan-chains lane-scan-shift`` passes with
lane-route-7's figures: SRAM pins 252.8 ps at worst (``rdata_out[34]`` of
bank 3), SLVT 7.9%, utilization 52.4%, clock-path slew 51.3 ps at TT and
52.0 ps at FF (``clkbuf_split10/A``), skew at every corner, 21 chains and
0 wrong bits in the shift simulation.

Not run
-------

The idle-power simulations and the hand-off were not run again on this
layout. The files were not compared byte by byte with lane-route-7's, which
are gone.
