// Moves the FPC data of words 8 to 15 to bit 0 of a beat-wide window.
module lane_dec_fpc_align
  import nairn_pkg::*;
#(
  parameter int COPIES = 8
)
(
  input  logic [LINE_BITS-FPC_HEADER_BITS-1:0] data,     // payload from the first data bit
  input  logic [COPIES-1:0][5:0]               shift,    // nibbles in words 0 to 7, copied
  output logic [BEAT_BITS-1:0]                 window
);

  localparam int DATA_BITS = LINE_BITS - FPC_HEADER_BITS;

  logic [6:0][DATA_BITS-1:0] shifted;

  // LOG SHIFTER, LARGEST STEP FIRST
  // A level only keeps the bits that the smaller steps can still bring into
  // the window. Each copy of the shift amount drives one contiguous slice of
  // those bits, which keeps every select net to a few tens of loads. A
  // shift of 64 nibbles is not served here, because the operand select
  // takes that case straight from the payload.
  assign shifted[6] = data;
  for (genvar level = 5; level >= 0; level--) begin : g_level
    localparam int STEP = 4 << level;
    localparam int LIVE = (BEAT_BITS + STEP - 4 < DATA_BITS) ? BEAT_BITS + STEP - 4 : DATA_BITS;

    for (genvar j = 0; j < DATA_BITS; j++) begin : g_bit
      localparam int COPY = j * COPIES / LIVE;

      if (j >= LIVE) begin : g_dead
        assign shifted[level][j] = 1'b0;
      end else if (j + STEP < DATA_BITS) begin : g_mux
        assign shifted[level][j] = shift[COPY][level] ? shifted[level+1][j+STEP] : shifted[level+1][j];
      end else begin : g_clear
        assign shifted[level][j] = !shift[COPY][level] && shifted[level+1][j];
      end
    end
  end

  assign window = shifted[0][BEAT_BITS-1:0];

endmodule
