lane-route-6: the committed lane flow, signed off without a hand ECO
====================================================================

This run takes lane-route-5's placement (RTL ``2568447``) through the tree,
global and detailed routing, the threshold-swap step and the finish, all by
``make`` in a clean worktree of ``1165958`` with its own work folder, on 4
threads for the tree, 8 in the detailed route. Lane-route-5 was signed off
only after a threshold swap by hand. The flow that make runs differs from it
in two ways, and this run checks that the flow gives a lane that passes by
itself.

What changed since lane-route-5
-------------------------------

* Each bank buffer stands halfway between its parent net's driver and its
  bank (``175d9ba``), where lane-route-5 read 67 to 77 ps of clock slew at
  SS at the buffer inputs beside the banks.
* The threshold swap is a step between detailed routing and the finish. It
  keeps clock cells as they are.

The first detailed route of this run was stopped at 60% of its first pass
by a memory cap of our own while the top's sign-off ran beside it. The
second ran alone with the top's global route.

Figures
-------

.. code-block:: text

   [INFO FLW-0953] 12391 sinks from 379.4 to 481.7 ps, target 439.0 ps
   [INFO FLW-0954] 102 chains added, sinks now 416.3, 426.4, 437.9, 455.5 and 481.7 ps at 0, 5, 50, 95 and 100%
   [INFO RSZ-0032] Inserted 7737 hold buffers.
   Total          2888653       1170033           40.50%             0 /  0 /  0
   detailed route, violations after each pass: 28514 ... 69 ... 5 0
   Elapsed time: 2:14:23[h:]min:sec. ... Peak memory: 28976856KB.
   [INFO FLW-0990] before, slow: setup WNS 16.7 TNS 0.0 ps, hold WNS 19.1 TNS 0.0 ps
   [INFO FLW-0990] before, fast: setup WNS 154.8 TNS 0.0 ps, hold WNS 3.4 TNS 0.0 ps
   [INFO FLW-0997] no cell swapped: the routed database goes to the finish as it is

The whole sign-off (``signoff run signoff/nairn_lane.toml --record``) ran in
a separate worktree next to the run's files. Outside the project's own
checkout the lock could not be compared, so that check reads N/A:

.. code-block:: text

   SIGNOFF PASS nairn_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-5 with the hand swap (sign-off)
     - lane-route-6 (sign-off)
   * - setup at SS
     - +16.4 ps
     - +16.7 ps
   * - hold at FF
     - +0.9 ps
     - +0.7 ps
   * - port-register skew at SS
     - 41.4 ps
     - 40.5 ps
   * - clock-pin slew at TT
     - 43.7 ps
     - 42.8 ps
   * - mean insertion at SS
     - 431 ps
     - 431.9 ps
   * - clock-tree pins over 60 ps at TT (own check)
     - 4 (68.7 ps, bank and split buffers)
     - 1 (64.2 ps at ``clkbuf_split10/A``)
   * - SRAM-path slack at SS, worst (own check)
     - passes (see its record)
     - 255.2 ps out of bank 3, 431.2 ps in
   * - SLVT share, utilization (own checks)
     - see its record
     - 7.9%, 52.4%

Static IR drop in the flow's finish report is 0.59%. The own clock-path
check still fails on one split buffer input. ``make lane-eco-vt-bad`` ran on
this run's files and stopped on both bad inputs with their current message
ids, as it must.

This run's database, views and sign-off output are now those of the main
build folder (lane-route-5 is archived). Not checked here: flat timing
and the top on this run's views.
