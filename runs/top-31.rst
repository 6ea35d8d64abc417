top-31: post-route ECO on top-30
================================

This run is the post-route ECO stage (``make top-eco``, flow/eco.mk) on
top-30's final database, in the main build folder at ``f59251d`` with
lane-route-6's views, on 12 threads. It repairs on the flow's extracted
parasitics with the sign-off port budgets (flow/nairn_lce/eco.sdc, the flow's
constraints without their 30 ps input hold margin), routes the result with
the stock detailed router and finishes it in the ``eco`` variant, which is
now the top's final layout.

.. image:: top-31.png
   :width: 300

Cause
-----

Top-30 missed setup at SS by 14.4 ps on four ``empty_copy`` registers of the
read return (from ``u_lane3/rd_valid``) and by 6.8 ps at ``host_rd_data[395]``.
Its hold misses were at the lane DRAM pins at FF (-22.0 ps at
``u_lane0/dram_rd_last``), on 17 host write data registers at SS (-9.6 ps)
and on a register setting written from the AXI side (-13.4 ps at FF). Read on
lane-route-6's views, the DRAM pins have 154 ps of setup slack
(``dram_rd_last``) and 42.5 ps (``dram_wr_ready``), so the earlier reading of
about 5 ps, on lane-route-5's views at the global route, no longer holds.

``repair_timing -hold`` puts nothing in front of a lane pin:

.. code-block:: text

   [INFO RSZ-0046] Found 42 endpoints with hold violations.
       final |       0 |       0 |            0 |    +0.0% | -21.968 | -53.547 | u_lane0/dram_rd_last
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Fix
---

* Setup repair with a 10 ps margin: 9 cells resized (7 to a faster
  threshold) and 6 buffers, +10.6 ps on placement estimates of the changed
  nets.
* Delay cells at each hold endpoint left under 5 ps, stepping from an SLVT
  buffer up to ``HB4xp67`` until hold meets the margin or setup would fall
  under its own. A hold buffer adds about 2.5 times as much delay at SS as at
  FF, so the fast cells come first:

  .. code-block:: text

     ECO: hold at u_lane0/dram_rd_last from -22.0 to 13.6 ps with 1 delay cells, setup 65.5 ps
     ECO: hold at u_lane0/dram_wr_ready from -9.2 to 5.4 ps with 1 delay cells, setup 10.0 ps
     ECO: 9 hold endpoints under the margin, 9 delay cells, 0 endpoints left under 0
     ECO: 46 cells changed, 90 nets repaired, 75 nets beside them, 165 nets to reroute
     ECO: 23 more nets lost their wires in the repair, 188 nets to reroute

* The changed nets lose their wires and get new guides from the incremental
  global route. The stock detailed route then runs on the whole database.
  It read every guide and passed every worker (18 min for the first pass),
  but kept the other wires: 64,484 of the 64,485 nets outside the list have
  the same wires as before in the DEF.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 520.
   [INFO DRT-0199]   Number of violations = 31.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 31:07.76[h:]min:sec. CPU time: user 16345.86 sys 780.84 (916%). Peak memory: 27885348KB.

Result
------

Read on the finish's parasitics with the sign-off budgets:

.. list-table::
   :header-rows: 1

   * - figure
     - top-30
     - top-31
   * - setup at SS
     - -14.4 ps
     - +1.3 ps
   * - hold at SS
     - -9.6 ps
     - +5.0 ps
   * - hold at FF
     - -22.0 ps
     - +3.9 ps
   * - setup and hold endpoints under 0
     - 9 and 14
     - 0 and 0
   * - slew and capacitance violators
     - 0
     - 0

The flow's own final report and the threshold swap read ``dram0_wr_ready``
at -16.5 ps instead. They read the constraints before the parasitics, so
their port reference is a register whose clock arrives at 804.2 ps at SS,
against 777.9 ps for the one that is chosen once the parasitics are read.

Sign-off
--------

``signoff run signoff/nairn_lce.toml`` ran twice on this layout, in the main
checkout, with lane-route-6's sign-off and views. Both runs were stopped
before the DRC check ended, once the outcome was known.

The first run failed only ``macros``, and passed slack, clocks, electrical,
LVS, IR, routing, equivalence, gate-level simulation, the bench and the
rest (DRC and mutants not reached):

.. code-block:: text

   FAIL  macros       10 of 11 items passed, 782 s
         fail lef/nairn_lane: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   PASS  slack        54 of 54 items passed, 986 s
   PASS  clocks       24 of 24 items passed, 3105 s

Top-30 had been routed on lane-route-5's abstract, whose obstructions begin
0.313 um from the lane's west edge, against 0.241 um in lane-route-6's. The
routed database then took lane-route-6's master by hand, with the procedure
that the ECO now runs before its repair (``5d84311``), and the finish ran
again. The second run passed ``macros`` and every other check that it
reached, mutants included, but ``routing`` failed on six markers where top
nets pass the north-west corners of lanes 2 and 3, inside the new
obstruction:

.. code-block:: text

   FAIL  routing      5 of 11 items passed, 3283 s
         fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: inst:u_lane2 and net5684 at 294.234 187.596 um, inst:u_lane3 and net4469 at 439.485 187.665 um

The master must therefore change before the detailed route, as the ECO stage
of ``5d84311`` does, so that the router sees the new obstruction. Run top-32
is that stage by ``make``, on top-30 again.
