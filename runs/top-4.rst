top-4: first top placement and global route
============================================

This is the first run of the top through placement and a first global route,
with the lane abstract of the 127.44 by 200.88 um lane (lane database
``3_place.odb`` of 01:43). Placement met the -47 ps target (WNS -0.6 ps).
Global routing left 87 overflows at the centre of the strip, and timing on
routed estimates fell to -191 ps in the read-return multiplexer. Runs 1 to 3
stopped early, and what each taught is below.

.. image:: top-4.png
   :width: 400

Write queues are green, the host write register yellow, read return cyan,
merge buffer magenta and control red.

Runs 1 to 3
-----------

* **top-1.** The flow read ``func.sdc``, whose case analysis holds
  ``test_mode``, ``scan_en`` and ``mbist_mode`` constant. The resizer never
  buffers a constant net, so ``scan_en`` reached its 12,855 SE pins with a
  226 ns slew, and gate inputs on the other mode nets saw up to 52 ns. OpenSTA carries
  the worst input slew of a gate to its output even when that input is
  constant, so data gates beside these nets showed 12 ns slews and the
  placed WNS read -1,096 ps (``u_read_return.read_pending`` to
  ``skid_entry``). We stopped repair, and the flow now reads
  ``flow/nairn_lce/flow.sdc``: the mission constraints with the mode pins
  free and checked for hold only.
* **top-2.** Timing-driven global placement stopped in its rebuffering pass
  on the ``test_mode`` net (``RSZ-2008 buffering pin input2358/Y: wire step
  options empty``). Global placement is now wirelength-driven, and timing is
  left to repair.
* **top-3.** Left free, the placer had pulled all four write queues toward
  the host register at the centre (run 1). With the queues fenced above their
  lanes, ``improve_placement`` and ``optimize_mirroring`` stopped on the
  fences (``DPL-0400``, then a range error). The fences now hold only
  through global placement and are dropped before legalization, after which
  the queues moved 0.2 um on average.

Placement
---------

.. code-block:: text

   [INFO RSZ-0094] Found 133 endpoints with setup violations.
       0* | ... | -683.274 | ... | host_rd_valid
    final | ... |    2.081 | ... | host_rd_valid
   [INFO RSZ-0032] Inserted 14 hold buffers.
   tns max -0.56
   wns max -0.56

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells (without taps)
     - 48,530, 8,496 um2
   * - flops (all scan)
     - 12,855
   * - taps and end caps
     - 3,196
   * - die
     - 548.064 by 274.032 um
   * - utilization of the core (cells, taps, lanes, banks)
     - 76.4%
   * - utilization of the rows (strip and south margin)
     - 24.2%

The worst placed path is ``host_wr_addr[17]`` to
``u_host_write.ready_reg`` (``lce_host_write.sv``), eleven gates from the
pin through the channel select by ``cfg_chan_sel`` to the registered ready,
inside the 445 ps that the host input budget leaves. Before repair the worst
were the output ports ``host_rd_valid``, ``host_cmp_valid`` and
``host_wr_ready``, which are gated by ``u_reset.core_reset`` after a
270 um wire from the west end. Repair fixed those by sizing.

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1243260        391665           31.50%             2 /  0 / 34
   M4             1232484        458222           37.18%             2 /  0 / 27
   M6              791607        272318           34.40%             2 /  0 / 20
   Total          6856409       1764907           25.74%             6 /  3 / 87
   [INFO GRT-0018] Total wirelength: 1146031 um
   [INFO GRT-0303] Global routing runtime = 00:46:18

.. image:: top-4-congestion.png
   :width: 400

The overflow is horizontal and sits between x = 250 and 350 um and
y = 205 and 240 um, the lower half of the strip at its centre. The routing
heat map averages 90 to 94% over the strip height from x = 260 to 340 um,
against 40 to 55% at the ends, so the centre cut of review case R10 is the
busiest and is nearly full at 69 um. The router needed all 50 of its extra
iterations, which is most of the 46 minutes.

Timing on global-route parasitics
---------------------------------

.. list-table::
   :header-rows: 1

   * - module
     - failing endpoints
     - worst (ps)
     - path
   * - ``u_merge_buffer``
     - 75
     - -190.8
     - ``u_read_return.grant[3]`` to bank write data (``wdata_in``)
   * - ``u_read_return``
     - 39
     - -150.8
     - ``grant[2]`` to ``host_rd_data`` and ``skid_entry``
   * - ``u_host_write``
     - 3
     - -38.4
     - host address to ``ready_reg``
   * - ``u_control``
     - 2
     - -35.6
     -
   * - lane pins
     - 3
     - -19.0
     - into ``u_lane1`` and ``u_lane3``
   * - ``host_cmp_valid``
     - 1
     - -7.2
     -

WNS is -190.8 ps and TNS -5,190.6 ps over 123 endpoints. The worst path
fans the round-robin grant out to the 512-bit line multiplexer of
``lce_read_return.sv`` through ABC's fanout-10 BUFx2 chains (slews of 280 to
375 ps), then drives the bank write pins across the bank row. These chains
were kept because ABC's buffers are only removed ahead of timing-driven
placement, which top-2 had to turn off.

Not checked
-----------

No timing repair was run on the global-route parasitics, no clock tree was
built and hold was not judged. The supply grid was not run through
``check_power_grid`` on the placed design. The lane changed to 118.80 by
183.60 um during this run, so top-5 uses a new outline.
