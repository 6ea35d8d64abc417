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

Final report and sign-off
-------------------------

The run's last step, the GDS merge, was cut off by a stop at the deadline
and run again alone (``do-gds``). The whole sign-off run
(``signoff run signoff/nairn_lane.toml --record``, own output folder):

.. code-block:: text

   SIGNOFF FAIL nairn_lane (not signed off): 25 passed; failed: slack, electrical; open: clocks
   fail pending/*: nothing fails under the pending row nairn_lane:slack: remove the row
   fail pending/*: nothing fails under the pending row nairn_lane:electrical: remove the row
   setup/func/SS: 0.021165 ns, u_write_ctrl.first_beat[57] to u_encoder.g_bdi[2].u_bdi.base_e1[35]
   hold/func/FF: 0.003513 ns, u_encoder.line_e2[24] to u_encoder.line_e3[24]
   fail port_skew/func/SS/clk: 0.049277 ns (at most 0.04715), u_write_ctrl.buffer_wdata[5]$_DFF_P_/CLK
     at 0.4883, mean 0.439; 73 of 1364 port registers over

Setup and hold now pass at every corner, no pin is over a slew or
capacitance limit, and clock-pin slew at TT passes; slack and electrical
fail only on their stale open rows, which are removed. Port-register skew is
the one real miss left, 2.1 ps over the window on 73 registers of the write
input (``u_write_ctrl.buffer_wdata``), as the tree trials on placement
estimates had warned.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-route-3
     - lane-route-4
   * - setup at SS (sign-off)
     - -34.4 ps, 70 endpoints
     - +21.2 ps
   * - hold (sign-off)
     - +2.8 ps
     - +3.5 ps
   * - slew over 320 ps
     - 21 pins at SS, 19 at FF
     - none
   * - clock-pin slew at TT
     - 67.9 ps on 9 pins
     - passes (47.0 ps worst at any corner in the flow's final report)
   * - port-register skew at SS
     - 50.5 ps on 4 of 1,363
     - 49.3 ps on 73 of 1,364
   * - register arrival spread at SS, routed
     - 131.4 ps
     - 94.0 ps
   * - banks against the register window (own)
     - bank 2 13 ps past the latest register
     - inside at every corner (+20.6 to +38.7 ps from the mean at SS)
   * - clock-tree pin slew at TT (own)
     - 67.9 ps
     - 80.7 ps on 15 of 18,047 tree pins (clkbuf_bank1/A), register pins under 60
   * - SRAM-path slack (own)
     - 221.8 ps
     - 275.1 ps out of a bank, 410.9 ps into one
   * - SLVT share, utilization (own)
     - 6.9%, 51.6%
     - 8.0%, 52.3%
   * - scan shift (own)
     - 21 chains, 0 wrong bits
     - 21 chains, 0 wrong bits (on this run's sign-off netlist)

The first scan shift on this run was given lane-route-3's sign-off netlist
by the target's default and failed with 531 wrong bits against this run's
chain list; on this run's netlist it passes.

Not done on this run: the lane views for the top, the idle-power ratio, and
a top run on it.
