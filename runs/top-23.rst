top-23: one-hot merge enables back, lanes' readies from flops
============================================================

This run took the top from synthesis (RTL of ``a14a2f1``, configuration of
``1d03b5f``) through placement, the tree and global routing with repair, on
4 threads, against the final views of run lane-route-3 with the lane's mean
register arrival (431.6 ps). It stopped after global routing by design: its
purpose was to judge the changes since top-20 at global route. The lane
views still carry lane-route-3's ``wr_ready`` and ``cmp_valid``, which leave
through the port block's fanout.

.. image:: top-23.png
   :width: 300

What changed since top-20
-------------------------

* No inferred clock gates at the top; root gates left beside their enable
  flops (run top-21).
* Write gate enable from a register, completion merge on the free clock,
  lanes' ``rd_ready`` from a flop equal to the lanes' wake term (design
  review C8).
* Merge buffer count and empty flags formed from flops, with the one-hot
  entry enables of top-21 (run top-22 showed the decoded ones spreading the
  tag FIFO).
* Balance against the lanes' mean register arrival, with a target never
  earlier than the latest lane.

Results
-------

.. code-block:: text

   [INFO FLW-0953] 13315 sinks from 676.0 to 818.9 ps, target 795.3 ps

   clock arrival at 13295 register clock pins
   corner        min     mean      max   spread
   slow        743.5    795.7    817.5     74.0
   fast        446.9    472.6    490.9     44.0

   Total          9235603       2411496           26.11%             0 /  0 /  0

   repair_design on global routes: 147 slew violations, 203 buffers in 133 nets
   setup repair: final -134.676 ps, 573 endpoints
   [INFO RSZ-0032] Inserted 368 hold buffers.
   worst slack max -147.40
   worst slack min -3.79

.. list-table::
   :header-rows: 1

   * - figure
     - top-20
     - top-23
   * - placement HPWL after legalization
     - not kept
     - 1,246,494 um
   * - register arrival spread after the tree, SS and FF
     - 143.6 and 106.8 ps
     - 74.0 and 44.0 ps
   * - global route overflow
     - 51
     - 0 (3 left after 10 extra iterations)
   * - setup on global routes before repair
     - -306.0 ps
     - -306.7 ps
   * - setup on global routes after repair
     - -265.4 ps (205 endpoints)
     - -147.4 ps, TNS -16.8 ns
   * - hold before hold repair, endpoints
     - -85.7 ps, 868
     - -38.8 ps, 383
   * - hold buffers from the repair on global routes
     - 1,137
     - 368

Worst endpoints on the saved database, grouped by start (global-route
parasitics):

.. code-block:: text

   -147.5     8 host_rd_ready -> u_read_return.g_slice[*].skid_has_copy
    -96.9     1 u_lane3/wr_ready -> u_host_write.ready_reg
    -92.0    11 host_wr_data[*] -> u_host_write.line_data[*]
    -91.5     9 u_lane3/rd_valid -> u_read_return.g_slice[*].skid_load_copy[0]
    -68.1     1 u_merge_buffer.bank_room -> u_merge_buffer.u_bank6.u_macro/ren_in
    -49.2     1 lane_awake -> u_lane3/rd_ready
    -48.7     1 u_lane3/cmp_valid -> u_cmp_merge.lane_cmp_ready[*]
    -44.9   279 host_wr_valid -> u_host_write.line_data[*]
    -38.7    24 u_control.u_axi_slave.req_toggle -> u_control.u_mbist.fail[*]

Diagnosis
---------

* The write gate enable and the lanes' ``cmp_ready`` no longer miss, and
  the hold chains on the host inputs are gone with the gated branches.
* ``host_rd_ready`` reaches the output stage's copies of its own state and
  its 512 data enables within the 470 ps host budget, 147 ps short. The
  output stage needs its data enables off ``host_rd_ready``; not changed
  yet.
* ``host_wr_valid`` was on the enables of the 568 input-register flops. The
  register now loads whenever it is free after the edge (``5c1600f``).
* ``u_lane3/wr_ready`` and ``cmp_valid`` leave late in the lane-route-3
  views; the lane drives them from flops from ``2568447`` on, in the lane
  run that is under way.
* A lane's ``rd_valid`` still steers the read return's state across the
  strip in its cycle, and ``lane_awake`` reaches lane 3's ``rd_ready`` late
  from the centre.
* The read gate's enable is still combinational (-104.5 ps at its ENA after
  the tree, from ``bank_empty``).

Not run or not checked: detailed routing, GDS, sign-off, own checks.
