// FPC prefix decode and the running sums of the word data sizes, in nibbles.
module lane_dec_fpc_offsets
  import nairn_pkg::*;
(
  input  logic [FPC_HEADER_BITS-1:0]  header,
  output logic [FPC_WORDS-1:0][6:0]   offset,   // nibbles ahead of word i within its half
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

  // RUNNING SUMS PER HALF
  // Each sum is written as one multi-operand addition so that it maps to a
  // carry-save tree. The upper half is rebased onto total[0] a cycle later.
  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar k = 0; k <= HALF; k++) begin : g_sum
      logic [6:0] running;

      always_comb begin
        running = '0;
        for (int j = 0; j < k; j++) begin
          running = running + 7'(length[HALF*half + j]);
        end
      end

      if (k < HALF) begin : g_offset
        assign offset[HALF*half + k] = running;
      end else begin : g_total
        assign total[half] = running;
      end
    end
  end

endmodule
