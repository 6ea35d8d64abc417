// Frequent-pattern word classification and prefix sum of dropped nibbles, stages E1 and E2.
module lane_enc_fpc
  import nairn_pkg::*;
(
  input  logic                           clk,
  input  logic [1:0]                     load_e1,     // prefixes, pair sums
  input  logic [2:0]                     load_e2,     // header, drops of words 1 to 7, the rest
  input  logic [LINE_BITS-1:0]           line,
  output logic [FPC_HEADER_BITS-1:0]     header_e2,   // prefix of word i at bits 3i+2:3i
  output logic [FPC_WORDS-1:1][6:0]      drop_e2,     // nibbles dropped ahead of word i
  output logic [4:0]                     last_pair_e2 // nibbles dropped in words 14 and 15
);

  // E1 WORD PATTERNS
  logic [FPC_WORDS-1:0][2:0] prefix;

  always_comb begin
    for (int i = 0; i < FPC_WORDS; i++) begin
      logic [31:0] word;
      logic        is_zero;
      logic        is_sext4;
      logic        is_sext8;
      logic        is_repbyte;
      logic        is_sext16;
      logic        is_high16;
      logic        is_two8;
      word = line[32*i +: 32];
      is_zero = !(|word);
      is_sext4 = (&word[31:3]) || !(|word[31:3]);
      is_sext8 = (&word[31:7]) || !(|word[31:7]);
      is_repbyte = (word[31:24] == word[7:0]) && (word[23:16] == word[7:0]) && (word[15:8] == word[7:0]);
      is_sext16 = (&word[31:15]) || !(|word[31:15]);
      is_high16 = !(|word[15:0]);
      is_two8 = ((&word[31:23]) || !(|word[31:23])) && ((&word[15:7]) || !(|word[15:7]));
      if (is_zero) begin
        prefix[i] = FPC_ZERO;
      end else if (is_sext4) begin
        prefix[i] = FPC_SEXT4;
      end else if (is_sext8) begin
        prefix[i] = FPC_SEXT8;
      end else if (is_repbyte) begin
        prefix[i] = FPC_REPBYTE;
      end else if (is_sext16) begin
        prefix[i] = FPC_SEXT16;
      end else if (is_high16) begin
        prefix[i] = FPC_HIGH16;
      end else if (is_two8) begin
        prefix[i] = FPC_TWO8;
      end else begin
        prefix[i] = FPC_RAW;
      end
    end
  end

  // E1 DROPPED NIBBLES AND PAIR SUMS
  logic [FPC_WORDS-1:0][3:0] dropped;
  logic [FPC_WORDS-1:0][4:0] pair_sum;

  always_comb begin
    for (int i = 0; i < FPC_WORDS; i++) begin
      case (prefix[i])
        FPC_ZERO:    dropped[i] = 4'd8;
        FPC_SEXT4:   dropped[i] = 4'd7;
        FPC_SEXT8:   dropped[i] = 4'd6;
        FPC_REPBYTE: dropped[i] = 4'd6;
        FPC_RAW:     dropped[i] = 4'd0;
        default:     dropped[i] = 4'd4;
      endcase
    end
    pair_sum[0] = {1'b0, dropped[0]};
    for (int i = 1; i < FPC_WORDS; i++) begin
      pair_sum[i] = dropped[i] + dropped[i-1];
    end
  end

  logic [FPC_WORDS-1:0][2:0] prefix_e1;
  logic [FPC_WORDS-1:0][4:0] pair_sum_e1;

  always_ff @(posedge clk) begin
    if (load_e1[0]) begin
      prefix_e1 <= prefix;
    end
  end

  always_ff @(posedge clk) begin
    if (load_e1[1]) begin
      pair_sum_e1 <= pair_sum;
    end
  end

  // E2 PREFIX SUM
  // Three more doubling steps finish the exclusive sums with an adder depth of log2 of
  // the word count. The line total is left to E3.
  logic [FPC_WORDS-2:0][6:0] sum_quad;
  logic [FPC_WORDS-2:0][6:0] sum_octet;
  logic [FPC_WORDS-2:0][6:0] sum_line;

  always_comb begin
    for (int i = 0; i < FPC_WORDS - 1; i++) begin
      if (i >= 2) begin
        sum_quad[i] = {2'd0, pair_sum_e1[i]} + {2'd0, pair_sum_e1[i-2]};
      end else begin
        sum_quad[i] = {2'd0, pair_sum_e1[i]};
      end
    end
  end

  always_comb begin
    for (int i = 0; i < FPC_WORDS - 1; i++) begin
      if (i >= 4) begin
        sum_octet[i] = sum_quad[i] + sum_quad[i-4];
      end else begin
        sum_octet[i] = sum_quad[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < FPC_WORDS - 1; i++) begin
      if (i >= 8) begin
        sum_line[i] = sum_octet[i] + sum_octet[i-8];
      end else begin
        sum_line[i] = sum_octet[i];
      end
    end
  end

  logic [FPC_WORDS-1:1][6:0] drop_before;

  always_comb begin
    for (int i = 1; i < FPC_WORDS; i++) begin
      drop_before[i] = sum_line[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (load_e2[0]) begin
      header_e2 <= prefix_e1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_e2[1]) begin
      drop_e2[7:1] <= drop_before[7:1];
    end
  end

  always_ff @(posedge clk) begin
    if (load_e2[2]) begin
      drop_e2[FPC_WORDS-1:8] <= drop_before[FPC_WORDS-1:8];
      last_pair_e2 <= pair_sum_e1[FPC_WORDS-1];
    end
  end

endmodule
