// Malformed-line checks on the encoding, size and beat count of a read line.
module lane_dec_check
  import nairn_pkg::*;
(
  input  logic [ENC_BITS-1:0]  enc,
  input  logic [SIZE_BITS-1:0] size,
  input  logic                 head_last,    // first beat closed the line
  input  logic                 tail_last,    // last flag of the second beat
  output logic                 malformed
);

  localparam logic [ENC_BITS-1:0] BDI_LAST = ENC_BITS'(2 + BDI_CONFIGS);

  logic built;
  logic size_ok;
  logic two_beats;
  logic count_ok;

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

  // BEAT COUNT
  assign two_beats = (size > SIZE_BITS'(BEAT_BITS / 8));
  assign count_ok  = head_last ? !two_beats : (two_beats && tail_last);

  assign malformed = !built || !size_ok || !count_ok;

endmodule
