Lane port budgets against the routed top
========================================

The lane is hardened once and timed alone, with an input or output delay on
every port that stands for the top's part of the path. Each budget is the
time spent outside the lane, counted from the mean clock arrival at the
lane's registers, and every minimum delay is 0. The budgets were derived
before the top was placed, from the estimates in "Lane port budgets" beside
the lane constraints. This note compares each budget with what the routed top
of run top-36 spends in front of or behind the port, on the lane of run
lane-route-7.

Method
------

For each group of lane ports the table gives:

* the budget, as the lane's sign-off timing of lane-route-7 read it from the
  lane constraints (func and mbist carry the same budgets),
* the part of the top that drives the port or receives it,
* the outside time that the top really takes, from a flat timing session of
  both levels at SS in func mode. For an input it is the latest arrival at the
  loads of the pin inside the lane, less the lane's mean register arrival. For
  an output it is the lane's mean register arrival plus the 943 ps period,
  less the 28 ps setup uncertainty and the earliest required time at the
  loads of the pin in the top. The figure is the worst of the four lanes, and
  it contains the derate on the top's clock and the offset of the lane's tree
  against the top's,
* the budget less that outside time, which is negative where the top takes
  more than the lane was promised,
* for an input, the earliest outside time at FF, the earliest arrival at the
  loads less the lane's mean register arrival, against the minimum budget of 0,
* the worst slack of the group in the lane's own timing, setup at SS and hold
  at FF, from a session of ours on lane-route-7's final database with the
  sign-off parasitics. At every output port it equals the sign-off figure
  within 0.05 ps, which the generator checks,
* the worst slack at the loads across the group's pins in flat timing, setup
  at SS and hold at FF, over all four lanes.

The flat figures use the same session as "Flat timing" (the sign-off
netlists and parasitics of both levels, the top's SDC), and the loads are
taken on the far side of each lane pin as that note describes. The wire
between a pin and its first load therefore counts as outside time for an
input, although it lies in the lane, and is left out for an output, although
it lies in the top. We have not separated it.

Budgets and measurements
------------------------

.. generated table lane_budgets: written by scripts/reports/tables.py (make reports) from the lane sign-off timing, the port measurement and the flat pin measurement

.. list-table:: Lane port budgets in func and mbist, in ps, runs lane-route-7 and top-36 (generated)
   :header-rows: 1

   * - ports
     - dir
     - top side of the path
     - budget (min / max delay)
     - outside time in flat timing at SS (worst lane)
     - max budget less outside time
     - earliest outside time in flat timing at FF (inputs, worst lane)
     - lane sign-off setup at SS
     - lane sign-off hold at FF
     - flat setup at SS
     - flat hold at FF
   * - ``wr_valid``, ``wr_data``, ``wr_last``, ``wr_addr``, ``wr_tag``
     - input
     - the lane's write queue in the strip above it: head beat select and the wire down to the lane
     - 0 / 350
     - 627 (``u_lane2``)
     - -277
     - 33 (``u_lane1``)
     - +106.8
     - +0.3
     - +17.5
     - +64.4
   * - ``cmp_ready``, ``rd_ready``
     - input
     - flops of the completion merge and of the read return at the strip centre, and the wire along the strip
     - 0 / 350
     - 477 (``u_lane3``)
     - -127
     - 29 (``u_lane1``)
     - +67.1
     - +12.7
     - +22.0
     - +58.5
   * - ``cfg_enable``, ``cfg_gate_force``
     - input
     - setting registers at the west end of the strip
     - 0 / 350
     - 540 (``u_lane3``)
     - -190
     - 55 (``u_lane1``)
     - +237.3
     - +8.5
     - +70.2
     - +71.8
   * - ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_pattern``, ``bist_check``, ``bist_clear``
     - input
     - bus registers of the MBIST controller at the west end
     - 0 / 350
     - 574 (``u_lane3``)
     - -224
     - 28 (``u_lane1``)
     - +273.7
     - +9.5
     - +60.5
     - +61.8
   * - ``rst_n``
     - input
     - the top's core reset synchronizer at the west end
     - 0 / 350
     - 522 (``u_lane3``)
     - -172
     - 79 (``u_lane1``)
     - +233.2
     - +29.0
     - +65.1
     - +130.1
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - input
     - die pins on the west edge, held constant in func
     - 0 / 350
     - constant in func
     -
     -
     -
     -
     -
     -
   * - ``scan_in``
     - input
     - die pins on the west edge, setup cut outside shift
     - 0 / 350
     - no timed path
     -
     - 1 (``u_lane0``)
     - +238.6
     - +25.8
     - no path
     - +55.6
   * - ``dram_rd_valid``, ``dram_rd_data``, ``dram_rd_enc``, ``dram_rd_size``, ``dram_rd_tag``, ``dram_rd_last``, ``dram_wr_ready``
     - input
     - die pin on the south edge under the lane pin, with its input buffer
     - 0 / 430
     - 617 (``u_lane2``)
     - -187
     - -19 (``u_lane0``)
     - +68.7
     - +1.9
     - +55.0
     - +1.1
   * - ``wr_ready``, ``cmp_valid``
     - output
     - write queue room and the host ready at the strip centre, or the completion merge's holding registers
     - 0 / 600
     - 557 (``u_lane3``)
     - +43
     -
     - +90.8
     - +85.3
     - +24.2
     - +71.7
   * - ``rd_valid``
     - output
     - grant logic and output stage of the read return at the strip centre
     - 0 / 640
     - 613 (``u_lane3``)
     - +27
     -
     - +46.9
     - +95.5
     - -9.6
     - +154.4
   * - ``rd_data``, ``rd_last``, ``rd_tag``, ``rd_err``
     - output
     - assembly registers of the read return beside the merge banks (``rd_last`` is left open)
     - 0 / 350
     - 664 (``u_lane0``)
     - -314
     -
     - +241.7
     - +47.2
     - +15.2
     - +29.9
   * - ``cmp_tag``
     - output
     - holding registers of the completion merge
     - 0 / 350
     - 382 (``u_lane3``)
     - -32
     -
     - +397.6
     - +48.0
     - +260.4
     - +16.5
   * - ``stat_busy``, ``stat_wr_done``, ``stat_wr_size``
     - output
     - wake, status and counter registers
     - 0 / 350
     - 555 (``u_lane3``)
     - -205
     -
     - +234.6
     - +94.2
     - +11.7
     - +65.3
   * - ``bist_fail``
     - output
     - fail register of the MBIST controller at the west end
     - 0 / 350
     - 445 (``u_lane3``)
     - -95
     -
     - +336.9
     - +94.1
     - +209.7
     - +63.0
   * - ``scan_out``
     - output
     - die pins on the west edge, cut at the top outside shift
     - 0 / 350
     - no timed path
     -
     -
     - no path
     - no path
     - no path
     - no path
   * - ``dram_wr_valid``, ``dram_wr_data``, ``dram_wr_enc``, ``dram_wr_size``, ``dram_wr_last``, ``dram_wr_addr``, ``dram_rd_ready``
     - output
     - die pin on the south edge under the lane pin, with its output buffer
     - 0 / 430
     - 371 (``u_lane0``)
     - +59
     -
     - +34.7
     - +41.4
     - +71.9
     - +44.8

.. end of generated table lane_budgets

What the routed top takes
-------------------------

The lane meets every budget on its own, but most strip groups take far more
than their 350 ps in the routed top of run top-36:

* The write beats take up to 627 ps and keep 17.5 ps of setup in flat
  timing. The lane's first cells behind those pins are hold buffers, which
  the lane adds because its minimum budget is 0 while the earliest beat
  arrives 33 ps after the lane's mean at FF.
* The two readies take 477 ps to lane 3 and keep 22.0 ps in flat timing.
  Top-33 missed there by 67.8 ps; the global route step's repair of top-36
  put three wire buffers on the 280 um net to lane 3.
* The settings take 540 ps to lane 3 and keep 70.2 ps. The MBIST bus
  (574 ps) and the registered reset (522 ps) come from the west end as well
  and pass by 60.5 and 65.1 ps.
* The read data take 664 ps against 350 and keep 15.2 ps, because the lane
  drives them straight from registers at its north edge. ``rd_valid`` takes
  613 ps against 640 and misses by 9.6 ps, the worst path of the chip.
* The DRAM inputs take 617 ps against 430 and keep 55.0 ps. The top's own
  380 ps at the die pin is part of that figure.

A group can take more than its budget and still pass in flat timing, because
its slowest pin outside the lane need not be the pin with the least slack
inside it. The lanes' registers are also clocked 29 to 31 ps ahead of the
top's at SS (see "Nairn-LCE implementation reports", section "Clock trees"),
and every input budget loses that offset. Hold in flat timing passes on
every group at FF, by 1.1 ps at worst on the DRAM inputs.

The derivation beside the lane constraints still carries the estimates made
before the first top placement. The figures above are the measured basis for
redoing it, either with larger strip budgets that the lane would then have to
meet with less time inside, or with shorter paths in the strip. Fencing the
ready and setting registers above their lanes was tried twice (runs top-35
and top-36) and withdrawn both times, because it moved the read return's
port registers far after the register mean.

Shift and the other modes
-------------------------

In shift every lane port has 4,300 ps against a 10 ns clock, which leaves
several nanoseconds on every path. The worst slack across the lane pins in
each mode, as flat timing reports it, is:

.. generated table flat_boundary: written by scripts/reports/tables.py (make reports) from build/flat/{SS,FF}/{func,mbist,shift}.log

.. list-table:: Worst slack across the lane pins in flat timing, in ps, runs top-36 and lane-route-7 (generated)
   :header-rows: 1

   * - corner
     - mode
     - setup into the lanes
     - hold into the lanes
     - setup out of the lanes
     - hold out of the lanes
   * - SS
     - func
     - +17.5
     - +32.2
     - -9.6
     - +64.5
   * - SS
     - mbist
     - +17.5
     - +32.2
     - -9.6
     - +64.5
   * - SS
     - shift
     - +1209.3
     - +32.2
     - +4817.7
     - +64.5
   * - FF
     - func
     - +257.3
     - +1.1
     - +272.4
     - +16.5
   * - FF
     - mbist
     - +257.3
     - +1.1
     - +272.4
     - +16.5
   * - FF
     - shift
     - +3308.9
     - +1.1
     - +4983.1
     - +16.5

.. end of generated table flat_boundary
