lane-route-1: first global and detailed route of the lane
=========================================================

This run routes the tree of lane-cts-4 on M2 to M6 with the stock global
route settings (a layer adjustment of 0.25) and repairs timing again on
global-route parasitics at both corners. Global routing ends with no
overflow, and setup is met everywhere but at the root gate enable. Detailed
routing went from 32,816 violations to 5,459 in two passes and was stopped
in its third, so there is no fill, final report or GDS yet.

Global route
------------

Global routing needed nine of its 30 extra iterations and ended with no
overflow, and the repair after it left none either.

.. code-block:: text

   Layer     Resource    Demand    Usage (%)   Max H / Max V / Total Overflow
   M2          494704    243255      49.17%         0 /  0 /  0
   M3          714675    461714      64.60%         0 /  0 /  0
   M4          546506    172668      31.59%         0 /  0 /  0
   M5          540456    216720      40.10%         0 /  0 /  0
   M6          352896     10817       3.07%         0 /  0 /  0
   Total      2649237   1105174      41.72%         0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 772999 um

.. image:: lane-route-1-congestion.png
   :width: 220

The map shows the usage of each routing cell. The median cell is 75% used
and 10.6% of them are above 90%, most of them in the south half, which holds
the encoder logic (west) and the decoder logic (east). M3 carries the most,
and M6 almost nothing.

Timing on global-route parasitics
---------------------------------

Repair after global routing closed every setup path but the root gate
enable, and added 217 hold buffers.

.. list-table::
   :header-rows: 1

   * - corner
     - register arrival, min, mean, max (ps)
     - worst clock-pin slew (ps)
   * - SS
     - 430.4, 484.7, 543.3
     - 65.4 (36 pins over 60)
   * - TT
     - 312.8, 352.9, 402.5
     - 61.1 (8 pins over 60)
   * - FF
     - 246.9, 279.1, 325.0
     - below SS

Setup WNS and TNS are both -249.0 ps at the repair corners, so the root gate
enable is the only failing endpoint. It misses by 64.0 ps at TT. Hold is met
by 9.7 ps at the repair corners (worst at FF) and by 15.4 ps at TT.

The clock slew that met 60 ps on placement estimates (47.8 ps at TT) reads
up to 61.1 ps at TT on the global routes, worst at ``u_encoder.addr_e3[0]``
(TT) and in ``u_write_ctrl.u_line_fifo`` (SS). Extraction after detailed
routing decides, but the split threshold of 55 ps at SS leaves too little
margin.

We also counted the 1,358 registers that take data from a port or drive
one (mode pins aside). On these parasitics 38 of them are clocked more than
47 ps (5% of the period) from the mean, the worst
``u_write_ctrl.buffer_wdata[243]`` at 58.5 ps, so the sign-off clock check
would fail them.

Detailed route
--------------

Detailed routing ran on six threads and used up to 26 GB. The first pass
took 33 minutes and left 32,816 violations, most of them on M2 and M3:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32816.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    397      0    451      0      5      0
   EOL                  0   1659      0    483      0    185      0     33      0      1
   Metal Spacing      223    757      0   2347      0    504      0    342      0      6
   Recheck             19   4583      0   3002      0    849      0    174      0      5
   Short                0   2971    170   1275     18    381     52    313      0      0
   eolKeepOut           0   9033      0   1593      0    859      0    123      0      3
   Total wire length = 642596 um.

The second pass took 46 minutes and brought the count down to 5,459, still
led by end-of-line keep-outs on M2 (1,593) and metal spacing on M3 (1,030):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5459.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   CutSpcTbl            0      0      0      0    113      0     83      0      2      0
   EOL                  0    349      0    137      0     40      0      5      0      0
   Metal Spacing      118     99      0   1030      0     75      0     39      0      1
   Recheck              9    315      0    239      0     28      0      0      0      0
   Short                0    234     11    278      0     39      0      3      0      0
   eolKeepOut           0   1593      0    446      0    158      0     15      0      0

The count was falling by a factor of six a pass, so routing would probably
have converged, but we stopped the router early in its third pass because
it and the finish stage would have needed at least another half hour.

Causes
------

* The tree and its repairs took the lane from 55.2% to 59.7% of the core:
  3,528 hold buffers, 1,498 clock buffers, 984 dummy loads, 60 delay
  buffers and 623 buffers on the mode nets.
* Global routing used the lower layers hardest (M3 64.6%, M2 49.2%) and left
  M4 to M6 light (31.6%, 40.1% and 3.1%). The router's violations follow
  that: 27,700 of the 32,816 are on M2 and M3, mostly end-of-line keep-outs,
  rechecks and shorts on M2.

For the next pass we will set layer adjustments for global routing in a
hook of its own (more on M2 and M3 than on M4 to M6, so that global routing
moves demand upward) and judge them by the global-route usage before
detailed routing. Fewer hold buffers need a tighter tree at the port
registers, which the sign-off clock check needs anyway.

Not done
--------

* Detailed routing was stopped, so there is no DRC count, fill, extraction,
  final report or GDS. ``flow/final_timing.tcl`` (corner-wise SPEF and the
  final tree report) and the ``lane-final`` target have not run yet.
* The root gate enable still misses by 249 ps at SS on this netlist. The
  RTL at ``7084148`` removes the path, so the next pass starts again from
  synthesis.
* Shift and mbist modes were not timed after the tree.
