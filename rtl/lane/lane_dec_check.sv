// Malformed-line checks that depend on the encoding and size of the first beat.
module lane_dec_check
  import nairn_pkg::*;
(
  input  logic [ENC_BITS-1:0]  enc,
  input  logic [SIZE_BITS-1:0] size,
  output logic                 format_error,   // encoding not built, or size wrong for it
  output logic                 two_beats       // size needs a second beat
);

  localparam logic [ENC_BITS-1:0] BDI_LAST = ENC_BITS'(2 + BDI_CONFIGS);

  logic built;
  logic size_ok;

  // BUILT ENCODINGS
  assign built = (enc <= BDI_LAST) || (enc == ENC_FPC);

  // FIXED SIZES
  always_comb begin
    unique case (enc)
      ENC_RAW:  size_ok = (size == SIZE_RAW);
      ENC_ZERO: size_ok = (size == SIZE_ZERO);
      ENC_REP:  size_ok = (size == SIZE_REP);
      ENC_B8D1: size_ok = (size == SIZE_B8D1);
      ENC_B8D2: size_ok = (size == SIZE_B8D2);
      ENC_B8D4: size_ok = (size == SIZE_B8D4);
      ENC_B4D1: size_ok = (size == SIZE_B4D1);
      ENC_B4D2: size_ok = (size == SIZE_B4D2);
      ENC_B2D1: size_ok = (size == SIZE_B2D1);
      ENC_FPC:  size_ok = (size >= SIZE_FPC_MIN) && (size <= SIZE_FPC_MAX);
      default:  size_ok = 1'b0;
    endcase
  end

  assign format_error = !built || !size_ok;
  assign two_beats    = (size > SIZE_BITS'(BEAT_BITS / 8));

endmodule
