Nairn-LCE integration notes
===========================

Nairn-LCE is delivered as one hard block, ``nairn_lce``, which holds four
copies of the hardened lane ``nairn_lane``. These notes give what the chip
must provide around it. Ports, registers and encoded formats are in
"Nairn-LCE interface".

Clocks
------

``clk`` is the core clock, 943 ps. ``aclk`` is made from ``clk`` by the
chip's clock controller, divided by two and rising with ``clk``. The
crossings between the two clocks are timed as synchronous paths, so the
offset between the two pins is part of this contract.

.. list-table::
   :header-rows: 1

   * - item
     - requirement
   * - ``aclk`` pin against ``clk`` pin, func and mbist
     - rising edge of ``aclk`` 20 to 80 ps after the coinciding rising edge of ``clk``, at every corner
   * - ``clk`` and ``aclk`` in shift mode
     - 10 ns each, driven by the tester in phase
   * - scan capture
     - each capture cycle (``scan_en`` low) pulses only ``clk`` or only ``aclk``, the other held low

The capture rule is needed because no pin offset between the two clocks is
defined in shift mode. A capture with both clocks pulsing would time the
short paths between the ``clk`` and ``aclk`` registers against the tester's
skew, and a good die could fail its pattern. Patterns are therefore generated
with one clock per capture. Shifting pulses both clocks, and the ``aclk``
flops sit on chains of their own.

Resets
------

* ``rst_n`` and ``aresetn`` may be asserted and released at any time. Each
  is sampled by a two-stage synchronizer on its own clock, so a pulse must be
  at least the minimum length of the plan (8 ``clk`` cycles, 4 ``aclk``
  cycles) to take effect.
* When ``rst_n`` is asserted, each memory controller must drop a write line
  whose last beat it has not received, and must not resume a read line part
  way. The lanes restart at a line boundary, so a controller that kept the
  first beat of an unfinished write would pair it with the first beat of the
  next line, and the block would report that next line as complete.
* Write completions and read returns of lines held in the block when
  ``rst_n`` is asserted are lost. The host link must treat the reset as the
  end of every outstanding transfer toward the block.
* ``test_mode`` and ``mbist_mode`` change only while both resets are asserted,
  and stay stable for the resets' minimum length after release.

Test
----

* Scan: ``scan_in`` and ``scan_out`` are 106 bits. Chain ``21k+i`` lies in
  lane ``k``, chains 84 to 104 are the top's ``clk`` chains and chain 105 is
  its ``aclk`` chain. Chains invert, since
  ASAP7's scan flop has only an inverted output. The chain list (order and
  length of every chain) is generated from the layout.
* MBIST: set ``mbist_mode`` under reset, release both resets, write 1 to
  ``MBIST_CTRL[0]``, poll ``MBIST_CTRL[1]``, and read ``MBIST_FAIL`` and
  ``MBIST_CYCLES``. Bit assignments are in the MBIST macro map of the
  interface note.

Physical
--------

* The die is 2:1, width over height. Each lane's DRAM port lies on the south
  edge beneath it, the host port on the north edge, and AXI4-Lite, scan and
  test pins on the west edge. ``clk`` and ``rst_n`` enter at the north centre.
* The block routes signals on M1 to M7. M8 and M9 carry power, fed from bumps
  above the block.
