// Extracts one FPC data field by its nibble offset and expands it to a 32-bit word.
module lane_dec_fpc_word
  import nairn_pkg::*;
#(
  parameter int REACH = 64       // largest offset served, in nibbles
)
(
  input  logic [LINE_BITS-1:0] payload,
  input  logic [2:0]           prefix,
  input  logic [6:0]           offset,    // nibbles
  output logic [31:0]          word
);

  localparam int WINDOW = FPC_HEADER_BITS + 4 * REACH + 32;
  localparam int DATA_BITS = LINE_BITS - FPC_HEADER_BITS;

  logic [DATA_BITS-1:0] window;
  logic [7:0][DATA_BITS-1:0] shifted;
  logic [31:0] field;

  // Bits past the reach can never start this field, so they are tied off to
  // let synthesis drop the unused part of the shifter.
  for (genvar bit_index = 0; bit_index < DATA_BITS; bit_index++) begin : g_window
    if (FPC_HEADER_BITS + bit_index < WINDOW) begin : g_keep
      assign window[bit_index] = payload[FPC_HEADER_BITS + bit_index];
    end else begin : g_tie
      assign window[bit_index] = 1'b0;
    end
  end

  // LOG SHIFTER, LARGEST STEP FIRST
  assign shifted[7] = window;
  for (genvar level = 6; level >= 0; level--) begin : g_shift
    assign shifted[level] = offset[level] ? (shifted[level+1] >> (4 << level)) : shifted[level+1];
  end
  assign field = shifted[0][31:0];

  // PATTERN EXPANSION
  always_comb begin
    unique case (prefix)
      FPC_ZERO:    word = '0;
      FPC_SEXT4:   word = {{28{field[3]}}, field[3:0]};
      FPC_SEXT8:   word = {{24{field[7]}}, field[7:0]};
      FPC_SEXT16:  word = {{16{field[15]}}, field[15:0]};
      FPC_HIGH16:  word = {field[15:0], 16'b0};
      FPC_TWO8:    word = {{8{field[15]}}, field[15:8], {8{field[7]}}, field[7:0]};
      FPC_REPBYTE: word = {4{field[7:0]}};
      default:     word = field;
    endcase
  end

endmodule
