Nairn-LCE plan
==============

Nairn-LCE compresses cache lines between the CXL transaction layer and the
four DDR5 memory controllers of a memory expander. Writes arrive from the host
link as 512-bit lines, one a cycle, are steered to one of four lanes by
channel, encoded there, and leave toward the memory controller in one or two
256-bit beats. Reads come back from each memory controller as encoded beats,
are decoded in the lane, and are merged into one return stream for the host
link. The design is ASAP7 at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C, with hold
also closed at FF.

This note is the specification of the design: its units, pipelines,
floorplan, clocking, resets and test. What is seen at the ports and registers,
including the exact encoded formats, is in "Nairn-LCE interface", and how the
block is wired into the chip is in "Nairn-LCE integration notes".

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - macros
     - planned cells
   * - lane partition, hardened
     - ``nairn_lane``
     - ``u_lane0`` to ``u_lane3``, all R0
     - 4
     - 26,000 (limit in synthesis 78,000)
   * - top
     - ``nairn_lce``
     - 1
     - 8
     - 16,000 (limit in synthesis 48,000)

The first synthesis replaced the planned sizes (nothing was padded or cut):

.. list-table::
   :header-rows: 1

   * - level
     - cells in synthesis
     - logic cells (buffers and ties aside)
     - flops
     - run
   * - lane, six BDI configurations
     - 86,616
     -
     - 12,383
     - lane-place-1
   * - lane, three BDI configurations
     - 69,536
     - 64,093
     - 12,352
     - lane-place-4, sign-off size check
   * - top, lanes as black boxes
     - 48,530 placed
     -
     - 12,855
     - top-4

The encoder alone came to 50,600 cells at six BDI configurations and 36,300
at three, so ``BDI_CONFIGS`` is 3, the value that brings the lane nearest its
planned 26,000 cells. The lane is still 2.7 times that estimate and the top 3
times its own, mostly because the FPC placement networks, the wide pipeline
registers and ASAP7's lack of enable flops (a mux per register bit) were not
in the estimate. Both levels stay within the 1.5 times the planned cells that
synthesis may hold.

The lane is synthesized and laid out once and placed four times, so one set
of lane constraints holds in every placement. Its parameters come from
``nairn_pkg`` and are never overridden at an instance.

Lane
----

Write path
~~~~~~~~~~

Beats enter on ``wr_`` (beat 0 carries the line address and tag) into an
input register, and each beat is written into the line buffer. The buffer is
four ``fakeregfile_128x64`` banks side by side (256 bits by 128 entries). A
line takes two entries (beat ``b`` of slot ``s`` at entry ``2s+b``), so the
buffer holds 64 lines. Slots are taken in order. A slot is freed in order once
the line's completion has left the lane on ``cmp_``, which is never before the
memory controller has accepted the last beat of the line's encoded form.
Address and tag wait in a 64-entry flop FIFO beside the banks, because the
banks hold data only.

The reader fetches the oldest unread line one beat a cycle. Each read goes
from the bank's read port through the collar's bypass mux straight into the
512-bit assembly register, which is the encoder's input register, in one
cycle. The encoder takes a line every second cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - E1
     - zero-line, repeated-value, six BDI and FPC encoders in parallel on the whole line
   * - E2
     - candidate sizes, FPC word-size prefix sum
   * - E3
     - size comparison over the nine candidates against raw, FPC payload placement
   * - E4
     - decision register, replicated to cut its fanout, then the first level of the selection tree
   * - E5
     - second level of the selection tree into the output beat register

The raw line travels with the candidates, so an incompressible line leaves raw
without a second read of the buffer (the read port is busy feeding the
encoder at full rate). FPC placement packs the variable-length word fields
with a compaction network: each word's kept bits are first moved to the
bottom of its 32-bit slot, and the slots are then shifted down by the prefix
sum of the bits dropped before them, one power of two a level. Every field is
a whole number of nibbles, so the network works on nibbles.

The output is one beat for an encoded size up to 32 bytes, else two. When the
last beat of a line is accepted on ``dram_wr_`` the lane queues its tag for
``cmp_``, so the host link sends its write completion only once the memory
controller holds the line.

The number of BDI configurations is the package parameter ``BDI_CONFIGS``,
planned 6 and allowed 3 to 6. Fewer configurations lower the compression ratio
but never the throughput. It is set from the first synthesis to bring the lane
nearest 26,000 cells.

Read path
~~~~~~~~~

Encoded beats enter on ``dram_rd_`` into the decoder's input register. The
decoder expands BDI deltas in a parallel adder array and places FPC words by
a prefix sum of their sizes (the inverse of the compaction network above). The
decoded line leaves on ``rd_`` as two beats with its tag and error flag.

.. list-table::
   :header-rows: 1

   * - edge
     - work
   * - 0
     - first beat accepted on ``dram_rd_``
   * - 1
     - second beat accepted; a one-beat line waits here too, so every line takes the same time and none overtakes another
   * - 2
     - FPC prefix decode and size prefix sum, BDI base select, malformed-line checks
   * - 3
     - placement crossbar and BDI adder array
   * - 4
     - output select
   * - 5
     - first decoded beat valid on ``rd_``
   * - 6
     - top: first beat in the return assembly register, second beat on ``rd_``
   * - 7
     - top: both beats into the ``host_rd_`` output stage through the merge-buffer bypass, ``host_rd_valid`` high

Decode latency at the block's ports is therefore 7 cycles against the
specification's 8, which leaves one cycle for a wake-up from idle. The lane's
own figure (edge 0 to edge 5) is reported by the lane testbench.

Clock gate
~~~~~~~~~~

Each lane has one root clock gate, ``u_root_gate``, next to its clock pin.
The lane's reset copy and the gate control stay on the free-running clock,
and everything else, banks included, sits behind the gate. The gate opens on
any valid input or any line in flight and closes once the lane is empty. The
lane's reset copy, ``test_mode`` (on the gate's test enable), ``mbist_mode``
and ``cfg_gate_force`` force it open, so every flop behind it sees clock
edges during reset, scan and MBIST.

The gate cell is clocked near the top of the lane's tree, about 370 ps ahead
of the registers at SS (run lane-cts-4), so an input valid with a 350 to
430 ps port budget cannot reach its enable within the cycle. Every enable
term is therefore a register: a valid on ``wr_`` or ``dram_rd_`` sets a wake
register, and the lane's readies stay low until the gate is sure to pass the
next edge. The first transfer after an idle stretch waits one cycle (two
for the lane's first read line after ``rst_n``, if no write line or
``cfg_gate_force`` has run its clock since), which the decode latency,
counted from the accepting edge, does not see.

Top
---

* **Host writes.** The host line enters an input register with a registered
  ready, and moves to its lane's write queue of ``WQ_LINES`` lines, whose head
  is sent to the lane as two beats. A single converter per lane would block
  the port behind any line whose lane is busy (0.80 lines a cycle on uniformly
  random channels), so the depth is chosen with the top model
  (``model/nairn_top.py``).
* **Write completions.** The four ``cmp_`` streams are merged round-robin onto
  ``host_cmp_``.
* **Read returns.** Each lane's first decoded beat waits in an assembly
  register beside the merge buffer until its second beat arrives, so 256-bit
  beats rather than whole lines cross the strip. A round-robin arbiter moves
  one whole line a cycle into the ``host_rd_`` output stage while the merge
  buffer is empty and no older line waits, or else into the merge buffer,
  which drains to the output stage one line a cycle.
* **Read output stage.** Each 64-bit slice holds three entries, written at a
  one-hot write select and driven onto ``host_rd_`` through an AND-OR on a
  one-hot read select. A line only comes in while the registered count leaves
  an entry free, so the entries load on flops alone. ``host_rd_ready`` steps
  only the count, the valid flag, the room flags and the read selects (41
  flops) and drives no data enable. Three entries cover a bank read in flight
  while the port is stalled, which keeps the drain at one line a cycle. The
  completion merge has the same stage with two entries on ``host_cmp_``.
* **Merge buffer.** Eight banks side by side (512 bits by 128 lines), with
  tag and error in a 128-entry flop FIFO. Each bank takes its write enable,
  address and data from registers of its own beside it, so a line is written
  into its bank one edge after it moves. The staged line is counted as held,
  so the bypass stays closed behind it, but it is not read before its write
  has landed. A line through the buffer reaches ``host_rd_`` at least three
  cycles later than one through the bypass, whose latency is unchanged.
* **Registers.** A 32-bit AXI4-Lite slave on ``aclk``. Settings and counters
  are ``clk``-domain registers reset by ``rst_n`` alone, reached over the
  synchronous crossing between ``aclk`` and ``clk``.
* **MBIST controller.** It runs on ``clk`` and drives all 24 collars at once
  over a registered broadcast bus.
* **Clock gates.** The top's write path and read path each sit behind a root
  gate of their own, opened by traffic and forced open by reset, test mode,
  MBIST mode and ``GATE_CTRL``. Both gates' enables are registers (design
  review C8 and C9). The completion merge and the control registers run on the free
  clock.

Every valid/ready port has a registered ready. The only combinational path
from an input port to an output port, at either level, is the gate of the
``aresetn`` pin on the AXI4-Lite response valids (section "Resets").

Memories
--------

All 24 macros are ``fakeregfile_128x64`` (8.36 by 33.6 um, pins on one long
edge on M4, typical Liberty only, empty GDS). Each sits in the wrapper
``nairn_sram_bank`` with its collar: input muxes for MBIST, a bypass mux on
read data for scan (read data is replaced by the bank's write data while
``test_mode`` is high), a local comparator and a sticky fail flag. The kit's
Verilog model has the wrong ports, so the project keeps its own
(``tb/models/fakeregfile_128x64.sv``).

The bank's read data reaches the encoder's assembly register after 218 ps of
clock to output, 240 ps with the 10% derate for a typical-only view, plus the
collar's bypass mux. That leaves several hundred picoseconds against the
60 ps of setup slack that every functional path to or from a bank pin must
keep with the MBIST logic in place. The bank input pins need about 50 ps of
hold at every corner, so hold buffers are expected there.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func and mbist
     - shift
   * - ``clk``
     - ``clk``
     - 943 ps
     - 10 ns
   * - ``aclk``
     - ``aclk``
     - 1886 ps, generated from ``clk`` by two, rising with it
     - 10 ns, driven by the tester in phase with ``clk``

``aclk`` comes from the chip's clock controller. The func and mbist
constraints declare it a generated clock of ``clk`` with coincident edges and
put the pin-offset window of the integration notes (``aclk`` 20 to 80 ps late)
into the uncertainty between the two clocks, on the side where it hurts: 80 ps
more setup uncertainty from ``aclk`` to ``clk`` and 80 ps more hold
uncertainty from ``clk`` to ``aclk``. The early end of the window is not
credited. A source latency on the generated clock would be replaced by the
latency that the sign-off command measures, and an edge shift would time a
``clk`` launch against the ``aclk`` edge 50 ps after it. Crossings between the
two clocks are synchronous paths and need no synchronizers. The lane has
``clk`` alone.

Timing budget at SS:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 943
   * - setup uncertainty
     - 28
   * - scan flop clock to QN, typical load
     - about 85
   * - scan flop setup
     - about 45
   * - 5% derate on data and clock
     - about 45
   * - left for logic and wire
     - about 740

At 25 to 35 ps a gate at SS, a stage holds about 22 levels of logic with room
for wire. Every port is registered at both levels, so the lane boundary costs
no more than a wire.

Port budgets at the top are the specification's: host 470 ps, DRAM 380 ps,
AXI4-Lite 850 ps in func and mbist, and every port 4 ns in shift, counted from
the mean clock arrival at the port registers. Every port register, the top's
host registers and the lanes' DRAM registers alike, lies within 47 ps (5% of
the period) of that mean at every corner. The lane's own budgets are derived
from the top's timing in "Lane port budgets", the note beside the lane
constraints.

Clock trees
~~~~~~~~~~~

Each level builds its tree with the stock tree builder and then reshapes it
with scripts of its own (flow/pre_cts.tcl, flow/post_cts.tcl,
flow/balance_tree.tcl).

In the lane, ``clk`` enters at the north centre and reaches the root gate,
the banks and some 12,400 registers. Branches more than 15 ps early are
delayed with buffer chains to the 90th percentile of the register arrivals,
so port registers sit within the 47 ps window without pulling every branch
to the latest one. Each bank hangs above the tree's long-wire buffers on a
buffer of its own. Every tree net is held to 35 ps of slew at SS on
placement estimates, by splitting leaves and upsizing the drivers of upper
nets, because routed slews came out up to 30 ps above the estimate. In
lane-route-5 the insertion is 431 ps at SS, with a register spread of
63.2 ps after routing.

At the top, ``clk`` enters at the north centre and the port drives two
buffers only:

* a lane branch, which reaches each lane's clock pin through a buffer beside
  the pin, early by the lane's own insertion (408.1 ps at SS in the lane
  views of lane-route-5), so that the lanes' registers are clocked with the
  top's;
* a trunk buffer over every tree of the top's registers, gates and banks, so
  that the delay chain that balancing adds in front of it is common to every
  register of the top and its 5% derate is removed by pessimism removal on
  paths between them.

The 13 inferred clock gates stay beside their registers, and their branches
are balanced to the same target as the rest. Balancing aims at the 99.5th
percentile of the register arrivals, never earlier than the latest lane.
``scan_en`` is built as a separate buffered tree from its west pin (five
levels, about 600 buffers, 140 ps of slew at worst on placement estimates).
In run top-28 the registers arrive at 681.3 ps at SS on the mean after the
tree, with a spread of 83.7 ps (a few early leaves) and 64.6 ps at FF.

Routing moves the register arrivals far from the placement estimate that the
tree is balanced on. On top-28, the extracted arrivals at SS were 10 to 95 ps
later than the estimate (51 ps at the median), least where the clock wires are
short, so the host tag registers ended 51 to 81 ps before the mean. Against
the estimate on the global routes the same arrivals moved by only -9 to +8 ps
(5th to 95th percentile). The top's global route step therefore measures the
2,242 registers on host and DRAM port paths once the routes exist, and moves
every group more than 20 ps before the mean onto a chain of buffers of its own,
placed among them, in two rounds, as long as the paths that a register
launches keep 20 ps of setup slack. On top-28's global routes one round takes
those registers from -76.6 to +21.1 ps around the mean to -26.6 to +19.9 ps.
Once routed and extracted, they lay within -33.6 to +21.7 ps of the mean in
run top-29 and -39.7 to +22.6 ps in run top-30.

The lane branch shares only the port with the top's registers, so paths
between a lane and the top keep the derate of both insertions. The DRAM
inputs, wired from the top's pins straight to the lane pins, pay for it in
hold at FF. The top's hold repair pads those wires with delay cells, and the
top-28 sign-off still read -13.6 ps at ``dram3_wr_ready``, with hold from input
ports up to 30 ps worse once routed than on the global routes. The flow's own
constraints therefore give the DRAM, AXI, host ready and scan inputs a
minimum delay of -30 ps for repair, while the sign-off constraints keep the
budget of 0. On the host write inputs the same margin stopped hold repair
(run top-29), so they keep 0 in the flow too. Top-30 still missed hold at the
DRAM inputs by 21.9 ps at FF, because ``repair_timing`` puts nothing in front
of a lane pin, and the post-route ECO below places delay cells there.

The port budgets refer to the register nearest the mean clock arrival, and
the constraints that each flow stage writes name that register. It was picked
once, after the tree on placement estimates. On top-30 its clock arrives at
804.2 ps at SS once routed, 74 ps after the register mean, so the flow judged
every port path against another clock than sign-off, and part of the hold
misses at the inputs showed only at sign-off. The global route, the threshold
swap and the final report now read the constraints again on their own
parasitics, which picks the reference afresh, as sign-off does.

Placement estimates take each clock wire as a straight tree, and routed
wires run longer where the strip is congested. Below one of the top's clock
gates a net of four loads spread over 68 um was routed 117 um around the bus
band and read 81.3 ps of slew at SS (top-33), where the estimate after the
tree had been 18.5 ps. The estimate on the global routes read 74.9 ps, and
such estimates came within about 10% of the extracted slews. The lane
therefore measures every tree net again once it is globally routed and
repairs each one over 55 ps at SS, in two rounds (flow/clock_slew.tcl): a
buffer goes one size up to ``BUFx24``, a gate to ``ICGx4``, and a ``BUFx24``
with more than eight loads gets a copy halfway to the far half of them. A
net with few loads is bound by its wire, and neither remedy helps it. The
tree step's own copies also stand halfway between their driver and their
loads, since a copy beside a bank's far clock pin read 67.0 ps at its input
(lane-route-6).

At the top the same repair did harm on run top-35's global routes.
Resizing alone moved the latest port registers from 88.9 to 126.8 ps after
the mean and left 21 nets over 55 ps, and copies on top-30's tree left the
wire-bound nets as slow and made the nets above them slow. The top's tree
keeps its slew misses until its clock wires avoid the congested band (open
list, clock_path_slew).

Resets
------

Both resets are synchronized by two plain flip-flops without an asynchronous
clear, so assertion and release both pass two stages before the domain's
registered copy. ASAP7's scan flops have no asynchronous reset, so every flop
but the synchronizers resets synchronously from that copy. Each lane registers
the core synchronizer's output itself, at the same edge as the top's copy, so
a lane never accepts a beat on its DRAM ports after the top's ports have
entered reset (review case R6).

.. list-table::
   :header-rows: 1

   * - reset
     - path to the deepest flop
     - minimum length
   * - ``rst_n``
     - 2 synchronizer stages, the top's and the lanes' copies, one clearing edge: 4 ``clk`` edges
     - 8 ``clk`` cycles
   * - ``aresetn``
     - 2 synchronizer stages, copy, one clearing edge: 4 ``aclk`` edges
     - 4 ``aclk`` cycles

A reset pulse shorter than two ``clk`` cycles may be missed by the
synchronizer. The minimum length covers the synchronizer, the registered
copies, the clock-gate latches (forced open by the copy) and one edge for
every pipeline register, since every register clears at one edge.

A domain is in reset from the first edge that samples its registered copy.
Every ready and valid of its ports is gated by the same copy, so no port
completes a transfer in the edge at which its logic is reset. The AXI
protocol specification (section A3.1.2, Reset) wants ``axi_bvalid`` and
``axi_rvalid`` low for as long as ``aresetn`` is low, at power-up too, and the
registered copy comes three ``aclk`` edges after the pin, so those two valids
are also gated by the pin itself. A reset of
``rst_n`` alone drops every line, beat and completion held in the core and
returns settings and counters to their reset values, while the AXI4-Lite slave
keeps running and answers core-register accesses with SLVERR. A reset of
``aresetn`` alone drops the access in progress and leaves the core, its
settings and its traffic untouched.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - purpose
   * - ``func``
     - 0
     - 0
     - 0
     - mission mode
   * - ``shift``
     - 1
     - free
     - 0
     - scan shift at 100 MHz and capture, every clock gate open
   * - ``mbist``
     - 0
     - 0
     - 1
     - memories owned by the controller, gates open, data ports idle

``test_mode`` and ``mbist_mode`` are static pins, changed only while both
resets are asserted and held for at least their minimum length afterwards.
The MBIST result is read over AXI4-Lite before that reset.

Test
----

Scan
~~~~

Chains hold at most 700 flops and never leave their level. The chain count is
fixed at the first synthesis as the flop count over 600, rounded up, so that
closure can add flops. The first plan was 18 chains a lane and 20 at the top,
92 in all. The counted flops (12,352 a lane, about 13,000 at the top) give 21
a lane and 22 at the top, 106 in all, which the scan ports now carry. One of
the top's 22 chains holds the ``aclk`` flops alone, so the other 21 hold about
620 ``clk`` flops each. Each lane's chains start and end at lane ports, which
the top wires to ``scan_in`` and ``scan_out``.

Chains are stitched after global placement (flow/scan_stitch.tcl). Each
domain's flops are sorted by x and cut into equal columns, one a chain, and
inside a column the chain follows the rows, turning at their ends. A buffer
takes each ``scan_in`` bit to its chain, and an AND gate with ``test_mode``
followed by a buffer drives each ``scan_out`` bit. No chain ends on a reset
synchronizer's first stage.
Scan outputs are held low outside ``test_mode``. ASAP7's scan flop has only an
inverted output, so chains invert. In a capture cycle only one of ``clk`` and
``aclk`` pulses (integration notes), because no pin offset is defined between
them in shift mode.

MBIST
~~~~~

The controller broadcasts operation, address and data background on a
registered bus to the four lanes and to the top's collars. Each collar checks
its own read data. March C- over a solid and a checkerboard background takes
2 x 10 x 128 = 2,560 operations with all 24 macros in parallel, one a cycle,
against 10,000 cycles allowed. Fail flags come back as the 24-bit
``MBIST_FAIL`` register.

Power
-----

Idle standard-cell power is held under 14% of full load by the root gates in
each lane and on the top's datapath. Flops and clock buffers are RVT, logic
LVT, and SLVT only where timing needs it, at most 28% of cells.

Post-route ECO
~~~~~~~~~~~~~~

Both levels take a threshold swap between detailed routing and the finish
(flow/eco_vt.tcl), so the final database of ``make lane-final`` and ``make
top-final`` already holds it. The routed database is extracted with OpenRCX
and the platform's rules, as in the finish, and the SPEF is read at the slow
and the fast corner. Every cell on a path within 15 ps of setup then goes one
threshold faster (RVT to LVT, LVT to SLVT), in rounds until no such path is
left. Registers, clock gates, macros and every cell of the clock network
keep their masters, so the flops and the tree stay as planned above. A swap
keeps the cell's outline and pins, so no wire changes and the finish follows
directly.

Neither setup nor hold may read worse than before at either corner. When a
round pushes a hold path below the worst hold slack before the swap, the
swapped cells on that path go back, or the whole round does if none lies on
it. A faster cell also has larger input pins, which slows the path that
drives it, so swapped cells that load a net of a path below the earlier
worst setup slack go back as well. The step does not watch the SLVT share,
which the own checks judge.

Its log holds the worst and total negative slack each way at both corners,
before and after, and every cell swapped. The step stops on a crash, on a
driver left without parasitics and on a slack that is not a number (``make
lane-eco-vt-bad`` shows the last two), and it passes the routed database on
unchanged when no path is within the margin. It has a stamp of its own that
holds the script alone, so a change to the script reruns the step and the
finish but not the router.

We ran the step on copies of two routed databases, the lane's with the
finish after it, the top's with the lane-route-4 views it was built on:

.. list-table::
   :header-rows: 1

   * - routed database
     - figure
     - before
     - after
   * - lane-route-5
     - setup WNS at SS (finish's report)
     - -2.9 ps
     - +16.4 ps
   * -
     - hold WNS at FF
     - +2.5 ps
     - +2.5 ps
   * -
     - cells swapped
     -
     - 24
   * - top-24
     - setup WNS at SS
     - -142.6 ps
     - -142.6 ps
   * -
     - setup TNS at SS
     - -53.5 ns
     - -50.0 ns
   * -
     - hold WNS at FF
     - -11.1 ps
     - -11.1 ps
   * -
     - cells swapped
     -
     - 170

On top-24 the worst paths are SLVT already, so only the total gains. The
signed-off layout of lane-route-5 came from an earlier form of the step, run
by hand, which also swapped a tree buffer (43 cells, hold at FF +0.9 ps).

The top then takes a repair on its routed database, in a variant of its own
(flow/eco.tcl, ``make top-eco``), as the last stage of ``make top-final``.
It reads the finish's database and SPEF with the sign-off budgets
(flow/nairn_lce/eco.sdc, the flow's constraints without the input hold
margin) and gives each lane instance the master of the lane's current LEF,
whose outline and pins must be those of the database. It then runs
``repair_design`` and ``repair_timing`` for setup with a 10 ps margin and for
hold with 5 ps. Each hold endpoint still under the margin gets delay cells at
its pin, from an SLVT buffer up to ``HB4xp67``, until hold meets the margin or
setup would fall under its own. A hold buffer adds about 2.5 times as much at
SS as at FF, so the fast cells come first.

Cells that kept their master stay locked through legalization. Each net whose
pins or cells changed, and each net with M1 or M2 wires over a changed cell,
loses its wires and gets new guides from the incremental global route. The
stock detailed route then runs on the whole database. It passes every worker
(18 minutes for the first pass at the top), but keeps the wires of the other
nets, and the threshold swap and the finish follow as in the base run. On
top-30 (run top-31) the stage changed 46 cells, routed 188 nets again and left
64,484 of the other 64,485 nets with the same wires. Setup went from -14.4 to
+1.3 ps at SS and hold from -22.0 to +3.9 ps at FF, read with the sign-off
budgets on the finish's parasitics.

The stage also repairs the host inputs for hold 20 ps early, since flat
timing counts them from the chip's port reference, which lies about 15 ps
before the top's own at SS while the lanes are clocked early there. Before
the repair, each lane input farther than 80 um from its driver gets
repeaters at even steps on the line between them. The lane views' setup and
hold arcs follow the input transition up to 320 ps, and on the nets across
the strip the repair's placement estimates fell short of the routed wire: in
the first form of run top-33 one new buffer on the 283 um net to
``u_lane3/cmp_ready`` left a 385 ps edge at the pin and a setup miss of
200.6 ps. A delay cell that breaks setup is taken off in the database, and
the stage stops if a net is left without guides.

Three earlier forms of a rerouting ECO failed. On top-19 the router reworked
every net of a database that the repair had changed throughout. On
lane-route-3 it either reworked every net or lost the wires of nets it was to
keep. On lane-route-5 the unchanged nets were held as fixed special wires and
the changed ones routed in strips, which sign-off's checker read as 98
corner-spacing and end-of-line violations beside the rerouted nets.

Floorplan
---------

The first estimate counted flops from the register lists (0.3645 um2 a scan
flop) and the rest at about 0.085 um2 a cell, which gave a lane core of about
11,400 um2 (88 by 130 um). The first synthesis at three BDI configurations
gave 10,270 um2 of cells and banks, and the swap to scan flops adds 891 um2,
so the core must hold 11,161 um2, or 20,670 um2 at 54%. Kept to a 2:1 die with
the top strip, that is a lane core of 114.48 by 179.28 um inside a die of
118.80 by 183.60 um, on a 2.16 um grid that lines up rows and M4 tracks (run
lane-place-4). It placed at 55.2%, but after the tree, hold repair and
routing its cells filled 59.7% of the rows (run lane-route-2). The lane is
therefore 16.416 um wider, a die of 135.216 by 183.60 um (a core of 130.896
by 179.28 um), whose rows would hold those cells at 51.7%. The width is a
multiple of both the site (0.054 um) and the top's M5 pitch (0.048 um), so
the lanes still stand on the top's M5 tracks, and the top's die stays as it
was, with narrower side margins.

* **Die.** Four lanes in a row along the south, 10 um plain channels between
  them, and a top strip above them across the full width. The strip's height
  is set by its busiest routing cut: its horizontal tracks carry the host
  write buses to the lane queues, the return beats to the assembly registers,
  and the MBIST, settings and scan nets past the merge banks, which block M1
  to M4 wherever they stand. The first estimate was a 60 um strip. With the
  counted lane (118.80 by 183.60 um) and turned merge banks, a 69.1 um strip
  in a die of 513.504 by 256.752 um routed (run top-7). The banks had to
  stand upright (run top-11), which takes 25 um more of the strip's height
  from the horizontal layers at the centre cut. The die is now 577.968 by
  288.984 um (2:1), with 10.032 um channels and a 100 um strip. The side
  margins were 36.336 um and are 3.504 um with the wider lane. A 81.8 um strip still overflowed in a first global route
  (run top-13a), and 100 um routed with none (run top-13b). The derivation is
  in the top floorplan note beside the top's flow scripts.
* **Lane.** Two banks stand on the west edge of the lane's north half, pins
  facing east, and two on the east edge, pins facing west. Write logic and
  encoders fill the middle from the banks down to the south edge. The decoder
  sits in the south half next to ``dram_rd_``.
* **Top strip.** AXI4-Lite, reset synchronizers and the MBIST controller sit
  at the west end. Each lane's write queue sits right above it, in a 20 um
  band fenced for global placement. The eight
  merge-buffer banks stand upright in one row at the north edge of the
  strip, in pairs whose pins face each other across a 14.04 um channel
  (turned banks put every pin on one M4 track, where the router found no
  access point, run top-11), with
  the return assembly registers, the arbiter and the host read registers
  beside them, and a full-stack band below them for the east-west buses.
* **Pins.** Lane: ``wr_``, ``cmp_`` and ``rd_`` on the north edge,
  ``dram_wr_`` and ``dram_rd_`` on the south edge, ``cfg_``, ``stat_``,
  ``bist_``, scan and test pins on the north edge toward the west corner,
  ``clk`` and ``rst_n`` at the north centre. Top: host on the north edge,
  ordered by bit across the centre; DRAM pins on the south edge under the
  matching lane pins; AXI4-Lite, scan and test on the west edge; ``clk`` and
  ``rst_n`` at the north centre.
* **Layers.** The lane routes on M1 to M6, the top on M1 to M7; M8 and M9
  carry power. The lane's grid has M1 and M2 rails, M5 and M6 straps and its
  power pins on M6. The top adds M5 pairs every 2.7 um, M7 ties every
  2.7 um, an M8 and M9 mesh (2 um M8 every 3 um, one 2 um M9 strap of each
  net every 20 um) and extra M5 straps over the merge banks,
  fed at modelled bump points on M9. The first mesh, of 1.6 um
  M8 and M9, dropped 3.7% (run top-18). Static drop is shared as 0.8% in
  the lane and 1.7% at the top, 2.5% in all, with 1.5 mW a macro. The bump model has each
  rail's bumps in rows 50 um apart, 40 um apart along a row, with the other
  rail's rows halfway between. Each 16 um pad lies over one M9 strap of its
  rail and feeds it at three points (scripts/bump_points.py writes the list into
  the top's sign-off configuration). The lane is fed at its M6 pins.
* **Clock.** ``clk`` enters at the north centre and runs along the strip to
  the four lane clock pins, the top's gates and the top's banks. The top tree
  is balanced against the lanes' own insertion delay. ``aclk`` has a short
  tree in the AXI4-Lite block, balanced to ``clk`` at the crossing registers.
  The stock tree builder does not balance the gated branches well enough
  (283 ps of spread at SS, run top-12), so the top's flow adds its own steps
  around it. Clock gates stand among the registers they clock, and a gate
  with at most 24 registers drives them without a tree of its own. After
  the tree, every branch that reaches its registers early gets a chain of
  delay buffers in front of its driver, up to a common target, with each
  lane counted at the mean insertion delay of its slow view (454 ps). The
  spread at SS is then 84 ps (run top-14). A gate whose branch starts with a
  chain of delay buffers gets a copy at the end of that chain, so that its
  enable is timed against the clock there rather than near the root.
