Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each hunting one kind of failure across the whole
design. A second set of cases, found by reading the plan and the requirements,
came later (S1 to S3). Each finding below was worked through as a concrete
case. The plan carries every fix, and no requirement was eased.

Runs named i1 are the sign-off bench runs recorded in runs/ ("Integration
run i1").

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A read with the merge buffer empty reached ``host_rd_valid`` at edge 10
       (decoded beat at 6, assembled at 7, buffer write at 8, read at 9),
       against a limit of 8 at the block's ports.
     - high
     - Latency counted from ``dram<k>_rd_`` to ``host_rd_``. One lane decode
       stage removed and a merge-buffer bypass used while the buffer is empty,
       giving 7 cycles and one spare for wake-up.
     - top bench, every run that reads (``decode_latency_cycles`` 7, run
       i1); lane bench likewise (5)
   * - R2
     - Host writes on uniformly random channels with one converter per lane
       block the port behind a busy lane: 0.80 lines a cycle (A, A, B, B gives
       0.67).
     - high
     - A write queue per lane, its depth chosen with the top model: one line a
       cycle on interleaved streams, at least 0.97 on random channels.
     - top model unit tests; top bench ``test=workload`` (1,000 lines a
       kcycle) and ``test=random`` (993 against the model's 992), run i1
   * - R3
     - A two-beat line followed two cycles later by a one-beat line: the
       shorter decode put both on ``rd_`` in one cycle.
     - medium
     - Every line takes the same decode time; a one-beat line waits a cycle at
       the input.
     - lane bench ``test=beats``, run i1
   * - R4
     - FPC of an incompressible line is 16 x 35 bits = 70 bytes, so a 6-bit
       size or a bound at 64 wraps.
     - low
     - Bound of 70 bytes, 7-bit size fields, FPC chosen only when smaller than
       raw.
     - model unit tests ``test_fpc_incompressible_is_70_bytes`` and
       ``test_fpc_64_ties_to_raw``; lane bench ``test=workload``
   * - R5
     - Power-up with ``rst_n`` low: root gates stay shut because the lane
       looks empty, so valid flops behind them are never reset and a phantom
       line reaches DRAM.
     - high
     - The registered reset, ``test_mode`` and ``mbist_mode`` force every
       root gate open; the minimum reset length covers synchronizer, copies,
       gate latch and pipeline.
     - four-state (Icarus) benches ``lane_tb_xcheck`` and ``lce_tb_xcheck``;
       lane ``test=reset`` and top ``test=reset_core``
   * - R6
     - ``rst_n`` falls while ``host_wr_valid`` is high: the registered ready
       completes the handshake at the edge that resets the queue, so the line
       is lost without completion; a lane reset one edge later still accepts
       on ``dram_rd_``.
     - high
     - One registered reset copy per domain and level gates every ready and
       valid; a domain is in reset from the first edge that samples it.
     - top ``test=reset_core`` (24 offsets in mid-traffic), lane
       ``test=reset``; the lanes now take the synchronizer output so the DRAM
       ports stop at the same edge as the host ports
   * - R7
     - ``aresetn`` alone mid-traffic returned channel select and gate control
       to defaults while the core kept steering, so lines went to the wrong
       channel.
     - high
     - Core settings and counters are ``clk`` registers reset by ``rst_n``
       alone; core-register access during ``rst_n`` gives SLVERR.
     - top ``test=reset_axi``, run i1
   * - R8
     - An ``aclk`` counter of ``clk`` events counts only even edges: three
       error lines on odd edges count 0.
     - medium
     - Counters count in ``clk``; reads take a snapshot stable across the
       access.
     - top ``test=axi``, run i1
   * - R9
     - FPC line with 16 uncompressed prefixes in two beats: header and data
       are 560 bits but 512 arrived, and words 14 and 15 come from beyond the
       line without an error.
     - medium
     - Size and FPC prefix sum checked against the beats delivered and fixed
       sizes checked for other encodings; a mismatch gives a zero line with
       ``rd_err``.
     - lane ``test=malformed`` (seven kinds) and top ``test=malformed``, run
       i1
   * - R10
     - A 39 um top strip with upright banks leaves about 870 horizontal tracks
       across the bank block for 1,200 to 1,700 nets.
     - high
     - Strip height set by its busiest routing cut (first estimate 60 um),
       banks in the north of the strip with a full-stack band below.
     - top global routes: 87 overflows in top-4 and 281 in top-6 at the
       centre of the 69.1 um strip, 0 in top-7 once the read return's grant
       stopped fanning a 512-bit mux across it
   * - R11
     - The register lists give about 10,500 flops a lane and 12,000 at the
       top, so the lane core and the chain counts were undersized.
     - high
     - Floorplan and chain counts derived from counted flops; planned sizes
       corrected from the first synthesis.
     - first synthesis counts; floorplan and scan target check in CI
   * - R12
     - A top tree balanced to the lanes' insertion was said to eat the host
       output budget. Rejected as stated, because budgets count from the mean
       clock arrival; the real limit is that every port register lies within
       47 ps of that mean.
     - medium
     - Top tree balanced to the lanes' insertion; port-register skew
       budgeted.
     - skew script and flat timing at every corner; sign-off clocks check
   * - R13
     - Nothing bounded the ``aclk`` pin offset, and a divider flop alone adds
       34 to 44 ps at FF against 8 ps of hold uncertainty; in shift ``aclk``
       cannot be ``clk`` divided by two.
     - medium
     - Offset window (20 to 80 ps) in the integration notes, applied as
       80 ps of added uncertainty between the clocks on the side it hurts
       (setup from ``aclk`` to ``clk``, hold from ``clk`` to ``aclk``); both
       clocks 10 ns from the tester in shift.
     - placed top at SS (run top-6 database, scratch STA): crossings
       +650 ps and +22 ps setup, -20 ps hold before the tree; flat timing at
       SS and FF is not run yet
   * - S1
     - Only the synchronizer flops had an asynchronous reset, so an assertion
       of ``rst_n`` reached the registered copy at any point in the cycle and
       could land in its setup window; part of the AXI4-Lite slave could see
       the reset and part not.
     - high
     - Both synchronizers are two plain flops without asynchronous clear, so
       assertion and release are both synchronized; the minimum reset length
       counts those cycles.
     - top ``test=reset_core`` and ``test=reset_axi`` at minimum length; the
       sign-off crossings check of the synchronizers has not run yet
   * - S2
     - A reset between the two beats of a DRAM write: a memory controller that
       was not reset pairs the unfinished beat with the next line's first
       beat, and the lane reports the next line complete.
     - high
     - The interface requires every memory controller to drop an unfinished
       write line when ``rst_n`` is asserted.
     - top ``test=reset_core``: its memory controller model drops only the
       unfinished line and otherwise keeps its state
   * - S3
     - A scan capture pulsing both ``clk`` and ``aclk`` relies on zero tester
       skew between them, so short crossing paths can capture the new value.
     - medium
     - Each capture cycle pulses only ``clk`` or only ``aclk`` (integration
       notes and scan hand-off).
     - capture simulations on the stitched final netlists of the whole chip
       (top-24 with four copies of lane-route-4, ``make chip-capture-clk``
       and ``chip-capture-aclk``): a capture that pulses only ``clk`` checks
       62,886 captured bits and 70 ``aclk`` bits that must keep their loaded
       value, and one that pulses only ``aclk`` checks 70 captured bits and
       62,886 kept ones, each against a second simulation that deposits the
       loaded state and applies one edge of the same clock; 0 wrong bits in
       both (see the chip simulation notes)
   * - S4
     - A line for a lane whose ``LANE_EN`` bit is clear: the register and the
       lane's ``cfg_enable`` existed, but the specification did not say what
       happens to such a line, to ``host_wr_ready``, or to a line whose first
       beat the lane has already taken when the bit clears.
     - medium
     - The interface notes now specify it: the lane takes at most one more
       line after the register write, lines for that channel wait in its
       write queue, and once the queue is full ``host_wr_ready`` stays low
       for every channel until the bit is set again; no line is dropped,
       answered early or sent to another lane.
     - top bench, ``test=backpressure`` seeds 3 and 4 (six clears a lane
       while its lines stream at full rate, at four offsets, and one with
       the lane full; 12 of 12 runs pass on ``cf687f5``); the same runs fail
       on copies of the RTL that ignore the bit or drop a disabled lane's
       lines
   * - C1
     - Found by the first lane clock tree, not by the review: the root gate's
       enable took ``wr_valid`` and ``dram_rd_valid`` straight from the ports,
       but the gate is clocked about 370 ps before the registers whose mean
       arrival the port budgets count from, so the enable missed its setup by
       258 ps at SS.
     - high
     - A free-running wake register takes the valids, every enable term is a
       register, and the lane's readies stay low until the gate is sure to
       open; the first transfer after idle waits one cycle. Reviewed against
       the same cases as R1, R5 and R6: decode latency counts from the
       accepting edge, reset still forces the gate open, and no port accepts
       while the gate is shut.
     - run lane-cts-4 (the failing path); lane and top benches on the change,
       run i6; lane-route-2 built the tree on it and meets the enable
   * - C2
     - Found by the first top clock tree, not by the review: the top's write
       and read gates took ``host_wr_valid`` and the lanes' ``rd_valid`` and
       ``cmp_valid`` into their enables, but the gates are clocked near the
       root of the tree while the lane outputs leave 1,000 ps after the lane
       clock pin, so the read gate enable missed setup by 462 ps at SS.
     - high
     - As in C1: registers of ``host_wr_valid`` and of each lane's busy flag,
       ``rd_valid`` and ``cmp_valid`` wake the gates, and the readies of each
       side stay low until its gate passes the next edge. The lane's busy flag
       rises several cycles before its first read beat, so decode latency
       stays at 7. Waking from the valids alone gave 9 cycles after a core
       reset, against the limit of 8.
     - run top-10 (the failing path); top bench runs s2_top_bench2 (the
       9-cycle case) and s2_top_bench3 (latency 7); mutants, run s2_top_mut
   * - C3
     - Found by the first top global route: the merge banks stood turned (R90)
       so that their pins faced south, which puts every pin on one M4 track
       48 nm from the next, and the router found no access point (DRT-0073).
     - high
     - The banks stand upright in pairs that face each other across a
       14.04 um channel, as the lane's banks do. The strip under the row is
       then 35 um tall and its first global route did not converge, so the
       strip height is open.
     - runs top-10, top-11 (the error), top-12 (the congestion)
   * - C4
     - Found by the first global routes after C3: with upright banks the
       strip loses 25 um of horizontal tracks at its busiest cut, where 1,400
       to 1,900 nets cross. A 69.1 um strip overflowed by 17,933 and an
       81.8 um strip by 330.
     - high
     - The die grows to 577.968 by 288.984 um (still 2:1, channels 10 um),
       which gives a 100 um strip. The side margins grow to 36.3 um and hold
       no cells.
     - runs top-12, top-13a (the overflow), top-13b, top-18 (routed)
   * - C5
     - Found by the top's tree: the stock tree spreads the top's registers
       over 283 ps at SS, clocks the lanes 150 ps behind the top, and the
       scan hops between its branches took 14,570 hold buffers. The tag
       FIFO's 128 small gated branches then piled up beside the bank row.
     - high
     - Own steps around the tree: gates placed among their registers, gates
       of up to 24 registers without a tree, delay chains on early branches
       with the lanes counted at their views' insertion delay, chains ordered
       by clock branch, and the tree's spacing rules taken off before global
       routing. Spread 159 ps at SS on the final layout and 5,523 hold
       buffers; clock-pin slew in the tag FIFO and port skew still fail.
     - runs top-14 to top-18
   * - C6
     - Found by the top's first whole sign-off (run top-18): a lane's
       ``rd_valid`` leaves 1,062 ps after its clock pin at SS, which the
       lane's output budget allows, and still decided in the same cycle the
       merge banks' write enables, the tag FIFO's 128 entry gates and the
       output stage's registers 250 um away (setup -443.8 ps). The write
       queues' beat select, the write gate enable and the bank read enables
       missed for their fanout (-243, -405 and -181 ps).
     - high
     - The banks and the tag FIFO are written whenever a granted line is
       held, and only a taken line moves the pointer; the entry at the
       pointer is free whenever a line is granted. One-hot select copies
       per slice in the write queues, queue busy as a flop, copies of the
       bank read flags. Decode latency stays 7. The lane drives
       ``rd_valid`` from two flops of its own (copies of the decoder's output
       valid and of the port block) against a 640 ps output budget, so the
       top keeps most of the cycle for the output stage.
     - run top-18 (the failing paths); top bench on the change (run rtl19,
       16 of 16); run top-19; lane bench 14 of 14 and top bench 16 of 16 on
       ``b86bc22``; run lane-route-3 (``rd_valid`` +49.2 ps in the lane)
   * - C7
     - Found by the top's first whole sign-off (run top-18): static drop
       3.70% on VDD and 3.92% on VSS against 1.7%, most of it the sideways
       spread through the 1.6 um M8 and M9 mesh from each bump, the rest the
       M7 ties and the single M5 strap over each upright merge bank.
     - high
     - M7 ties every 2.7 um, 2 um M8 every 3 um, extra M5 straps over each
       merge bank. The bumps stay where they were. The rule deck allows M9
       only 2 um wide, so each net has three 2 um M9 straps in every 20 um,
       fed at the group's middle, and M5 pairs stand every 2.7 um, because
       the cells at the north end of the channels between the merge banks
       dropped most once M9 was narrower.
     - exploratory solve of the top-18 layout (1.29% and 1.64%); run top-19
       (1.34% and 1.58% in sign-off, but 56 M9 width markers); exploratory
       solve of the top-19 layout with the narrow straps (1.41% on each net);
       run top-20
   * - C8
     - Found by the top's global route with repair (run top-20): a lane's
       ``wr_ready`` and ``cmp_valid`` left 970 ps after its clock pin through
       the port block's fanout, so the host ready and the completion merge
       missed by 262 and 227 ps. The write gate's enable took the four write
       queues' busy flags across the strip (-266 ps), and through it each
       lane's ``cmp_ready`` crossed the strip twice in one cycle (-174 ps).
     - high
     - The lane drives ``wr_ready`` and ``cmp_valid`` from copies of the port
       block against a 600 ps output budget. The top's write gate enable is a
       register loaded with its terms' next values or terms that cover them,
       so no edge that a register behind the gate needs is lost. The
       completion merge runs on the free clock, so ``cmp_ready`` is a flop.
       Decode latency stays 7.
     - run top-20 (the failing paths); lane bench 14 of 14 and top bench 16
       of 16 and the four-state check on ``fca9a90``; runs top-21 to top-23
       (tree and global route on the change; after top-23's tree no path to
       the write gate enable or to a lane ``cmp_ready`` misses)
   * - C9
     - Found by the top's global route with repair (run top-23): the read
       return formed the output stage's next state once and sent it to
       copies in each of the nine slices across the host port, so
       ``host_rd_ready`` missed by 147.5 ps and a lane's ``rd_valid`` by
       91.5 ps. The read gate's enable was still a sum of flags from across
       the strip (-104.5 ps after the tree), the shared merge-bank read
       enable missed by 68.1 ps at bank 6, and ``lane_awake`` reached lane
       3's ``rd_ready`` through an AND at the centre (-49.2 ps).
     - high
     - Each slice steps its own copy of the output stage state from
       ``host_rd_ready`` and the lanes' ``rd_valid``, with copies of the
       terms that decide whether a line comes in. The read gate enable is a
       register, like the write gate's. Every merge bank has its own empty
       and room flags. Each lane's ``rd_ready`` is one flop that includes the
       wake term. Decode latency stays 7.
     - run top-23 (the failing paths); top bench 16 of 16 and the four-state
       check on the change; run top-24
   * - C10
     - Found after layout, against the AXI protocol specification (section
       A3.1.2, Reset): a write response held by ``axi_bready`` low stayed on
       ``axi_bvalid`` for three ``aclk`` edges after ``aresetn`` fell, until
       the registered copy was set, and likewise ``axi_rvalid``. At power-up
       the valid flops could show any state for those three edges.
     - medium
     - Both response valids are also gated by the ``aresetn`` pin, the only
       path from an input port to an output port. The synchronizers and the
       readies are unchanged. The gate's path has one ``aclk`` period less
       the output delay.
     - top ``test=reset_axi`` (a held write and a held read response against
       ``aresetn``, four fall positions each) and a check in every top run
       from time zero; the held-response cases fail at three edges on the RTL
       before the gate, and a random flop start fails every run there; no
       layout holds the gate yet
