// One base-delta-immediate configuration of the write encoder, stages E1 and E2.
module lane_enc_bdi
  import nairn_pkg::*;
#(
  parameter int BASE_BYTES  = 8,
  parameter int DELTA_BYTES = 1,
  localparam int ELEMENTS     = 64 / BASE_BYTES,
  localparam int MASK_BYTES   = (ELEMENTS + 7) / 8,
  localparam int PAYLOAD_BITS = 8 * (BASE_BYTES + MASK_BYTES + ELEMENTS * DELTA_BYTES)
)
(
  input  logic                    clk,
  input  logic                    load_e1,
  input  logic                    load_e2,
  input  logic [LINE_BITS-1:0]    line,       // line entering E1
  input  logic [LINE_BITS-1:0]    line_e1,    // same line, registered after E1
  output logic                    applicable, // from E2 registers, used in E3
  output logic [PAYLOAD_BITS-1:0] payload_e2
);

  localparam int ELEMENT_BITS = 8 * BASE_BYTES;
  localparam int DELTA_BITS   = 8 * DELTA_BYTES;
  localparam int DELTA_START  = 8 * (BASE_BYTES + MASK_BYTES);

  // E1 IMMEDIATE FIT AND BASE SELECT
  logic [ELEMENTS-1:0]     not_immediate;
  logic [ELEMENTS-1:0]     first_base;
  logic [ELEMENT_BITS-1:0] base;

  always_comb begin
    for (int i = 0; i < ELEMENTS; i++) begin
      logic [ELEMENT_BITS-DELTA_BITS:0] upper;
      upper = line[i*ELEMENT_BITS+DELTA_BITS-1 +: ELEMENT_BITS-DELTA_BITS+1];
      not_immediate[i] = !((&upper) || !(|upper));
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < ELEMENTS; i++) begin
      first_base[i] = not_immediate[i] && !seen;
      seen = seen || not_immediate[i];
    end
  end

  always_comb begin
    base = '0;
    for (int i = 0; i < ELEMENTS; i++) begin
      base = base | ({ELEMENT_BITS{first_base[i]}} & line[i*ELEMENT_BITS +: ELEMENT_BITS]);
    end
  end

  logic [ELEMENT_BITS-1:0] base_e1;
  logic [ELEMENTS-1:0]     mask_e1;

  always_ff @(posedge clk) begin
    if (load_e1) begin
      base_e1 <= base;
      mask_e1 <= not_immediate;
    end
  end

  // E2 DELTA FIT AND PAYLOAD
  // v - base fits when v - (base - 2^(DELTA_BITS-1)) lies in [0, 2^DELTA_BITS). Its upper part
  // must then equal the upper part of the base or differ from it by one, which is tested
  // without a carry chain. Only the low DELTA_BITS are subtracted, in 4-bit chunks with carry
  // select, because the default ABC script rebuilds wide prefix adders as ripple chains.
  localparam int UPPER_BITS = ELEMENT_BITS - DELTA_BITS;

  localparam int CHUNKS = DELTA_BITS / 4;

  function automatic logic [DELTA_BITS:0] lower_difference(logic [DELTA_BITS-1:0] minuend,
                                                           logic [DELTA_BITS-1:0] subtrahend);
    logic [CHUNKS-1:0]      borrow_plain;
    logic [CHUNKS-1:0]      borrow_through;
    logic [CHUNKS:0]        borrow_in;
    logic [DELTA_BITS-1:0]  difference;
    logic [CHUNKS-1:0][3:0] plain;
    logic [CHUNKS-1:0][3:0] borrowed;

    for (int c = 0; c < CHUNKS; c++) begin
      logic [4:0] without_borrow;
      logic [4:0] with_borrow;
      without_borrow = {1'b0, minuend[4*c +: 4]} - {1'b0, subtrahend[4*c +: 4]};
      with_borrow = {1'b0, minuend[4*c +: 4]} - {1'b0, subtrahend[4*c +: 4]} - 5'd1;
      plain[c] = without_borrow[3:0];
      borrowed[c] = with_borrow[3:0];
      borrow_plain[c] = without_borrow[4];
      borrow_through[c] = with_borrow[4];
    end

    for (int c = 0; c <= CHUNKS; c++) begin
      borrow_in[c] = 1'b0;
      for (int j = 0; j < c; j++) begin
        logic term;
        term = borrow_plain[j];
        for (int m = j + 1; m < c; m++) begin
          term = term && borrow_through[m];
        end
        borrow_in[c] = borrow_in[c] || term;
      end
    end

    for (int c = 0; c < CHUNKS; c++) begin
      difference[4*c +: 4] = borrow_in[c] ? borrowed[c] : plain[c];
    end
    return {borrow_in[CHUNKS], difference};
  endfunction

  logic [UPPER_BITS-1:0]   base_upper;
  logic [DELTA_BITS-1:0]   base_lower;
  logic                    base_sign;
  logic [ELEMENTS-1:0]     below;          // low part under the biased base
  logic [ELEMENTS-1:0]     fits_equal;     // fits if the upper parts must match
  logic [ELEMENTS-1:0]     fits_adjacent;  // fits if the upper parts must differ by one
  logic [PAYLOAD_BITS-1:0] payload;

  assign base_upper = base_e1[ELEMENT_BITS-1:DELTA_BITS];
  assign base_lower = base_e1[DELTA_BITS-1:0];
  assign base_sign = base_e1[DELTA_BITS-1];

  always_comb begin
    payload = '0;
    payload[0 +: ELEMENT_BITS] = base_e1;
    payload[ELEMENT_BITS +: ELEMENTS] = mask_e1;
    for (int i = 0; i < ELEMENTS; i++) begin
      logic [UPPER_BITS-1:0] upper;
      logic [DELTA_BITS-1:0] lower;
      logic [DELTA_BITS:0]   lower_delta;
      logic [UPPER_BITS:0]   change;
      logic                  upper_equal;
      logic                  upper_adjacent;
      logic                  lower_below;
      upper = line_e1[i*ELEMENT_BITS+DELTA_BITS +: UPPER_BITS];
      lower = line_e1[i*ELEMENT_BITS +: DELTA_BITS];
      lower_delta = lower_difference(lower, base_lower);
      change = {1'b0, upper ^ base_upper};
      upper_equal = !(|change);

      // Adjacent means upper = base_upper + 1 when base_sign is set, else base_upper - 1: the
      // changed bits form a run from bit 0, with the run top set (clear) in upper and the
      // bits under it clear (set).
      upper_adjacent = change[0];
      for (int j = 0; j < UPPER_BITS; j++) begin
        upper_adjacent = upper_adjacent && (change[j] || !change[j+1]);
        upper_adjacent = upper_adjacent && (!change[j] || (upper[j] ^ change[j+1] ^ !base_sign));
      end

      // lower below the biased base lower part, from the borrow and the top delta bit
      if (base_sign) begin
        lower_below = lower_delta[DELTA_BITS] && !lower_delta[DELTA_BITS-1];
      end else begin
        lower_below = lower_delta[DELTA_BITS] || !lower_delta[DELTA_BITS-1];
      end

      below[i] = lower_below;
      fits_equal[i] = !mask_e1[i] || upper_equal;
      fits_adjacent[i] = !mask_e1[i] || upper_adjacent;
      payload[DELTA_START+i*DELTA_BITS +: DELTA_BITS] = mask_e1[i] ? lower_delta[DELTA_BITS-1:0] : lower;
    end
  end

  // The last select and the AND over the elements are left to E3, which has time to spare,
  // because the chunk borrows come out of ABC as a chain.
  logic                base_sign_e2;
  logic [ELEMENTS-1:0] below_e2;
  logic [ELEMENTS-1:0] fits_equal_e2;
  logic [ELEMENTS-1:0] fits_adjacent_e2;

  always_ff @(posedge clk) begin
    if (load_e2) begin
      base_sign_e2 <= base_sign;
      below_e2 <= below;
      fits_equal_e2 <= fits_equal;
      fits_adjacent_e2 <= fits_adjacent;
      payload_e2 <= payload;
    end
  end

  always_comb begin
    applicable = 1'b1;
    for (int i = 0; i < ELEMENTS; i++) begin
      applicable = applicable && ((below_e2[i] == base_sign_e2) ? fits_adjacent_e2[i] : fits_equal_e2[i]);
    end
  end

endmodule
