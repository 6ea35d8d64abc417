top-30: port-register chains with launch slack, buffers kept, a narrower hold margin
=====================================================================================

This run took top-28's placement (RTL ``cf687f5``) through a new tree, global
route, detailed route, the threshold swap and the finish, in a clean
worktree of ``b8cfc75`` with its own work folder, on 6 threads to the global
route and 12 from the detailed route on. The tree, global route and detailed
route ran on lane-route-5's views. The lane views were then written again
from lane-route-6 in the main build folder, so the swap, the finish and the
timing below read lane-route-6's views.

.. image:: top-30.png
   :width: 300

What changed since top-29
-------------------------

* The 30 ps hold margin that repair sees is kept on the DRAM inputs,
  ``host_cmp_ready``, ``host_rd_ready``, the AXI inputs and ``scan_in``, and
  taken off the host write inputs, where it stopped hold repair in top-29.
* Setup repair on the global routes no longer removes buffers
  (``SKIP_BUFFER_REMOVAL``). In top-29 it removed 1,007, and lane 3's
  ``cmp_ready`` was left as one wire with 749 ps of slew at the lane pin.
* A port register is moved below a chain only while the paths that it
  launches keep 20 ps of setup slack after the chain's delay.

Tree and global route
---------------------

.. code-block:: text

   after the tree:  [WARNING RSZ-0064] ... final -40.466 ps at u_lane0/dram_wr_ready (with the margin)
   Total          9398965       2109453           22.44%             0 /  0 /  0
   [INFO FLW-0976] 2242 port registers from -74.8 to +14.5 ps of the mean of 719.5 ps
   [INFO FLW-0977] 2 early port registers held back by their launch slack
   [INFO FLW-0976] 2242 port registers from -35.9 to +21.2 ps of the mean of 721.5 ps
   setup repair: final +4.479 ps, 13 buffers inserted, 1,282 cells resized (1,172 to another threshold)
   hold repair:  final -21.601 ps at u_lane0/dram_wr_ready (with the margin), 2 hold buffers, RSZ-0064
   worst slack max 4.48
   worst slack min -21.60

Hold repair after the tree now stopped at the DRAM input of lane 0, as in
top-28 without the margin (-10.5 ps there). That pin's path is a wire from
the die pin to the lane pin, with +4.5 ps of setup slack on the global
routes, so no delay cell fits.

Detailed route, swap and finish
-------------------------------

Detailed routing ended with no violation after 1 h 04 min on 12 threads, at
27.3 GB (37,976, 8,179, 6,316, 411, 20, 1, 1, 0 violations by round). The
first fill step then stopped, because it read the lane's fast view while
that view was being written again. It ran again by itself, without a new
detailed route.

.. code-block:: text

   [INFO FLW-0990] before, slow: setup WNS -44.4 TNS -1906.2 ps, hold WNS 13.5 TNS 0.0 ps
   [INFO FLW-0990] before, fast: setup WNS 173.9 TNS 0.0 ps, hold WNS -35.5 TNS -187.7 ps
   [INFO FLW-0971] 0 pins over the slew limit, 0 drivers one threshold faster, 0 swaps undone for hold, 0 pins left over
   [INFO FLW-0990] after, slow: setup WNS -14.4 TNS -58.9 ps, hold WNS 13.5 TNS 0.0 ps
   [INFO FLW-0995] 718 cells swapped to another threshold (672 R to L, 45 L to SL, 1 R to SL), 0 swaps undone for hold, 0 for setup

Final layout
------------

Read with the sign-off constraints of func mode on the flow's parasitics, in
a session of ours:

.. list-table::
   :header-rows: 1

   * - figure
     - top-28 (sign-off)
     - top-29 (own session)
     - top-30 (own session)
   * - port registers against the mean at SS
     - -81.3 ps on 16 registers over 47.2
     - -33.6 to +21.7 ps
     - -39.7 to +22.6 ps
   * - setup at SS
     - -39.2 ps
     - -15.8 ps
     - -14.4 ps (``empty_copy`` of the read return), -6.8 ps at ``host_rd_data[395]``
   * - hold at FF
     - -19.4 ps
     - -22.2 ps
     - -22.0 ps at ``u_lane0/dram_rd_last``, -13.4 ps at ``cfg_lane_en[2]``, -9.2 ps at ``u_lane0/dram_wr_ready``
   * - hold at SS
     - -0.2 ps
     - -82.8 ps
     - -9.6 ps at ``u_host_write.line_data[309]``
   * - pins over 320 ps of slew at SS
     - 7
     - 5
     - 0

Static IR drop in the flow's finish report is 0.82% and 1.25% on the two
rails.

Sign-off of slack, clocks and electrical
----------------------------------------

``signoff run signoff/nairn_lce.toml --only slack,clocks,electrical`` ran in
a separate worktree on this run's files, with lane-route-6's views and its
sign-off. Clocks and electrical fail only on their open rows, which are
removed:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
   OPEN  slack        41 of 54 items passed
   FAIL  clocks       24 of 25 items passed
   fail setup/func/SS: -0.014413 ns, u_lane3/rd_valid to u_read_return.g_slice[2].empty_copy$_DFF_P_/D; 5 of 31128 endpoints miss
   fail output_setup/func/SS: -0.004784 ns, u_read_return.g_slice[6].read_select[1]$_SDFFE_PP0P_/QN to host_rd_data[395]; 4 of 1827 endpoints miss
   fail hold/func/SS: -0.012173 ns, host_wr_data[309] to u_host_write.line_data[309]$_DFFE_PP_/D; 17 of 31232 endpoints miss
   fail hold/func/FF: -0.021917 ns, dram0_rd_last to u_lane0/dram_rd_last; 5 of 31232 endpoints miss
   port_skew/func/SS/clk: 0.039662 ns (at most 0.04715), u_host_write.line_lane[3]$_SDFFE_PP0P_/CLK at 0.6908, mean 0.7304; 0 of 2242 port registers over
   slew/func/TT: 55.473 ps (at most 60); 0 of 14012 pins over

Not run on this layout: the other sign-off checks, flat timing, the own
checks, and the scan, MBIST and capture simulations.
