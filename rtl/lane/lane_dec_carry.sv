// Carry select across the 8-bit segment sums of one 64-bit BDI group.
module lane_dec_carry
  import nairn_pkg::*;
(
  input  logic [63:0] sum_zero,    // segment sums with carry in 0
  input  logic [55:0] sum_one,     // segments 1 to 7 with carry in 1
  input  logic [6:0]  carry,       // carry out of segments 0 to 6, carry in 0
  input  logic [6:1]  propagate,   // segment passes a carry in through
  input  logic        join32,      // 16-bit halves pair into 32-bit elements
  input  logic        join64,      // 32-bit halves pair into one 64-bit element
  output logic [63:0] sum
);

  logic [3:0] pair_carry;
  logic [2:1] pair_propagate;
  logic [3:0] pair_in;
  logic [7:1] carry_in;

  // SEGMENT PAIRS
  // Every element is 16 bits or more, so a carry always crosses into the
  // upper segment of a pair.
  for (genvar m = 0; m < 4; m++) begin : g_pair
    if (m == 0) begin : g_first
      assign pair_carry[m] = carry[1] || (propagate[1] && carry[0]);
    end else if (m < 3) begin : g_middle
      assign pair_carry[m]     = carry[2*m+1] || (propagate[2*m+1] && carry[2*m]);
      assign pair_propagate[m] = propagate[2*m+1] && propagate[2*m];
    end
  end

  // Element boundaries kill the carry, so segment 0 never takes one.
  assign pair_in[0] = 1'b0;
  assign pair_in[1] = join32 && pair_carry[0];
  assign pair_in[2] = join64 && (pair_carry[1] || (pair_propagate[1] && pair_in[1]));
  assign pair_in[3] = join32 && (pair_carry[2] || (pair_propagate[2] && pair_in[2]));

  // SEGMENT CARRIES
  assign carry_in[1] = carry[0];
  for (genvar m = 1; m < 4; m++) begin : g_carry_in
    assign carry_in[2*m]   = pair_in[m];
    assign carry_in[2*m+1] = carry[2*m] || (propagate[2*m] && pair_in[m]);
  end

  assign sum[7:0] = sum_zero[7:0];
  for (genvar s = 1; s < 8; s++) begin : g_select
    assign sum[8*s +: 8] = carry_in[s] ? sum_one[8*(s-1) +: 8] : sum_zero[8*s +: 8];
  end

endmodule
