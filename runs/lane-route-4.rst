lane-route-4: lane outputs from flops, repair margins, tree trims
================================================================

This run takes the lane from the RTL of ``2568447`` (``wr_ready`` and
``cmp_valid`` from copies of the port block) through synthesis, the tree and
routing in ``make lane-final`` on 8 threads. Its settings are those of
``flow/nairn_lane/config.mk``, ``flow/nairn_lane/global_route.tcl`` and the
lane sections of ``flow/post_cts.tcl`` as committed with this record.

What changed since lane-route-3
-------------------------------

* RTL: ``wr_ready`` and ``cmp_valid`` from flops of their own against a
  600 ps output budget (design review C8).
* Repair after global routing works to 40 ps of setup margin, 35% of slew
  margin and 20% of capacitance margin. Lane-route-3 met setup there with
  0.2 ps to spare and read -34.4 ps after extraction, and its slews read up
  to 47% higher after extraction.
* Gated leaves over 35 ps at SS on placement estimates are split
  (line-FIFO entry 52 reached 67.9 ps at TT in lane-route-3).
* The banks hang above the tree's long-wire buffers on a faster buffer, the
  long-wire buffers of the tree use one stronger cell, and runs of three or
  more long-wire buffers are fed from higher up (bank 2 was clocked 63.6 ps
  after the register mean, and four decoder port registers 50.5 ps after it,
  in lane-route-3).

Results so far
--------------

Detailed routing was killed four times by the kernel when the machine ran
out of memory, while a top detailed route, a top sign-off run and an ECO
trial ran beside it. The fifth attempt ended with no violation after
2 h 35 min on 8 threads, with a peak of 29.3 GB.

.. code-block:: text

   clock arrival at 12383 register clock pins (after the tree, before repair)
   corner        min     mean      max   spread
   slow        399.2    445.2    495.9     96.7
   fast        231.0    258.5    296.2     65.2
   u_line_buffer.u_bank2.u_macro/wclk    slow  +41.5  fast  +38.8
   worst slew at 12568 clock pins, any corner: 38.5 at _118989_/CLK, 0 over 60

   Total          2888652       1173887           40.64%             0 /  0 /  0
   [INFO RSZ-0034] Found 270 slew violations.
   [INFO RSZ-0038] Inserted 451 buffers in 245 nets.
   repair_timing -setup_margin 40: final 40.297 ps (margin included), 0 endpoints
   [INFO RSZ-0032] Inserted 158 hold buffers.

   detailed route, violations after each pass: 28571 3871 2994 70 13 13 0
   Elapsed time: 2:34:44[h:]min:sec. ... Peak memory: 29315000KB.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-3
     - lane-route-4 so far
   * - register arrival spread after the tree, SS
     - 131.4 ps (routed, extracted)
     - 96.7 ps (placement estimates)
   * - bank 2 clock against the register mean, SS
     - +63.6 ps (routed)
     - +41.5 ps (placement estimates)
   * - worst clock-pin slew after the tree, any corner
     - 67.9 ps at TT (routed)
     - 38.5 ps (placement estimates)
   * - global route overflow
     - 0
     - 0
   * - hold buffers on global routes
     - 626
     - 158
   * - detailed route violations after passes 0 and 1, and at the end
     - 20,253 and 3,692; 0 after 1 h 45 min on 12 threads
     - 28,571 and 3,871; 0 after 2 h 35 min on 8 threads

Not checked yet: GDS, the lane's sign-off, the own checks and the views.
