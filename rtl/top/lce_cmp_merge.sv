// Round-robin merge of the lane completion streams onto host_cmp_.
module lce_cmp_merge
  import nairn_pkg::*;
(
  input  logic                           clk,
  input  logic                           core_reset,
  input  logic                           reset_n_sync,   // core synchronizer output
  input  logic                           mbist_mode,
  input  logic [LANES-1:0]               lane_cmp_valid,
  output logic [LANES-1:0]               lane_cmp_ready,
  input  logic [LANES-1:0][TAG_BITS-1:0] lane_cmp_tag,
  output logic                           host_cmp_valid,
  input  logic                           host_cmp_ready,
  output logic [TAG_BITS-1:0]            host_cmp_tag
);

  logic [LANES-1:0]               hold_valid;
  logic [LANES-1:0][TAG_BITS-1:0] hold_tag;
  logic [LANES-1:0]               take;
  logic [LANES-1:0]               grant;
  logic [LANES-1:0]               moved;
  logic [LANES-1:0]               hold_valid_next;
  logic [LANES-1:0]               ready_reg;

  logic                           in_valid;
  logic [TAG_BITS-1:0]            in_tag;
  logic                           out_valid;      // stage_count != 0
  logic [1:0]                     stage_count;
  logic                           stage_full;
  logic [1:0]                     count_if_wait;
  logic [1:0]                     count_if_ready;
  logic                           write_select;
  logic                           read_select;
  logic [1:0]                     entry_load;
  logic [TAG_BITS-1:0]            stage_tag [2];

  // LANE HOLDING REGISTERS
  // The merge runs on the free clock, so lane_cmp_ready is a flop and waits
  // for no clock gate. Through the write gate's enable it crossed the strip
  // twice in one cycle (run top-20: u_wq3.busy to u_lane3/cmp_ready, -173.5 ps).
  assign lane_cmp_ready = ready_reg;
  assign take = lane_cmp_valid & lane_cmp_ready;
  assign moved = grant & {LANES{in_valid}};
  assign hold_valid_next = (hold_valid & ~moved) | take;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_valid <= '0;
      ready_reg <= '0;
    end else begin
      hold_valid <= hold_valid_next;
      ready_reg <= ~hold_valid_next & {LANES{~mbist_mode}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (take[k]) begin
        hold_tag[k] <= lane_cmp_tag[k];
      end
    end
  end

  // ARBITER
  lce_round_robin u_arbiter (
    .clk        (clk),
    .core_reset (core_reset),
    .request    (hold_valid),
    .advance    (in_valid),
    .grant      (grant)
  );

  assign in_valid = (hold_valid != '0) & ~stage_full;

  always_comb begin
    in_tag = '0;
    for (int k = 0; k < LANES; k++) begin
      in_tag = in_tag | (hold_tag[k] & {TAG_BITS{grant[k]}});
    end
  end

  // OUTPUT STAGE
  // Two entries, written on a write select and read out through a 2:1 mux on
  // a read select. A completion only comes in while the count, without the
  // pop of this edge, leaves an entry free, so the tag entries load on flops
  // alone and host_cmp_ready only steps the count, the valid flag and the
  // read select.
  assign stage_full = (stage_count == 2'd2);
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

  assign host_cmp_valid = out_valid & ~port_reset;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      stage_count <= '0;
      out_valid <= 1'b0;
      write_select <= 1'b0;
      read_select <= 1'b0;
    end else begin
      stage_count <= host_cmp_ready ? count_if_ready : count_if_wait;
      out_valid <= host_cmp_ready ? (count_if_ready != 2'd0) : (count_if_wait != 2'd0);
      write_select <= write_select ^ in_valid;
      read_select <= host_cmp_ready ? (read_select ^ out_valid) : read_select;
    end
  end

  // Both selects point at the same entry only when the stage is empty or full.
  // A free entry at the write select is rewritten on every edge.
  assign entry_load[0] = ~write_select & ~(out_valid & ~read_select);
  assign entry_load[1] = write_select & ~(out_valid & read_select);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (entry_load[i]) begin
        stage_tag[i] <= in_tag;
      end
    end
  end

  assign host_cmp_tag = read_select ? stage_tag[1] : stage_tag[0];

endmodule
