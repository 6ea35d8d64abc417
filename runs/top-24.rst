top-24: read return stepped in each slice, on the lane of lane-route-4
====================================================================

This run took the top from synthesis to GDS and a whole sign-off run, on 12
threads, with the RTL of ``45740a7`` and the flow of ``2d5d1b7``, against
the final views of run lane-route-4 (the lane's mean register arrival is
416.0 ps at SS in them, 431.6 ps in lane-route-3's).

.. image:: top-24.png
   :width: 300

What changed since top-23
-------------------------

* Read return: each of the nine output slices steps its own copy of the
  output stage state from ``host_rd_ready`` and the lanes' ``rd_valid``; the
  read gate enable is a register; every merge bank has its own empty and
  room flags; each lane's ``rd_ready`` is one flop (design review C9).
* Host input register loads whenever it is free (``5c1600f``).
* Flow constraints: ``scan_en`` is bounded at 3 ns to the top's SE pins and
  5.5 ns to the lanes' pins, instead of being cut for setup.
* Repair after global routing with a setup margin of 20 ps and slew and
  capacitance margins of 35% and 20%, as in the lane.

Tree and global route
---------------------

.. code-block:: text

   [INFO FLW-0951] nairn_lane: 416.0 ps of insertion delay from nairn_lane_slow.lib
   [INFO FLW-0953] 13374 sinks from 661.4 to 789.1 ps, target 764.2 ps

   clock arrival at 13354 register clock pins
   corner        min     mean      max   spread
   slow        706.7    768.9    786.6     79.8
   fast        426.2    457.4    472.6     46.4

   [INFO RSZ-0032] Inserted 2362 hold buffers.          (after the tree)
   Total          9222505       2447928           26.54%             0 /  0 /  0
   repair_design on global routes: 696 slew and 7 capacitance violations, 982 buffers in 526 nets
   setup repair on global routes: -1125.5 ps before (scan_en), -95.7 ps after
   [INFO RSZ-0032] Inserted 114 hold buffers.           (on global routes)
   worst slack max -111.47
   worst slack min -34.97

At placement, ``scan_en`` read -3,893.6 ps against its 3 ns bound, because
repair had strung its buffers along one net across the strip. Setup repair
removed 53 of those buffers and left -31.7 ps (-5.7 ps after the whole
placement repair), so the bound does its job. The net is still a string of
about 15 buffers with taps along it, 2.5 ns long, within the bound.

Worst endpoints on the saved global-route database, grouped by start:

.. code-block:: text

   -111.5     2 host_wr_data[*] -> u_host_write.line_data[*]
    -99.3     8 host_rd_ready -> u_read_return.g_slice[*].out_part[19]
    -95.3     5 host_rd_ready -> u_merge_buffer.bank_room[*]

Diagnosis
---------

* The slice-local output stage removed the 147.5 ps miss into the state
  copies and the 91.5 ps miss from a lane's ``rd_valid``. The worst paths
  from ``host_rd_ready`` now end at the 512 data enables and at the banks'
  room flags, about 100 ps short.
* Those paths and the host write data lose most of their budget to the
  clock, not to logic. The input delay counts from the register nearest the
  mean arrival (853.2 ps at SS with the late derate), while the capturing
  registers on the read gate's branch see their clock at 720 ps with the
  early derate. The 5% derate on about 770 ps of insertion that the two
  paths do not share costs about 80 ps at SS, and the rest is the spread of
  the tree. Only the first 50 ps of the tree are shared.
* The same derate sets hold on every host input: with a minimum input delay
  of 0, ``host_wr_data`` needs about 40 ps of delay at FF. The repair after
  the tree put up to six ``BUFx2`` hold buffers on long wires in those
  paths, 435 ps at SS, which is the -111.5 ps setup miss.
* The fix is in the tree's structure rather than in the logic: a shared
  trunk that carries the delay toward the lanes' insertion, so that clock
  reconvergence pessimism removal takes the derate of the shared part off,
  and input registers up to 40 ps early, which the 47 ps port window
  allows. Neither is built yet.

Detailed route, GDS and sign-off
--------------------------------

Detailed routing ended with 0 violations after 61.6 minutes on 12 threads
(28.2 GB peak), through 33,858, 6,036, 4,276 and 124 violations in its
first four passes. The GDS, the top's LEF and Liberty views (one session a
corner) and the hand-off folder came from ``make top-final`` and ``make
handoff``.

.. code-block:: text

   SIGNOFF FAIL nairn_lce (not signed off): 21 passed; failed: size, crossings,
   macros, ir; open: slack, clocks, electrical, levels

   fail cells: 53496 cells (at most 48000), buffers and ties aside; 32000 planned
   fail setup/func/SS: -0.12888 ns, host_rd_ready to
        u_read_return.g_slice[7].out_part[27]/D; 751 of 29938 endpoints miss
   fail setup/func/TT: -0.013247 ns; 27 of 29938 endpoints miss
   fail hold/func/FF: -0.011102 ns; 34 of 30042 endpoints miss
   fail hold/shift/SS: -0.058626 ns, scan_en to u_wq0.entry_data[0][231]/SE; 118 endpoints
   fail port_skew/func/SS/clk: 0.049427 ns (at most 0.04715); 13 of 1184 port registers over
   fail slew/func/TT: 122.47 ps (at most 60), u_host_write.line_data[387]/CLK; 5 of 13424 pins
   fail slew/func/SS: 49 pins over; worst _057994_/A 0.3991 ns (at most 0.32)
   fail unlisted/func: 84 crossings with no [[crossing]] entry: scan_in[83] to u_lane3.scan_in[20]
   fail pending/*: nothing fails under the pending row nairn_lce:macros
   fail pending/*: nothing fails under the pending row nairn_lce:ir

Shift setup now passes, so the ``scan_en`` bound did what it was for; its
hold at the SE pins did not, because the flow gives ``scan_en`` no minimum
input delay and hold repair never saw those paths. The lane abstract now
matches the one the layout was made with, and IR passes, so both stale rows
were removed. The crossings from ``scan_in`` are listed since, and a
crossings run of its own on the same layout passes (8 of 8).

The size miss comes from the flow setting of ``1d03b5f``: without inferred
clock gates at the top, about 20,000 enable flops take a mux each, and the
synthesized netlist grew from 31,592 cells (top-20) to 53,496. The same
muxes are most of the top's SLVT cells below. A synthesis that infers gates
only where one enable drives 512 flops or more (the twelve write-queue
entries and the host input register) gives 42,343 cells with buffers and
ties; run top-25 takes it to global routing.

Own checks on the final layout with sign-off's parasitics:

.. code-block:: text

   FAIL  sram_slack/in/u_merge_buffer.u_bank7.u_macro  worst -22.2 ps at wen_in
   note: worst out of the banks 290.0 ps
   FAIL  slvt_share/nairn_lce  42.4% SLVT (31909 of 75337 cells)
   PASS  slvt_share/chip  14.4% SLVT (58345 of 404057 cells, 4 lanes and the top)
   PASS  utilization/nairn_lce  19.6%
   note: SS insertion 808.9 ps mean, skew 119.9 ps over 13424 registers
   clock_skew: 51 passed, 0 failed
   FAIL  clock_slew/nairn_lce/TT/func  worst 153.8 ps at clkbuf_balance287_0/A,
         11 of 18496 clock-tree pins over 60 ps

.. list-table::
   :header-rows: 1

   * - figure
     - top-20
     - top-24
   * - setup at SS, func, sign-off
     - -378.1 ps (-272.2 ps with scan_in cut)
     - -128.9 ps (751 endpoints)
   * - hold, sign-off
     - -55.5 ps at SS, -53.3 ps at FF
     - -11.1 ps at FF (34 endpoints); -58.6 ps at SS in shift from ``scan_en``
   * - shift setup
     - -3.36 ns (``scan_en``)
     - met
   * - port-register skew at SS
     - 93.0 ps, 908 of 1,212 over 47.2
     - 49.4 ps, 13 of 1,184 over
   * - register skew after routing, SS (own)
     - 195.2 ps
     - 119.9 ps
   * - pins over the slew limit at SS
     - 518
     - 49
   * - SRAM-path slack into the banks (own)
     - -215.5 ps
     - -22.2 ps
   * - synthesized cells (size check)
     - 31,592
     - 53,496
   * - detailed route
     - 0 violations, 93 min
     - 0 violations, 61.6 min
