// Read return assembly, arbitration, merge-buffer bypass and host_rd_ output stage.
module lce_read_return
  import nairn_pkg::*;
(
  input  logic                             clk,
  input  logic                             gated_clk,
  input  logic                             core_reset,
  input  logic                             reset_n_sync,   // core synchronizer output
  input  logic                             mbist_mode,
  input  logic [LANES-1:0]                 lane_rd_valid,
  output logic [LANES-1:0]                 lane_rd_ready,
  input  logic                             lane_wake,      // a lane is busy or offers a beat or completion
  input  logic [LANES-1:0][BEAT_BITS-1:0]  lane_rd_data,
  input  logic [LANES-1:0][TAG_BITS-1:0]   lane_rd_tag,
  input  logic [LANES-1:0]                 lane_rd_err,
  output logic                             merge_write,
  output logic                             merge_fill,     // banks may be written, from flops only
  output logic [LINE_BITS-1:0]             merge_write_data,
  output logic [TAG_BITS-1:0]              merge_write_tag,
  output logic                             merge_write_err,
  output logic                             merge_read,
  output logic                             read_room_next,
  input  logic [LINE_BITS-1:0]             merge_read_data,
  input  logic [TAG_BITS-1:0]              merge_read_tag,
  input  logic                             merge_read_err,
  input  logic [$clog2(MERGE_LINES+1)-1:0] merge_count,
  input  logic                             merge_empty,
  input  logic                             merge_empty_next,
  output logic                             host_rd_valid,
  input  logic                             host_rd_ready,
  output logic [TAG_BITS-1:0]              host_rd_tag,
  output logic                             host_rd_err,
  output logic [LINE_BITS-1:0]             host_rd_data,
  output logic                             busy,
  output logic                             ev_rd_line,
  output logic                             ev_rd_err
);

  localparam int ENTRY_BITS = LINE_BITS + TAG_BITS + 1;
  localparam int COUNT_BITS = $clog2(MERGE_LINES + 1);
  localparam int SLICE_BITS = BANK_BITS;
  localparam int SLICES     = LINE_BITS / SLICE_BITS + 1;   // the last slice holds tag and err
  localparam int STAGE_LINES = 3;

  logic                            block;

  logic [LANES-1:0]                asm_valid;
  logic [LANES-1:0][BEAT_BITS-1:0] asm_data;
  logic [LANES-1:0][TAG_BITS-1:0]  asm_tag;
  logic [LANES-1:0]                asm_err;
  logic [LANES-1:0]                beat_taken;
  logic [LANES-1:0]                first_beat;
  logic [LANES-1:0]                line_taken;
  logic [LANES-1:0]                asm_valid_next;

  logic [LANES-1:0]                grant;          // lane whose second beat is taken this cycle
  logic [LANES-1:0]                arbiter_grant;
  logic                            merge_space;
  logic [LANES-1:0]                grant_next;

  logic [LANES-1:0][ENTRY_BITS-1:0] lane_entry;
  logic [ENTRY_BITS-1:0]           merge_entry;
  logic [ENTRY_BITS-1:0]           line_entry;
  logic [ENTRY_BITS-1:0]           out_entry;
  logic                            line_moves;
  logic                            read_pending;   // bank data arrives this cycle
  logic                            bypass_open;
  logic                            bypass;

  logic                            in_valid;
  logic                            out_valid;      // stage_count != 0
  logic [1:0]                      stage_count;    // lines held in the output stage
  logic                            stage_full;
  logic [1:0]                      count_if_wait;
  logic [1:0]                      count_if_ready;
  logic [2:0]                      room_sum;
  logic                            room_if_wait;
  logic                            room_if_ready;
  logic                            read_room;      // stage_count + read_pending <= 2
  logic                            read_empty;     // no unread line has landed in the banks
  logic                            line_offered;   // the granted lane's first beat is held
  logic [LANES-1:0]                rd_ready_next;
  logic [LANES-1:0]                take_next;      // lane_rd_ready & asm_valid at the next edge
  logic                            pop;

  assign block = core_reset | mbist_mode;

  // ASSEMBLY REGISTERS
  // A lane beat that arrives while its assembly register is empty is beat 0.
  // Beat 1 is only made ready for the granted lane and leaves at once with
  // its line.
  assign beat_taken = lane_rd_valid & lane_rd_ready;
  assign first_beat = beat_taken & ~asm_valid;
  assign line_taken = beat_taken & asm_valid;
  assign asm_valid_next = (asm_valid & ~line_taken) | first_beat;

  // An empty assembly register loads on every edge, because whatever it
  // takes without a beat is ignored while asm_valid stays low. This keeps
  // lane_rd_valid off the enable of its 273 flops.
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (!asm_valid[k]) begin
        asm_data[k] <= lane_rd_data[k];
        asm_tag[k] <= lane_rd_tag[k];
        asm_err[k] <= lane_rd_err[k];
      end
    end
  end

  // ARBITRATION ONE CYCLE AHEAD
  // The grant for the next cycle is registered because lane_rd_ready must
  // come from a register. It is only given while the merge buffer is certain
  // to have room, whether or not the line then takes the bypass.
  assign merge_space = (merge_count + COUNT_BITS'(grant != '0)) < COUNT_BITS'(MERGE_LINES);

  lce_round_robin u_arbiter (
    .clk        (clk),
    .core_reset (core_reset),
    .request    (asm_valid_next),
    .advance    (merge_space & ~block),
    .grant      (arbiter_grant)
  );

  assign grant_next = arbiter_grant & {LANES{merge_space & ~block}};

  // Each lane's rd_ready is a flop of its own. It also waits for the wake
  // term, which is one of the read gate's enable terms, so that a beat is
  // only taken at an edge that the gate passes.
  assign rd_ready_next = (~asm_valid_next | grant_next) & {LANES{~mbist_mode & lane_wake}};
  assign take_next = rd_ready_next & asm_valid_next;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      asm_valid <= '0;
      grant <= '0;
      lane_rd_ready <= '0;
    end else begin
      asm_valid <= asm_valid_next;
      grant <= grant_next;
      lane_rd_ready <= rd_ready_next;
    end
  end

  assign line_moves = (line_taken != '0);

  // BYPASS OR MERGE BUFFER
  // Lines take the bypass only while nothing older is in the merge buffer or
  // on its way out of it.
  assign stage_full = (stage_count == 2'd3);
  assign bypass_open = merge_empty & ~read_pending & ~stage_full;
  assign bypass = line_moves & bypass_open;

  assign merge_write = line_moves & ~bypass_open;
  assign line_offered = ((grant & asm_valid) != '0);
  assign merge_fill = line_offered & ~bypass_open;
  assign {merge_write_err, merge_write_tag, merge_write_data} = line_entry;

  // Read the buffer only when the output stage can take the line two edges
  // later with no host_rd_ready, counting the read already in flight. Both
  // terms come from flops loaded with their next values, because the read
  // enable reaches all eight banks across the strip.
  //
  // The room term leaves out a line that takes the bypass. That line leaves
  // the merge buffer empty at the next edge, so no read follows it, and the
  // count that the next room term starts from holds it. This keeps the lanes'
  // rd_valid off the room flags. host_rd_ready only picks between two terms
  // formed ahead of it.
  assign merge_read = ~read_empty & read_room;
  assign room_sum = 3'(stage_count) + 3'(read_pending) + 3'(merge_read);
  assign room_if_wait = (room_sum <= 3'd2);
  assign room_if_ready = (room_sum <= 3'd2 + 3'(out_valid));
  assign read_room_next = host_rd_ready ? room_if_ready : room_if_wait;

  // A line written into the buffer lands in the banks one edge later, so
  // the read decision leaves out the line written at the last edge. The
  // merge buffer forms the same flag for its banks' read enables.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
      read_room <= 1'b1;
      read_empty <= 1'b1;
    end else begin
      read_pending <= merge_read;
      read_room <= read_room_next;
      read_empty <= merge_empty | (merge_read & (merge_count == COUNT_BITS'(1)));
    end
  end

  // OUTPUT STAGE CONTROL
  // Three lines cover a bank read in flight while the host is stalled. A line
  // only comes in while the count, without the pop of this edge, leaves an
  // entry free, so the entries load on flops alone. host_rd_ready only steps
  // the count, the valid flag, the room flags and the read selects.
  assign in_valid = read_pending | bypass;
  assign count_if_wait = stage_count + 2'(in_valid);
  assign count_if_ready = count_if_wait - 2'(out_valid);

  // PORT RESET
  // A copy of the core reset taken from the synchronizer next to this port, so
  // the port gate does not wait on the reset's own fanout tree. It asserts at
  // the same edge as core_reset. The keep on both processes stops synthesis
  // from merging the copy with core_reset, whose fanout it would then take.
  logic port_reset;

  (* keep *)
  always_ff @(posedge clk) begin
    port_reset <= ~reset_n_sync;
  end

  assign host_rd_valid = out_valid & ~port_reset;
  assign pop = host_rd_valid & host_rd_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_count <= '0;
      out_valid <= 1'b0;
      ev_rd_line <= 1'b0;
      ev_rd_err <= 1'b0;
    end else begin
      stage_count <= host_rd_ready ? count_if_ready : count_if_wait;
      out_valid <= host_rd_ready ? (count_if_ready != 2'd0) : (count_if_wait != 2'd0);
      ev_rd_line <= pop;
      ev_rd_err <= pop & host_rd_err;
    end
  end

  // LINE SOURCES
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_entry[k] = {asm_err[k], asm_tag[k], lane_rd_data[k], asm_data[k]};
    end
  end

  assign merge_entry = {merge_read_err, merge_read_tag, merge_read_data};

  // LINE MUX AND OUTPUT STAGE BY SLICE
  // Every 64-bit slice keeps its own copy of the terms that decide whether a
  // line comes in, and its own write and read selects, one-hot over the three
  // entries. The entries load on the write select alone, and the port is a
  // single AND-OR of the entries on the read select. With the output register
  // loaded on host_rd_ready, the port drove 751 enables and missed by
  // 128.9 ps in run top-24. The copies follow the same rules as the state
  // above from the same reset, so they always agree with it. The line mux is
  // a single AND-OR of the one-hot grant. The keep attribute stops synthesis
  // from merging the copies.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW   = s * SLICE_BITS;
    localparam int WIDTH = (s < SLICES - 1) ? SLICE_BITS : ENTRY_BITS - LOW;

    logic [LANES-1:0]       grant_copy;
    logic [LANES-1:0]       take_copy;
    logic                   pending_copy;
    logic                   empty_copy;
    logic [STAGE_LINES-1:0] write_select;
    logic [STAGE_LINES-1:0] read_select;

    logic                   moves_here;
    logic                   full_here;
    logic                   in_here;
    logic [STAGE_LINES-1:0] write_step;
    logic [STAGE_LINES-1:0] read_step;
    logic [STAGE_LINES-1:0] entry_load;

    logic [WIDTH-1:0]       line_part;
    logic [WIDTH-1:0]       in_part;
    logic [WIDTH-1:0]       out_part;
    logic [WIDTH-1:0]       stage_entry [STAGE_LINES];

    // Both selects point at the same entry only when the stage is empty or full.
    assign moves_here = ((lane_rd_valid & take_copy) != '0);
    assign full_here = out_valid & ((write_select & read_select) != '0);
    assign in_here = pending_copy | (moves_here & empty_copy & ~full_here);
    assign write_step = in_here ? {write_select[STAGE_LINES-2:0], write_select[STAGE_LINES-1]} : write_select;
    assign read_step = out_valid ? {read_select[STAGE_LINES-2:0], read_select[STAGE_LINES-1]} : read_select;

    (* keep *)
    always_ff @(posedge clk) begin
      if (core_reset) begin
        grant_copy <= '0;
        take_copy <= '0;
        pending_copy <= 1'b0;
        empty_copy <= 1'b1;
        write_select <= STAGE_LINES'(1);
        read_select <= STAGE_LINES'(1);
      end else begin
        grant_copy <= grant_next;
        take_copy <= take_next;
        pending_copy <= merge_read;
        empty_copy <= merge_empty_next;
        write_select <= write_step;
        read_select <= host_rd_ready ? read_step : read_select;
      end
    end

    always_comb begin
      line_part = '0;
      for (int k = 0; k < LANES; k++) begin
        line_part = line_part | (lane_entry[k][LOW +: WIDTH] & {WIDTH{grant_copy[k]}});
      end
    end

    assign line_entry[LOW +: WIDTH] = line_part;
    assign in_part = pending_copy ? merge_entry[LOW +: WIDTH] : line_part;

    // The entry at the write select is rewritten on every edge while it is
    // free, which is harmless because only entries counted in the stage are
    // ever read.
    assign entry_load = write_select & ~(read_select & {STAGE_LINES{out_valid}});

    always_ff @(posedge gated_clk) begin
      for (int i = 0; i < STAGE_LINES; i++) begin
        if (entry_load[i]) begin
          stage_entry[i] <= in_part;
        end
      end
    end

    always_comb begin
      out_part = '0;
      for (int i = 0; i < STAGE_LINES; i++) begin
        out_part = out_part | (stage_entry[i] & {WIDTH{read_select[i]}});
      end
    end

    assign out_entry[LOW +: WIDTH] = out_part;
  end

  assign {host_rd_err, host_rd_tag, host_rd_data} = out_entry;

  assign busy = (asm_valid != '0) | read_pending | out_valid;

endmodule
