top-35: trials on the top's clock tree and lane-bound registers, to global route
================================================================================

This run took the top from its floorplan to the global route in a work
folder of its own on 4 threads, on top-30's synthesized netlist and
lane-route-6's views, with two changes that the committed flow had for a
while: registers that drive lane inputs fenced above their lanes, and a
repair of slow clock-tree nets on the global routes. Before it, the repair
was tried on top-30's tree. Neither change stays at the top. The run did not
go past the global route.

.. image:: top-35.png
   :width: 300

Cause
-----

Top-33 missed setup at ``u_lane3/cmp_ready`` and ``u_lane3/cfg_gate_force``
because their registers stand at the strip centre and the west end, and
top-34 showed that repeaters cannot carry the wire across the strip's south
band. Top-33 also failed the own clock-path slew check at the four inputs
below one clock gate, a net of four loads spread over 68 um that was routed
117 um around the bus band: 81.3 ps at SS once extracted, 74.9 ps on top-30's
global routes, 18.5 ps on the tree step's placement estimate.

Trials on top-30's tree
-----------------------

Each trial ran the top's global route step on top-30's tree with the clock
repair of flow/clock_slew.tcl in front of the port-register alignment.

.. list-table::
   :header-rows: 1

   * - trial
     - repair
     - tree nets over the limit, round by round
     - outcome
   * - a
     - limit 50 ps, four rounds, copies for every driver already at ``BUFx24``
     - 30, 32, 42, 74, 109 left
     - diverged: nets of one or two loads stayed slow, and the copies'
       input wires made the nets above them slow; stopped
   * - b
     - limit 55 ps, two rounds, resizing only
     - 14, 12, 11 left
     - port registers -33.3 to +21.5 ps of the mean (top-30 -35.9 to
       +21.2 ps); stopped in its repair
   * - c
     - as b, with clock nets routed on M5 to M7
     - 12, 8, 8 left
     - 15 tree pins over 60 ps at SS on the global routes (top-30: 38);
       the gate's west pair still at 69.4 ps

New placement
-------------

The floorplan fenced the 12 registers that drive one lane's inputs (the
readies of the completion merge and of the read return, the lane enables)
with that lane's write queue, and the 13 that drive every lane (gate force
and the MBIST bus, the reset synchronizer excepted) in the channel between
lanes 1 and 2. Placement put them where intended:

.. list-table::
   :header-rows: 1

   * - register
     - top-30 (x, y in um)
     - this run
   * - ``u_cmp_merge.lane_cmp_ready[3]``
     - 219.4, 219.2
     - 458.2, 194.1
   * - ``u_read_return.lane_rd_ready[3]``
     - 238.6, 231.9
     - 456.9, 196.0
   * - ``u_control.u_regs.cfg_gate_force``
     - 143.9, 244.9
     - 284.2, 206.3

The tree step balanced the registers to a spread of 45.4 ps at SS on
placement estimates (top-30: 83.7 ps). On the global routes, before any
clock repair, the port registers of the host read output stage and the merge
buffer's room flags came out late:

.. code-block:: text

   [INFO FLW-0976] 2242 port registers from -75.9 to +88.9 ps of the mean of 756.4 ps
   LATE before_repair +88.9 u_read_return.g_slice[5].read_select[0]$_SDFFE_PP1P_/CLK
   LATE before_repair +75.1 u_merge_buffer.bank_room[0]$_DFF_P_/CLK

Top-30 read +14.5 ps at worst at the same point. The alignment that follows
only delays early registers, so these stay beyond the 47 ps window. With the
tree step's split copies beside their loads instead of halfway, the same
placement read +113.6 ps, so the copies' placement is not the cause.
Resizing the slow tree nets moved the latest to +126.8 ps in one session and
to +94.9 ps in the other, and left 21 nets over 55 ps. Hold on the global
routes read -72.2 ps over 2,232 endpoints, most of them host write
registers, and the step was stopped in its hold repair, 43 minutes in.

What follows
------------

The fences come out of the floorplan and the top does without the clock
repair; the lane keeps it (lane-route-7). The lane 3 inputs and the top's
slew misses stay open. The late registers point at the read clock's tree
across the read return, which the fences moved; they were not traced further.
