lane-place-4: outline for three BDI configurations
==================================================

The RTL at ``09af8b3`` builds three BDI configurations instead of six
(``BDI_CONFIGS = 3``), after the encoder's counted size. This run re-derived
the lane outline from that netlist and placed it. Placement timing met its
target with 63 ps to spare, and no repair was needed at any step.

.. image:: lane-place-4.png
   :width: 220

Outline
-------

Synthesis gave 69,118 cells and 10,270 um2 with the four banks. The 12,225
flops grow by 891 um2 as scan flops, so the core must hold 11,161 um2, and
20,670 um2 at 54%. For a 2:1 die with the 60 um strip this is about 115 by
180 um. On the 2.16 um grid:

* ``DIE_AREA = 0 0 118.80 183.60``
* ``CORE_AREA = 2.16 2.16 116.64 181.44`` (114.48 by 179.28 um)

.. code-block:: text

   Design area 10305 um^2 50% utilization.    netlist
   [INFO FLW-0903] Swapped 12225 flops for scan flops.
   Design area 11196 um^2 55% utilization.    scan flops (54.6%)
   Design area 11270 um^2 55% utilization.    taps (54.9%)
   Design area 11326 um^2 55% utilization.    placed (55.2%)

Timing
------

.. code-block:: text

   detailed place   wns max 0.00   worst slack max 63.82
   place repair     wns max 0.00   tns max 0.00   worst slack min 14.21

.. list-table::
   :header-rows: 1

   * - RTL file, stage
     - path
     - worst slack (ps)
   * - ``lane_write_ctrl.sv``, input
     - ``wr_valid`` (350 ps budget) to ``ready_q``
     - 63.5
   * - ``lane_encoder.sv``, E3
     - ``u_fpc.drop_e2`` to ``fpc_payload_e3``
     - 68.3
   * - ``lane_write_ctrl.sv`` to ``lane_enc_bdi.sv``, E1
     - ``first_beat`` to ``base_e1``
     - 68.6
   * - ``lane_encoder.sv``, E3
     - ``payload_e2`` to ``bdi_payload_e3``
     - 82.2

Cells are 84.1% RVT, 8.8% LVT and 7.1% SLVT. The lane has 102 clock gates,
98 of them inferred by synthesis with ``test_mode`` on SE.

.. list-table:: Before and after
   :header-rows: 1

   * - run
     - BDI configurations
     - cells
     - core (um)
     - placed WNS (ps)
     - utilization
   * - lane-place-3
     - 6
     - 84,273
     - 123.12 by 196.56
     - 0.0 (worst path +21.6)
     - 55.5%
   * - lane-place-4
     - 3
     - 69,118
     - 114.48 by 179.28
     - 0.0 (worst path +63.5)
     - 55.2%

Checks
------

* ``check_floorplan.py``: no failures (utilization 55.2%).
* ``signoff run --early`` on the placed database: lock, placement (taps),
  exceptions and constrained pass. The sdc check passes too once the
  ``[[timing.port]]`` entries of ``constraints/nairn_lane/README.rst`` are
  added, which was tried in a scratch configuration.

Not checked: hold with a real clock tree, congestion and routing, and idle
power with the inferred gates. The cell count is still 2.7 times the
26,000-cell estimate.
