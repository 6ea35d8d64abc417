// Expands one FPC data field to its 32-bit word by the word's prefix.
module lane_dec_fpc_expand
  import nairn_pkg::*;
(
  input  logic [2:0]  prefix,
  input  logic [31:0] field,
  output logic [31:0] word
);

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
