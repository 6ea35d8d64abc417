lane-route-2: first lane from synthesis to GDS
===============================================

This run took the lane from the RTL at ``ce1e6fe`` through synthesis, scan
stitching, the tree, global and detailed routing, fill and GDS in one
``make lane-final`` (ten threads from the tree on). It is the first routed
lane. Its database feeds the lane views, the top's runs from top-12 on and
the lane's first whole sign-off run.

.. image:: lane-route-2.png
   :width: 220

What changed since lane-route-1
-------------------------------

* The root gate enable comes from the wake register (review item C1), so the
  tree no longer misses there.
* 21 scan chains are stitched after global placement by
  ``flow/scan_stitch.tcl`` (589 and 590 flops each).
* The flow reads its own SDC with the mode pins free
  (``flow/nairn_lane/flow.sdc``), so the mode nets are buffered and hold
  repair sees the shift paths.
* Global routing reserves 0.45 of M2, 0.40 of M3 and 0.15 of M4 to M6
  (``flow/nairn_lane/global_route.tcl``) instead of a flat 0.25.

Global route
------------

The layer adjustments moved demand upward as planned. Global routing ended
with no overflow after nine extra iterations.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              351657        198383           56.41%             0 /  0 /  0
   M3              547497        383590           70.06%             0 /  0 /  0
   M4              609628        240961           39.53%             0 /  0 /  0
   M5              604752        311800           51.56%             0 /  0 /  0
   M6              403692         38004            9.41%             0 /  0 /  0
   Total          2517226       1172738           46.59%             0 /  0 /  0

.. list-table:: Demand by layer, lane-route-1 against lane-route-2
   :header-rows: 1

   * - layer
     - lane-route-1
     - lane-route-2
   * - M2
     - 243,255
     - 198,383
   * - M3
     - 461,714
     - 383,590
   * - M4
     - 172,668
     - 240,961
   * - M5
     - 216,720
     - 311,800
   * - M6
     - 10,817
     - 38,004

Repair on global-route parasitics ended with setup met (+0.6 ps) and added
752 hold buffers, nearly all on scan-in pins.

.. image:: lane-route-2-congestion.png
   :width: 220

Detailed route
--------------

Detailed routing converged with no violation in 1 h 31 min on ten threads,
with a peak of 28.3 GB.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 0
     - 30,364
     - 24 min
   * - 1
     - 4,302
     - 27 min
   * - 2
     - 3,201
     - 22 min
   * - 3 and on
     - 80, 4, 4, 0
     - 17 min

The first pass still left 30,364 violations, most of them end-of-line
keep-outs and rechecks on M2, but the count then fell much faster than in
lane-route-1 (5,459 after two passes there).

Timing on the extracted layout
------------------------------

The flow's final report (``flow/final_timing.tcl``, SPEF read for each
corner) reads WNS -40.2 ps and TNS -751 ps at SS, and hold +3.9 ps at the
repair corners. The worst path is inside the BDI encoder
(``take_adjacent_e2`` to ``bdi_line``). Design area is 12,528 um2, 61% of the
core with the banks.

.. code-block:: text

   clock arrival at 12380 register clock pins
   corner        min     mean      max   spread
   slow        411.5    462.1    538.0    126.6
   fast        238.4    268.4    311.6     73.1

   worst slew at 12565 clock pins, any corner: 64.0 at
   u_write_ctrl.u_line_fifo.gen_entry[9].entry_addr[2]$_DFF_P_/CLK, 16 over 60

The slew figure is the worst over the repair corners. The specification's
60 ps holds at TT, which the sign-off clock check and the own clock-slew
script judge.

Not done and open
-----------------

* Setup misses by 40 ps after extraction although global route met it, so
  the repair margin at global route was too small.
* The scripts changed after this run in ways that do not touch the lane's
  result as far as we can tell by reading them: the stitch script now also
  removes a port buffer and tie left without loads (the lane had none, only
  empty nets), and the post-tree script skips leaves with one sink and caps
  new buffers at 40% (the lane needed far fewer). ``make`` will rebuild the
  lane on the new scripts, and that rebuild has not run yet.
