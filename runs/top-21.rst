top-21: no inferred clock gates at the top
==========================================

This run took the top from synthesis (RTL of ``fca9a90``, with the
configuration of ``1d03b5f`` before its balance changes) through placement,
the tree and global routing, on 4 threads, against the final views of run
lane-route-3. It was stopped in the repair on the global routes once the
tree and the congestion had been read, because the tree figures called for
the balance changes of run top-22. It has no detailed route, picture or
sign-off.

What changed since top-20
-------------------------

* Synthesis infers no clock gates at the top (``NAIRN_CLOCK_GATES = 0``).
  The top's 180 or so enable gates made as many small gated branches, which
  the tree spread over 143.6 ps at SS, and the hold repair of run top-20
  chained up to 11 buffers on single host inputs. Enables are now muxes;
  synthesis area rose from 7,979 to 10,600 um2.
* The root gates stay where placement put them (``NAIRN_GATES_TO_SINKS =
  0``), beside the write enable register.
* RTL: the write gate enable is a register and the completion merge runs
  on the free clock (design review C8).
* The lane views are those of the final lane-route-3 database (top-20 used
  its global-route database, whose mean of the clock tree path arcs read
  337.1 ps against 422.1 ps on the final one).

Results
-------

.. code-block:: text

   [INFO FLW-0953] 13314 sinks from 666.6 to 862.3 ps, target 806.3 ps
   [INFO FLW-0954] 85 chains added, sinks now 756.8, 791.3, 802.9, 822.0 and 861.0 ps at 0, 5, 50, 95 and 100%

   clock arrival at 13294 register clock pins
   corner        min     mean      max   spread
   slow        757.6    805.2    861.4    103.8
   fast        454.1    477.8    518.1     64.0

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             1745374        589987           33.80%             0 /  0 /  0
   M6             1261929        389608           30.87%             0 /  0 /  0
   Total          9235821       2390274           25.88%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - top-20
     - top-21
   * - register arrival spread after the tree, SS
     - 143.6 ps
     - 103.8 ps
   * - the same at FF
     - 106.8 ps
     - 64.0 ps
   * - setup after the tree's repair, placement estimates
     - -167.9 ps
     - -147.1 ps (403 endpoints)
   * - hold endpoints before the tree's hold repair
     - not kept
     - 910, worst -84.7 ps
   * - global route overflow
     - 51
     - 0
   * - setup on the global routes before repair
     - -306.0 ps
     - -298.9 ps

Diagnosis
---------

Worst endpoints after the tree, grouped (placement estimates):

.. code-block:: text

   -156.8     1 lane_wake_q[*] -> u_lane3/rd_ready
   -110.0     1 u_lane3/rd_valid -> u_merge_buffer.bank_room
   -102.5   127 u_lane3/rd_valid -> u_merge_buffer.write_select[*]
    -66.7     1 u_lane3/cmp_valid -> u_cmp_merge.lane_cmp_ready[*]
    -64.2     1 u_lane3/wr_ready -> u_host_write.ready_reg
    -38.9     6 host_rd_ready -> u_read_return.g_slice[*].out_part[9]

* The lanes' ``rd_ready`` took the whole read enable across the strip.
  They now wait for a flop equal to the lanes' wake term (``e95974e``).
* The four lanes were the latest sinks, 44 to 56 ps after the balance
  target, because the target was the 99.5th percentile of 13,314 sinks, of
  which the lanes are four. Lane 3's clock pin was at 426.8 ps, and its
  ``rd_valid`` left 685.7 ps later. The target is now never earlier than
  the latest lane, and each lane counts with its mean register arrival
  (``1d03b5f``).
* ``wr_ready`` and ``cmp_valid`` still came from the lane-route-3 views, in
  which they leave through the port block's fanout. The lane drives them
  from flops of their own from ``2568447`` on.
* ``host_rd_ready`` reaches the output stage and the merge buffer's room
  flag through a wide fanout within the host budget, 39 to 68 ps short.
  Not changed yet.

Not run or not checked: detailed routing, GDS, sign-off, own checks.
