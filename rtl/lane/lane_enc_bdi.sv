// One base-delta-immediate configuration of the write encoder, stages E1 and E2.
module lane_enc_bdi
  import nairn_pkg::*;
#(
  parameter int BASE_BYTES  = 8,
  parameter int DELTA_BYTES = 1,
  localparam int ELEMENTS     = 64 / BASE_BYTES,
  localparam int MASK_BYTES   = (ELEMENTS + 7) / 8,
  localparam int PAYLOAD_BITS = 8 * (BASE_BYTES + MASK_BYTES + ELEMENTS * DELTA_BYTES),
  localparam int SLICES       = (PAYLOAD_BITS + 63) / 64
)
(
  input  logic                    clk,
  input  logic [1:0]              load_e1,    // base, then mask and sign copies
  input  logic [SLICES:0]         load_e2,    // 64-bit payload slices, then the fit flags
  input  logic [LINE_BITS-1:0]    line,       // line entering E1
  input  logic [LINE_BITS-1:0]    line_e1,    // same line, registered after E1
  output logic                    applicable, // from the E2 fit flags, used in E3
  output logic [PAYLOAD_BITS-1:0] payload_e2
);

  localparam int ELEMENT_BITS = 8 * BASE_BYTES;
  localparam int DELTA_BITS   = 8 * DELTA_BYTES;
  localparam int DELTA_START  = 8 * (BASE_BYTES + MASK_BYTES);
  localparam int UPPER_BITS   = ELEMENT_BITS - DELTA_BITS;
  localparam int SIGN_SPAN    = 16;                        // upper bits served by one sign copy
  localparam int SIGN_GROUPS  = (UPPER_BITS - 1 + SIGN_SPAN - 1) / SIGN_SPAN;
  localparam int SIGN_COPIES  = ELEMENTS * SIGN_GROUPS;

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

  for (genvar i = 0; i < ELEMENTS; i++) begin : g_first
    if (i == 0) begin : g_head
      assign first_base[i] = not_immediate[i];
    end else begin : g_rest
      assign first_base[i] = not_immediate[i] && !(|not_immediate[i-1:0]);
    end
  end

  always_comb begin
    logic [ELEMENTS-1:0][ELEMENT_BITS-1:0] chosen;
    for (int i = 0; i < ELEMENTS; i++) begin
      chosen[i] = {ELEMENT_BITS{first_base[i]}} & line[i*ELEMENT_BITS +: ELEMENT_BITS];
    end
    for (int b = 0; b < ELEMENT_BITS; b++) begin
      logic [ELEMENTS-1:0] column;
      for (int i = 0; i < ELEMENTS; i++) begin
        column[i] = chosen[i][b];
      end
      base[b] = |column;
    end
  end

  logic [ELEMENT_BITS-1:0] base_e1;
  logic [ELEMENTS-1:0]     mask_e1;
  logic [SIGN_COPIES-1:0]  sign_e1;        // copies of the base bit DELTA_BITS-1

  always_ff @(posedge clk) begin
    if (load_e1[0]) begin
      base_e1 <= base;
    end
  end

  always_ff @(posedge clk) begin
    if (load_e1[1]) begin
      mask_e1 <= not_immediate;
    end
  end

  // The sign bit of the base reaches every upper bit of every element in E2 in both
  // polarities, because ABC folds the base test into each comparator. It is held in one
  // kept copy for every 16 upper bits of an element, so no copy drives much more than 30
  // loads, above which the fanout repair builds deep buffer chains.
  for (genvar copy = 0; copy < SIGN_COPIES; copy++) begin : g_sign
    (* keep *)
    always_ff @(posedge clk) begin
      if (load_e1[1]) begin
        sign_e1[copy] <= base[DELTA_BITS-1];
      end
    end
  end

  // E2 DELTA FIT AND PAYLOAD
  // v - base fits when v - (base - 2^(DELTA_BITS-1)) lies in [0, 2^DELTA_BITS). Its upper part
  // must then equal the upper part of the base or differ from it by one, which is tested
  // without a carry chain. Only the low DELTA_BITS are subtracted, in 4-bit chunks with carry
  // select, because the default ABC script rebuilds wide prefix adders as ripple chains.
  // Segments of up to 16 bits are subtracted in 4-bit chunks with borrow lookahead. A
  // 32-bit delta is split into two segments with carry select, because ABC maps a single
  // eight-chunk lookahead as a ripple chain.
  localparam int SEGMENT_BITS = (DELTA_BITS > 16) ? 16 : DELTA_BITS;
  localparam int SEGMENTS     = DELTA_BITS / SEGMENT_BITS;
  localparam int CHUNKS       = SEGMENT_BITS / 4;

  function automatic logic [SEGMENT_BITS:0] segment_difference(logic [SEGMENT_BITS-1:0] minuend,
                                                               logic [SEGMENT_BITS-1:0] subtrahend,
                                                               logic                    borrow);
    logic [CHUNKS-1:0]        borrow_plain;
    logic [CHUNKS-1:0]        borrow_through;
    logic [CHUNKS:0]          borrow_in;
    logic [SEGMENT_BITS-1:0]  difference;
    logic [CHUNKS-1:0][3:0]   plain;
    logic [CHUNKS-1:0][3:0]   borrowed;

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
      if (borrow) begin
        logic through;
        through = 1'b1;
        for (int m = 0; m < c; m++) begin
          through = through && borrow_through[m];
        end
        borrow_in[c] = borrow_in[c] || through;
      end
    end

    for (int c = 0; c < CHUNKS; c++) begin
      difference[4*c +: 4] = borrow_in[c] ? borrowed[c] : plain[c];
    end
    return {borrow_in[CHUNKS], difference};
  endfunction

  function automatic logic [DELTA_BITS:0] lower_difference(logic [DELTA_BITS-1:0] minuend,
                                                           logic [DELTA_BITS-1:0] subtrahend);
    logic                    borrow;
    logic [DELTA_BITS-1:0]   difference;
    borrow = 1'b0;
    for (int g = 0; g < SEGMENTS; g++) begin
      logic [SEGMENT_BITS:0] plain;
      logic [SEGMENT_BITS:0] borrowed;
      plain = segment_difference(minuend[SEGMENT_BITS*g +: SEGMENT_BITS], subtrahend[SEGMENT_BITS*g +: SEGMENT_BITS], 1'b0);
      borrowed = segment_difference(minuend[SEGMENT_BITS*g +: SEGMENT_BITS], subtrahend[SEGMENT_BITS*g +: SEGMENT_BITS], 1'b1);
      {borrow, difference[SEGMENT_BITS*g +: SEGMENT_BITS]} = borrow ? borrowed : plain;
    end
    return {borrow, difference};
  endfunction

  logic [UPPER_BITS-1:0]   base_upper;
  logic [DELTA_BITS-1:0]   base_lower;
  logic [ELEMENTS-1:0]     fits_equal;     // fits if the upper parts must match
  logic [ELEMENTS-1:0]     fits_adjacent;  // fits if the upper part must be the neighbour
  logic [ELEMENTS-1:0]     take_adjacent;
  logic [PAYLOAD_BITS-1:0] payload;

  assign base_upper = base_e1[ELEMENT_BITS-1:DELTA_BITS];
  assign base_lower = base_e1[DELTA_BITS-1:0];

  always_comb begin
    payload = '0;
    payload[0 +: ELEMENT_BITS] = base_e1;
    payload[ELEMENT_BITS +: ELEMENTS] = mask_e1;
    for (int i = 0; i < ELEMENTS; i++) begin
      logic [UPPER_BITS-1:0] upper;
      logic [DELTA_BITS-1:0] lower;
      logic [DELTA_BITS:0]   lower_delta;
      logic [UPPER_BITS-1:0] change;
      logic [UPPER_BITS-1:0] run;
      logic [UPPER_BITS-2:0] base_same;    // upper base bit equal to base_sign
      logic                  base_sign;
      logic                  lower_below;
      upper = line_e1[i*ELEMENT_BITS+DELTA_BITS +: UPPER_BITS];
      lower = line_e1[i*ELEMENT_BITS +: DELTA_BITS];
      lower_delta = lower_difference(lower, base_lower);
      base_sign = sign_e1[i*SIGN_GROUPS];
      for (int j = 0; j < UPPER_BITS - 1; j++) begin
        base_same[j] = base_upper[j] == sign_e1[i*SIGN_GROUPS + j/SIGN_SPAN];
      end

      // lower below the biased base lower part, from the borrow and the top delta bit
      if (base_sign) begin
        lower_below = lower_delta[DELTA_BITS] && !lower_delta[DELTA_BITS-1];
      end else begin
        lower_below = lower_delta[DELTA_BITS] || !lower_delta[DELTA_BITS-1];
      end

      // The neighbour of the upper base is base_upper + 1 when base_sign is set, else
      // base_upper - 1. It differs from the base in bit 0 and in each higher bit whose
      // lower bits all equal base_sign, so the changed bits are checked against their
      // neighbour one bit down instead of against a prefix over the base.
      change = upper ^ base_upper;
      run = {change[UPPER_BITS-2:0] & base_same, 1'b1};

      take_adjacent[i] = lower_below == base_sign;
      fits_equal[i] = !mask_e1[i] || !(|change);
      fits_adjacent[i] = !mask_e1[i] || (change == run);
      payload[DELTA_START+i*DELTA_BITS +: DELTA_BITS] = mask_e1[i] ? lower_delta[DELTA_BITS-1:0] : lower;
    end
  end

  // The choice between the two upper tests and the AND over the elements are left to E3.
  // Selected in E2, the borrow was pushed ahead of the comparators and fanned out to
  // every upper bit.
  logic [ELEMENTS-1:0] fits_equal_e2;
  logic [ELEMENTS-1:0] fits_adjacent_e2;
  logic [ELEMENTS-1:0] take_adjacent_e2;

  always_ff @(posedge clk) begin
    if (load_e2[SLICES]) begin
      fits_equal_e2 <= fits_equal;
      fits_adjacent_e2 <= fits_adjacent;
      take_adjacent_e2 <= take_adjacent;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_payload
    localparam int LOW   = 64 * slice;
    localparam int WIDTH = (PAYLOAD_BITS - LOW < 64) ? PAYLOAD_BITS - LOW : 64;

    always_ff @(posedge clk) begin
      if (load_e2[slice]) begin
        payload_e2[LOW +: WIDTH] <= payload[LOW +: WIDTH];
      end
    end
  end

  assign applicable = &((take_adjacent_e2 & fits_adjacent_e2) | (~take_adjacent_e2 & fits_equal_e2));

endmodule
