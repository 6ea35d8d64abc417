top-32: the post-route ECO by make on top-30
============================================

This run is ``make top-eco`` at ``5d84311`` on top-30's final database, in
the main build folder with lane-route-6's views, on 12 threads. The stage is
top-31's, with two changes from that run:

* the lane instances take the master of lane-route-6's LEF before the
  repair, so the detailed router sees its obstructions (top-31's routing
  check failed where top nets passed two lanes' corners inside them);
* the threshold swap and the final report pick the port reference again on
  the extracted parasitics, as sign-off does.

Its variant became the top's final layout (``eco``), and top-31's was kept
aside.

.. image:: top-32.png
   :width: 300

Run
---

The repair made the same 46 changes as in top-31 and listed the same 188
nets. The detailed route also reworked the three nets that crossed the new
obstruction at the corners of lanes 2 and 3 (``net4469``, ``net5684``,
``net6403``), and one more. The other 64,481 of the 64,485 unlisted nets kept
their wires, compared in the DEF.

.. code-block:: text

   [INFO FLW-0906] nairn_lane: 4 instances take the abstract of .../nairn_lane/base/nairn_lane.lef
   ECO: 46 cells changed, 90 nets repaired, 75 nets beside them, 165 nets to reroute
   [INFO DRT-0199]   Number of violations = 527.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 31:16.83[h:]min:sec. CPU time: user 17346.48 sys 876.84 (970%). Peak memory: 28405868KB.

With the port reference picked on the routed parasitics, the swap now saw the
same worst setup as the ECO's own report and took it further:

.. code-block:: text

   [INFO FLW-0990] before, slow: setup WNS 1.3 TNS 0.0 ps, hold WNS 2.6 TNS 0.0 ps
   [INFO FLW-0995] 54 cells swapped to another threshold (31 R to L, 23 L to SL), 1 swaps undone for hold, 0 for setup
   [INFO FLW-0990] after, slow: setup WNS 9.6 TNS 0.0 ps, hold WNS 2.6 TNS 0.0 ps

The fast corner's hold in the swap's log (-24.4 ps) carries the flow's 30 ps
input margin at the DRAM inputs.

Result
------

Read on the finish's parasitics with the sign-off budgets (the ECO's report):

.. list-table::
   :header-rows: 1

   * - figure
     - top-30
     - top-31
     - top-32
   * - setup at SS
     - -14.4 ps
     - +1.3 ps
     - +9.6 ps
   * - hold at SS
     - -9.6 ps
     - +5.0 ps
     - +5.0 ps
   * - hold at FF
     - -22.0 ps
     - +3.9 ps
     - +3.9 ps
   * - setup at FF
     - +169.9 ps
     - +173.9 ps
     - +180.1 ps

Sign-off
--------

``signoff run signoff/nairn_lce.toml -j 6 --record`` ran in the main checkout
on this layout, with lane-route-6's sign-off and views:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 774 s
   PASS  routing      6 of 6 items passed, 2986 s
   PASS  clocks       24 of 24 items passed, 3509 s
   PASS  drc          3 of 3 items passed, 5070 s
         note: the deck ran on 337 of the die's 1682 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS nairn_lce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst slacks are +9.2 ps in setup at SS (func and mbist) and +3.9 ps at
SS and +3.4 ps at FF in hold, in every mode. Port registers lie within
39.2 ps of the mean at SS, 24.9 ps at TT and 28.2 ps at FF, and register
clock pins reach 55.5 ps of slew at TT.

Checks of our own on this layout and lane-route-6:

* SRAM pins: 120.5 ps of setup slack into the merge banks and 200.8 ps out of
  them at SS, all 16 pin groups pass.
* SLVT 8.5% of the top's cells, utilization 17.8%, skew and insertion pass.
* Clock-path slew fails: 70.9 ps at TT at the inputs of the four
  second-level buffers below one clock gate (``clkbuf_2_0_0__40164_/A`` to
  ``clkbuf_2_3_0__40164_/A``), 4 of 19,758 tree pins.
* Scan: 106 chains, the longest 664 flops, shift with 0 wrong bits, and on
  the whole chip 0 wrong bits in shift and in each single-clock capture.
* MBIST on the whole chip's netlists: 2,568 cycles, no flag; a stuck bit in
  two banks sets exactly their two flags.
* Flat timing with lane-route-6 passes at FF in every mode and fails at SS:
  setup -72.3 ps into the lanes' write-data registers and hold -12.1 ps at
  ``host_wr_data[421]``.

* Hand-off (``make handoff``, ``make handoff-checks``, ``make mbist-map``):
  53 files gathered with their manifest; the lane LEF matches its GDS, the
  top's GDS holds the lane's layout (190 cells, 922,443 shapes, 0
  differences), the lane Liberty is within 2 ps of the lane's own timing at
  SS, TT and FF, and the MBIST map is unchanged apart from its run names.

Not run on this layout: the report tables (``make reports``), the port
budget table and the idle-power simulations.
