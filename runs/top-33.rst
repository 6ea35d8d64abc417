top-33: the ECO on lane views with input-transition arcs
========================================================

This run is ``make top-eco`` on top-30's final database, in the main build
folder on 12 threads, with lane-route-6's layout and views that
flow/block_views.tcl wrote again (``f52d7fa``). It took three tries, each a
commit of the ECO stage. Its variant became the top's final layout
(``eco``), and top-32's was kept aside.

.. image:: top-33.png
   :width: 300

Cause
-----

Flat timing of top-32 with lane-route-6 missed setup into the lanes by
72.3 ps at SS, from ``u_wq2.g_slice[2].pick_low[0]`` to
``u_lane2/u_write_ctrl.buffer_wdata[152]``. The top's side of that path ends
in the ``OR3x1`` of the write queue's beat select, which drove 31.2 fF to the
lane pin with a 500 ps edge, and the lane's first hold buffer took 110 ps
behind it:

.. code-block:: text

   1     31.20  499.92  203.69 1302.80 ^ _47131_/Y (OR3x1_ASAP7_75t_R)
                535.19   74.20 1376.99 ^ u_lane2/hold18481/A (BUFx2_ASAP7_75t_R)
   1      1.30   34.24  109.72 1486.71 ^ u_lane2/hold18481/Y (BUFx2_ASAP7_75t_R)

The top's own timing did not see it. write_timing_model took the lane's
setup and hold arcs with ideal edges at the inputs and set no limit on them,
so the top read one arc at any edge. A timing session of ours on top-32 found
216 lane inputs with edges over 320 ps at SS and 1,297 over 100 ps.

The views now carry, for each data input, setup and hold arcs as tables over
the input transition (5 to 320 ps) and a ``max_transition`` of 320 ps
(doc/handoff.rst, section "Input transition"). With them, top-30's routed
database read -74.0 ps of setup at SS and 214 slew violators, where it had
read -14.4 ps.

The ECO also repairs the host inputs for hold 20 ps early (``7cb0bd6``),
since flat timing of top-32 missed hold at ``host_wr_data[421]`` by 12.1 ps
at SS against the chip's port reference while the top alone read +3.9 ps.

Tries
-----

.. list-table::
   :header-rows: 1

   * - try
     - stage
     - what happened
     - fix
   * - a
     - ``7cb0bd6``
     - repair_design put 524 buffers on 274 nets and setup reached +10.6 ps
       on placement estimates; the detailed route stopped at once, as two
       nets of delay cells had no guides (a cell that ``remove_buffers`` took
       out again had left them)
     - ``edd144c``: such a cell is taken off in the database, and the stage
       stops with FLW-0907 on a net without guides, which it did on this
       try's database
   * - b
     - ``edd144c``
     - routed clean, but setup read -200.6 ps at SS at ``u_lane3/cmp_ready``:
       its 283 um net across the strip had one new buffer and reached the pin
       with a 385 ps edge after 128 ps of routed wire; 19 lane inputs had
       edges of 360 to 720 ps, the MBIST bus into lane 3 among them
     - ``baca5b3``: repeaters every 80 um on each lane input far from its
       driver, before the repair
   * - c
     - ``baca5b3``
     - 333 repeaters on 283 lane inputs; with 2,557 nets to reroute and the
       other wires kept, the detailed route stopped 20 minutes into its
       second pass with DRT-1231 at ``u_wq1.entry_data[2][137]``'s D pin,
       on a net that the ECO had not touched
     - ``e902a60``: the top's ECO routes every net on its guides
   * - d
     - ``e902a60``
     - this run
     -

Run
---

.. code-block:: text

   ECO before slow: setup -74.0 ps, hold -29.6 ps, 214 slew and 0 capacitance violators
   ECO: 333 repeaters on 283 lane inputs farther than 80 um from their drivers
   [INFO RSZ-0038] Inserted 174 buffers in 155 nets.
   ECO: 109 hold endpoints under the margin, 109 delay cells, 3 endpoints left under 0
   ECO: 759 cells changed, 1333 nets repaired, 1172 nets beside them, 2505 nets to reroute
   [INFO DRT-0199]   Number of violations = 41554.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:05:55[h:]min:sec. CPU time: user 36736.62 sys 1108.73 (956%). Peak memory: 27635852KB.
   [INFO FLW-0990] before, slow: setup WNS -139.1 TNS -1316.0 ps, hold WNS 11.4 TNS 0.0 ps
   [INFO FLW-0995] 282 cells swapped to another threshold (172 R to L, 25 R to SL, 85 L to SL), 2 swaps undone for hold, 0 for setup
   [INFO FLW-0990] after, slow: setup WNS -68.9 TNS -106.0 ps, hold WNS 11.9 TNS 0.0 ps

The three endpoints left under 0 at the repair carry the ECO's 20 ps host
margin (``u_host_write.line_lane[0]`` at -7.9 ps, with 17.6 ps of setup
left) and pass with sign-off's minimum of 0.

Two lane inputs of lane 3, at the east end, still miss setup. Each has three
new repeaters, ``BUFx4f`` that the repair left at their size on placement
estimates, and each of them takes 83 to 139 ps to drive 18 to 37 fF of
routed wire:

.. code-block:: text

   2   22.7   13.2   24.7  904.2 v wire6429/Y (BUFx16f_ASAP7_75t_SL)
   1   20.5   53.4   83.1  987.2 v eco_lane_repeater14178/Y (BUFx4f_ASAP7_75t_SL)
   1   30.3   70.9   83.7 1070.9 v eco_lane_repeater14177/Y (BUFx4f_ASAP7_75t_SL)
   1   18.3   52.6  103.3 1174.2 v eco_lane_repeater14176/Y (BUFx4f_ASAP7_75t_SL)
               82.7   22.3 1196.5 v u_lane3/cmp_ready (nairn_lane)
                     -69.7 1127.6   library setup time
                            -68.9   slack (VIOLATED)

The lane's setup arc on ``cmp_ready`` is 69.7 ps at an 82.7 ps edge: inside
the lane the pin passes two hold buffers and some 320 ps of logic to the
completion counter (lane_port_budgets in the open list). Eight repeater and
buffer inputs on these nets also reach 320 to 346 ps of slew at SS. The next
try uses a stronger repeater cell and a shorter step.

Flat timing
-----------

``make flat-timing`` on the sign-off netlists and parasitics of top-33 and
lane-route-6:

.. code-block:: text

   SS func: FAIL (exit 1) in 5.0 min, log build/flat/SS/func.log
       setup chip           -67.8
       hold chip            8.8
       setup into_lanes     -67.8
       setup out_of_lanes   1.5
       port skew            37.2
   flat: setup chip -67.8 from u_cmp_merge.lane_cmp_ready[3]$_SDFF_PP0_/QN to u_lane3/u_write_ctrl.sent_count[3]$_SDFF_PP0_/D
   flat: lane_mean u_lane3 -21.7 against_top
   FF func: PASS, setup chip 180.0, hold chip 4.5, port skew -35.8

.. list-table::
   :header-rows: 1

   * - figure at SS, func
     - top-32
     - top-33
   * - setup into the lanes
     - -72.3 ps (write data, lane 2)
     - -67.8 ps (``cmp_ready``, lane 3)
   * - hold, whole chip
     - -12.1 ps (``host_wr_data[421]``)
     - +8.8 ps
   * - setup out of the lanes
     - not recorded
     - +1.5 ps

Flat timing and the top's own timing now agree on the lane 3 path within
1.1 ps. The write-data paths into the lanes, which set the worst figure of
top-32, no longer appear among the misses. The lanes are still clocked 17.2
to 21.7 ps before the top's registers at SS.

Sign-off
--------

``signoff run signoff/nairn_lce.toml -j 10 --record`` ran in the main
checkout on this layout, with lane-route-6's sign-off and the new views:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 340 s
           fail slew/func/SS: 8 pins over; worst wire14291/A 0.346 ns (at most 0.32), eco_lane_repeater14183/A 0.3432 ns (at most 0.32)
   FAIL  slack        52 of 54 items passed, 344 s
           fail setup/func/SS: -0.068919 ns (at least 0), u_cmp_merge.lane_cmp_ready[3]$_SDFF_PP0_/QN to u_lane3/cmp_ready; 2 of 31128 endpoints miss, by 0.106 ns in all
   PASS  clocks       24 of 24 items passed, 1885 s
   PASS  routing      6 of 6 items passed, 2405 s
   PASS  drc          3 of 3 items passed, 3482 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL nairn_lce (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Hold passes in every mode: +11.9 ps at SS, +20.0 ps at TT and +3.9 ps at
FF. Setup is +118.3 ps at TT and +179.1 ps at FF. Port registers lie within
43.7 ps of the mean at SS (``u_host_write.line_lane[3]``), 25.9 ps at TT
and 29.1 ps at FF, and register clock pins reach 54.9 ps of slew at TT.
Every net was routed again, the clock nets among them, so the port
registers moved by up to 4.5 ps against top-32.

Checks of our own on this layout and lane-route-6:

* SRAM pins: 116.5 ps of setup slack into the merge banks (bank 0
  ``ren_in``) and 201.5 ps out of them at SS, all 16 pin groups pass.
* SLVT 8.6% of the top's cells (5,253 of 61,417) and 8.0% of the chip's,
  utilization 17.9%, skew and insertion pass.
* Clock-path slew fails: 72.7 ps at TT at the inputs of the four
  second-level buffers below one clock gate (70.9 ps on top-32).
* Scan: 106 chains, the longest 664 flops, shift with 0 wrong bits; on the
  whole chip 0 wrong bits in shift, and 63,544 bits checked with 0 wrong in
  each capture, the one that pulses only ``clk`` and the one that pulses only
  ``aclk``.
* MBIST on the whole chip's netlists: 2,568 cycles, no flag, as in RTL; a
  stuck bit in two banks sets exactly their two flags.

* Hand-off (``make handoff``, ``make handoff-checks``, ``make mbist-map``):
  53 files with their manifest; the LEF checks, the merged GDS (190 lane
  cells, 0 differences) and the lane Liberty's tables (15,408 setup and hold
  values a corner, within 2 ps) pass.

Not finished on this layout when this record was written: the top's
idle-power simulation and sign-off power windows, and the report tables.

Next
----

The repeaters of the ECO are ``BUFx4f`` at 80 um steps, and the repair kept
them at that size on placement estimates. A stronger repeater and a shorter
step should bring the two lane 3 inputs and the eight slew pins in. The lane
side of ``cmp_ready`` (hold buffers before 320 ps of logic) and the lanes'
offset of about 20 ps before the top at SS remain causes of their own.
