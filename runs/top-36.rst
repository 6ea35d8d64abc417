top-36: the top rebuilt by make on lane-route-7
===============================================

This run is ``make top-route-global`` and then ``make top-final`` in a clone
of the project at ``b4d7f71``, on 8 threads up to the global route and 10
from there, with lane-route-7's layout and the views that the clone wrote
from it. It is the first top built by make from synthesis to the ECO in a
clone of its own. Its ECO variant is the top's final layout from here on, and
lane-route-7 is the final lane under it.

.. image:: top-36.png
   :width: 300

Cause
-----

The committed flow no longer rebuilt the final layouts of top-33 and
lane-route-6. The tree step now places its split copies halfway between
driver and loads, and the lane repairs slow tree nets on its global routes.
Lane-route-7 was built that way and signed off alone, so the top had to be
built again on it. Top-33's own misses (two lane 3 inputs at -68.9 ps, eight
slew violators on their repeated nets) were left to this run to show whether
they came back.

Global route
------------

The placement and tree are the committed flow's, with no fence on the
registers that drive lane inputs. The global route left no overflow, and the
port-register alignment moved the early groups once:

.. code-block:: text

   [INFO FLW-0976] 2242 port registers from -51.8 to +36.0 ps of the mean of 730.3 ps
   [INFO FLW-0976] 2242 port registers from -41.9 to +30.7 ps of the mean of 735.5 ps
   Total          9395696       2110142           22.46%             0 /  0 /  0
   worst slack max 12.66
   worst slack min -48.97

The last two lines use the flow's own constraints, which give the DRAM, AXI,
host ready and scan inputs a minimum delay of -30 ps for repair. A timing
session of ours on the same database with the sign-off constraints
(func, SS, global-route parasitics) read +17.9 ps of setup and +9.7 ps of
hold. The two lane 3 inputs that top-33 missed read +27.8 ps
(``u_lane3/cmp_ready``, through three ``BUFx16f`` wire buffers that the step's
repair put on the net).

Detailed route and swap
-----------------------

The detailed route ended with 0 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:09:22[h:]min:sec. CPU time: user 35870.00 sys 963.10 (884%). Peak memory: 27260012KB.

The threshold swap on the flow's extraction:

.. code-block:: text

   [INFO FLW-0990] before, slow: setup WNS -54.6 TNS -13905.2 ps, hold WNS -19.8 TNS -38.4 ps
   [INFO FLW-0990] after, slow: setup WNS -1.5 TNS -1.5 ps, hold WNS -19.7 TNS -38.3 ps
   [INFO FLW-0995] 1283 cells swapped to another threshold (1228 R to L, 2 R to SL, 53 L to SL), 0 swaps undone for hold, 0 for setup

With the sign-off constraints on the base layout's extraction, our timing
session read setup -1.5 ps at SS (one endpoint, from ``u_lane3/rd_valid``),
hold +7.2 ps at SS and -19.2 ps at FF (``host_rd_ready`` into the read
return's stage count). ``u_lane3/cmp_ready`` read +44.8 ps and
``u_lane3/cfg_gate_force`` +37.5 ps. Port registers lay from -49.0 ps
(``u_merge_buffer.bank_room[0]``) to +41.7 ps of the mean.

ECO
---

The ECO stage repaired the base layout on its extracted parasitics:

.. code-block:: text

   ECO: 51 repeaters on 51 lane inputs farther than 80 um from their drivers
   ECO: 32 hold endpoints under the margin, 33 delay cells, 3 endpoints left under 0
   ECO: 152 cells changed, 303 nets repaired, 178 nets beside them, 481 nets to reroute

The three endpoints left are ``u_read_return.stage_count[0]``,
``stage_count[1]`` and ``out_valid`` behind ``host_rd_ready``, where setup
stopped the delay cells at 10 ps. The ECO repairs the host inputs 20 ps
early, so these stand at -9.8, -12.2 and -17.3 ps against that margin.

The detailed route took every net again on its guides, with 0 violations
left (1 h 7 min, 26.9 GB). The swap and the ECO's own report, on the ECO's
constraints:

.. code-block:: text

   [INFO FLW-0990] before, slow: setup WNS -8.8 TNS -10.5 ps, hold WNS 16.4 TNS 0.0 ps
   [INFO FLW-0990] after, slow: setup WNS -1.8 TNS -1.8 ps, hold WNS 16.4 TNS 0.0 ps
   [INFO FLW-0995] 106 cells swapped to another threshold (71 R to L, 35 L to SL), 6 swaps undone for hold, 0 for setup
   ECO after slow: setup -1.8 ps, hold 8.2 ps, 0 slew and 0 capacitance violators
   ECO after fast: setup 179.3 ps, hold -19.0 ps, 0 slew and 0 capacitance violators

The repair had left 10 ps of setup on its estimates before the route, and
the route of every net took 12 ps of it back.

Sign-off
--------

``signoff run signoff/nairn_lce.toml --record`` ran from a second clone
beside the project, on 10 jobs, with the first clone's results:

.. code-block:: text

   OPEN  slack        52 of 54 items passed, 327 s
         fail setup/func/SS: -0.001783 ns (at least 0), u_lane3/rd_valid to u_read_return.g_slice[4].empty_copy$_DFF_P_/D; 1 of 31128 endpoints miss
   FAIL  electrical   19 of 20 items passed, 321 s
         fail pending/*: nothing fails under the pending row nairn_lce:electrical: remove the row
   FAIL  clocks       22 of 24 items passed, 1971 s
         fail port_skew/func/SS/clk: 0.048762 ns (at most 0.04715), u_merge_buffer.bank_room[0]$_DFF_P_/CLK at 0.6919, mean 0.7407; 1 of 2242 port registers over

The verdict was ``SIGNOFF FAIL nairn_lce (not signed off): 26 passed;
failed: clocks, electrical; open: slack``. Electrical fails only because its
open row from top-33 no longer matches a miss, and the row is removed. DRC
(337 of 1,682 windows, stock classes only), LVS, routing, IR (1.59%),
equivalence, gatesim, bench, mutants and coverage pass. Hold reads +16.4 ps
at SS, +17.6 ps at TT and +1.2 ps at FF in every mode.

Both misses are a few picoseconds. The setup path leaves lane 3 at 990.7 ps,
after the lane's 676 ps output arc, and crosses some 200 um of the strip on
SLVT buffers into the read return. ``bank_room[0]`` is the register that the
global route step's alignment held back for its launch slack.

Own checks, flat timing and whole-chip runs
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - top-33 with lane-route-6
     - top-36 with lane-route-7
   * - SRAM-path slack into the merge banks at SS
     - 116.5 ps
     - 34.0 ps at bank 0 ``ren_in`` (fails); 260.7 ps at the next bank
   * - clock-path slew of the top's tree at TT
     - 72.7 ps on 4 pins
     - 71.4 ps on 32 of 19,950 pins (fails)
   * - SLVT share, top and chip
     - 8.6% and 8.0%
     - 8.7% and 8.0%
   * - utilization of the top
     - 17.9%
     - 17.9%
   * - flat setup at SS
     - -67.8 ps into lane 3
     - -9.6 ps out of lane 3
   * - flat hold
     - +8.8 ps at SS, +4.5 ps at FF
     - +5.7 ps at SS, -0.2 ps at FF from ``host_rd_ready``
   * - flat port registers from the chip's mean
     - 37.2 ps at SS
     - 66.0 ps at SS, 47.4 ps at FF
   * - lanes against the top's registers at SS
     - 17.2 to 21.7 ps early
     - 29.1 to 30.8 ps early
   * - whole-chip MBIST, RTL and netlists
     - 2,568 cycles, stuck flags 9 and 21
     - 2,568 cycles, stuck flags 9 and 21
   * - whole-chip scan shift and capture
     - 0 wrong bits
     - 0 wrong bits (106 chains; 63,544 bits in each capture)

Flat timing takes its reference from the chip's register mean, which the
four lanes (12,383 registers each) dominate. At SS the lanes are clocked some
30 ps before the top's registers, so the top's latest port registers, 41.7 ps
after the top's own mean on the flow's extraction, land 66.0 ps after the
chip's. At FF the lanes lie within 8 ps of the top.

Fence trial
-----------

Beside this run, a second work folder took the same netlist and lane views
from the floorplan to the global route on 4 threads, with fences on only
the registers that drive one lane's completion ready and lane enable (above
that lane) and the gate force (between lanes 1 and 2), and none on the read
return or the MBIST controller. The port registers came out late again:

.. code-block:: text

   [INFO FLW-0976] 2242 port registers from -64.2 to +140.8 ps of the mean of 734.4 ps
   [INFO FLW-0976] 2242 port registers from -38.8 to +134.4 ps of the mean of 740.8 ps

The alignment can only delay early registers, so the trial was stopped in
its repair. With no fence, this run met both lane 3 inputs, so the fences
stay out.

What follows
------------

The lane 3 inputs are closed. The top's open items are small:

* setup -1.8 ps out of ``u_lane3/rd_valid`` and hold -0.2 ps in flat timing
  at FF from ``host_rd_ready``, for a second pass of the ECO on this
  database that reroutes only what it changes;
* ``bank_room[0]`` 1.6 ps beyond the skew window;
* merge bank 0's ``ren_in`` 26 ps short of 60 ps. Its enable leaves
  ``u_merge_buffer.bank_empty[0]``, clocked 174 ps after the bank's read
  clock, and passes three ``BUFx2`` buffers of fanout 10 with edges up to
  197 ps, which the flow's repair left because its constraints set no 60 ps
  margin at bank pins;
* the top's clock-path slew, now on 32 pins, and the lanes clocked 30 ps
  ahead of the top at SS in flat timing.
