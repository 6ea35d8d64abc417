Nairn-LCE integration notes
===========================

Nairn-LCE is delivered as one hard block, ``nairn_lce``, which holds four
copies of the hardened lane ``nairn_lane``. These notes give what the chip
must provide around it. Ports, registers and encoded formats are in
"Nairn-LCE interface", and the measured figures of the current layouts are in
"Nairn-LCE implementation reports".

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

The port budgets of the block (host 470 ps, DRAM 380 ps, AXI4-Lite 850 ps,
see "Nairn-LCE plan", section "Clocks") count from the mean clock arrival at
the block's port registers, not from the ``clk`` pin. The chip's tree must
therefore be balanced against the block's insertion delay, which the timing
views carry as clock tree path arcs on ``clk`` and ``aclk``. The mean
register arrival behind ``clk`` at each corner, both as the flow's timing
view puts it and as the sign-off extraction measures it, is in "Nairn-LCE
implementation reports", section "Clock trees". The two differ by about
25 ps at SS, which the chip's tree should allow for.

Inside the block the top's tree is balanced in the same way against each
lane's own insertion delay, taken from the lane's slow view (416.0 ps at SS in
run lane-route-4's views). The chip does not see the lanes' tree, but flat
timing of both levels (same section of the reports) shows the lanes'
registers clocked 11 to 36 ps ahead of the top's at SS.

Resets
------

Both resets are asserted and released synchronously inside the block. Each
is sampled by two plain flip-flops on its own clock, with no asynchronous
clear, so a reset acts only while its clock runs. The one exception is the
pair of AXI4-Lite response valids, which ``aresetn`` holds low through a gate
("Nairn-LCE interface", section "Resets").

.. list-table::
   :header-rows: 1

   * - reset
     - clock that must run
     - minimum length
     - resets
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - the core: every line, beat and completion held, settings and counters
   * - ``aresetn``
     - ``aclk``
     - 4 ``aclk`` cycles
     - the AXI4-Lite slave only

* Either reset may be asserted and released at any time, and the two need no
  order between them. A shorter pulse may be missed, or clear only part of
  the block. At power-up both are held asserted with both clocks running for
  at least their minimum length.
* While ``rst_n`` is asserted and ``aresetn`` is not, the slave answers every
  access but ``ID`` with SLVERR ("Nairn-LCE interface", section
  "Registers"). The first access after either reset may follow in the first
  cycle after the domain leaves reset ("Nairn-LCE interface", section
  "Resets").
* Write completions and read returns of lines held in the block when
  ``rst_n`` is asserted are lost. The host link must treat the reset as the
  end of every outstanding transfer toward the block.
* The rule that the memory controllers must keep at ``rst_n`` is given under
  `Memory controllers`_.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - use
   * - ``func``
     - 0
     - 0
     - 0
     - mission mode
   * - ``shift``
     - 1
     - 1 to shift, 0 to capture
     - 0
     - scan, with both clocks at 10 ns
   * - ``mbist``
     - 0
     - 0
     - 1
     - memory test, at the mission clocks

* ``test_mode`` and ``mbist_mode`` change only while both resets are asserted,
  and stay stable for the resets' minimum length after release. They are
  never both high.
* ``scan_en`` may change at any time in ``shift`` and must be held low in the
  other modes, in which the constraints take it as a constant.
* The block is timed in each mode only with these pin values, so a mode pin
  that changes outside these rules can upset any register.

Test
----

* Scan: ``scan_in`` and ``scan_out`` are 106 bits. Chain ``21k+i`` lies in
  lane ``k``, chains 84 to 104 are the top's ``clk`` chains and chain 105 is
  its ``aclk`` chain. Chains invert, since ASAP7's scan flop has only an
  inverted output. The chain list (order and length of every chain) is
  generated from the layout.
* MBIST: set ``mbist_mode`` under reset, release both resets, write 1 to
  ``MBIST_CTRL[0]``, poll ``MBIST_CTRL[1]``, and read ``MBIST_FAIL`` and
  ``MBIST_CYCLES``. Bit assignments are in the MBIST macro map of the
  interface note. Read the results before the reset that leaves ``mbist``
  mode, since ``rst_n`` clears them.

Memory controllers
------------------

Each lane ``k`` talks to the memory controller of channel ``k`` through the
``dram<k>_`` ports. The controller must keep these rules:

* The valid/ready rules of "Nairn-LCE interface", section "Conventions": a
  valid, once high, holds with every field until the transfer.
* The encoded line format and its beat counts, section "Encoded line
  format". A read line that breaks them is returned as malformed, with
  ``host_rd_err`` high, and costs no throughput (section "Reading an encoded
  line").
* When ``rst_n`` is asserted, the controller drops a write line whose last
  beat it has not received, and does not resume a read line part way
  (section "Resets"). The lanes restart at a line boundary, so a controller
  that kept the first beat of an unfinished write would pair it with the
  first beat of the next line, and the block would report that next line as
  complete.
* A controller that is reset on its own is first quiesced by clearing its
  bit of ``LANE_EN`` (section "Writes"), which holds back new lines for its
  channel without dropping any. That quiesces writes only. The controller
  must also finish every read line that it has begun on ``dram<k>_rd_``
  before its reset, because the lane completes a half-sent line with the next
  beat that arrives, so that line comes back wrong and the one after it is
  cut.
* ``dram<k>_rd_ready`` is low for the cycle after a one-beat line (section
  "Lane timing"), so a controller that returns lines back to back sees one
  idle cycle after each one-beat line.

Host link
---------

The host link must keep these rules:

* The valid/ready rules of section "Conventions", at one line a cycle at
  most on ``host_wr_`` and ``host_rd_``.
* ``host_wr_ready`` may stay low for a cycle after an idle stretch, while the
  write path's clock gate opens (section "Writes").
* Completions are ordered only within a channel, and read returns only within
  a channel (sections "Writes" and "Reads"). The link must match each
  completion and return by its tag.
* A ``CHAN_SEL`` write applies to lines from the edge that section "Writes"
  gives, so lines sent before its response keep the old channel selection.
* The AXI4-Lite slave serves one access at a time (section "Registers").

Physical
--------

* The die is 577.968 by 288.984 um (2:1, width over height). The four lanes
  stand in a row along the south edge, ``u_lane0`` at the west end, under a
  100 um strip of top logic.
* North edge, on M5: ``clk`` and ``rst_n`` at the centre. The host data bits
  run by index across the merge-bank row in the middle of the edge, each
  write bit beside the read bit of the same index, bits 255:0 west of the
  centre and 511:256 east of it. The write valid, ready, address and tag and
  the completion pins lie in the 20 um west of that row, and the read
  valid, ready, error and tag pins in the 10 um east of it.
* South edge, on M5: each lane's ``dram<k>_`` pins right under the lane pins
  that they feed.
* West edge, on M4: ``aclk``, ``aresetn`` and AXI4-Lite in the upper half of
  the strip, then ``test_mode``, ``mbist_mode``, ``scan_en`` and the
  ``scan_in`` and ``scan_out`` pairs down to the top of the lanes.
* The block routes signals on M1 to M7. M8 and M9 carry power, fed from bumps
  above the block.
* The block's timing views give each data input setup and hold arcs as
  tables over the input transition, from 5 to 320 ps, and a
  ``max_transition`` of 320 ps, the kit's limit. The chip must drive every
  input within it.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, in one voltage domain.
Its supply pins are the M9 straps of its grid, one 2 um strap of each net in
every 20 um across the full height of the die, with the ``VSS`` straps
centred 6.08 um from the west edge and each ``VDD`` strap 10 um east of a
``VSS`` strap. Below them run a 2 um M8 mesh every 6 um, M7 ties every 5.4 um,
M6 straps every 5.4 um, M5 pairs every 2.7 um and the M1 and M2 rails. The
merge banks carry extra M5 straps. Each lane is fed at its M6 straps, which
the top's M7 ties cross every 2.7 um.

The IR figures assume this bump model, with every bump an ideal supply:

* Each rail's bumps stand in rows 50 um apart, 40 um apart along a row, and
  the other rail's rows lie halfway between.
* Each 16 um pad lies over one M9 strap of its rail and feeds it at three
  points, 6 um apart along the strap. Only pads wholly on the die are kept.
* On this die that is 84 ``VDD`` bumps in six rows (the first row 28 um
  from the south edge) and 70 ``VSS`` bumps in five rows (the first 53 um
  from it).

The specification shares the 2.5% of static drop as 0.8% inside the lane and
1.7% at the top, from the bump to the lane's pins. Both shares are met on the
current layouts ("Nairn-LCE implementation reports", section "Static IR
drop"). The drop in the package and in the chip's grid above the bumps is
not part of them. A bump plan that is sparser than the model, or off the M9
straps, needs the top's IR check run again with its own feed points.
