top-6: top on the 118.80 um lane
================================

This run places the top around the new lane outline (118.80 by 183.60 um,
lane database ``3_6_place_repair_timing.odb`` of the lane's latest run) at
``aff52ea``, with the constraints that moved the ``aclk`` window to an edge
shift. In the ``clk`` group placement meets the -47 ps target (WNS -0.8 ps).
The WNS of the run, -272 ps, is in the ``clk`` to ``aclk`` crossing alone
and comes from the constraints. Global routing finished with 281 overflows,
but the step then stopped on a heat-map dump in the script, so routed
timing and the routed database are missing from this run.

.. image:: top-6.png
   :width: 400

Cause and fix
-------------

top-5 removed ABC's buffers at floorplan (``REMOVE_ABC_BUFFERS``) to cure
the fanout-10 chains behind the worst routed paths of top-4. Without them,
``repair_design`` buffered the 2,176-load ``u_merge_buffer.read_ptr`` nets
as a chain of 17 stages, and the ``clk`` group fell to -164.9 ps at
placement. This run keeps ABC's buffers, as top-4 did, and the ``clk`` group
is back at -0.8 ps. top-5 was stopped during its global route.

The 45 failing ``aclk`` endpoints all start in ``u_control.u_regs``
(``ack_toggle``, ``rsp_data``, ``rsp_error``) and end in
``u_control.u_axi_slave``. With ``-edge_shift {50 50 50}``, a path launched
by ``clk`` at 0 ps is captured by the ``aclk`` edge at 50 ps, less 58 ps of
inter-clock uncertainty, where the previous latency form left a whole
``clk`` period. No placement can meet that, so it needs a multicycle on the
crossing or the earlier form in ``constraints/nairn_lce/clocks.sdc``.

.. code-block:: text

   Startpoint: u_control.u_regs.ack_toggle$_SDFFE_PP0P_ (clk)
   Endpoint: u_control.u_axi_slave.awready_q$_SDFF_PP0_ (aclk)
                 0.0   50.0   50.0   clock aclk (rise edge)
                      -58.0   -8.0   inter-clock uncertainty
                            -273.6   slack (VIOLATED)

Placement
---------

.. code-block:: text

   0* | ... | -307.783 | ... |  62 | u_control.u_axi_slave.awready_q$_SDFF_PP0_/D
   final | ... | -271.166 | ... | 45 | u_control.u_axi_slave.awready_q$_SDFF_PP0_/D
   tns max -6658.70
   wns max -272.39

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 513.504 by 256.752 um
   * - standard cells (without taps)
     - 48,138, 8,403 um2
   * - flops (all scan)
     - 12,855
   * - taps and end caps
     - 3,048
   * - utilization of the core (cells, taps, lanes, banks)
     - 75.3%
   * - utilization of the rows (strip and south margin)
     - 25.7%
   * - DRAM pins under their lane pin
     - 2,384 of 2,384, offset 0 um

The two failing ``clk`` endpoints are in ``lce_host_write.sv``: ``host_wr_addr``
through the channel select by ``cfg_chan_sel`` to ``line_lane[0]`` (-0.8 ps)
and ``ready_reg`` (0.0 ps), with 445 ps inside the die after the 470 ps
host budget.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1151280        364722           31.68%             5 /  0 / 93
   M4             1148970        446231           38.84%             8 /  0 / 118
   M6              743853        261750           35.19%             4 /  0 / 50
   Total          6397065       1724915           26.96%            18 / 11 / 281
   [INFO GRT-0018] Total wirelength: 1129287 um
   [INFO GRT-0303] Global routing runtime = 00:54:04

Of the 281 overflows, 262 are horizontal and 277 lie between x = 200 and
300 um (the die centre is 256.75 um). 228 of them are within 25 um of the
lanes' north edge, where lanes 1 and 2 send their read beats to the centre
and take their write beats from the queues.

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - lane (um)
     - die (um)
     - placed WNS, clk group (ps)
     - overflow
     - wirelength (um)
   * - top-4
     - 127.44 by 200.88
     - 548.064 by 274.032
     - -0.6
     - 87
     - 1,146,031
   * - top-5
     - 118.80 by 183.60
     - 513.504 by 256.752
     - -164.9
     - stopped
     - stopped
   * - top-6
     - 118.80 by 183.60
     - 513.504 by 256.752
     - -0.8
     - 281
     - 1,129,287

Failed or not checked
---------------------

The global-route script asked for the routing heat map in a session
without the GUI, which fails (``GUI-0072``), so ``3_7_global_route.odb``
and the routed timing were not written. The dump has been removed from
``flow/nairn_lce/global_route.tcl``, and ``make top-pictures`` draws and
dumps the heat map from the saved database instead. The heat map of this
outline is therefore not drawn. No clock tree, hold or supply-grid check was
run.
