Nairn-LCE interface
===================

Nairn-LCE sits between the CXL transaction layer and the four DDR5 memory
controllers of a memory expander. Host writes arrive as 512-bit lines, are
steered to one of four lanes by channel, compressed, and leave toward the
memory controller as one or two 256-bit beats. Read returns come back from each
memory controller as encoded beats, are expanded in the lane, and are merged
into one return stream toward the host link. This note gives what is seen at
the ports and registers of the top level (``nairn_lce``) and of the lane
partition (``nairn_lane``). Widths and identifiers are those of
``rtl/nairn_pkg.sv``.

Conventions
-----------

* Every data link is valid/ready. A transfer (a beat or a line) takes place at
  a rising edge of its clock where valid and ready are both high. Once valid is
  high, the sender holds valid and every field of the transfer until the
  transfer takes place. Ready may rise and fall freely.
* Every port is registered at both levels, and every ready output is driven
  from a register. The only path from an input port to an output port runs
  from ``aresetn`` through a gate to ``axi_bvalid`` and ``axi_rvalid``
  (section "Resets").
* A line is 64 bytes. Byte ``i`` of a line is bits ``8i+7:8i``. Beat 0 of a
  line carries line bits 255:0 and beat 1 carries bits 511:256.
* All multi-byte values are little-endian.
* ``clk`` is the core clock (943 ps), ``aclk`` the AXI4-Lite clock (1886 ps),
  generated from ``clk`` by two and rising with it.

Top-level ports
---------------

Host link (north edge)
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``host_wr_valid``, ``host_wr_ready``
     - in, out
     - 1
     - one line a cycle at most
   * - ``host_wr_addr``
     - in
     - 40
     - line address (in units of 64 bytes)
   * - ``host_wr_tag``
     - in
     - 16
     - returned on ``host_cmp_tag`` once the line is held by its memory controller
   * - ``host_wr_data``
     - in
     - 512
     - the line
   * - ``host_cmp_valid``, ``host_cmp_ready``
     - out, in
     - 1
     - write completion
   * - ``host_cmp_tag``
     - out
     - 16
     - tag of a completed write
   * - ``host_rd_valid``, ``host_rd_ready``
     - out, in
     - 1
     - decoded read return, one line a cycle at most
   * - ``host_rd_tag``
     - out
     - 16
     - tag that came with the encoded line on ``dram<k>_rd_tag``
   * - ``host_rd_err``
     - out
     - 1
     - the encoded line was malformed; ``host_rd_data`` is then all zeros
   * - ``host_rd_data``
     - out
     - 512
     - the decoded line

DRAM channel ``k`` (south edge, under lane ``k``; ``k`` = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``dram<k>_wr_valid``, ``dram<k>_wr_ready``
     - out, in
     - 1
     - encoded write beat
   * - ``dram<k>_wr_data``
     - out
     - 256
     - payload beat (see `Encoded line format`_)
   * - ``dram<k>_wr_enc``
     - out
     - 4
     - encoding id, the same on every beat of a line
   * - ``dram<k>_wr_size``
     - out
     - 7
     - payload size in bytes, the same on every beat of a line
   * - ``dram<k>_wr_last``
     - out
     - 1
     - last beat of the line
   * - ``dram<k>_wr_addr``
     - out
     - 40
     - line address as received on ``host_wr_addr``, the same on every beat
   * - ``dram<k>_rd_valid``, ``dram<k>_rd_ready``
     - in, out
     - 1
     - encoded read beat
   * - ``dram<k>_rd_data``
     - in
     - 256
     - payload beat
   * - ``dram<k>_rd_enc``, ``dram<k>_rd_size``, ``dram<k>_rd_tag``
     - in
     - 4, 7, 16
     - sampled on the first beat of a line and ignored on the second
   * - ``dram<k>_rd_last``
     - in
     - 1
     - last beat of the line

AXI4-Lite (west edge, ``aclk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 32-bit AXI4-Lite slave with 12 address bits: ``axi_awvalid``,
``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``,
``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``,
``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``,
``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``.
There are no protection inputs. Address bits 1:0 are ignored.

Clocks, resets and test (west edge; ``clk`` and ``rst_n`` at the north centre)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk`` at both edges
   * - ``aclk``
     - in
     - 1
     - AXI4-Lite clock
   * - ``aresetn``
     - in
     - 1
     - AXI4-Lite reset, active low, asynchronous to ``aclk`` at both edges
   * - ``test_mode``
     - in
     - 1
     - static; 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - 1 while shifting
   * - ``mbist_mode``
     - in
     - 1
     - static; 1 while the memories belong to the MBIST controller
   * - ``scan_in``, ``scan_out``
     - in, out
     - 106 each
     - chain ``21k+i`` (i = 0 to 20) lies in lane ``k``; chains 84 to 104 are the top's ``clk`` chains and chain 105 its ``aclk`` chain

``scan_out`` is low whenever ``test_mode`` is low.

Encoded line format
-------------------

Each line written to a memory controller carries an encoding id, a payload
size in bytes and a payload. The payload is a bit string, bit ``p`` of which
travels in beat ``p / 256``, bit ``p mod 256``. A line with a size of 32 bytes
or less is sent as one beat, a larger one as two. Payload bits at and above
``8 * size`` within the beats sent are zero when written and ignored when read.

.. list-table::
   :header-rows: 1

   * - id
     - encoding
     - size (bytes)
     - condition
   * - 0
     - raw
     - 64
     - always applicable
   * - 1
     - zero line
     - 0
     - every bit zero
   * - 2
     - repeated 64-bit value
     - 8
     - the eight 64-bit words are equal
   * - 3
     - BDI, base 8 bytes, delta 1 byte
     - 17
     - see `BDI`_
   * - 4
     - BDI, base 8, delta 2
     - 25
     -
   * - 5
     - BDI, base 8, delta 4
     - 41
     -
   * - 6
     - BDI, base 4, delta 1
     - 22
     -
   * - 7
     - BDI, base 4, delta 2
     - 38
     -
   * - 8
     - BDI, base 2, delta 1
     - 38
     -
   * - 9
     - FPC
     - 6 to 70
     - see `FPC`_

Only ids 0 to ``2 + BDI_CONFIGS`` and 9 are built (``BDI_CONFIGS`` is 6
unless the plan says otherwise). The writer computes every built encoding
that applies and sends the one of least size. Ties go to the lower id, so FPC
is chosen only when it is smaller than 64 bytes.

Raw, zero and repeated value
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The raw payload is the line itself. The zero line has no payload and is sent
as one all-zero beat. The repeated-value payload is the 64-bit word (line bits
63:0).

BDI
~~~

The scheme follows "Base-Delta-Immediate Compression: Practical Data
Compression for On-Chip Caches" (Pekhimenko et al., PACT 2012), sections 3 and
4, with one explicit base and the implicit zero base. For a configuration with
base size ``B`` bytes and delta size ``D`` bytes the line is cut into
``n = 64 / B`` elements ``v[i]`` of ``B`` bytes (element ``i`` is bytes
``iB`` to ``iB+B-1``).

* ``v`` fits in ``D`` bytes when sign-extending its low ``8D`` bits to ``8B``
  bits gives ``v`` back.
* Element ``i`` is an immediate when it fits in ``D`` bytes. Its mask bit is 0
  and its delta field holds its low ``8D`` bits.
* The base is the first element that is not an immediate, or 0 when every
  element is one.
* Every other element has mask bit 1. Its delta ``v[i] - base`` (modulo
  ``2^(8B)``) must fit in ``D`` bytes, and the field holds its low ``8D`` bits.
  If one does not fit, the configuration does not apply.
* Payload: the base (``B`` bytes), then the mask (``n`` bits, bit ``i`` for
  element ``i``, padded with zeros to ``ceil(n/8)`` bytes), then the ``n``
  delta fields of ``D`` bytes in element order.
* Reading: ``v[i] = sext(delta[i])`` when its mask bit is 0, else
  ``base + sext(delta[i])`` modulo ``2^(8B)``.

FPC
~~~

The scheme follows "Frequent Pattern Compression: A Significance-Based
Compression Scheme for L2 Caches" (Alameldeen and Wood, University of
Wisconsin-Madison technical report 1500, 2004), section 3, with one change:
prefix 000 stands for a single zero word instead of a run of zero words, so
every word has a prefix of its own. The line is cut into 16 words ``w[i]`` of
32 bits. Each word takes the pattern of fewest data bits that it matches, and
of equal ones the lower prefix.

.. list-table::
   :header-rows: 1

   * - prefix
     - pattern
     - data bits
     - data field
   * - 000
     - zero word
     - 0
     -
   * - 001
     - 4-bit value, sign-extended
     - 4
     - ``w[3:0]``
   * - 010
     - 8-bit value, sign-extended
     - 8
     - ``w[7:0]``
   * - 011
     - 16-bit value, sign-extended
     - 16
     - ``w[15:0]``
   * - 100
     - 16-bit value in the upper half, lower half zero
     - 16
     - ``w[31:16]``
   * - 101
     - two halfwords, each an 8-bit value sign-extended
     - 16
     - ``{w[23:16], w[7:0]}``
   * - 110
     - one byte repeated four times
     - 8
     - ``w[7:0]``
   * - 111
     - uncompressed
     - 32
     - ``w``

Payload: a 48-bit header whose bits ``3i+2:3i`` hold the prefix of word
``i``, then the data fields in word order, packed without gaps from bit 48,
each least significant bit first. The size is ``ceil((48 + total data bits) /
8)`` bytes, so 6 to 70. The bits between the last data field and ``8 * size``
are zero when written and ignored when read.

Reading an encoded line
~~~~~~~~~~~~~~~~~~~~~~~

A line on ``dram<k>_rd_`` ends at the beat with ``last`` high or at its second
beat, whichever comes first. The line is decoded from the encoding, size and
tag of its first beat. It is malformed, and is returned as an all-zero line
with ``err`` high, when any of these holds:

1. its encoding is not built (ids 10 to 15, and BDI ids above
   ``2 + BDI_CONFIGS``);
2. its beat count differs from the count that its size gives (one for 32 bytes
   or less, else two), including a second beat without ``last``;
3. its size differs from the fixed size of a raw, zero, repeated-value or BDI
   line, or, for FPC, lies outside 6 to 70;
4. for FPC, ``ceil((48 + total data bits) / 8)``, from the header that arrived,
   exceeds its size or 64, whichever is smaller, because two beats deliver at
   most 64 bytes.

A malformed line takes the same time and the same place in order as any other
line, and never stalls the port.

Top-level behaviour
-------------------

Writes
~~~~~~

The channel of a line is ``(host_wr_addr >> CHAN_SEL) mod 4``, with the
address taken as zero above bit 39. Lane ``k`` serves channel ``k``. A lane
sends its lines to ``dram<k>_wr_`` in the order in which they were accepted
on ``host_wr_``. When the last beat of a line is accepted on
``dram<k>_wr_``, its tag is queued for ``host_cmp_``. Completions of one
channel leave in that channel's order. Completions of different channels are
merged round-robin, and their relative order is free.

Each lane has a write queue of ``WQ_LINES`` (3) lines ahead of its line buffer.
``host_wr_ready`` is low when the line in the input register cannot move to
its lane's queue, and while the write path's clock gate is closed. The gate
is held open while ``host_wr_valid`` is high, while a line waits in the input
register or in a write queue, and while a lane holds a line or beat or offers
a read beat or a completion. It closes after two cycles without any of these.
Read traffic that only drains the merge buffer to ``host_rd_`` does not hold
it open. A ``host_wr_valid`` from idle opens it, so that line is accepted one
edge later than from a busy top. With ``GATE_CTRL[0]`` set the gate stays
open, ``host_wr_ready`` is high at idle, and a line is accepted at the first
edge.

With every memory controller ready, the top accepts one line a cycle for
channel-interleaved addresses, at least 0.97 lines a cycle
for uniformly random channels, and half a line a cycle when every line goes to
one channel. The line buffer of a lane holds 64 lines, so a memory controller
that stops accepting writes stalls ``host_wr_`` only after its lane's buffer
and queue are full.

Line-buffer slots are taken in order and freed in order, once the line's
completion has left the lane. A slot is never reused before then, so a line
that is still being sent is never overwritten.

Lines accepted on ``host_wr_`` at or before the ``aclk`` edge at which
``axi_bvalid`` rises for a write to ``CHAN_SEL`` keep their lane, and later
lines take the new value.

Clearing bit ``k`` of ``LANE_EN`` stops lane ``k`` from taking new lines at
its next line boundary. A line whose first beat the lane has already taken is
completed, sent to ``dram<k>_wr_`` and answered on ``host_cmp_`` as usual, so
the lane takes at most one more line after the ``aclk`` edge at which
``axi_bvalid`` rises for the register write. Lines for
channel ``k`` are still accepted on ``host_wr_`` and wait in the lane's write
queue. Once that queue is full, the next line for channel ``k`` waits in the
input register, and ``host_wr_ready`` stays low for lines of every channel
until bit ``k`` is set again. No line is dropped, answered early or sent to
another lane. Once the bit is set, the waiting lines go to the lane in the
order in which they were accepted, and the port takes lines again. Reads and
read returns of a lane do not depend on its bit. ``LANE_EN`` is for
quiescing a channel, for example while its memory controller is reset, and
its reset value enables every lane.

Reads
~~~~~

Each lane decodes the lines of its channel in arrival order, at one beat a
cycle, and every line takes the same time through the decoder whether it has
one beat or two. The top assembles each lane's two output beats into a line
and a round-robin arbiter moves one whole line a cycle either straight into
the ``host_rd_`` register (while the merge buffer is empty and no older line
waits) or into the merge buffer, which holds 128 lines and drains to
``host_rd_`` one line a cycle. Order is kept within a channel. Across
channels the order is that of arrival at the arbiter, which is free to the
host.

Decode latency is counted from the edge at which the first beat of a line is
accepted on ``dram<k>_rd_`` to the edge after which ``host_rd_valid`` is
first high with that line, with ``host_rd_ready`` high. It is 7 cycles when
no older line waits at the arbiter at any edge from this line's first beat on,
and at most 8 from idle.

Registers
~~~~~~~~~

The AXI4-Lite slave runs on ``aclk``. Every register but ``ID`` is held in
the ``clk`` domain, reset by ``rst_n`` alone. Counters are 32 bits, count
every ``clk`` event, wrap, and are reset by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4E4C4345
     - constant
   * - 0x04
     - ``CHAN_SEL``
     - RW
     - 0
     - [5:0] position of the lower of the two address bits that select the channel
   * - 0x08
     - ``LANE_EN``
     - RW
     - 0xF
     - [3:0] lane ``k`` takes new lines from its write queue while bit ``k`` is 1
   * - 0x0C
     - ``GATE_CTRL``
     - RW
     - 0
     - [0] hold every root clock gate open
   * - 0x10
     - ``STATUS``
     - RO
     - 0x10
     - [3:0] lane ``k`` holds a line; [4] merge buffer empty; [5] MBIST running
   * - 0x20
     - ``WR_LINES``
     - RO
     - 0
     - lines accepted on ``host_wr_``
   * - 0x24
     - ``RD_LINES``
     - RO
     - 0
     - lines sent on ``host_rd_``
   * - 0x28
     - ``RD_ERRORS``
     - RO
     - 0
     - lines sent with ``host_rd_err`` high
   * - 0x2C
     - ``ENC_BYTES``
     - RO
     - 0
     - sum of the payload sizes of lines written to every memory controller
   * - 0x40
     - ``MBIST_CTRL``
     - RW
     - 0
     - [0] write 1 to start (in ``mbist`` mode only), reads 1 while running; [1] RO, done
   * - 0x44
     - ``MBIST_FAIL``
     - RO
     - 0
     - [23:0] fail flag of each macro, see the MBIST macro map
   * - 0x48
     - ``MBIST_CYCLES``
     - RO
     - 0
     - [15:0] ``clk`` cycles taken by the last run

* Bits not listed read 0, and writes to them are ignored. ``WSTRB`` selects
  the bytes written. Writes to RO registers are ignored and answered OKAY. An
  address outside the map is answered SLVERR, and reads 0.
* An access to any register but ``ID`` is judged at the ``clk`` edge at which
  the core side takes the request, one ``clk`` edge after the ``aclk`` edge of
  its address (and data) handshake. If the core's registered reset copy is
  set at that edge, the access completes with SLVERR, reads 0 and has no
  effect. Otherwise it is a normal access.
* The slave serves one access at a time. When it is idle at an ``aclk`` edge,
  it takes the read if ``axi_arvalid`` is high, else the write once
  ``axi_awvalid`` and ``axi_wvalid`` are both high. A read that meets a write
  of the same register there returns the old value.
* A counter read returns the counter's value at one ``clk`` edge within the
  access, and the value stays stable for the rest of the read. An event
  appears in its counter at most three ``clk`` cycles after it took place.
* Starting an MBIST run clears ``MBIST_CTRL[1]`` and ``MBIST_FAIL``.
  ``MBIST_CYCLES`` counts up during the run and holds its final value after
  it. Only byte 0 of a register write carries writable bits.
* A write caught by ``aresetn`` takes effect if the core side saw it before
  the reset reached the slave, and is lost otherwise. Either way no response
  is sent.
* Writing 1 to ``MBIST_CTRL[0]`` outside ``mbist`` mode, or while a run is
  going, has no effect.

MBIST macro map
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``MBIST_FAIL`` bit
     - instance
     - holds
   * - ``4k+j`` (k = 0 to 3, j = 0 to 3)
     - ``u_lane<k>/u_line_buffer/u_bank<j>``
     - lane ``k`` line buffer, beat bits ``64j+63:64j``
   * - ``16+j`` (j = 0 to 7)
     - ``u_merge_buffer/u_bank<j>``
     - merge buffer, line bits ``64j+63:64j``

A run tests all 24 macros in parallel with March C- (w0; up r0 w1; up r1 w0;
down r0 w1; down r1 w0; r0) over a solid and a checkerboard background, and
sets a macro's flag on any read that differs from the expected word.

Resets
~~~~~~

Both resets are sampled by two plain flip-flops on their own clock, with no
asynchronous clear, so assertion and release are both synchronous. The
synchronizer output is registered once more as the domain's reset. Each lane
registers the core synchronizer's output itself, at the same edge as the
top's copy, so both levels enter and leave reset together. A domain is in
reset from the first edge that samples its registered copy, and in that edge
no port of the domain completes a transfer, because every ready and valid of
the domain is held low while its copy is asserted. ``axi_bvalid`` and
``axi_rvalid`` are also gated by the ``aresetn`` pin itself, so they are low
while ``aresetn`` is low, from power-up on, as the AXI protocol specification
(section A3.1.2, Reset) requires of a slave. The gate's path is timed to one
``aclk`` period less the AXI4-Lite output delay, so only the ``aclk`` edge
that first samples ``aresetn`` low may still see a response valid high.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every line, beat and completion held in the core is dropped, settings and counters return to their reset values, every clock gate is forced open
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - the AXI4-Lite slave drops the access in progress (its response is not sent) and returns to idle; the core and its settings are untouched

The first access after either reset ends may come in the first cycle after
the domain's registered copy is released. When ``rst_n`` is asserted, each memory
controller must drop an unfinished write line (a beat with ``last`` low whose
line did not end) and must not resume a read line part way, because the lane
restarts at a line boundary. ``test_mode`` and ``mbist_mode`` change only
while both resets are asserted, and stay stable for the reset's minimum
length afterwards.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - behaviour
   * - ``func``
     - 0
     - 0
     - 0
     - mission mode
   * - ``shift``
     - 1
     - 0 or 1
     - 0
     - scan shift and capture, every clock gate open, each bank's read data replaced by its write data
   * - ``mbist``
     - 0
     - 0
     - 1
     - every data port holds valid and ready low; the MBIST controller owns the memories

Lane partition ports
--------------------

``nairn_lane`` has ``clk`` alone and no asynchronous input. Its ``rst_n`` is
the output of the top's core reset synchronizer, which the lane registers
itself at the same edge as the top's copy. Fields follow the conventions above.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset, active low
   * - ``test_mode``, ``scan_en``, ``mbist_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 21 each
     - the lane's scan chains; ``scan_out`` low while ``test_mode`` is low
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 1
     - write beat, two a line
   * - ``wr_data``, ``wr_last``
     - in
     - 256, 1
     - beat 0 (``wr_last`` low) then beat 1 (``wr_last`` high)
   * - ``wr_addr``, ``wr_tag``
     - in
     - 40, 16
     - sampled on beat 0
   * - ``cmp_valid``, ``cmp_ready``, ``cmp_tag``
     - out, in, out
     - 1, 1, 16
     - completion of a line whose last beat was accepted on ``dram_wr_``
   * - ``rd_valid``, ``rd_ready``
     - out, in
     - 1
     - decoded beat, two a line
   * - ``rd_data``, ``rd_last``, ``rd_tag``, ``rd_err``
     - out
     - 256, 1, 16, 1
     - beat 0 then beat 1 (``rd_last`` high); tag and err on both
   * - ``dram_wr_*``, ``dram_rd_*``
     - as ``dram<k>_wr_*``, ``dram<k>_rd_*``
     -
     - the lane's memory controller
   * - ``cfg_enable``
     - in
     - 1
     - the lane takes new lines on ``wr_`` while high; a line already begun is completed
   * - ``cfg_gate_force``
     - in
     - 1
     - hold the root clock gate open
   * - ``stat_busy``
     - out
     - 1
     - the lane holds a line or beat in either direction
   * - ``stat_wr_done``, ``stat_wr_size``
     - out
     - 1, 7
     - one-cycle pulse a cycle after the last beat of a line is accepted on ``dram_wr_``, with its size
   * - ``bist_wen``, ``bist_ren``, ``bist_addr``, ``bist_pattern``, ``bist_check``, ``bist_clear``
     - in
     - 1, 1, 7, 2, 1, 1
     - MBIST broadcast bus, see below
   * - ``bist_fail``
     - out
     - 4
     - sticky fail flag of banks 0 to 3

Lane timing
~~~~~~~~~~~

* ``wr_`` accepts one beat a cycle. ``wr_ready`` is low during reset, in
  ``mbist`` mode, while ``cfg_enable`` is low at a line boundary, and while
  the line buffer has no free slot. After ``cfg_enable`` falls, the lane
  takes at most one more line.
* The lane sustains one line every two cycles to ``dram_wr_``, in the order
  received. One-beat lines that queued up behind a stall may leave on
  consecutive cycles.
* ``dram_rd_`` accepts one beat a cycle, except that ``dram_rd_ready`` is low
  for the cycle after a one-beat line, which holds every line's place in
  time. The first decoded beat of a line is valid on ``rd_`` five edges after
  its first encoded beat was accepted, and the second beat follows in the next
  cycle, when ``rd_ready`` stays high and the line's beats arrive back to back.
* While the lane is idle its root clock gate is shut, and ``wr_ready`` and
  ``dram_rd_ready`` are low. A valid on ``wr_`` or ``dram_rd_`` wakes the lane
  through a register, so the first beat after an idle stretch is accepted
  one cycle later than in a busy lane, at the second edge at which its valid
  is high (the third for the lane's first ``dram_rd_`` line after ``rst_n``,
  if neither a ``wr_`` line nor ``cfg_gate_force`` has run its clock since),
  or at the first while ``cfg_gate_force`` is high. Latency counts from the
  accepting edge, so the wake-up does not enter it.
* ``stat_busy`` is a status bit and may trail the lane's state by a few
  cycles. The root clock gate uses its own terms.

MBIST bus
~~~~~~~~~

The controller drives the bus from registers. The lane registers it once
more and gives it to its four collars. Each collar drives its macro from the
bus while ``mbist_mode`` is high. A beat on the bus with ``bist_wen`` high
writes ``{32{bist_pattern}}`` at ``bist_addr``. One with ``bist_ren`` high
reads ``bist_addr``. When ``bist_check`` was high with the read, the collar
compares the data read with ``{32{bist_pattern}}`` in the next cycle and sets
its sticky flag on a difference. ``bist_clear`` clears the flags.
