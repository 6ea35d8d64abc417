lane-route-3: wider lane with its own rd_valid flops
=====================================================

This run took the lane from the RTL at ``b86bc22`` and the floorplan of
``88244cc`` through synthesis, the tree, routing, fill and GDS in one
``make lane-final`` on 12 threads, followed by the lane's whole sign-off run
and the own checks. Its global-route database fed the lane views of run
top-20.

.. image:: lane-route-3.png
   :width: 220

What changed since lane-route-2
-------------------------------

* ``rd_valid`` is the AND of two flops of its own, copies of the decoder's
  output valid and of the port block, with an output budget of 640 ps. In
  the top's sign-off of run top-19 the lane's ``rd_valid`` left 1,059 ps after
  the lane's clock pin and the read return's output stage missed by
  425.6 ps.
* The die is 135.216 by 183.60 um (was 118.80), because after routing the
  cells of lane-route-2 filled 59.7% of the free core against 54%.

Results
-------

Global routing ended with no overflow, and repair on its parasitics added
626 hold buffers. Detailed routing reached 0 violations in its eighth pass
after 1 h 45 min, with a peak of 32.0 GB.

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - time
   * - 0
     - 20,253
     - 24 min
   * - 1
     - 3,692
     - 29 min
   * - 2
     - 2,725
     - 26 min
   * - 3 and on
     - 54, 7, 5, 5, 0
     - 14 min

The sign-off run (``signoff run signoff/nairn_lane.toml``) ended with 25
checks passed, ``clocks`` failed and ``slack`` and ``electrical`` open:

.. code-block:: text

   fail setup/func/SS: -0.034356 ns (at least 0), u_encoder.g_bdi[1].u_bdi.take_adjacent_e2[1]$_DFFE_PP_/QN
        to u_encoder.bdi_line[72]$_DFFE_PP_/D; 70 of 25254 endpoints miss, by 0.9143 ns in all
   fail slew/func/SS: 21 pins over; worst _062740_/B2 0.3765 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.050516 ns (at most 0.04715), u_decoder.run_out[1]$_DFF_P_/CLK at 0.503,
        mean 0.4524; 4 of 1363 port registers over
   fail slew/func/TT: 67.926 ps (at most 60), u_write_ctrl.u_line_fifo.gen_entry[52].entry_addr[0]$_DFF_P_/CLK;
        9 of 12381 pins over

``rd_valid`` now meets its budget with 49.2 ps to spare, from
``u_decoder.port_valid``.

.. list-table:: lane-route-2 against lane-route-3
   :header-rows: 1

   * - figure
     - lane-route-2
     - lane-route-3
   * - setup at SS (sign-off)
     - -40.2 ps, 51 endpoints
     - -34.4 ps, 70 endpoints
   * - hold (sign-off)
     - +1.4 ps at FF
     - +2.8 ps
   * - ``rd_valid`` output budget
     - 350 ps, -19.4 ps
     - 640 ps, +49.2 ps
   * - slew over 320 ps at SS
     - 92 pins
     - 21 pins
   * - clock-pin slew at TT
     - 58.2 ps
     - 67.9 ps on 9 pins of one line-FIFO entry
   * - port-register skew at SS
     - passes
     - 50.5 ps on 4 of 1,363 (47.2 allowed)
   * - utilization of the free core (own)
     - 59.7%
     - 51.6%
   * - SLVT share (own)
     - 8.3%
     - 6.9%
   * - worst SRAM-path slack (own)
     - 222.3 ps
     - 221.8 ps (out of bank 2)
   * - bank 2 clock against the register mean (own)
     - +46.8 ps at FF
     - +63.6 ps at SS, +50.2 ps at TT

Diagnosis and open items
------------------------

* Setup still misses inside the BDI encoder after extraction, as in
  lane-route-2: repair at global route works to zero margin and extraction
  reads about 35 ps worse. A setup margin at global route is the next
  change.
* The line-FIFO entry 52 is one gated leaf whose registers spread, and bank
  2 hangs late on the tree. Neither is repaired by the tree scripts yet.
* Four decoder output-stage registers sit 3.3 ps outside the port skew
  window.
* The top's views for run top-20 came from this run's global-route
  database, before detailed routing. The top's sign-off reads the views of
  the final database.
