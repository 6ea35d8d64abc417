Runs
====

Each row is one run of ``make lane-place`` on the lane. Timing is at SS
with ideal clocks before the tree, in func mode. Hold is the worst hold slack
at the same corner. Area is the design area of the placed lane (cells, taps
and banks), and utilization is that area over the core. Overflow and DRC
count only once the design is routed.

.. list-table::
   :header-rows: 1

   * - run
     - state
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - `lane-place-1 <lane-place-1.rst>`_
     - ``e26088c`` and working-tree encoder and decoder (inputs ``19bc4759``)
     - place
     - -185.4
     - -5,048.7
     - 14.2
     - not routed
     - not routed
     - 14,326
     - 59.2%
   * - lane-place-2
     - ``3bd9fca`` and working-tree decoder (inputs ``3b21489d``)
     - place
     - -0.7
     - -0.7
     - 14.2
     - not routed
     - not routed
     - 13,458
     - 55.6%
   * - lane-place-3
     - ``3bd9fca`` and working-tree decoder (inputs ``e4a73fc6``)
     - place
     - 0.0 (worst path +21.6)
     - 0.0
     - 14.2
     - not routed
     - not routed
     - 13,443
     - 55.5%
   * - `lane-place-4 <lane-place-4.rst>`_
     - ``09af8b3``, ``BDI_CONFIGS = 3`` (inputs ``a8ab8588``)
     - place
     - 0.0 (worst path +63.5)
     - 0.0
     - 14.2
     - not routed
     - not routed
     - 11,326
     - 55.2%
   * - lane-place-5
     - ``09af8b3`` RTL, pins in bus order (inputs ``af29b365``)
     - place
     - 0.0 (worst path +46.1)
     - 0.0
     - 14.2
     - not routed
     - not routed
     - 11,221
     - 54.7%
   * - lane-place-6
     - ``0673dca`` and working-tree encoder (inputs ``cd8d00a6``)
     - place
     - 0.0 (worst path +85.1)
     - 0.0
     - 14.2
     - not routed
     - not routed
     - 11,320
     - 55.2%
   * - lane-place-7
     - ``3634cfe`` (the retimed encoder as committed), separate work area
     - place
     - 0.0 (worst path +62.3, ``port_hold`` to ``dram_wr_valid``)
     - 0.0
     - not read
     - not routed
     - not routed
     - 11,333
     - 55%

Runs 4 and 5 synthesized the same RTL into 69,118 and 68,131 cells, so
synthesis on this machine varies by about 1.5% from run to run.

Top runs
--------

Each row is one run of the top flow (``make top-place``, then
``make top-global-route``). Timing is at SS with ideal clocks, in the flow's
mode (``flow/nairn_lce/flow.sdc`` from top-2 on), on placement estimates and,
where routed, on global-route estimates. Area is the standard-cell area
without taps, and utilization counts cells, taps, lanes and banks over the
core. Overflow is that of the first global route.

.. list-table::
   :header-rows: 1

   * - run
     - state
     - lane
     - stage
     - placed WNS (ps)
     - routed WNS (ps)
     - overflow
     - area (um2)
     - utilization
   * - top-1
     - ``65018fa`` and working tree, ``func.sdc`` in the flow
     - 127.44 by 200.88
     - stopped in placement repair
     - -1,096.5 (mode-net slews)
     - not routed
     - not routed
     - not placed
     - not placed
   * - top-2
     - as top-1, mode pins free
     - 127.44 by 200.88
     - stopped in global placement (RSZ-2008)
     - not placed
     - not routed
     - not routed
     - not placed
     - not placed
   * - top-3
     - as top-2, write-queue fences
     - 127.44 by 200.88
     - stopped in detailed placement (DPL-0400)
     - not placed
     - not routed
     - not routed
     - not placed
     - not placed
   * - `top-4 <top-4.rst>`_
     - as top-3, fences released before legalization
     - 127.44 by 200.88
     - global route
     - -0.6
     - -190.8
     - 87
     - 8,496
     - 76.4%
   * - top-5
     - ``aff52ea`` and working tree, ABC buffers removed at floorplan (inputs ``64f81999``)
     - 118.80 by 183.60
     - stopped in global route
     - -273.6 (clk -164.9)
     - not routed
     - not routed
     - not measured
     - not measured
   * - `top-6 <top-6.rst>`_
     - ``aff52ea`` and working tree (inputs ``bdd9d097``)
     - 118.80 by 183.60
     - global route, stopped after routing
     - -272.4 (clk -0.8)
     - not written
     - 281
     - 8,403
     - 75.3%

   * - `top-7 <top-7.rst>`_
     - ``04b5e1c``
     - 118.80 by 183.60
     - global route
     - -53.1
     - -134.8
     - 0
     - not read (97,865 with lanes and banks)
     - 75%
   * - top-8
     - ``bd3be31`` (port reset copies merged by synthesis)
     - 118.80 by 183.60
     - place
     - -75.8
     - not routed
     - not routed
     - not read
     - 75%
   * - `top-9 <top-7.rst>`_
     - ``bd3be31`` and the keep fix of the next commit
     - 118.80 by 183.60
     - place
     - -17.7
     - not routed
     - not routed
     - not read (97,862 with lanes and banks)
     - 75%

From top-5 on, every ``aclk`` failure is the ``clk`` to ``aclk`` crossing,
which the edge shift in ``clocks.sdc`` checks in a 50 ps window.

Lane tree and route runs
------------------------

Each row is one run of ``make lane-cts`` and the stages after it, from the
placement of lane-place-7. Timing is at SS with propagated clocks, on
placement estimates after the tree and on global-route parasitics after
routing. Hold is the worst of the slow and fast corners. Area counts cells, taps and banks, and utilization is that area
over the core.

.. list-table::
   :header-rows: 1

   * - run
     - state
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - utilization
   * - lane-cts-1
     - first tree, banks on the register tree
     - tree
     - -276.9 (root gate enable)
     - -325.6
     - 9.9
     - not routed
     - not routed
     - not measured
     - not measured
   * - lane-cts-2
     - as lane-cts-1, long clock wires buffered at 60 um, mode nets buffered
     - tree
     - -257.7 (root gate enable)
     - -428.0
     - 9.7
     - not routed
     - not routed
     - not measured
     - not measured
   * - lane-cts-3
     - as lane-cts-2, clock wires at 50 um
     - tree
     - -258.3 (root gate enable)
     - -569.9
     - 9.9
     - not routed
     - not routed
     - not measured
     - not measured
   * - `lane-cts-4 <lane-cts-4.rst>`_
     - as lane-cts-3, slow leaves split (inputs ``c6f66304``)
     - tree
     - -258.3 (root gate enable)
     - -569.9
     - 9.9
     - not routed
     - not routed
     - 12,239
     - 59.6%
   * - `lane-route-1 <lane-route-1.rst>`_
     - lane-cts-4, stock global route settings (inputs ``258615f0``)
     - global route, detailed route stopped in its third pass
     - -249.0 (root gate enable)
     - -249.0
     - 9.7
     - 0
     - 5,459 after two passes
     - 12,258
     - 59.7%
   * - `lane-route-2 <lane-route-2.rst>`_
     - ``ce1e6fe`` from synthesis, layer adjustments 0.45, 0.40, 0.15
     - GDS (detailed route, fill, finish)
     - -40.2 (extracted, BDI encoder)
     - -751.0
     - 1.4 (sign-off, FF)
     - 0
     - 0
     - 12,528
     - 61% (with banks), 59.7% of the free core (own check)
   * - `lane-route-3 <lane-route-3.rst>`_
     - ``b86bc22`` (own ``rd_valid`` flops) with the 135.216 um die of ``88244cc``, from synthesis, 12 threads
     - GDS (detailed route, fill, finish)
     - -34.4 (extracted, BDI encoder)
     - -914.3
     - 2.8 (sign-off, FF)
     - 0
     - 0
     - 12,492
     - 53% (with banks), 51.6% of the free core (own check)
   * - `lane-route-4 <lane-route-4.rst>`_
     - ``2568447`` (``wr_ready`` and ``cmp_valid`` from flops), repair margins, tree trims, 8 threads
     - GDS (detailed route 0 violations in 2 h 35 min) and a whole sign-off run
     - +21.2 (extracted, sign-off)
     - 0
     - 3.5 (sign-off, FF)
     - 0
     - 0
     - not counted
     - not counted
   * - `lane-route-5 <lane-route-5.rst>`_
     - ``2568447`` on lane-route-4's placement, tree of ``709598b`` (balance to the 90th percentile, tree nets held to 35 ps), 8 and 10 threads
     - GDS (detailed route 0 violations in 2 h 05 min), whole sign-off, threshold-swap ECO and a second whole sign-off
     - -2.9 extracted (sign-off, 1 endpoint); +16.4 after the threshold-swap ECO (sign-off, SIGNOFF PASS)
     - -2.9
     - 2.5 (sign-off, FF); 0.9 after the threshold-swap ECO (sign-off, FF)
     - 0
     - 0
     - not counted
     - 52.4% of the free core (own check)
   * - `lane-route-6 <lane-route-6.rst>`_
     - ``2568447`` on lane-route-4's placement, flow of ``1165958`` (bank buffers halfway to their driver, the swap as a step), 4 and 8 threads
     - GDS by make (detailed route 0 violations in 2 h 14 min), whole sign-off (SIGNOFF PASS)
     - +16.7 extracted (sign-off)
     - 0
     - 0.7 (sign-off, FF)
     - 0
     - 0
     - not counted
     - 52.4% of the free core (own check)
   * - `lane-route-7 <lane-route-7.rst>`_
     - lane-route-6's RTL and placement inputs, flow of ``7c5f2b5`` (tree copies halfway, slow tree nets repaired on the global routes), in a clean clone, 8 threads
     - GDS by make (detailed route 0 violations in 2 h 7 min), whole sign-off (SIGNOFF PASS)
     - +13.1 extracted (sign-off)
     - 0
     - 0.3 (sign-off, FF)
     - 0
     - 0
     - not counted
     - 52.4% of the free core (own check)
   * - `lane-route-8 <lane-route-8.rst>`_
     - lane-route-7 built again by ``make lane-final`` at ``86e9ac1`` from an empty build folder, 8 threads
     - GDS by make (detailed route 0 violations in 4 h 9 min), whole sign-off (SIGNOFF PASS), own checks pass
     - +13.1 extracted (sign-off), as lane-route-7
     - 0
     - 0.3 (sign-off, FF), as lane-route-7
     - 0
     - 0
     - not counted
     - not measured

Top tree and route runs
-----------------------

Each row is one run of the top from synthesis to the stage named, on lane
views of lane-route-2. Timing is at SS with propagated clocks on placement
parasitics after the tree, in the flow's mode, unless the row says otherwise
(top-13a and top-13b stop before the tree).

.. list-table::
   :header-rows: 1

   * - run
     - state
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - tree spread at SS (ps)
     - hold buffers
     - overflow
   * - `top-10 <top-10.rst>`_
     - ``6eb5098`` with the post-tree edits of ``d72f17f``, banks turned
     - tree; global route stopped at DRT-0073
     - -462.5 (lane ``rd_valid`` to the read gate enable)
     - -237,164.5
     - 7.9
     - 215.5
     - 15,041
     - not routed
   * - `top-11 <top-10.rst>`_
     - ``d72f17f`` (gate wake registers, bank row on the M4 pitch)
     - tree; global route stopped at DRT-0073
     - -395.1
     - -219,816.2
     - 9.4
     - 217.9
     - 12,744
     - not routed
   * - `top-12 <top-10.rst>`_
     - ``563163a`` (upright banks), final lane views
     - tree; global route stopped unconverged
     - -482.8
     - -184,723.0
     - 6.8
     - 283.4
     - 14,570
     - 17,933 after 25 extra iterations
   * - `top-13a <top-13.rst>`_
     - ``770de02``, die 541.536 by 270.768 um (81.8 um strip)
     - place, global route without a tree
     - -253.8 placed, ideal clocks
     - -52,462
     - not measured
     - no tree
     - none
     - 330 after 50 extra iterations
   * - `top-13b <top-13.rst>`_
     - ``770de02``, die 577.968 by 288.984 um (100 um strip)
     - place, global route without a tree
     - -185.3 placed, -240.4 on routed estimates, ideal clocks
     - -22,930 placed
     - not measured
     - no tree
     - none
     - 0 after 10 extra iterations
   * - `top-14 <top-13.rst>`_
     - ``30d8510`` (100 um strip, chains by clock branch, balanced tree)
     - tree; global route stopped unconverged
     - -344.6 (lane ``rd_valid`` to tag FIFO gate enables)
     - -80,015
     - 3.2
     - 84.2
     - 4,535
     - 18,072 after 15 extra iterations, in the tag FIFO
   * - `top-15 <top-13.rst>`_
     - ``30d8510`` and gates at the centre of their registers
     - tree; global route stopped unconverged
     - -342.6
     - -79,652
     - 0.5
     - 86.3
     - 4,798
     - 3,324 after 15 extra iterations
   * - `top-16 <top-13.rst>`_
     - and gates of up to 24 registers without a tree
     - tree; global route stopped unconverged
     - -348.6 (during repair)
     - not recorded
     - not recorded
     - not recorded
     - 4,967
     - 1,468 after 20 extra iterations
   * - `top-17 <top-13.rst>`_
     - ``a12ab19`` (gates beside one register, ``-allow_congestion``)
     - global route stopped in its third round of extra iterations
     - -379.7
     - -89,383
     - -10.8
     - 127.5
     - 5,523
     - 2,074 after 5 extra iterations
   * - `top-18 <top-13.rst>`_
     - ``a12ab19`` and the clock nets' spacing rules taken off before global
       routing
     - final, GDS, views and a whole sign-off run
     - -443.8 extracted (sign-off, SS func)
     - -153,200 (1,077 endpoints)
     - -78.8 at SS, -47.1 at FF
     - 159.0 on the final layout
     - 5,523
     - 0; detailed route 0 violations in 38 min
   * - `top-19 <top-19.rst>`_ (first attempt)
     - ``a49bcc7`` (flops for the enables, gates below their delay, new
       grid, tag FIFO entries gathered beside their gates)
     - tree; global route ended with congestion
     - -245.0 after the tree, placement parasitics
     - -59,975
     - -3.0
     - 90.8
     - 4,992
     - 20,765 after 15 extra iterations, over the tag FIFO
   * - `top-19 <top-19.rst>`_
     - ``a15091e`` (as above, entries not gathered)
     - final, GDS, views and a whole sign-off run
     - -425.6 extracted (sign-off, SS func)
     - -144,100 (1,357 endpoints)
     - -62.3 at SS, -49.2 at FF
     - 137.3 after the tree
     - 5,225
     - 0 in 8 min; detailed route 0 violations in 67 min
   * - `top-20 <top-20.rst>`_
     - ``6d5d806`` on lane-route-3 (narrow M9, split gated leaves, repair at global route)
     - final, GDS and a whole sign-off run (detailed route taken on in the next session)
     - -167.9 after the tree (write gate enable); -265.3 after setup repair on global routes; -266.6 routed, extracted (final report)
     - -9,678 after the tree; -100,346 routed
     - 0.9 after the tree; -4.2 after hold repair on global routes (1,137 hold buffers); -75.7 routed
     - 143.6 after the tree, 195.2 routed
     - not counted
     - 51 after 15 extra iterations, beside the tag FIFO; detailed route 0 violations in 93 min
   * - `top-21 <top-21.rst>`_
     - ``fca9a90`` on lane-route-3's final views, no inferred gates at the top, 4 threads
     - tree; global route; stopped in the repair on global routes
     - -147.1 after the tree's repair (lane 3 ``rd_ready``)
     - -14,154 after the tree's repair (403 endpoints)
     - -84.7 before the tree's hold repair (910 endpoints)
     - 103.8 after the tree (64.0 at FF)
     - not counted
     - 0 after 9 extra iterations
   * - `top-22 <top-22.rst>`_
     - ``117f165`` on lane-route-3's final views with the lanes' mean arrival, 4 threads
     - tree; global route; stopped in the repair on global routes
     - -114.7 after the tree's repair (read return output stage)
     - -18,975 after the tree's repair (628 endpoints)
     - 10.0 after the tree's hold repair
     - 87.0 after the tree (67.1 at FF)
     - not counted
     - 14,043 after 15 extra iterations, east of the bank row
   * - `top-23 <top-23.rst>`_
     - ``a14a2f1`` on lane-route-3's final views with the lanes' mean arrival, 4 threads
     - global route with repair
     - -155.0 after the tree's repair; -147.4 after setup repair on global routes (``host_rd_ready``)
     - -16,785 on global routes
     - -38.8 on global routes before hold repair, -3.8 after (368 hold buffers)
     - 74.0 after the tree (44.0 at FF)
     - 368 on global routes
     - 0 after 10 extra iterations
   * - `top-24 <top-24.rst>`_
     - ``45740a7`` (flow ``2d5d1b7``) on lane-route-4's final views, 12 threads
     - final, GDS, views and a whole sign-off run
     - -95.7 after setup repair on global routes; -128.9 extracted (sign-off, SS func)
     - -45,570 extracted (751 endpoints)
     - -35.0 on global routes after hold repair; -11.1 at FF extracted
     - 79.8 after the tree (46.4 at FF); 119.9 routed (own check)
     - 2,362 after the tree, 114 on global routes
     - 0; detailed route 0 violations in 62 min
   * - `top-25 <top-25.rst>`_
     - ``4993354`` with gates inferred on enables of 512 flops or more (13 gates), 4 threads
     - global route with repair, stopped in hold repair
     - -113.5 after setup repair on global routes
     - -45,353 on global routes (1,233 endpoints)
     - -49.4 on global routes, hold repair stopped
     - 79.7 after the tree (72.1 at FF)
     - 2,837 after the tree
     - 29 after 15 extra iterations
   * - `top-26 <top-26.rst>`_
     - ``d8a0b4e`` to placement, tree of ``709598b``, working-copy RTL of the read return, 4 threads
     - tree; global route stopped in setup repair
     - -2,865 (scan_en bound of the old flow constraints); -6.3 on other paths
     - -56,155
     - 10.0 after hold repair
     - 74.1 after the tree (52.4 at FF)
     - 2,516 after the tree
     - 0
   * - `top-27 <top-27.rst>`_
     - ``f165031`` (RTL ``cf687f5``, trunk, 13 gates, scan_en tree), 4 and 6 threads
     - global route; repair stopped in its slew pass
     - +1.6 after the tree; -339.6 on global routes before repair
     - not recorded
     - -32.1 on global routes before repair
     - 63.3 after the tree (48.4 at FF)
     - 3,476 after the tree
     - 47 after 15 extra iterations
   * - `top-28 <top-28.rst>`_
     - RTL ``cf687f5``, flow ``22bb5c2`` (delay cells for hold, 35 ps tree nets, M6 at 10%, swap before the finish), lane-route-5's views, 8 and 12 threads
     - final, GDS and a whole sign-off run
     - -13.0 on global routes after repair; -39.2 extracted (sign-off, SS func, 5 endpoints)
     - -183 extracted (-3,969 before the swap)
     - +10.1 on global routes; -19.4 at FF extracted (14 endpoints, input ports)
     - 83.7 after the tree (64.6 at FF)
     - 2,468 delay cells in the final netlist
     - 0 after 11 extra iterations (33 with M6 at 20%, 16,600 and 6,975 with the tag FIFO fenced); detailed route 0 violations in 61 min
   * - `top-29 <top-29.rst>`_
     - RTL ``cf687f5``, flow ``56d6b97`` (port registers aligned on the global routes, 30 ps input hold margin in repair, slew pass after hold), lane-route-5's views, 8 and 12 threads
     - final, GDS; not signed off
     - -37.9 on global routes after repair; -15.8 extracted after the swap (own session, sign-off constraints)
     - -72.6 extracted (-3,374 before the swap)
     - -99.6 at SS on global routes with the margin; -82.8 at SS and -22.2 at FF extracted, on the host write inputs
     - port registers -33.6 to +21.7 ps of the mean, extracted
     - 14 hold buffers on global routes (repair stopped, RSZ-0064)
     - 0; detailed route 0 violations in 68 min
   * - `top-30 <top-30.rst>`_
     - RTL ``cf687f5``, flow ``b8cfc75`` (chains keep 20 ps of launch slack, buffers kept in setup repair, hold margin off the host write inputs), lane-route-5's views to detailed routing and lane-route-6's after, 6 and 12 threads
     - final, GDS; sign-off of slack, clocks and electrical only
     - +4.5 on global routes after repair; -14.4 extracted after the swap (own session, sign-off constraints)
     - -58.9 extracted (-1,906 before the swap)
     - -21.6 at FF on global routes with the margin; -22.0 at FF and -9.6 at SS extracted
     - port registers -39.7 to +22.6 ps of the mean, extracted
     - 2 hold buffers on global routes (repair stopped at a DRAM input, RSZ-0064)
     - 0; detailed route 0 violations in 64 min
   * - `top-31 <top-31.rst>`_
     - top-30's final database, post-route ECO of ``f59251d`` (repair on extracted parasitics, delay cells at the hold endpoints left, stock detailed route), lane-route-6's views, 12 threads
     - final, GDS and a whole sign-off run
     - +10.6 on the ECO's estimates; +1.3 extracted (own session, sign-off budgets)
     - 0 extracted
     - +3.9 at FF and +5.0 at SS extracted
     - port registers as top-30
     - 9 delay cells and 16 hold buffers in the ECO; 2,615 delay cells in the final netlist
     - 188 nets routed again, 64,484 of the other 64,485 unchanged; 0 violations in 31 min (27.9 GB)
   * - `top-32 <top-32.rst>`_
     - top-30's final database, ``make top-eco`` at ``5d84311`` (lane abstract refreshed before the repair, port reference picked on routed parasitics), lane-route-6's views, 12 threads
     - final, GDS and a whole sign-off run
     - +10.6 on the ECO's estimates; +1.3 after the detailed route and +9.6 after the swap's 54 cells, extracted (sign-off budgets)
     - 0 extracted
     - +3.9 at FF and +5.0 at SS extracted
     - port registers as top-30
     - as top-31
     - 188 nets routed again and 4 more that crossed the new lane obstructions; 0 violations in 31 min (28.4 GB)
   * - `top-33 <top-33.rst>`_
     - top-30's final database, ``make top-eco`` at ``e902a60`` (lane views with input-transition arcs and a 320 ps limit, repeaters on far lane inputs, host inputs repaired 20 ps early, every net routed on its guides), lane-route-6's views, 12 threads; three earlier tries stopped or missed
     - final, GDS and a whole sign-off run
     - -74.0 extracted before the ECO with the new views; -139.1 after the detailed route and -68.9 after the swap's 282 cells (2 endpoints, lane 3 inputs)
     - -106.0 extracted
     - +5.7 at SS and -6.5 at FF against the ECO's 20 ps host margin, extracted
     - as top-30
     - 109 delay cells in the ECO, 507 repeaters and buffers on lane inputs
     - every net routed again on its guides; 0 violations in 66 min (27.6 GB)
   * - `top-34 <top-34.rst>`_
     - top-30's final database, ``make top-eco`` at ``0c601a4`` (``BUFx12f`` repeaters every 60 um instead of ``BUFx4f`` every 80 um), lane-route-6's views, 12 threads; failed
     - final, GDS; sign-off stopped after a minute
     - -184.8 after the detailed route and -153.6 after the swap, extracted (lane 3 ``cmp_ready``, repeater wires routed 68 to 181 um for 51 to 54 um)
     - -260.1 extracted
     - -24.0 at FF extracted
     - as top-30
     - 109 delay cells in the ECO, 673 repeaters and buffers on lane inputs
     - every net routed again on its guides; 0 violations in 69 min (27.5 GB)
   * - `top-35 <top-35.rst>`_
     - top-30's netlist from the floorplan, lane-bound registers fenced above their lanes, tree copies halfway, clock repair on the global routes (trials on top-30's tree first), lane-route-6's views, 4 threads; withdrawn
     - global route, stopped in its hold repair
     - not recorded
     - not recorded
     - -72.2 on the global routes before repair (2,232 endpoints)
     - port registers -75.9 to +88.9 ps of the mean on the global routes before alignment
     - not recorded
     - not routed
   * - `top-36 <top-36.rst>`_
     - ``make top-route-global`` and ``make top-final`` at ``b4d7f71`` in a clone of the project, from synthesis, on lane-route-7's views, 8 threads to the global route and 10 after; a fence trial beside it stopped at the global route
     - final (ECO variant), GDS and a whole sign-off run
     - +12.7 on global routes (flow constraints), +17.9 in our session with the sign-off constraints; -1.5 extracted after the base swap; -1.8 after the ECO (1 endpoint, out of ``u_lane3/rd_valid``)
     - -1.8 extracted
     - +16.4 at SS, +1.2 at FF extracted (sign-off)
     - port registers -41.9 to +30.7 ps of the mean on the global routes; 48.8 ps at ``bank_room[0]`` extracted (sign-off)
     - 33 delay cells in the ECO, 2,821 in the final netlist
     - 0; detailed routes 0 violations in 69 and 67 min (27.3 and 26.9 GB)
   * - `top-37 <top-37.rst>`_
     - ``make top-route-global`` (8 threads) and ``make top-final`` (14 threads) at ``954f832`` in the project checkout, RTL ``86e9ac1`` (response valids gated by ``aresetn``), lane-route-8's views, 60 ps SRAM setup margin in the flow's constraints, ECO setup aim 20 ps
     - final (ECO variant), GDS, a whole sign-off run, own checks, flat timing and whole-chip runs
     - -4.9 on global routes (flow constraints and our session with the sign-off constraints, 1 endpoint, ``u_lane3/cmp_ready``); -37.6 extracted after the base swap; -5.2 on the ECO's estimates before its route; -30.8 extracted after the ECO's route and swap (flow constraints)
     - -30.8 extracted after the ECO (1 endpoint)
     - -89.6 at SS and -30.1 at FF on global routes at ``line_addr[13]``; -83.9 at SS and -25.5 at FF extracted on the base layout (4 endpoints at FF); +19.0 at SS and +1.0 at FF after the ECO (sign-off)
     - port registers -26.7 to +38.5 ps of the mean on the global routes; 42.8 ps extracted (sign-off)
     - 98 delay cells in the ECO; 4 endpoints left under its margin
     - 0; detailed routes 0 violations in 93 and 93 min (27.9 GB)
   * - `top-37, second ECO <top-37.rst>`_
     - top-37's base layout, ``make top-eco ECO_VARIANT=eco_skew FLOW_THREADS=14`` with the ECO's early clock for ``u_cmp_merge.lane_cmp_ready[3]`` (two tree levels up)
     - final (ECO variant), GDS, a sign-off run of the checks that the ECO touches
     - +9.0 on the ECO's estimates before its repair and +11.5 after; +1.4 extracted after its route, +12.0 after the swap (flow constraints); +12.0 in func and +16.7 in mbist at SS (sign-off)
     - 0 extracted
     - +20.5 at SS and +0.3 at FF (sign-off)
     - port registers 43.1 ps extracted (sign-off)
     - 100 delay cells in the ECO, one of them at ``ready_reg``
     - 0; detailed route 0 violations in 90 min (28.0 GB)

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - level, database
     - verdict
     - failed checks
   * - nairn_lane (first)
     - lane-route-2
     - FAIL, 24 passed
     - gatesim (bench judged outputs before reset acted), rtl (inferred gates' test enable), slack, electrical, record
   * - nairn_lane (second, ``--record``)
     - lane-route-2
     - FAIL, 26 passed
     - slack (setup -40.2 ps at SS in func and mbist, ``rd_valid`` output -19.4 ps), electrical (92 pins over the 320 ps slew limit at SS, 9 at TT, 6 at FF)
   * - nairn_lce (whole, ``--record``)
     - top-18, lane views of lane-route-2
     - FAIL, 22 passed (DRC, LVS, equiv, gatesim, bench, mutants, coverage, routing, power among them)
     - structure (2 constant AXI response bits and 33 unread inputs not listed), crossings (547 aclk to clk crossings in shift not listed), ir (3.70% VDD, 3.92% VSS), slack (setup -443.8 ps, hold -78.8 ps at SS), clocks (port skew 78.2 ps, clock slew 144.7 ps at TT), electrical (743 slew pins at SS), levels (the lane run says FAIL)
   * - nairn_lce (whole, ``--record``)
     - top-19, lane views of lane-route-2
     - FAIL, 23 passed (LVS, equiv, gatesim, bench, mutants, coverage, routing, structure, crossings among them)
     - drc (56 M9 width markers on the new 8 um straps), ir (only the stale open row: 1.34% VDD, 1.58% VSS pass), slack (setup -425.6 ps, hold -62.3 ps at SS), clocks (port skew 87.8 ps, clock slew 176.4 ps at TT), electrical (888 slew pins at SS), levels (the lane run says FAIL)
   * - nairn_lce (whole, ``--record``)
     - top-20, lane views of lane-route-3
     - FAIL, 22 passed (LVS, routing, equiv, gatesim, bench, mutants, coverage, crossings, power among them)
     - macros (lane abstract rewritten after the layout was made), ir (feed points on no strap; 1.29% VDD and 1.57% VSS pass in a run of the IR check alone with the points regenerated), drc (only the stale open row), slack (setup -378.1 ps at a lane SI arc, -272.2 ps on host write data, hold -55.5 ps at SS and -53.3 ps at FF), clocks (port skew 93.0 ps, clock slew 119.3 ps at TT), electrical (518 slew pins at SS), levels (the lane run says FAIL)
   * - nairn_lane (whole, ``--record``)
     - lane-route-4
     - FAIL, 25 passed (LVS, DRC, IR, equiv, gatesim, bench, mutants, coverage, crossings among them)
     - clocks (port-register skew 49.3 ps on 73 of 1,364), slack and electrical (only their stale open rows; setup +21.2 ps, hold +3.5 ps, no slew miss)
   * - nairn_lce (whole, ``--record``)
     - top-24, lane views of lane-route-4
     - FAIL, 21 passed (LVS, DRC, routing, IR, equiv, rtl, gatesim, bench, mutants, coverage, power among them)
     - size (53,496 synthesized cells against 48,000), crossings (84 from ``scan_in`` unlisted, listed since), macros and ir (only their stale open rows), slack (setup -128.9 ps at SS, hold -11.1 ps at FF, shift hold -58.6 ps from ``scan_en``), clocks (port skew 49.4 ps on 13 registers, clock slew 122.5 ps at TT on 5 pins), electrical (49 slew pins at SS), levels (the lane run says FAIL)
   * - nairn_lane (whole, ``--record``)
     - lane-route-5
     - FAIL, 26 passed (clocks on its own terms, LVS, DRC, IR, electrical, equiv, gatesim among them)
     - slack (setup -2.9 ps at SS at one endpoint), clocks (only its stale open row: port-register skew 40.0 ps passes)
   * - nairn_lane (whole, ``--record``)
     - lane-route-5 after the rerouting ECO (``make lane-eco``)
     - FAIL, 26 passed (slack among them)
     - routing (98 corner-spacing and end-of-line violations on M2 to M4 beside rerouted nets), drc (37 corner-spacing markers on M2 and M3)
   * - nairn_lane (whole, ``--record``)
     - lane-route-5 after the threshold-swap ECO (by hand)
     - PASS, 28 passed
     - none (setup +16.4 ps at SS, hold +0.9 ps at FF, port-register skew 41.4 ps)
   * - nairn_lce (whole, ``--record``)
     - top-28, lane views of lane-route-5 written with the port arcs of ``37d2754``
     - FAIL, 24 passed (size, levels, DRC, LVS, routing, IR, equiv, rtl, gatesim, bench, mutants, coverage, crossings, power among them, size and levels failing only on their stale open rows)
     - slack (setup -39.2 ps at SS, output setup -22.3 ps, hold -19.4 ps at FF from input ports), clocks (port skew 81.3 ps on 16 registers; clock-pin slew passes), electrical (7 slew pins at SS)
   * - nairn_lane (whole, ``--record``, outside the project checkout, so lock N/A)
     - lane-route-6 (the committed lane flow, ``1165958``, no hand ECO)
     - PASS, 27 passed
     - none (setup +16.7 ps at SS, hold +0.7 ps at FF, port-register skew 40.5 ps, clock-pin slew 42.8 ps at TT)
   * - nairn_lce (slack, clocks and electrical only)
     - top-30, lane views of lane-route-6
     - FAIL (clocks and electrical only on their open rows)
     - slack (setup -14.4 ps at SS, output setup -4.8 ps, hold -21.9 ps at FF at DRAM inputs and -12.2 ps at SS on host write inputs); clocks pass (port skew 39.7 ps, clock-pin slew 55.5 ps at TT); electrical passes
   * - nairn_lce (whole, ``--record``, stopped before DRC and mutants ended)
     - top-31, lane views of lane-route-6
     - FAIL on macros; 23 passed (slack, clocks, electrical, LVS, IR, routing, equiv, rtl, gatesim, bench among them)
     - macros (the layout's lane master was lane-route-5's abstract, whose obstructions differ from lane-route-6's LEF on all 12 layers)
   * - nairn_lce (whole, ``--record``, stopped before DRC ended)
     - top-31 with lane-route-6's master swapped in by hand and the finish run again
     - FAIL on routing; 24 passed (macros, slack, clocks, electrical, LVS, IR, mutants among them)
     - routing (6 spacing and end-of-line markers where top nets pass the north-west corners of lanes 2 and 3, inside the new obstruction)
   * - nairn_lce (whole, ``--record``)
     - top-32, lane views of lane-route-6
     - PASS, 29 passed
     - none (setup +9.2 ps at SS, hold +3.9 ps at SS and +3.4 ps at FF, port-register skew 39.2 ps, clock-pin slew 55.5 ps at TT, DRC and routing clean)
   * - nairn_lce (whole, ``--record``, 10 jobs)
     - top-33, lane views of lane-route-6 with input-transition arcs
     - FAIL on slack and electrical; 27 passed (clocks, routing, DRC, LVS, IR, levels, mutants among them)
     - slack (setup -68.9 ps at SS on 2 endpoints, inputs of lane 3); electrical (8 pins over 320 ps at SS on those nets); hold +11.9 ps at SS and +3.9 ps at FF, port-register skew 43.7 ps, clock-pin slew 54.9 ps at TT
   * - nairn_lane (whole, ``--record`` in a clone beside the project, 10 jobs)
     - lane-route-7
     - PASS, 28 passed
     - none (setup +13.1 ps at SS, hold +0.3 ps at FF, port-register skew 39.9 ps, clock-pin slew 41.6 ps)
   * - nairn_lce (whole, ``--record`` in a clone beside the project, 10 jobs)
     - top-36, lane views of lane-route-7
     - FAIL, 26 passed (routing, DRC, LVS, IR, equiv, gatesim, bench, mutants among them)
     - slack (setup -1.8 ps at SS in func and mbist on 1 endpoint, open), clocks (port-register skew 48.8 ps on 1 of 2,242), electrical (only its stale open row); hold +16.4 ps at SS and +1.2 ps at FF, clock-pin slew 55.4 ps
   * - nairn_lane (whole, 6 jobs)
     - lane-route-8
     - PASS, 29 passed
     - none (setup +13.1 ps at SS, hold +0.3 ps at FF)
   * - nairn_lce (whole, ``--record``, 10 jobs)
     - top-37 after its first ECO, lane views of lane-route-8
     - FAIL, 26 passed (clocks on its own terms, electrical, routing, DRC, LVS, IR, equiv, gatesim, bench, mutants among them)
     - slack (setup -30.8 ps at SS in func and mbist into ``u_lane3/cmp_ready``, open), rtl (497 registers' next states differ from the RTL, new for the top), clocks (only top-36's stale open row: port-register skew 42.8 ps passes); hold +1.0 ps at FF, clock-pin slew 42.2 ps
   * - nairn_lce (15 checks that the ECO touches, scratch configuration, 12 jobs)
     - top-37 after its second ECO
     - FAIL, 14 passed (clocks, routing, LVS, IR, equiv, electrical among them)
     - slack, only on its stale open row (setup +12.0 ps at SS, hold +0.3 ps at FF); port-register skew 43.1 ps
