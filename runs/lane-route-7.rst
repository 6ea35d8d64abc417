lane-route-7: the lane's clock tree held to its slew limit on the global routes
==============================================================================

This run rebuilds the lane by ``make lane-final`` in a clone of the project
with its own work folder, from the tree on, on 8 threads, with the flow of
``7c5f2b5`` (the lane's part of it is unchanged at ``8f73f8e``). The clone's
placement was built there from synthesis at ``915245e``, whose placement
inputs are the same, and the flow's changes against lane-route-6 lie in the
tree and global-route steps only.

.. image:: lane-route-7.png
   :width: 240

Cause
-----

The own clock-path check failed on lane-route-6 at 64.2 ps at TT (67.0 ps at
SS) on one pin, the input of a split copy that the tree step had put beside
bank 2's far clock pin, at the end of the wire from its driver. Once routed,
four tree pins read over 60 ps at SS in a timing session of ours, the others
on the delay-chain net ``delaynet_30_clk`` in front of eight leaf buffers.
The tree step judges slew on placement estimates, and the global routes of
lane-route-6 read 76.7 ps at the same split copy.

What changed
------------

* A split copy of the tree step stands halfway between its driver and the
  loads that it takes.
* After global routing, every tree net is measured again on the global
  routes and each one over 55 ps at SS is repaired in two rounds
  (flow/clock_slew.tcl): a buffer goes one size up to ``BUFx24``, a gate to
  ``ICGx4``, and a ``BUFx24`` with more than eight loads gets a copy halfway
  to the far half of them.

A first form of the tree change kept a bank's two clock pins on one buffer,
made stronger, instead of a split. On the global routes the bank clock pins
then read 73 to 149 ps at SS, so it was dropped before the detailed route.

Figures on the global routes
----------------------------

Slew at every tree pin at SS, estimated on the global routes with the
kit's layer values, in a timing session of ours:

.. list-table::
   :header-rows: 1

   * - global routes of
     - pins over 55 ps
     - pins over 60 ps
     - worst (ps)
   * - lane-route-6
     - 22
     - 14
     - 76.7 (``clkbuf_split10/A``)
   * - this run's tree, with a repair step that only resized
     - 18
     - 3
     - 62.1 (``clkbuf_split10/A``)
   * - this run
     - 6
     - 1
     - 62.1 (``clkbuf_split10/A``)

.. code-block:: text

   [INFO FLW-0913] 5 clock nets over 55 ps on the global routes in round 0
   [INFO FLW-0914] clknet_3_4_0_lane_clk_regs: 5 of 11 loads moved to clkbuf_route_split0
   [INFO FLW-0914] delaynet_30_clk: 5 of 9 loads moved to clkbuf_route_split1
   [INFO FLW-0914] clknet_bank2: clkbuf_bank2 from BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
   [INFO FLW-0914] clknet_bank3: clkbuf_bank3 from BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
   [INFO FLW-0913] 5 clock nets over 55 ps on the global routes in round 1
   [WARNING FLW-0915] clknet_3_6_0_lane_clk_regs: driven by clkbuf_3_6_0_lane_clk_regs (BUFx24_ASAP7_75t_L), left as it is
   [WARNING FLW-0916] 5 clock nets left over 55 ps after 2 rounds

The net left over 60 ps drives four loads over a long wire. Lane-route-6's
routed slews came out 13% below its global-route estimate at that pin, so
this one is expected near 54 ps at SS once routed. Every register in the
same session lies from -23.4 to +38.0 ps of the mean on the global routes
(lane-route-6: -23.4 to +33.6 ps), and setup reads +38.7 ps.

Routed
------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 2:06:42[h:]min:sec. CPU time: user 55712.92 sys 532.26 (739%). Peak memory: 29923904KB.
   [INFO FLW-0990] before, slow: setup WNS -5.9 TNS -5.9 ps, hold WNS 19.4 TNS 0.0 ps
   [INFO FLW-0990] before, fast: setup WNS 144.7 TNS 0.0 ps, hold WNS 0.6 TNS 0.0 ps
   [INFO FLW-0995] 28 cells swapped to another threshold (4 L to SL, 24 R to L), 0 swaps undone for hold, 0 for setup
   [INFO FLW-0990] after, slow: setup WNS 13.1 TNS 0.0 ps, hold WNS 19.4 TNS 0.0 ps

The own checks (``make lane-own-checks`` in the clone, on the sign-off
parasitics) pass: clock-path slew 51.3 ps at worst at TT, 54.5 ps at SS and
52.0 ps at FF, all at ``clkbuf_split10/A``, against 64.2 ps at TT and
67.0 ps at SS on lane-route-6; no tree pin is over 55 ps at SS. Skew, SRAM pins (252.8 ps
at worst, out of bank 3), SLVT 7.9% and utilization 52.4% pass as well.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-6
     - lane-route-7
   * - worst tree pin slew, TT (own check, limit 60 ps)
     - 64.2 ps, fails
     - 51.3 ps, passes
   * - worst tree pin slew, SS
     - 67.0 ps
     - 54.5 ps
   * - setup at SS after the swap (flow's extraction)
     - +16.7 ps, no swap
     - +13.1 ps, 28 cells swapped
   * - hold at FF (flow's extraction)
     - +3.4 ps
     - +0.6 ps
   * - detailed route
     - 0 violations, 2 h 14 min, 29.0 GB
     - 0 violations, 2 h 7 min, 29.9 GB

Sign-off
--------

``signoff run signoff/nairn_lane.toml -j 10 --record`` ran in a second clone
of ``8f73f8e`` beside the project, whose ``build/flow`` is the first clone's
work folder. A first start inside the first clone failed its lock check
only, since the locked limits are not found from there, and was stopped.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 340 s
   PASS  electrical   19 of 19 items passed, 336 s
   PASS  clocks       15 of 15 items passed, 922 s
   PASS  routing      6 of 6 items passed, 835 s
   PASS  drc          3 of 3 items passed, 726 s
   SIGNOFF PASS nairn_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +13.1 ps at SS, hold +0.3 ps at FF (+19.4 ps at SS), port
registers lie within 39.9 ps of the mean, register clock pins reach 41.6 ps
of slew, and IR drop is 0.47%. The figures that ``--record`` wrote stayed in
that clone: runs/signoff.csv keeps lane-route-6's, because the top and the
hand-off views are still built on lane-route-6.

Under the top
-------------

Run top-36 rebuilt the top on this lane, so lane-route-7 is the final lane
from then on. runs/signoff.csv now holds its sign-off figures, and the
hand-off, flat timing and whole-chip simulations use it. Its sign-off
outputs were not made again. The lane's scan shift (21 chains, 0 wrong bits)
and its idle-power checks (4.45% of full load in the sign-off power windows,
4.44% and 0.64% in the own gate-level runs) ran on them beside top-36.
