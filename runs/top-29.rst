top-29: port registers aligned on the global routes
====================================================

This run took top-28's placement (RTL ``cf687f5``, lane views of lane-route-5)
through a new tree, global route, detailed route and the finish, in a clean
worktree of ``56d6b97`` with its own work folder, on 8 threads to the global
route and 12 in the detailed route. It was not signed off, because its hold
repair had already failed on the host write inputs before detailed routing
(see below). The figures here come from the flow's own reports and from a
session of ours with the sign-off constraints of func mode on the flow's
extracted parasitics.

.. image:: top-29.png
   :width: 300

Why
---

Top-28 failed its clocks check on 16 host tag registers, 51 to 81 ps before
the register mean at SS once routed. Register arrivals read on top-28's
databases show why the tree could not be balanced to that window: the
extracted arrivals were 10 to 95 ps later than the placement estimate that
the tree is balanced on (51 ps at the median), but only -9 to +8 ps (5th to
95th percentile) from the estimate on the global routes.

.. code-block:: text

   routed less placement estimate, SS   [-10.8, 8.7, 18.9, 33.3, 51.3, 60.7, 86.4, 93.3, 95.1] ps
   routed less global-route estimate    [-30.0, -7.5, 1.0, 7.8, 10.1, 12.8, 18.5, 23.3, 24.7] ps
                                        (0, 1, 5, 25, 50, 75, 95, 99, 100th percentile)

What changed
------------

* The global route step measures the 2,242 registers on host and DRAM port
  paths on the routes, and moves every group more than 20 ps before the
  mean onto a chain of buffers of its own, in two rounds.
* Repair sees every data input 30 ps early for hold (the flow's constraints
  only), against the 14 input-port hold misses of top-28.
* A slew pass follows hold repair on the global routes.

A first attempt stopped at the slew pass after the chains, on
``[ERROR EST-0104] inconsistent parasitics state``. The parasitics are now
estimated from placement and then from the routes again before it.

Global route
------------

.. code-block:: text

   [INFO FLW-0976] 2242 port registers from -76.1 to +24.0 ps of the mean of 727.2 ps
   [INFO FLW-0976] 2242 port registers from -26.2 to +21.0 ps of the mean of 730.2 ps
   [INFO FLW-0976] 2242 port registers from -24.7 to +21.7 ps of the mean of 731.0 ps
   [INFO RSZ-0059] Removed 1007 buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   worst slack max -37.87
   worst slack min -99.63

The tree was the same as top-28's, and the global route again had no
overflow. 170 chain buffers went in. The hold repair after the tree had
already stopped at -85.9 ps on ``u_host_write.line_addr[14]``, with the
30 ps margin, and the repair on the global routes stopped as well. Setup
repair removed 1,007 buffers (5 on top-28). After it, lane 3's ``cmp_ready``
was one wire from a ``BUFx24`` to the lane pin, with 749 ps of slew there
and -37.9 ps of setup. The lane views give their pins no slew limit, so the
slew pass does not see such a wire.

Detailed route and swap
-----------------------

Detailed routing ended with no violation after 1 h 08 min on 12 threads, at
27.4 GB (37,770, 8,332, 6,332, 382, 11, 6, 6, 0 violations by round). The
threshold swap took 942 cells one threshold faster:

.. code-block:: text

   [INFO FLW-0990] before, slow: setup WNS -38.9 TNS -3374.1 ps, hold WNS -94.0 TNS -2498.0 ps
   [INFO FLW-0990] after, slow: setup WNS -15.8 TNS -72.6 ps, hold WNS -94.0 TNS -2498.0 ps

Final layout
------------

Read with the sign-off constraints of func mode on the flow's parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - top-28 (sign-off)
     - top-29 (own session)
   * - port registers against the mean at SS
     - -81.3 ps on 16 registers over 47.2
     - -33.6 to +21.7 ps, none over
   * - setup at SS
     - -39.2 ps (lane 3 ``rd_valid``)
     - -15.8 ps (lane 3 ``cmp_ready``), -11.3 ps (the read return's ``empty_copy``)
   * - hold at FF
     - -19.4 ps (input ports)
     - -22.2 ps (``host_wr_addr`` into ``line_addr``)
   * - hold at SS
     - -0.2 ps
     - -82.8 ps (``host_wr_addr`` into ``line_addr``)
   * - pins over 320 ps of slew at SS
     - 7 (425.0 ps)
     - 5 (338.9 ps)

The port-register alignment holds once routed. Hold on the host write
inputs is lost, because the margin made the repair stop there, and setup
moved to the ``cmp_ready`` wire. Run top-30 keeps the alignment and takes
out both causes.

Not checked: the whole sign-off, DRC, LVS and the own checks other than
those above.
