Lane port budgets against the routed top
========================================

The lane is hardened once and timed alone, with an input or output delay on
every port that stands for the top's part of the path. Each budget is the
time spent outside the lane, counted from the mean clock arrival at the
lane's registers, and every minimum delay is 0. The budgets were derived
before the top was placed, from the estimates in "Lane port budgets" beside
the lane constraints. This note compares each budget with what the routed top
of run top-24 spends in front of or behind the port, on the lane of run
lane-route-4.

Method
------

For each group of lane ports the table gives:

* the budget, as the lane's sign-off timing of lane-route-4 read it from the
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
* the worst slack of the group in the lane's own timing, setup at SS and hold
  at FF, from a session of ours on lane-route-4's final database with the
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

.. list-table:: Lane port budgets in func and mbist, in ps, runs lane-route-4 and top-24 (generated)
   :header-rows: 1

   * - ports
     - dir
     - top side of the path
     - budget (max delay)
     - outside time in flat timing at SS (worst lane)
     - budget less outside time
     - lane sign-off setup at SS
     - lane sign-off hold at FF
     - flat setup at SS
     - flat hold at FF
   * - ``wr_valid``, ``wr_data``, ``wr_last``, ``wr_addr``, ``wr_tag``
     - input
     - the lane's write queue in the strip above it: head beat select and the wire down to the lane
     - 350
     - 657 (``u_lane0``)
     - -307
     - +60.1
     - +12.6
     - -103.8
     - +90.5
   * - ``cmp_ready``, ``rd_ready``
     - input
     - flops of the completion merge and of the read return at the strip centre, and the wire along the strip
     - 350
     - 343 (``u_lane2``)
     - +7
     - +68.6
     - +19.2
     - +41.5
     - +118.3
   * - ``cfg_enable``, ``cfg_gate_force``
     - input
     - setting registers at the west end of the strip
     - 350
     - 569 (``u_lane3``)
     - -219
     - +245.9
     - +18.3
     - -78.4
     - +131.0
   * - ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_pattern``, ``bist_check``, ``bist_clear``
     - input
     - bus registers of the MBIST controller at the west end
     - 350
     - 557 (``u_lane3``)
     - -207
     - +234.0
     - +16.1
     - -67.9
     - +92.6
   * - ``rst_n``
     - input
     - the top's core reset synchronizer at the west end
     - 350
     - 612 (``u_lane3``)
     - -262
     - +216.3
     - +31.6
     - -58.0
     - +272.3
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - input
     - die pins on the west edge, held constant in func
     - 350
     - constant in func
     -
     -
     -
     -
     -
   * - ``scan_in``
     - input
     - die pins on the west edge, setup cut outside shift
     - 350
     - no timed path
     -
     - +218.4
     - +32.5
     - no path
     - +33.9
   * - ``dram_rd_valid``, ``dram_rd_data``, ``dram_rd_enc``, ``dram_rd_size``, ``dram_rd_tag``, ``dram_rd_last``, ``dram_wr_ready``
     - input
     - die pin on the south edge under the lane pin, with its input buffer
     - 430
     - 500 (``u_lane0``)
     - -70
     - +41.5
     - +8.4
     - +4.2
     - -9.1
   * - ``wr_ready``, ``cmp_valid``
     - output
     - write queue room and the host ready at the strip centre, or the completion merge's holding registers
     - 600
     - 625 (``u_lane3``)
     - -25
     - +103.2
     - +86.2
     - -0.8
     - +51.7
   * - ``rd_valid``
     - output
     - grant logic and output stage of the read return at the strip centre
     - 640
     - 719 (``u_lane0``)
     - -79
     - +69.8
     - +94.3
     - -97.7
     - +77.5
   * - ``rd_data``, ``rd_last``, ``rd_tag``, ``rd_err``
     - output
     - assembly registers of the read return beside the merge banks (``rd_last`` is left open)
     - 350
     - 593 (``u_lane0``)
     - -243
     - +293.8
     - +40.1
     - +65.1
     - +2.9
   * - ``cmp_tag``
     - output
     - holding registers of the completion merge
     - 350
     - 264 (``u_lane3``)
     - +86
     - +371.8
     - +62.0
     - +382.5
     - +6.8
   * - ``stat_busy``, ``stat_wr_done``, ``stat_wr_size``
     - output
     - wake, status and counter registers
     - 350
     - 604 (``u_lane3``)
     - -254
     - +262.1
     - +100.7
     - -31.2
     - +33.7
   * - ``bist_fail``
     - output
     - fail register of the MBIST controller at the west end
     - 350
     - 390 (``u_lane3``)
     - -40
     - +340.7
     - +95.9
     - +245.1
     - +16.7
   * - ``scan_out``
     - output
     - die pins on the west edge, cut at the top outside shift
     - 350
     - no timed path
     -
     - no path
     - no path
     - no path
     - no path
   * - ``dram_wr_valid``, ``dram_wr_data``, ``dram_wr_enc``, ``dram_wr_size``, ``dram_wr_last``, ``dram_wr_addr``, ``dram_rd_ready``
     - output
     - die pin on the south edge under the lane pin, with its output buffer
     - 430
     - 376 (``u_lane0``)
     - +54
     - +72.8
     - +37.7
     - +89.7
     - +32.3

.. end of generated table lane_budgets

What the routed top takes
-------------------------

The lane meets every budget on its own, but most strip groups take far more
than their 350 ps in the routed top of run top-24:

* The write beats take up to 657 ps. The worst of them in flat timing (from
  ``u_wq1`` into ``u_lane1``) passes two ``BUFx2`` and an ``OR3x1`` that
  drives the wire down to the lane with 404 ps of slew, and misses setup by
  103.8 ps.
* The settings, the MBIST bus and the registered reset come from the west end
  of the strip and take 557 to 612 ps to lane 3. They miss setup in flat
  timing by 58.0 to 78.4 ps.
* ``rd_valid`` takes 719 ps against 640 and misses by 97.7 ps, which is the
  worst path out of the lanes.
* The status outputs miss by 31.2 ps, and ``wr_ready`` and ``cmp_valid`` by
  0.8 ps.
* The DRAM inputs take 500 ps against 430 and keep 4.2 ps of setup. The
  top's own 380 ps at the die pin is part of that figure.

A group can take more than its budget and still pass in flat timing, because
its slowest pin outside the lane need not be the pin with the least slack
inside it (the read beats take 593 ps and keep 65.1 ps of setup). The lanes'
registers are also clocked 11 to 36 ps ahead of the top's at SS (see
"Nairn-LCE implementation reports", section "Clock trees"), while the budgets
assume at most 15 ps, and every input budget loses that offset.

Only the DRAM outputs, ``cmp_tag`` and the two readies into the lanes stay
within their budgets. Hold in flat timing misses only on the DRAM inputs, by
9.1 ps at FF on lane 3's read data, against +8.4 ps in the lane's own timing.

The derivation beside the lane constraints still carries the estimates made
before the first top placement. The figures above are the measured basis for
redoing it, either with larger strip budgets that the lane would then have to
meet with less time inside, or with shorter paths in the strip.

Shift and the other modes
-------------------------

In shift every lane port has 4,300 ps against a 10 ns clock, which leaves
several nanoseconds on every path. The worst slack across the lane pins in
each mode, as flat timing reports it, is:

.. generated table flat_boundary: written by scripts/reports/tables.py (make reports) from build/flat/{SS,FF}/{func,mbist,shift}.log

.. list-table:: Worst slack across the lane pins in flat timing, in ps, runs top-24 and lane-route-4 (generated)
   :header-rows: 1

   * - corner
     - mode
     - setup into the lanes
     - hold into the lanes
     - setup out of the lanes
     - hold out of the lanes
   * - SS
     - func
     - -103.8
     - +6.4
     - -97.7
     - +28.3
   * - SS
     - mbist
     - -103.8
     - +6.4
     - -97.7
     - +28.3
   * - SS
     - shift
     - +104.5
     - +6.4
     - +5175.6
     - +28.3
   * - FF
     - func
     - +239.2
     - -9.1
     - +232.8
     - +2.9
   * - FF
     - mbist
     - +245.8
     - -9.1
     - +232.8
     - +2.9
   * - FF
     - shift
     - +2230.0
     - -9.1
     - +5356.1
     - +2.9

.. end of generated table flat_boundary
