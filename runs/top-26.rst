top-26: a common trunk for the top's registers, with inferred gates
====================================================================

This run judged a new top clock structure at the tree stage, with the 13
inferred clock gates of run top-25. It took the flow of ``d8a0b4e`` from
synthesis to placement and the tree scripts of ``709598b`` (run once more
with a marker at each section, after a first tree step stopped with an
assertion inside OpenROAD on entering flow/post_cts.tcl), on 4 threads,
against lane-route-4's views. The RTL it read was the working copy of that
hour, which already held an unfinished version of the host read output
stage that landed later as ``cf687f5``, so this run's paths through that
stage stand for neither commit. Its tree figures do not depend on it.

Why
---

In top-24 about 80 ps of each host-port path was the 5% derate on some
770 ps of clock insertion that the port reference and the capturing
register did not share. The tree builder put the lanes' clock pins and the
two root gates on one macro tree, so the branch balance could place its
delay chains only below the split between them, one chain per branch.

What changed
------------

* The lanes' clock pins come off the clock net before the tree is built.
  After it, the port drives two buffers: a trunk buffer, which takes every
  tree that the tree builder made, and a lane branch, which reaches each
  lane's pin through a buffer of its own. The branch balance then puts the
  delay that all of the top's registers need in front of the trunk buffer.
* Clock gates are inferred on enables of 512 flops or more (13 gates).

Results
-------

.. code-block:: text

   [INFO FLW-0951] nairn_lane: 416.0 ps of insertion delay from nairn_lane_slow.lib
   [INFO FLW-0953] 13386 sinks from 364.4 to 683.2 ps, target 683.2 ps
   [INFO FLW-0954] 218 chains added, sinks now 641.1, 661.8, 688.8, 706.0 and 719.9 ps at 0, 5, 50, 95 and 100%
     ^ clk (in)                       10.3
     ^ clkbuf_balance2_0/Y .. 2_3/Y  151.4   four chain stages ahead of the trunk
     ^ clkbuf_trunk/Y                178.9
     ^ clkbuf_0_clk/Y                261.9   root of the tree builder's trees
     ^ clkbuf_1_0__f_clk/Y           326.9
     ^ u_write_gate.u_cell/GCLK      365.9

.. list-table::
   :header-rows: 1

   * - figure, after the tree and its repair, placement estimates
     - top-24
     - top-26
   * - register arrival at SS (spread)
     - 706.7 to 786.6 ps (79.8)
     - 643.5 to 717.6 ps (74.1)
   * - mean register arrival at SS
     - about 750 ps
     - 688.3 ps
   * - register arrival at FF (spread)
     - 46.4 ps
     - 52.4 ps
   * - clock path shared by every top register
     - about 50 ps
     - 179 ps to the trunk, 262 ps to the trees' root
   * - hold buffers after the tree
     - 2,362
     - 2,516
   * - synthesized cells, buffers and ties aside (SLVT)
     - 53,508 (31,208)
     - 37,677 (845)
   * - global route overflow
     - 0
     - 0

Setup repair after the tree ended at -2,865 ps on ``u_lane3/scan_en``.
The flow's constraints counted scan_en's 4 ns input delay after the mean
clock arrival (735 ps) inside its 5.5 ns bound to the lane pins, so the
resizer worked on a path that no repair can meet. The flow constraints of
``f165031`` give scan_en the shift budgets instead, with a buffered tree.
Among the other paths at this stage, the worst misses were -6.3 ps at
``host_rd_data[486]`` and -0.4 ps at a read-return ``take_copy``.

The global route with repair was stopped during its setup repair, which
again worked on the scan_en bound, so this run gives no slack on global
routes.

Diagnosis
---------

* The trunk works as intended: every top register shares at least 179 ps
  of its clock path, and most share 262 to 330 ps, against about 50 ps in
  top-24. The target fell by about 100 ps, because the lanes now get their
  clock straight from the port instead of through the register trees.
* With the lane branch, the lanes' pins are clocked at about 267 ps at SS,
  so the target is the lanes' own insertion (416 ps) above that. A faster
  lane branch would bring the target down further.
* The 13 gates cost no global-route overflow here, where top-25 kept 29.
* Not measured here: slack on global routes, hold at FF after repair.
