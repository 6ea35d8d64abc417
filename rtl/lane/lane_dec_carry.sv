// Carry resolution across the 16-bit segment sums of one 64-bit BDI group.
module lane_dec_carry
  import nairn_pkg::*;
(
  input  logic [63:0] partial,   // segment sums without carry in
  input  logic [2:0]  carry,     // carry out of segment sums 0 to 2
  input  logic        join32,    // 16-bit segments pair into 32-bit elements
  input  logic        join64,    // 32-bit halves pair into one 64-bit element
  output logic [63:0] sum
);

  logic [2:1] propagate;
  logic [3:0] carry_in;

  assign propagate[1] = &partial[31:16];
  assign propagate[2] = &partial[47:32];

  // Element boundaries kill the carry, so segment 0 never takes one.
  assign carry_in[0] = 1'b0;
  assign carry_in[1] = join32 && carry[0];
  assign carry_in[2] = join64 && (carry[1] || (propagate[1] && carry_in[1]));
  assign carry_in[3] = join32 && (carry[2] || (propagate[2] && carry_in[2]));

  for (genvar s = 0; s < 4; s++) begin : g_increment
    assign sum[16*s +: 16] = partial[16*s +: 16] + 16'(carry_in[s]);
  end

endmodule
