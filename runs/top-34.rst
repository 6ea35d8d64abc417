top-34: stronger repeaters on the lane inputs, a failed ECO
===========================================================

This run is ``make top-eco`` on top-30's final database at ``0c601a4``, in a
variant of its own (``eco34``) on 12 threads, with lane-route-6's layout and
views. It changed only the ECO's repeaters on lane inputs that lie far from
their drivers, from ``BUFx4f`` every 80 um (top-33) to ``BUFx12f`` every
60 um. It routed clean and missed setup by more than twice as much as
top-33, so top-33 stays the top's final layout and the ECO goes back to its
settings.

.. image:: top-34.png
   :width: 300

Run
---

.. code-block:: text

   ECO: 551 repeaters on 435 lane inputs farther than 60 um from their drivers
   [INFO RSZ-0038] Inserted 122 buffers in 126 nets.
   ECO: 109 hold endpoints under the margin, 109 delay cells, 3 endpoints left under 0
   ECO: 925 cells changed, 1600 nets repaired, 1486 nets beside them, 3086 nets to reroute
   Elapsed time: 1:09:02[h:]min:sec. CPU time: user 37194.03 sys 1051.75 (923%). Peak memory: 27514796KB.
   [INFO FLW-0990] before, slow: setup WNS -184.8 TNS -2848.4 ps, hold WNS 7.0 TNS 0.0 ps
   [INFO FLW-0990] before, fast: setup WNS 172.8 TNS 0.0 ps, hold WNS -24.0 TNS -187.8 ps
   [INFO FLW-0990] after, slow: setup WNS -153.6 TNS -260.1 ps, hold WNS 7.3 TNS 0.0 ps
   [INFO FLW-0990] after, fast: setup WNS 179.1 TNS 0.0 ps, hold WNS -24.0 TNS -199.0 ps

The detailed route ended with 0 violations. The sign-off run was stopped
after a minute, once a timing session of ours had shown the path below.

Cause
-----

The worst path is the one that top-33 missed, ``u_cmp_merge.lane_cmp_ready[3]``
into ``u_lane3/cmp_ready``, now through five repeaters. Each repeater drives
its next one in under 41 ps of cell delay, but two of the wires between them
take about 60 and 100 ps, shown here in the delay of the stage that they
feed:

.. code-block:: text

   1   28.4   14.8   40.8  941.9 v eco_lane_repeater14359/Y (BUFx12f_ASAP7_75t_SL)
   1   39.7   24.1   99.2 1041.1 v eco_lane_repeater14358/Y (BUFx12f_ASAP7_75t_SL)
   1   16.2   27.6  131.7 1172.8 v eco_lane_repeater14357/Y (BUFx12f_ASAP7_75t_SL)
   1   17.3   16.8   54.0 1226.8 v eco_lane_repeater14356/Y (BUFx12f_ASAP7_75t_SL)
   1   11.0   17.9   56.5 1283.2 v eco_lane_repeater14355/Y (BUFx12f_ASAP7_75t_SL)
              36.3   10.4 1293.7 v u_lane3/cmp_ready (nairn_lane)
                    -56.1 1140.0   library setup time
                          -153.6   slack (VIOLATED)

The repeaters stand 46 to 48 um apart on the line from the driver to the
pin, in the strip's south band, where the write queues and the return
registers fill M2 to M5. The routes between them detour:

.. list-table::
   :header-rows: 1

   * - net
     - distance between its cells (um)
     - routed length (um)
     - of it on M2 and M3 (um)
   * - ``eco_lane_repeater_net14358``
     - 51
     - 134.9
     - 57.7
   * - ``eco_lane_repeater_net14357``
     - 54
     - 181.1
     - 29.7
   * - ``eco_lane_repeater_net14356``
     - 51
     - 68.0
     - 48.7
   * - ``eco_lane_repeater_net14355``
     - 52
     - 92.6
     - 62.1

A stronger repeater gains nothing on such a wire, and more repeaters give
the router more nets to fit into the same band. The miss is set by where
the driving register stands (the completion merge, at the centre of the
strip, some 250 um from lane 3's pin) and by the band's congestion, not by
the repeater's size. The setting register behind ``u_lane3/cfg_gate_force``
stands at the west end of the strip for the same reason.

Next
----

Top-33's repeaters stay (``BUFx4f`` every 80 um). The fix goes into the
top's placement: registers whose outputs go only to lane inputs are placed
toward those pins, so that the long wire lies on the register's input side,
where the path has most of a cycle to spare.
