// FPC word data sizes and their running sums, in nibbles, for each half line.
module lane_dec_fpc_offsets
  import nairn_pkg::*;
(
  input  logic [FPC_HEADER_BITS-1:0]  header,
  output logic [FPC_WORDS-1:0][5:0]   offset,   // nibbles ahead of word i within its half
  output logic [1:0][6:0]             total     // nibbles in words 0 to 7 and 8 to 15
);

  localparam int HALF = FPC_WORDS / 2;

  logic [FPC_WORDS-1:0][3:0] length;

  // WORD DATA SIZES
  for (genvar i = 0; i < FPC_WORDS; i++) begin : g_length
    always_comb begin
      unique case (header[3*i +: 3])
        FPC_ZERO:    length[i] = 4'd0;
        FPC_SEXT4:   length[i] = 4'd1;
        FPC_SEXT8:   length[i] = 4'd2;
        FPC_REPBYTE: length[i] = 4'd2;
        FPC_RAW:     length[i] = 4'd8;
        default:     length[i] = 4'd4;
      endcase
    end
  end

  // PREFIX TREE PER HALF
  // Pair and quad sums are shared, so no running sum is more than three
  // additions deep.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [3:0][4:0] pair;
    logic [1:0][5:0] quad;
    logic [4:0]      pair_and_next;

    for (genvar j = 0; j < 4; j++) begin : g_pair
      assign pair[j] = 5'(length[HALF*half + 2*j]) + 5'(length[HALF*half + 2*j + 1]);
    end

    for (genvar j = 0; j < 2; j++) begin : g_quad
      assign quad[j] = 6'(pair[2*j]) + 6'(pair[2*j + 1]);
    end

    assign pair_and_next = pair[2] + 5'(length[HALF*half + 6]);

    assign offset[HALF*half + 0] = '0;
    assign offset[HALF*half + 1] = 6'(length[HALF*half]);
    assign offset[HALF*half + 2] = 6'(pair[0]);
    assign offset[HALF*half + 3] = 6'(pair[0]) + 6'(length[HALF*half + 2]);
    assign offset[HALF*half + 4] = quad[0];
    assign offset[HALF*half + 5] = quad[0] + 6'(length[HALF*half + 4]);
    assign offset[HALF*half + 6] = quad[0] + 6'(pair[2]);
    assign offset[HALF*half + 7] = quad[0] + 6'(pair_and_next);

    assign total[half] = 7'(quad[0]) + 7'(quad[1]);
  end

endmodule
