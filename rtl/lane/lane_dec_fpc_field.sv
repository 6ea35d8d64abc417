// Extracts the 32 bits at a nibble offset of an FPC data window.
module lane_dec_fpc_field
  import nairn_pkg::*;
#(
  parameter int REACH  = 56,     // largest offset served, in nibbles
  parameter int COPIES = 4,
  localparam int LEVELS = $clog2(REACH + 1)
)
(
  input  logic [BEAT_BITS-1:0]           window,
  input  logic [COPIES-1:0][LEVELS-1:0]  offset,   // nibbles, copied
  output logic [31:0]                    field
);

  localparam int SPAN = 4 * REACH + 32;

  logic [LEVELS:0][SPAN-1:0] shifted;

  // LOG SHIFTER, LARGEST STEP FIRST
  // Bits past the reach can never start this field and are left out. Each
  // copy of the offset drives one slice of the bits still live at a level.
  assign shifted[LEVELS] = window[SPAN-1:0];
  for (genvar level = LEVELS - 1; level >= 0; level--) begin : g_level
    localparam int STEP = 4 << level;
    localparam int LIVE = (32 + STEP - 4 < SPAN) ? 32 + STEP - 4 : SPAN;

    for (genvar j = 0; j < SPAN; j++) begin : g_bit
      localparam int COPY = j * COPIES / LIVE;

      if (j >= LIVE) begin : g_dead
        assign shifted[level][j] = 1'b0;
      end else if (j + STEP < SPAN) begin : g_mux
        assign shifted[level][j] = offset[COPY][level] ? shifted[level+1][j+STEP] : shifted[level+1][j];
      end else begin : g_clear
        assign shifted[level][j] = !offset[COPY][level] && shifted[level+1][j];
      end
    end
  end

  assign field = shifted[0][31:0];

endmodule
