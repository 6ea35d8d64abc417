// Round-robin arbiter with a one-hot grant.
module lce_round_robin
  import nairn_pkg::*;
#(
  parameter int REQUESTERS = LANES
)
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic [REQUESTERS-1:0] request,
  input  logic                  advance,      // the grant below is taken this cycle
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] upper_mask;        // requesters after the last winner
  logic [REQUESTERS-1:0] upper_request;
  logic [REQUESTERS-1:0] candidates;

  // LOWEST SET BIT FROM THE POINTER
  assign upper_request = request & upper_mask;
  assign candidates = (upper_request != '0) ? upper_request : request;
  assign grant = candidates & (~candidates + 1'b1);

  // POINTER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      upper_mask <= '1;
    end else if (advance && (grant != '0)) begin
      upper_mask <= ~(grant | (grant - 1'b1));
    end
  end

endmodule
