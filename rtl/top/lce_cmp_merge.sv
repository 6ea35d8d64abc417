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
  logic                           out_valid;
  logic                           out_free;
  logic                           skid_valid;
  logic [TAG_BITS-1:0]            skid_tag;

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

  assign in_valid = (hold_valid != '0) & ~skid_valid;

  always_comb begin
    in_tag = '0;
    for (int k = 0; k < LANES; k++) begin
      in_tag = in_tag | (hold_tag[k] & {TAG_BITS{grant[k]}});
    end
  end

  // OUTPUT REGISTER AND SKID
  assign out_free = ~out_valid | host_cmp_ready;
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
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      host_cmp_tag <= skid_valid ? skid_tag : in_tag;
    end
    if (~skid_valid) begin
      skid_tag <= in_tag;
    end
  end

endmodule
