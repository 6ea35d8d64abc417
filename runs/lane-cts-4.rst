lane-cts-4: clock tree below the root gate
==========================================

This run builds the lane's clock tree from the placement of lane-place-7
(69,487 cells, 12,378 flops, WNS 0 with the worst path at +62.3 ps) and
repairs timing at the slow and fast corners. The tree uses BUFx12 in LVT,
with clock wires estimated on M5. The four banks hang on the register tree,
each behind a buffer of its own. Setup is met everywhere except at the
enable of the root gate ``u_root_gate``, which misses by 258 ps for a reason
that no tree or repair can remove (see below). Hold is met with 10 ps of
margin. On placement estimates the worst clock-pin slew is 47.8 ps at TT.

.. image:: lane-cts-4.png
   :width: 220

Clock nets are green (flight lines before routing), cells grey, and the
four banks stand in the corners of the north half.

Tree
----

Arrival of the clock at the 12,378 register clock pins, in ps from the
``clk`` port, after repair:

.. list-table::
   :header-rows: 1

   * - corner
     - min
     - mean
     - max
     - spread
   * - SS (slow)
     - 419.5
     - 470.7
     - 527.5
     - 108.0
   * - TT
     - 304.8
     - 342.2
     - 390.2
     - 85.5
   * - FF (fast)
     - 240.6
     - 270.5
     - 314.7
     - 74.0

The bank clock pins arrive between 4 ps before and 65 ps after the mean
at SS (bank 1 earliest, bank 2 latest). The tree holds 1,498 clock buffers,
60 delay buffers and 984 dummy loads. Most flops sit behind one of 172 clock
gates (64 FIFO entry gates and the inferred gates), so the tree builder
made one tree for each gated net and balanced them against the 547 flops
on ``lane_clk`` itself.

The lane after repair has 76,067 cells and 12,239 um2 with banks and taps,
which is 59.6% of the core (55.2% placed). Hold repair added 3,311 buffers.

Causes and fixes
----------------

We ran the tree four times. Each run kept the fixes of the one before.

* **lane-cts-1.** Leaves of gates with fewer than about 150 flops get no
  sink clustering, so a branch buffer drives flops spread across the lane.
  The worst clock pin saw 93 ps of slew at SS, nearly all from the wire.
  The run also showed ``scan_en`` reaching its 12,378 SE pins straight from
  the port with 89.6 ns of slew, because ``func.sdc`` holds it constant and
  the resizer never buffers a constant net. The post-tree hook now runs
  ``repair_clock_nets -max_wire_length 60`` and repairs the mode nets with
  their case analysis lifted (623 buffers in 8 nets) before the SDC is read
  again.
* **lane-cts-2.** The worst clock pin fell to 64.8 ps at SS and 60.7 ps at
  TT, still over the limit.
* **lane-cts-3.** A wire limit of 50 um left the worst pin as it was. All
  18 pins above 55 ps at TT sat on one leaf (``clknet_2_3_0__061937_``,
  18 flops of ``u_encoder.addr_e3``), whose wire is under the limit and
  whose flops are spread. ``-balance_levels`` was tried in the same run and
  is obsolete in this OpenROAD (CTS-0132), so it was dropped again.
* **lane-cts-4.** Any leaf with a clock pin over 55 ps at SS now has its
  farther half of flops moved to a copy of its driver, placed among them.
  One leaf was split, and the worst pin is 52.4 ps at SS and 47.8 ps at TT.

The hook first stopped twice on EST-0104. ``insert_buffer`` and
``repair_clock_nets`` refuse to work after odb edits on the tree step's
parasitics, so the bank buffers are built in odb and the parasitics are
estimated afresh before the resizer runs.

Root gate enable
----------------

The one setup failure after repair is the clock-gating check at
``u_root_gate.u_cell/ENA``:

.. code-block:: text

   clock network delay (propagated)   506.0
   input external delay               430.0    936.0 v
   dram_rd_valid (in)                            947.0 v
   _108085_/Y (OR4x2_ASAP7_75t_SL)              1184.9 v
   u_root_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)   1204.0 v
   clock network delay (propagated)   100.4   1043.4
   library setup time                 -69.7    945.7
   slack (VIOLATED)                           -258.3

The root gate is clocked at the top of the tree, 370 ps before the mean
register arrival at SS. The port delays of ``wr_valid`` (350 ps) and
``dram_rd_valid`` (430 ps) are counted from that mean, so after the tree
the enable of the next edge has 10 ps left before the gate's setup time,
with nothing spent on the pin buffer, the 150 um from the south-east pin
to the gate and the two OR4 gates. Before the tree, with ideal clocks, the
same path had 370 ps more. This needs a change outside the flow, in one of
these ways:

* register ``wr_valid`` and ``dram_rd_valid`` before they reach
  ``gate_enable`` (the lane would then lose a cycle on wake-up),
* shorten the input budgets of those ports at the top, ``dram_rd_valid``
  by about 260 ps, or
* move the gating from the root to the gates below it.

The RTL has since taken the first way (``7084148``, a wake register), so the
next tree will not see this path.

A gate further down (``_118974_``), fed from ``dram_wr_ready``, missed by
96 ps before repair for the same reason, and meets by 5.8 ps after the
repair at global route.

Hold
----

Before repair 1,038 endpoints missed hold, by up to 119 ps. Most are input
ports into registers on late gated branches (``wr_data`` into
``u_write_ctrl.buffer_wdata``). The input ``-min`` of 0 counts from the
mean arrival, so each such register needs its lateness back in buffers, plus
the 10% between the early and late derates on about 470 ps of insertion
(a port's reference pin shares no clock path credit with the register).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - worst clock-pin slew, SS (ps)
     - over 60 ps at SS
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold buffers
   * - lane-cts-1
     - 93.0
     - 27
     - -276.9
     - -325.6
     - 9.9
     - 3,358
   * - lane-cts-4
     - 52.4
     - 0
     - -258.3
     - -569.9
     - 9.9
     - 3,311

Besides the root gate, the TNS holds a few input paths into registers that
are clocked early (``cmp_ready`` into ``u_write_ctrl.sent_count``, -45.1 ps,
with two hold buffers on the shared input, and ``dram_wr_ready`` into
``u_encoder.load_e2``). Repair after global routing closed all of them.

Not checked
-----------

* The signoff clock checks were not run. Registers on port paths must lie
  within 47 ps of the mean, and lane-route-1 counts 38 that do not.
* Timing in the shift and mbist modes was not run after the tree.
