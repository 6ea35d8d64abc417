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
  logic                            out_valid;
  logic                            out_free;
  logic                            out_valid_next;
  logic [1:0]                      skid_count;
  logic [1:0]                      skid_count_next;
  logic                            skid_has;
  logic                            skid_push;
  logic                            skid_pop;
  logic [1:0]                      output_count;
  logic                            read_room;      // output_count + read_pending <= 2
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
  assign output_count = 2'(out_valid) + skid_count;
  assign bypass_open = merge_empty & ~read_pending & (output_count != 2'd3);
  assign bypass = line_moves & bypass_open;

  assign merge_write = line_moves & ~bypass_open;
  assign line_offered = ((grant & asm_valid) != '0);
  assign merge_fill = line_offered & ~bypass_open;
  assign {merge_write_err, merge_write_tag, merge_write_data} = line_entry;

  // Read the buffer only when the output stage can take the line two edges
  // later with no host_rd_ready, counting the read already in flight. Both
  // terms come from flops loaded with their next values, because the read
  // enable reaches all eight banks across the strip.
  assign merge_read = ~merge_empty & read_room;
  assign read_room_next = (3'(out_valid_next) + 3'(skid_count_next) + 3'(merge_read)) <= 3'd2;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
      read_room <= 1'b1;
    end else begin
      read_pending <= merge_read;
      read_room <= read_room_next;
    end
  end

  // OUTPUT STAGE CONTROL
  assign in_valid = read_pending | bypass;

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
  assign out_free = ~out_valid | host_rd_ready;
  assign skid_has = (skid_count != 2'd0);
  assign skid_push = in_valid & ~(out_free & ~skid_has);
  assign skid_pop = out_free & skid_has;

  assign out_valid_next = out_free ? (skid_has | in_valid) : out_valid;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      skid_count <= '0;
      ev_rd_line <= 1'b0;
      ev_rd_err <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_count <= skid_count_next;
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
  // Every 64-bit slice keeps its own copy of the output stage state and of
  // the terms that decide whether a line comes in, and steps it from
  // host_rd_ready and the lanes' rd_valid itself. With the next state formed
  // once and sent to copies in each slice, host_rd_ready missed by 147.5 ps
  // and a lane's rd_valid by 91.5 ps on the global routes of run top-23. The
  // copies follow the same rules as the state above from the same reset, so
  // they always agree with it. Each select drives about 64 loads, and the
  // line mux is a single AND-OR of the one-hot grant. The keep attribute
  // stops synthesis from merging the copies.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    localparam int LOW   = s * SLICE_BITS;
    localparam int WIDTH = (s < SLICES - 1) ? SLICE_BITS : ENTRY_BITS - LOW;

    logic [LANES-1:0] grant_copy;
    logic [LANES-1:0] take_copy;
    logic             pending_copy;
    logic             empty_copy;
    logic             out_valid_copy;
    logic [1:0]       skid_count_copy;
    logic             skid_write_copy;
    logic             skid_read_copy;

    logic             moves_here;
    logic             in_here;
    logic             free_here;
    logic             has_here;
    logic             push_here;
    logic             pop_here;
    logic [1:0]       skid_load;

    logic [WIDTH-1:0] line_part;
    logic [WIDTH-1:0] in_part;
    logic [WIDTH-1:0] skid_part;
    logic [WIDTH-1:0] out_part;
    logic [WIDTH-1:0] skid_part_entry [2];

    assign moves_here = ((lane_rd_valid & take_copy) != '0);
    assign in_here = pending_copy
                   | (moves_here & empty_copy & ~(out_valid_copy & (skid_count_copy == 2'd2)));
    assign free_here = ~out_valid_copy | host_rd_ready;
    assign has_here = (skid_count_copy != 2'd0);
    assign push_here = in_here & ~(free_here & ~has_here);
    assign pop_here = free_here & has_here;

    (* keep *)
    always_ff @(posedge clk) begin
      if (core_reset) begin
        grant_copy <= '0;
        take_copy <= '0;
        pending_copy <= 1'b0;
        empty_copy <= 1'b1;
        out_valid_copy <= 1'b0;
        skid_count_copy <= '0;
        skid_write_copy <= 1'b0;
        skid_read_copy <= 1'b0;
      end else begin
        grant_copy <= grant_next;
        take_copy <= take_next;
        pending_copy <= merge_read;
        empty_copy <= merge_empty_next;
        out_valid_copy <= free_here ? (has_here | in_here) : out_valid_copy;
        skid_count_copy <= skid_count_copy + 2'(push_here) - 2'(pop_here);
        skid_write_copy <= skid_write_copy ^ push_here;
        skid_read_copy <= skid_read_copy ^ pop_here;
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
    assign skid_part = skid_read_copy ? skid_part_entry[1] : skid_part_entry[0];

    // A free skid entry is rewritten on every edge, which is harmless because
    // only entries counted in the skid count are ever read. Only the entry at
    // the write pointer is free once both hold lines.
    assign skid_load[0] = ~skid_write_copy & (skid_count_copy != 2'd2);
    assign skid_load[1] = skid_write_copy & (skid_count_copy != 2'd2);

    always_ff @(posedge gated_clk) begin
      if (free_here) begin
        out_part <= has_here ? skid_part : in_part;
      end
      for (int i = 0; i < 2; i++) begin
        if (skid_load[i]) begin
          skid_part_entry[i] <= in_part;
        end
      end
    end

    assign out_entry[LOW +: WIDTH] = out_part;
  end

  assign {host_rd_err, host_rd_tag, host_rd_data} = out_entry;

  assign busy = (asm_valid != '0) | read_pending | out_valid | skid_has;

endmodule
