// Selects the adder-array operands of a read line by its encoding.
module lane_dec_operands
  import nairn_pkg::*;
(
  input  logic [ENC_BITS-1:0]  enc,
  input  logic [LINE_BITS-1:0] payload,
  output logic [LINE_BITS-1:0] delta,          // added operand, or the line itself
  output logic [63:0]          base,           // BDI base repeated to 64 bits
  output logic [31:0]          segment_mask,   // base applies to 16-bit segment s
  output logic                 join32,
  output logic                 join64
);

  localparam int SEGMENTS = LINE_BITS / 16;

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

  logic pass_line;
  logic repeat_word;
  logic [BDI_CONFIGS-1:0] select;
  logic [BDI_CONFIGS-1:0][LINE_BITS-1:0] config_delta;
  logic [BDI_CONFIGS-1:0][63:0] config_base;
  logic [BDI_CONFIGS-1:0][SEGMENTS-1:0] config_mask;

  // ENCODING DECODE
  assign pass_line   = (enc == ENC_RAW) || (enc == ENC_FPC);
  assign repeat_word = (enc == ENC_REP);

  // BDI FIELDS BY CONFIGURATION
  for (genvar c = 0; c < BDI_CONFIGS; c++) begin : g_config
    localparam int BASE_BITS   = 8 * base_bytes(c);
    localparam int DELTA_BITS  = 8 * delta_bytes(c);
    localparam int ELEMENTS    = LINE_BITS / BASE_BITS;
    localparam int MASK_START  = BASE_BITS;
    localparam int DELTA_START = BASE_BITS + 8 * ((ELEMENTS + 7) / 8);

    assign select[c] = (enc == ENC_BITS'(ENC_B8D1 + c));

    for (genvar element = 0; element < ELEMENTS; element++) begin : g_element
      localparam int FIELD = DELTA_START + element * DELTA_BITS;
      assign config_delta[c][element*BASE_BITS +: BASE_BITS] =
        {{(BASE_BITS - DELTA_BITS){payload[FIELD + DELTA_BITS - 1]}}, payload[FIELD +: DELTA_BITS]};
    end

    for (genvar s = 0; s < SEGMENTS; s++) begin : g_mask
      assign config_mask[c][s] = payload[MASK_START + s * 16 / BASE_BITS];
    end

    for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_base
      assign config_base[c][bit_index] = payload[bit_index % BASE_BITS];
    end
  end

  // AND-OR SELECT
  always_comb begin
    delta        = ({LINE_BITS{pass_line}} & payload) | ({LINE_BITS{repeat_word}} & {8{payload[63:0]}});
    base         = '0;
    segment_mask = '0;
    join32       = 1'b0;
    join64       = 1'b0;
    for (int c = 0; c < BDI_CONFIGS; c++) begin
      delta        = delta | ({LINE_BITS{select[c]}} & config_delta[c]);
      base         = base | ({64{select[c]}} & config_base[c]);
      segment_mask = segment_mask | ({SEGMENTS{select[c]}} & config_mask[c]);
      join32       = join32 | (select[c] && (base_bytes(c) >= 4));
      join64       = join64 | (select[c] && (base_bytes(c) == 8));
    end
  end

endmodule
