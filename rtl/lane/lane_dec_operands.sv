// Selects the adder-array operands of a read line from one-hot encoding flags.
module lane_dec_operands
  import nairn_pkg::*;
(
  input  logic                   raw,
  input  logic                   repeat_word,
  input  logic                   fpc,
  input  logic                   fpc_full,       // words 0 to 7 are all uncompressed
  input  logic [BDI_CONFIGS-1:0] bdi,            // one flag per built BDI configuration
  input  logic [LINE_BITS-1:0]   payload,
  input  logic [BEAT_BITS-1:0]   fpc_high,       // FPC data of words 8 to 15, aligned
  output logic [LINE_BITS-1:0]   delta,          // added operand, the line itself, or FPC data
  output logic [63:0]            base,           // BDI base repeated to 64 bits
  output logic [63:0]            segment_mask,   // base applies to 8-bit segment s
  output logic                   join32,
  output logic                   join64
);

  localparam int SEGMENTS = LINE_BITS / 8;

  function automatic int base_bytes(input int config_index);
    unique case (config_index)
      0, 1, 2: return 8;
      3, 4:    return 4;
      default: return 2;
    endcase
  endfunction

  function automatic int delta_bytes(input int config_index);
    unique case (config_index)
      0, 3, 5: return 1;
      1, 4:    return 2;
      default: return 4;
    endcase
  endfunction

  logic [LINE_BITS-1:0] fpc_data;
  logic [BDI_CONFIGS-1:0][LINE_BITS-1:0] config_delta;
  logic [BDI_CONFIGS-1:0][63:0] config_base;
  logic [BDI_CONFIGS-1:0][SEGMENTS-1:0] config_mask;

  // FPC DATA LAYOUT
  // Each half starts at the data of its first word, so words 0 to 7 and
  // words 8 to 15 each lie wholly in one half. When words 0 to 7 fill 256
  // bits, the data of word 8 starts at a fixed place and the aligner is
  // bypassed.
  assign fpc_data[BEAT_BITS-1:0] = payload[FPC_HEADER_BITS +: BEAT_BITS];
  assign fpc_data[LINE_BITS-1:BEAT_BITS] = fpc_full ? BEAT_BITS'(payload[LINE_BITS-1:FPC_HEADER_BITS+BEAT_BITS])
                                                    : fpc_high;

  // BDI FIELDS BY CONFIGURATION
  for (genvar c = 0; c < BDI_CONFIGS; c++) begin : g_config
    localparam int BASE_BITS   = 8 * base_bytes(c);
    localparam int DELTA_BITS  = 8 * delta_bytes(c);
    localparam int ELEMENTS    = LINE_BITS / BASE_BITS;
    localparam int MASK_START  = BASE_BITS;
    localparam int DELTA_START = BASE_BITS + 8 * ((ELEMENTS + 7) / 8);

    for (genvar element = 0; element < ELEMENTS; element++) begin : g_element
      localparam int FIELD = DELTA_START + element * DELTA_BITS;
      assign config_delta[c][element*BASE_BITS +: BASE_BITS] =
        {{(BASE_BITS - DELTA_BITS){payload[FIELD + DELTA_BITS - 1]}}, payload[FIELD +: DELTA_BITS]};
    end

    for (genvar s = 0; s < SEGMENTS; s++) begin : g_mask
      assign config_mask[c][s] = payload[MASK_START + s * 8 / BASE_BITS];
    end

    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_base
      assign config_base[c][bit_index] = payload[bit_index % BASE_BITS];
    end
  end

  // AND-OR SELECT
  always_comb begin
    delta = ({LINE_BITS{raw}} & payload)
          | ({LINE_BITS{repeat_word}} & {8{payload[63:0]}})
          | ({LINE_BITS{fpc}} & fpc_data);
    base         = '0;
    segment_mask = '0;
    join32       = 1'b0;
    join64       = 1'b0;
    for (int c = 0; c < BDI_CONFIGS; c++) begin
      delta        = delta | ({LINE_BITS{bdi[c]}} & config_delta[c]);
      base         = base | ({64{bdi[c]}} & config_base[c]);
      segment_mask = segment_mask | ({SEGMENTS{bdi[c]}} & config_mask[c]);
      join32       = join32 | (bdi[c] && (base_bytes(c) >= 4));
      join64       = join64 | (bdi[c] && (base_bytes(c) == 8));
    end
  end

endmodule
