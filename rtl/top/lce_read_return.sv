// Read return assembly, arbitration, merge-buffer bypass and host_rd_ output stage.
module lce_read_return
  import nairn_pkg::*;
(
  input  logic                             clk,
  input  logic                             gated_clk,
  input  logic                             core_reset,
  input  logic                             mbist_mode,
  input  logic [LANES-1:0]                 lane_rd_valid,
  output logic [LANES-1:0]                 lane_rd_ready,
  input  logic [LANES-1:0][BEAT_BITS-1:0]  lane_rd_data,
  input  logic [LANES-1:0][TAG_BITS-1:0]   lane_rd_tag,
  input  logic [LANES-1:0]                 lane_rd_err,
  output logic                             merge_write,
  output logic [LINE_BITS-1:0]             merge_write_data,
  output logic [TAG_BITS-1:0]              merge_write_tag,
  output logic                             merge_write_err,
  output logic                             merge_read,
  input  logic [LINE_BITS-1:0]             merge_read_data,
  input  logic [TAG_BITS-1:0]              merge_read_tag,
  input  logic                             merge_read_err,
  input  logic [$clog2(MERGE_LINES+1)-1:0] merge_count,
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

  logic                            line_moves;
  logic [ENTRY_BITS-1:0]           line_entry;
  logic                            read_pending;   // bank data arrives this cycle
  logic                            bypass_open;
  logic                            bypass;

  logic                            in_valid;
  logic [ENTRY_BITS-1:0]           in_entry;
  logic                            out_valid;
  logic                            out_free;
  logic [1:0]                      skid_count;
  logic                            skid_write_ptr;
  logic                            skid_read_ptr;
  logic [ENTRY_BITS-1:0]           skid_entry [2];
  logic                            skid_has;
  logic                            skid_push;
  logic                            skid_pop;
  logic [1:0]                      output_count;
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

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (first_beat[k]) begin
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

  always_ff @(posedge clk) begin
    if (core_reset) begin
      asm_valid <= '0;
      grant <= '0;
      lane_rd_ready <= '0;
    end else begin
      asm_valid <= asm_valid_next;
      grant <= grant_next;
      lane_rd_ready <= (~asm_valid_next | grant_next) & {LANES{~mbist_mode}};
    end
  end

  // LINE SELECT
  always_comb begin
    line_entry = '0;
    for (int k = 0; k < LANES; k++) begin
      line_entry = line_entry | ({asm_err[k], asm_tag[k], lane_rd_data[k], asm_data[k]} & {ENTRY_BITS{grant[k]}});
    end
  end

  assign line_moves = (line_taken != '0);

  // BYPASS OR MERGE BUFFER
  // Lines take the bypass only while nothing older is in the merge buffer or
  // on its way out of it.
  assign output_count = 2'(out_valid) + skid_count;
  assign bypass_open = (merge_count == '0) & ~read_pending & (output_count != 2'd3);
  assign bypass = line_moves & bypass_open;

  assign merge_write = line_moves & ~bypass_open;
  assign {merge_write_err, merge_write_tag, merge_write_data} = line_entry;

  // Read the buffer only when the output stage can take the line two edges
  // later with no host_rd_ready, counting the read already in flight.
  assign merge_read = (merge_count != '0) & ((3'(output_count) + 3'(read_pending)) <= 3'd2);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= merge_read;
    end
  end

  // OUTPUT STAGE
  // host_rd_ready only enables the output register and steps the skid
  // pointers. The skid entries are written without regard to it.
  assign in_valid = read_pending | bypass;
  assign in_entry = read_pending ? {merge_read_err, merge_read_tag, merge_read_data} : line_entry;

  assign host_rd_valid = out_valid & ~core_reset;
  assign pop = host_rd_valid & host_rd_ready;
  assign out_free = ~out_valid | host_rd_ready;
  assign skid_has = (skid_count != 2'd0);
  assign skid_push = in_valid & ~(out_free & ~skid_has);
  assign skid_pop = out_free & skid_has;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_valid <= 1'b0;
      skid_count <= '0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
      ev_rd_line <= 1'b0;
      ev_rd_err <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_has | in_valid;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_push) begin
        skid_write_ptr <= ~skid_write_ptr;
      end
      if (skid_pop) begin
        skid_read_ptr <= ~skid_read_ptr;
      end
      ev_rd_line <= pop;
      ev_rd_err <= pop & host_rd_err;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_free) begin
      {host_rd_err, host_rd_tag, host_rd_data} <= skid_has ? skid_entry[skid_read_ptr] : in_entry;
    end
    if (in_valid & (out_valid | skid_has)) begin
      skid_entry[skid_write_ptr] <= in_entry;
    end
  end

  assign busy = (lane_rd_valid != '0) | (asm_valid != '0) | read_pending | out_valid | skid_has;

endmodule
