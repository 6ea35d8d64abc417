Lane port budgets against the routed top
========================================

The lane is hardened once and timed alone, with an input or output delay on
every port that stands for the top's part of the path. Each budget is the
time spent outside the lane, counted from the mean clock arrival at the
lane's registers, and every minimum delay is 0. The budgets were derived
before the top was placed, from the estimates in "Lane port budgets" beside
the lane constraints. This note compares each budget with what the routed top
of run top-33 spends in front of or behind the port, on the lane of run
lane-route-6.

Method
------

For each group of lane ports the table gives:

* the budget, as the lane's sign-off timing of lane-route-6 read it from the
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
  at FF, from a session of ours on lane-route-6's final database with the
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

.. list-table:: Lane port budgets in func and mbist, in ps, runs lane-route-6 and top-33 (generated)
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
     - 628 (``u_lane2``)
     - -278
     - 25 (``u_lane1``)
     - +120.6
     - +5.9
     - +15.8
     - +55.3
   * - ``cmp_ready``, ``rd_ready``
     - input
     - flops of the completion merge and of the read return at the strip centre, and the wire along the strip
     - 0 / 350
     - 485 (``u_lane3``)
     - -135
     - 36 (``u_lane1``)
     - +67.6
     - +17.5
     - -67.8
     - +70.4
   * - ``cfg_enable``, ``cfg_gate_force``
     - input
     - setting registers at the west end of the strip
     - 0 / 350
     - 667 (``u_lane3``)
     - -317
     - 56 (``u_lane1``)
     - +273.5
     - +3.1
     - -33.5
     - +97.1
   * - ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_pattern``, ``bist_check``, ``bist_clear``
     - input
     - bus registers of the MBIST controller at the west end
     - 0 / 350
     - 612 (``u_lane3``)
     - -262
     - 30 (``u_lane1``)
     - +271.7
     - +15.1
     - +23.6
     - +62.6
   * - ``rst_n``
     - input
     - the top's core reset synchronizer at the west end
     - 0 / 350
     - 576 (``u_lane3``)
     - -226
     - 69 (``u_lane1``)
     - +232.2
     - +30.1
     - +5.2
     - +121.1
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
     - 2 (``u_lane0``)
     - +245.3
     - +22.2
     - no path
     - +57.2
   * - ``dram_rd_valid``, ``dram_rd_data``, ``dram_rd_enc``, ``dram_rd_size``, ``dram_rd_tag``, ``dram_rd_last``, ``dram_wr_ready``
     - input
     - die pin on the south edge under the lane pin, with its input buffer
     - 0 / 430
     - 612 (``u_lane2``)
     - -182
     - -18 (``u_lane0``)
     - +56.5
     - +0.7
     - +27.5
     - +8.0
   * - ``wr_ready``, ``cmp_valid``
     - output
     - write queue room and the host ready at the strip centre, or the completion merge's holding registers
     - 0 / 600
     - 543 (``u_lane3``)
     - +57
     -
     - +90.2
     - +82.4
     - +35.5
     - +76.2
   * - ``rd_valid``
     - output
     - grant logic and output stage of the read return at the strip centre
     - 0 / 640
     - 616 (``u_lane3``)
     - +24
     -
     - +50.1
     - +95.3
     - +1.5
     - +149.3
   * - ``rd_data``, ``rd_last``, ``rd_tag``, ``rd_err``
     - output
     - assembly registers of the read return beside the merge banks (``rd_last`` is left open)
     - 0 / 350
     - 692 (``u_lane0``)
     - -342
     -
     - +239.1
     - +43.6
     - +14.7
     - +30.8
   * - ``cmp_tag``
     - output
     - holding registers of the completion merge
     - 0 / 350
     - 411 (``u_lane3``)
     - -61
     -
     - +403.4
     - +45.7
     - +275.3
     - +18.8
   * - ``stat_busy``, ``stat_wr_done``, ``stat_wr_size``
     - output
     - wake, status and counter registers
     - 0 / 350
     - 509 (``u_lane3``)
     - -159
     -
     - +256.3
     - +90.2
     - +71.1
     - +57.8
   * - ``bist_fail``
     - output
     - fail register of the MBIST controller at the west end
     - 0 / 350
     - 394 (``u_lane3``)
     - -44
     -
     - +351.5
     - +91.3
     - +256.9
     - +60.0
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
     - 375 (``u_lane0``)
     - +55
     -
     - +47.3
     - +45.7
     - +75.5
     - +52.4

.. end of generated table lane_budgets

What the routed top takes
-------------------------

The lane meets every budget on its own, but most strip groups take far more
than their 350 ps in the routed top of run top-33:

* The write beats take up to 628 ps and keep 15.8 ps of setup in flat
  timing. The lane's first cells behind those pins are hold buffers, which
  the lane adds because its minimum budget is 0 while the earliest beat
  arrives 25 ps after the lane's mean at FF.
* The two readies take 485 ps to lane 3 and miss setup by 67.8 ps in flat
  timing, the worst path of the chip. The ready register of the completion
  merge stands at the strip centre, some 250 um from lane 3's pin.
* The settings take 667 ps to lane 3 and miss by 33.5 ps. The MBIST bus
  (612 ps) and the registered reset (576 ps) come from the west end as well
  and pass by 23.6 and 5.2 ps.
* The read data take 692 ps against 350 and keep 14.7 ps, because the lane
  drives them straight from registers at its north edge. ``rd_valid`` takes
  616 ps against 640 and keeps 1.5 ps, the worst path out of the lanes.
* The DRAM inputs take 612 ps against 430 and keep 27.5 ps. The top's own
  380 ps at the die pin is part of that figure.

A group can take more than its budget and still pass in flat timing, because
its slowest pin outside the lane need not be the pin with the least slack
inside it. The lanes' registers are also clocked 17 to 22 ps ahead of the
top's at SS (see "Nairn-LCE implementation reports", section "Clock trees"),
and every input budget loses that offset. Hold in flat timing passes on
every group, by 8.0 ps at worst on the DRAM inputs at FF.

The derivation beside the lane constraints still carries the estimates made
before the first top placement. The figures above are the measured basis for
redoing it, either with larger strip budgets that the lane would then have to
meet with less time inside, or with shorter paths in the strip. The top's
next placement takes the second way for the readies and the settings: their
registers stand above the lanes that they drive.

Shift and the other modes
-------------------------

In shift every lane port has 4,300 ps against a 10 ns clock, which leaves
several nanoseconds on every path. The worst slack across the lane pins in
each mode, as flat timing reports it, is:

.. generated table flat_boundary: written by scripts/reports/tables.py (make reports) from build/flat/{SS,FF}/{func,mbist,shift}.log

.. list-table:: Worst slack across the lane pins in flat timing, in ps, runs top-33 and lane-route-6 (generated)
   :header-rows: 1

   * - corner
     - mode
     - setup into the lanes
     - hold into the lanes
     - setup out of the lanes
     - hold out of the lanes
   * - SS
     - func
     - -67.8
     - +26.8
     - +1.5
     - +47.4
   * - SS
     - mbist
     - -67.8
     - +26.8
     - +1.5
     - +47.4
   * - SS
     - shift
     - +1137.4
     - +26.8
     - +4763.8
     - +47.4
   * - FF
     - func
     - +240.4
     - +8.0
     - +270.5
     - +18.8
   * - FF
     - mbist
     - +240.4
     - +8.0
     - +270.5
     - +18.8
   * - FF
     - shift
     - +3297.6
     - +8.0
     - +4927.0
     - +18.8

.. end of generated table flat_boundary
