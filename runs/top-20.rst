top-20: new lane, narrow M9 straps, split gated leaves, repair at global route
=============================================================================

This run took the top from synthesis (RTL of ``b86bc22``) against the lane of
run lane-route-3, on 12 threads. The lane views and abstract came from the
lane's global-route database (``LANE_DATABASE`` set to its
``5_1_grt.odb``), so that the top could start while the lane was in detailed
routing. The views of the final lane database were written during the top's
global route, for the stages after it. It went on to detailed routing,
GDS and a whole sign-off run in the next session (last section).

What changed since top-19
-------------------------

* Lane 135.216 um wide with its own ``rd_valid`` flops (run lane-route-3);
  side margins 3.504 um, die unchanged.
* Top grid: three 2 um M9 straps of each net in every 20 um were asked for,
  fed at the group's middle, and M5 pairs every 2.7 um (``434e953``). Only
  one strap of each net in every 20 um was built (see the sign-off section).
* A clock gate without a tree whose registers see over 50 ps of clock slew
  at SS drives two buffers, one among each half of its registers
  (``5715077``).
* The lanes' ``scan_out`` arcs are cut in func and mbist (``4004c85``).
* Repair of slew, capacitance, setup and hold on the global routes, in a
  global route step of the project's own (``flow/global_route.tcl``).

Attempts
--------

The floorplan first stopped on its own guard,
``[ERROR FLW-0933] side margins of 3.504 um; widen DIE_AREA``, which now
allows 2 um, since the side margins hold no rows or pins (``d5d8f66``).
Global routing then took four attempts from the same tree.

.. list-table::
   :header-rows: 1

   * - attempt
     - what happened
     - change that followed
   * - first
     - the stock step's incremental route after ``repair_design`` ran for
       35 minutes without an end on 51 overflows, and was stopped
     - repair moved into a hook (``422ef85``)
   * - second
     - the stock step's power-recovery incremental route stopped with
       ``[ERROR GRT-0116] Global routing finished with congestion``
     - own global route step that lets every route end congested
       (``6378223``)
   * - third
     - with the incremental route opened before ``repair_design``, every
       touched net was rerouted, and the repair had not left its first pass
       after 25 minutes; stopped
     - incremental route opened only around legalization, as in the stock
       step (``6d5d806``)
   * - fourth
     - see below
     -

Tree
----

The split put 127 gated nets onto 254 buffers.

.. code-block:: text

   [INFO FLW-0959] 127 gated nets over 50 ps split onto 254 buffers
   clock arrival at 13294 register clock pins
   corner        min     mean      max   spread
   slow        745.7    811.8    889.4    143.6
   fast        431.6    464.2    538.4    106.8
   worst slew at 13576 clock pins, any corner: 51.3 at u_merge_buffer.u_bank6.u_macro/wclk, 0 over 60

Run top-19 had 176.4 ps of clock-pin slew at TT on the tag FIFO flops in
sign-off. These figures are on placement estimates.

After the tree, setup missed by up to 167.9 ps on placement estimates:

.. code-block:: text

   -167.9 u_wq3.busy$_SDFF_PP0_ -> u_write_gate.u_cell
   -132.0 u_lane3 -> u_host_write.ready_reg$_DFF_P_
   -129.4 u_wq3.busy$_SDFF_PP0_ -> u_lane3
   -120.6 u_merge_buffer.bank_empty$_SDFF_PP1_ -> u_lane3
   -116.4 host_rd_ready -> _46178_

Global route
------------

Global routing ended with 51 overflows, all single cells at the east end of
the bank row and the tag FIFO (x 328 to 350 um, y 234 to 277 um), where
run top-19 had none. The 254 split buffers and the denser M5 straps both
add demand there.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1493712        357100           23.91%             1 /  0 /  8
   M4             1749806        530752           30.33%             2 /  0 / 19
   M5             1614430        320305           19.84%             0 /  1 /  5
   M6             1263865        348730           27.59%             1 /  1 / 16
   M7             1106699         68182            6.16%             0 /  1 /  3
   Total          9255911       2069205           22.36%             4 /  3 / 51

Repair on the global routes:

.. list-table::
   :header-rows: 1

   * - step
     - before
     - after
   * - ``repair_design``
     - 199 slew and 20 capacitance violations
     - 332 buffers in 209 nets, none left
   * - setup repair
     - WNS -306.0 ps, 577 endpoints, -21.5 ns at the endpoints
     - WNS -265.3 ps at ``u_write_gate.u_cell/ENA``, 205 endpoints, -5.5 ns
   * - hold repair (66 min)
     - WNS -85.7 ps, 868 endpoints
     - 1,137 hold buffers, hold -4.2 ps after the last incremental route

Diagnosis
---------

Worst endpoints on the saved global-route database, grouped by start and
end (read again with the final lane views, which give setup -266.0 ps, TNS
-41.8 ns and hold -71.5 ps):

.. code-block:: text

   -266.0     1 u_wq3.busy$_SDFF_PP0_/QN -> u_write_gate.u_cell/ENA
   -262.1     1 u_lane3/wr_ready -> u_host_write.ready_reg$_DFF_P_/D
   -238.3   192 host_wr_data[*] -> u_host_write.line_data[*]$_DFFE_PP_/D
   -227.0     1 u_lane3/cmp_valid -> u_cmp_merge.ready_reg[*]$_SDFF_PP0_/D
   -173.5     1 u_wq3.busy$_SDFF_PP0_/QN -> u_lane3/cmp_ready
   -126.1     1 u_lane3/rd_data[*] -> u_read_return.g_slice[*].out_part[30]$_DFFE_PP_/D
   -103.9    50 u_lane0/rd_data[*] -> u_merge_buffer.u_bank7.u_macro/wdata_in[*]

The hold figure differs from the flow's -4.2 ps because the flow repaired
against the lane's global-route views.

* The write gate's enable misses because the original gate still clocks a
  branch near the root, 650 ps ahead of the registers, and its enable comes
  from the four write queues' busy flops across the strip. Only the gate's
  copies stand below the delay chains.
* A lane's ``wr_ready`` and ``cmp_ready`` cross the strip to and from the
  host write register and the queues in one cycle, within the lane's 350 ps
  budget but not within what the top has left.
* Host write data misses into the host line register, and lane read data
  into the output stage and the merge banks, by up to 238 ps: the strip's
  long wires after the new tree and repair.

Detailed route, GDS and sign-off
--------------------------------

The run was taken on from its saved global-route database in the next
session, with the same commit and 12 threads. The stage stamps were not
used for this, because the lane views had been rewritten from the final lane
database after the tree, so ``make`` would have rebuilt the tree: the ORFS
steps ``do-5_2_route`` to ``do-5_route`` and ``do-finish do-gds`` were called
directly. Detailed routing ended with no violation after 1 h 33 min, with a
peak of 26.0 GB:

.. code-block:: text

   violations after each pass: 38933 8882 7444 933 280 201 170 166 143 86 27 20 19 19 3 3 0

.. image:: top-20.png
   :width: 300

The whole sign-off run (``signoff run signoff/nairn_lce.toml --record``)
ended with 22 checks passed, among them LVS, routing, equivalence, gate-level
simulation with MBIST on all 24 macros, the bench, mutants, coverage,
crossings and power:

.. code-block:: text

   SIGNOFF FAIL nairn_lce (not signed off): 22 passed; failed: macros, ir, drc;
     open: slack, clocks, electrical, levels
   fail setup/func/SS: -0.37806 ns (at least 0), scan_in[69] to u_lane3/scan_in[6];
     1802 of 30106 endpoints miss, by 111.6 ns in all
   fail hold/func/FF: -0.05329 ns (at least 0), dram0_rd_data[16] to u_lane0/dram_rd_data[16];
     1125 of 30104 endpoints miss
   fail port_skew/func/SS/clk: 0.092979 ns (at most 0.04715), u_host_write.line_data[386]$_DFFE_PP_/CLK
     at 0.9929, mean 0.9; 908 of 1212 port registers over
   fail slew/func/TT: 119.33 ps (at most 60), u_merge_buffer.side_entry[3][293]$_DFFE_PP_/CLK; 19 of 13364 pins over
   fail slew/func/SS: 518 pins over; worst u_read_return.asm_data[197]$_DFFE_PN_/D 0.4716 ns (at most 0.32)
   fail lef/nairn_lane: 12 differences from the LEF that the layout was made with
   error drop/VDD: power.sources: ['M9', 20.08, 22.0] lies on no wire of VDD
   fail pending/*: nothing fails under the pending row nairn_lce:drc: remove the row

* DRC is clean apart from the stock classes: the M9 width markers of run
  top-19 are gone, and the check fails only on the stale open row.
* The IR check stopped on feed points that lie on no strap. The grid has one
  2 um M9 strap of each net every 20 um, not the groups of three that
  ``flow/nairn_lce/pdn.tcl`` asked for, because pdngen keeps one stripe
  pattern a layer and dropped the other two without a message. With the
  points regenerated onto the straps as built (``5ef5812``), the IR check
  alone passes: 1.29% on VDD and 1.57% on VSS against 1.7%
  (``signoff run --only ir``, same database).
* The ``macros`` check fails because the layout was made with the lane
  abstract of the lane's global-route database, and the abstract was
  rewritten from the final database before sign-off.
* The worst setup in func is a lane ``scan_in`` pin, whose SI arc the lane
  view carries whatever ``scan_en`` is. The worst functional path is
  ``host_wr_data[428]`` to ``u_host_write.line_data[428]`` (-272.2 ps) behind
  11 hold buffers, which hold repair added because those registers were
  clocked late at FF in the gated branches.

Figures of the final layout:

.. list-table::
   :header-rows: 1

   * - figure
     - top-19
     - top-20
   * - setup at SS, flow's final report
     - -425.6 ps (sign-off)
     - -266.6 ps
   * - hold, flow's final report
     - -62.3 ps (sign-off)
     - -75.7 ps
   * - register arrival spread at SS, routed
     - not kept
     - 195.2 ps
   * - port-register skew at SS (sign-off)
     - 87.8 ps
     - 93.0 ps
   * - clock-pin slew at TT (sign-off)
     - 176.4 ps on 1,735 pins
     - 119.3 ps on 19 pins
   * - slew over 320 ps at SS (sign-off)
     - 888 pins
     - 518 pins
   * - DRC
     - 56 M9 width markers
     - clean (stock classes only)
   * - static IR
     - 1.34% VDD, 1.58% VSS
     - 1.29% VDD, 1.57% VSS (IR check alone)
   * - SRAM-path slack at SS (own)
     - -162.7 ps into the banks
     - -215.5 ps into banks 4 to 7, +183.8 ps out
   * - clock-path slew at TT (own)
     - 176.4 ps
     - 137.8 ps on 88 of 19,684 tree pins
   * - SLVT share (own)
     - 7.2%, chip 8.2%
     - 7.0%, chip 6.9%
   * - utilization (own)
     - 12.4%
     - 15.8%

Status and what is open
-----------------------

The top now has a routed layout on the wider lane with a whole sign-off run.
Its timing misses come from the gated branches (hold chains on host inputs,
port skew), from the lane views' SI arcs, and from the lanes sitting late on
the tree; runs top-21 and top-22 take the fixes on. On this database the
own scan shift passes on all 106 chains with 0 wrong bits, and the idle
power ratio is 11.25% (5.09 mW idle against 45.23 mW at full load, from two
sign-off power windows). The hand-off views were not written from it, since
``make handoff`` would have rebuilt the tree through the stage stamps.
