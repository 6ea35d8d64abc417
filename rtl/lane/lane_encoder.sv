// Write-side line encoder of the lane: picks the smallest encoding and sends it as beats.
module lane_encoder
  import nairn_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [LINE_BITS-1:0]  in_line,
  input  logic [ADDR_BITS-1:0]  in_addr,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [BEAT_BITS-1:0]  out_data,
  output logic [ENC_BITS-1:0]   out_enc,
  output logic [SIZE_BITS-1:0]  out_size,
  output logic                  out_last,
  output logic [ADDR_BITS-1:0]  out_addr,
  output logic                  busy
);

  // BDI CONFIGURATION TABLE
  function automatic int bdi_base_bytes(int index);
    case (index)
      0, 1, 2: return 8;
      3, 4:    return 4;
      default: return 2;
    endcase
  endfunction

  function automatic int bdi_delta_bytes(int index);
    case (index)
      0, 3, 5: return 1;
      1, 4:    return 2;
      default: return 4;
    endcase
  endfunction

  function automatic logic [SIZE_BITS-1:0] bdi_size(int index);
    case (index)
      0:       return SIZE_B8D1;
      1:       return SIZE_B8D2;
      2:       return SIZE_B8D4;
      3:       return SIZE_B4D1;
      4:       return SIZE_B4D2;
      default: return SIZE_B2D1;
    endcase
  endfunction

  // Configuration a wins over configuration b when both apply.
  function automatic logic bdi_precedes(int a, int b);
    return (bdi_size(a) < bdi_size(b)) || ((bdi_size(a) == bdi_size(b)) && (a < b));
  endfunction

  function automatic int bdi_payload_max();
    int bits;
    bits = 0;
    for (int index = 0; index < BDI_CONFIGS; index++) begin
      if (8 * int'(bdi_size(index)) > bits) begin
        bits = 8 * int'(bdi_size(index));
      end
    end
    return bits;
  endfunction

  // E2 enable copies of the configurations ahead of this one, a payload slice each and
  // one for the fit flags.
  function automatic int bdi_copy_offset(int index);
    int copies;
    copies = 0;
    for (int other = 0; other < index; other++) begin
      copies += (8 * int'(bdi_size(other)) + 63) / 64 + 1;
    end
    return copies;
  endfunction

  localparam int BDI_PAYLOAD_BITS = bdi_payload_max();
  localparam int FPC_PAYLOAD_BITS = 8 * (int'(SIZE_RAW) - 1);
  localparam int GROUPS           = 4;                          // decision copies, one a 64-bit group
  localparam int GROUP_BITS       = BEAT_BITS / GROUPS;

  // PIPELINE CONTROL
  // Every wide enable comes from a register. out_ready reaches only the output and skid
  // flags, in_ready, the enable copies and the output register enables.
  // Every enable copy serves about 64 flops, because the fanout repair chains its
  // buffers on wider nets.
  localparam int LINE_GROUPS = LINE_BITS / 64;
  localparam int COPY_FLAGS  = LINE_GROUPS;                   // address, flags and decision
  localparam int COPY_FPC    = LINE_GROUPS + 1;
  localparam int COPY_BDI_E1 = LINE_GROUPS + 3;
  localparam int COPY_BDI_E2 = LINE_GROUPS + 4;
  localparam int E1_COPIES   = COPY_BDI_E1 + 2 * BDI_CONFIGS;
  localparam int E2_COPIES   = COPY_BDI_E2 + bdi_copy_offset(BDI_CONFIGS);
  localparam int FPC_SLICES  = (FPC_PAYLOAD_BITS + 63) / 64;
  localparam int BDI_SLICES  = (BDI_PAYLOAD_BITS + 63) / 64;
  localparam int COPY_FPC_E3 = LINE_GROUPS + 1;
  localparam int COPY_BDI_E3 = COPY_FPC_E3 + FPC_SLICES;
  localparam int E3_COPIES   = COPY_BDI_E3 + BDI_SLICES;

  logic valid_e1;
  logic valid_e2;
  logic valid_e3;
  logic second_beat_e3;
  logic two_beats_e3;
  logic skid_valid;
  logic advance;
  logic accept;
  logic push;
  logic last_beat;
  logic take;
  logic skid_next;
  logic in_ready_next;
  logic load_e3_next;

  logic [E1_COPIES-1:0] load_e1;                            // copies of in_ready
  logic [E2_COPIES-1:0] load_e2;                            // copies of advance
  logic [E3_COPIES-1:0] load_e3;                            // copies of advance and valid_e2

  assign advance = !skid_valid;
  assign accept = in_valid && in_ready;
  assign push = advance && valid_e3;
  assign last_beat = second_beat_e3 || !two_beats_e3;
  assign take = out_ready || !out_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      second_beat_e3 <= 1'b0;
    end else if (advance) begin
      valid_e1 <= accept;
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2 || (valid_e3 && !last_beat);
      second_beat_e3 <= !valid_e2 && valid_e3 && !last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= take ? (skid_valid || push) : out_valid;
      skid_valid <= skid_next;
    end
  end

  // A new line is taken only while E1 is empty and the pipeline moves, which leaves a
  // bubble behind every line. E3 relies on it to send a second beat.
  assign skid_next = !take && (skid_valid || push);
  assign in_ready_next = !skid_next && !(advance ? accept : valid_e1);
  assign load_e3_next = !skid_next && (advance ? valid_e1 : valid_e2);

  // The stage registers load on registered copies of their enables. E1 loads whenever
  // in_ready is high and E2 whenever the pipeline moves, valid or not, because the
  // stage behind has already taken the line they hold. Each copy is a process of its
  // own with keep, because yosys merges identical bits of one flop and identical flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= in_ready_next;
    end
  end

  for (genvar copy = 0; copy < E1_COPIES; copy++) begin : g_load_e1
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        load_e1[copy] <= 1'b0;
      end else begin
        load_e1[copy] <= in_ready_next;
      end
    end
  end

  for (genvar copy = 0; copy < E2_COPIES; copy++) begin : g_load_e2
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        load_e2[copy] <= 1'b1;
      end else begin
        load_e2[copy] <= !skid_next;
      end
    end
  end

  for (genvar copy = 0; copy < E3_COPIES; copy++) begin : g_load_e3
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        load_e3[copy] <= 1'b0;
      end else begin
        load_e3[copy] <= load_e3_next;
      end
    end
  end

  // OUTPUT STAGE COPIES
  // The output and skid registers take their selects and enables from copies, so the
  // only wide net left behind out_ready is one gate for each slice.
  localparam int OUT_COPIES     = 4;
  localparam int OUT_SLICE_BITS = BEAT_BITS / OUT_COPIES;

  logic                  valid_e3_next;
  logic [OUT_COPIES-1:0] skid_copy;                          // skid_valid
  logic [OUT_COPIES-1:0] out_valid_copy;                     // out_valid
  logic [OUT_COPIES-1:0] pending_copy;                       // skid_valid or valid_e3
  logic [OUT_COPIES-1:0] push_copy;                          // push
  logic [OUT_COPIES-1:0] out_load_slice;

  assign valid_e3_next = advance ? (valid_e2 || (valid_e3 && !last_beat)) : valid_e3;

  for (genvar copy = 0; copy < OUT_COPIES; copy++) begin : g_out_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        skid_copy[copy] <= 1'b0;
        out_valid_copy[copy] <= 1'b0;
        pending_copy[copy] <= 1'b0;
        push_copy[copy] <= 1'b0;
      end else begin
        skid_copy[copy] <= skid_next;
        out_valid_copy[copy] <= take ? (skid_valid || push) : out_valid;
        pending_copy[copy] <= skid_next || valid_e3_next;
        push_copy[copy] <= !skid_next && valid_e3_next;
      end
    end

    assign out_load_slice[copy] = (out_ready || !out_valid_copy[copy]) && pending_copy[copy];
  end

  assign busy = valid_e1 || valid_e2 || valid_e3 || out_valid || skid_valid;

  // RAW LINE AND ADDRESS
  logic [LINE_BITS-1:0] line_e1;
  logic [LINE_BITS-1:0] line_e2;
  logic [LINE_BITS-1:0] line_e3;
  logic [ADDR_BITS-1:0] addr_e1;
  logic [ADDR_BITS-1:0] addr_e2;
  logic [ADDR_BITS-1:0] addr_e3;

  for (genvar group = 0; group < LINE_GROUPS; group++) begin : g_line
    always_ff @(posedge clk) begin
      if (load_e1[group]) begin
        line_e1[64*group +: 64] <= in_line[64*group +: 64];
      end
    end

    always_ff @(posedge clk) begin
      if (load_e2[group]) begin
        line_e2[64*group +: 64] <= line_e1[64*group +: 64];
      end
    end

    always_ff @(posedge clk) begin
      if (load_e3[group]) begin
        line_e3[64*group +: 64] <= line_e2[64*group +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_e1[COPY_FLAGS]) begin
      addr_e1 <= in_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (load_e2[COPY_FLAGS]) begin
      addr_e2 <= addr_e1;
    end
  end

  // E1 ZERO LINE AND REPEATED VALUE
  logic zero_line;
  logic repeated;
  logic zero_e1;
  logic repeated_e1;
  logic zero_e2;
  logic repeated_e2;

  always_comb begin
    zero_line = !(|in_line);
    repeated = 1'b1;
    for (int i = 1; i < 8; i++) begin
      repeated = repeated && (in_line[64*i +: 64] == in_line[63:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (load_e1[COPY_FLAGS]) begin
      zero_e1 <= zero_line;
      repeated_e1 <= repeated;
    end
  end

  always_ff @(posedge clk) begin
    if (load_e2[COPY_FLAGS]) begin
      zero_e2 <= zero_e1;
      repeated_e2 <= repeated_e1;
    end
  end

  // E1 AND E2 BDI
  logic [BDI_CONFIGS-1:0]                           bdi_applicable;
  logic [BDI_CONFIGS-1:0][BDI_PAYLOAD_BITS-1:0]     bdi_payload_e2;

  for (genvar index = 0; index < BDI_CONFIGS; index++) begin : g_bdi
    localparam int PAYLOAD_BITS = 8 * int'(bdi_size(index));

    logic [PAYLOAD_BITS-1:0] payload;

    lane_enc_bdi #(
      .BASE_BYTES  (bdi_base_bytes(index)),
      .DELTA_BYTES (bdi_delta_bytes(index))
    ) u_bdi (
      .clk           (clk),
      .load_e1       (load_e1[COPY_BDI_E1+2*index +: 2]),
      .load_e2       (load_e2[COPY_BDI_E2+bdi_copy_offset(index) +: bdi_copy_offset(index+1)-bdi_copy_offset(index)]),
      .line          (in_line),
      .line_e1       (line_e1),
      .applicable    (bdi_applicable[index]),
      .payload_e2    (payload)
    );

    assign bdi_payload_e2[index] = BDI_PAYLOAD_BITS'(payload);
  end

  // E1 AND E2 FPC
  logic [FPC_HEADER_BITS-1:0] fpc_header_e2;
  logic [FPC_WORDS-1:1][6:0]  fpc_drop_e2;
  logic [4:0]                 fpc_last_pair_e2;

  lane_enc_fpc u_fpc (
    .clk          (clk),
    .load_e1      (load_e1[COPY_FPC +: 2]),
    .load_e2      (load_e2[COPY_FPC +: 3]),
    .line         (in_line),
    .header_e2    (fpc_header_e2),
    .drop_e2      (fpc_drop_e2),
    .last_pair_e2 (fpc_last_pair_e2)
  );

  // E3 FPC PLACEMENT
  logic [FPC_PAYLOAD_BITS-1:0] fpc_payload;

  lane_enc_fpc_pack u_fpc_pack (
    .line    (line_e2),
    .header  (fpc_header_e2),
    .drop    (fpc_drop_e2),
    .payload (fpc_payload)
  );

  // E3 SIZE COMPARISON
  logic [BDI_CONFIGS-1:0] bdi_best;
  logic                   bdi_any;
  logic                   fpc_wins;
  logic                   pick_raw;
  logic                   pick_repeated;
  logic                   pick_bdi;
  logic [ENC_BITS-1:0]    enc;
  logic [SIZE_BITS-1:0]   size;
  logic [BDI_PAYLOAD_BITS-1:0] bdi_payload;

  always_comb begin
    for (int index = 0; index < BDI_CONFIGS; index++) begin
      logic beaten;
      beaten = 1'b0;
      for (int other = 0; other < BDI_CONFIGS; other++) begin
        if (bdi_precedes(other, index)) begin
          beaten = beaten || bdi_applicable[other];
        end
      end
      bdi_best[index] = bdi_applicable[index] && !beaten;
    end
    bdi_any = |bdi_applicable;
  end

  // FPC has the highest id, so it must be strictly smaller than every other candidate.
  // Its size is SIZE_FPC_MAX less half the dropped nibbles, so each comparison with a
  // fixed size becomes a comparison of the drop count with a constant.
  function automatic logic fpc_below(logic [6:0] drop_half, logic [SIZE_BITS-1:0] limit);
    return drop_half > (SIZE_FPC_MAX - limit);
  endfunction

  logic [6:0]           fpc_drop_half;
  logic [SIZE_BITS-1:0] fpc_size;

  assign fpc_drop_half = 7'(({1'b0, fpc_drop_e2[FPC_WORDS-2]} + {3'd0, fpc_last_pair_e2}) >> 1);
  assign fpc_size = SIZE_FPC_MAX - fpc_drop_half;

  always_comb begin
    fpc_wins = fpc_below(fpc_drop_half, SIZE_RAW) && !zero_e2;
    fpc_wins = fpc_wins && (!repeated_e2 || fpc_below(fpc_drop_half, SIZE_REP));
    for (int index = 0; index < BDI_CONFIGS; index++) begin
      fpc_wins = fpc_wins && (!bdi_applicable[index] || fpc_below(fpc_drop_half, bdi_size(index)));
    end
    pick_repeated = repeated_e2 && !zero_e2 && !fpc_wins;
    pick_bdi = bdi_any && !repeated_e2 && !zero_e2 && !fpc_wins;
    pick_raw = !bdi_any && !repeated_e2 && !zero_e2 && !fpc_wins;
  end

  always_comb begin
    bdi_payload = '0;
    for (int index = 0; index < BDI_CONFIGS; index++) begin
      bdi_payload = bdi_payload | ({BDI_PAYLOAD_BITS{bdi_best[index]}} & bdi_payload_e2[index]);
    end
  end

  always_comb begin
    enc = ENC_RAW;
    size = SIZE_RAW;
    if (fpc_wins) begin
      enc = ENC_FPC;
      size = fpc_size;
    end else if (zero_e2) begin
      enc = ENC_ZERO;
      size = SIZE_ZERO;
    end else if (repeated_e2) begin
      enc = ENC_REP;
      size = SIZE_REP;
    end else if (bdi_any) begin
      enc = '0;
      size = '0;
      for (int index = 0; index < BDI_CONFIGS; index++) begin
        enc = enc | ({ENC_BITS{bdi_best[index]}} & (ENC_B8D1 + ENC_BITS'(index)));
        size = size | ({SIZE_BITS{bdi_best[index]}} & bdi_size(index));
      end
    end
  end

  // E4 DECISION AND CANDIDATES
  // The decision is held once for each 64-bit group of the beat to cut its fanout. Low
  // selects move to the high ones when the first beat of a two-beat line leaves.
  typedef struct packed {
    logic raw_low;
    logic raw_high;
    logic bdi_low;
    logic fpc_low;
    logic fpc_high;
  } select_t;

  select_t [GROUPS-1:0] select_e3;
  logic    [GROUPS-1:0] bdi_high_e3;                            // BDI second beat

  logic [BDI_PAYLOAD_BITS-1:0] bdi_payload_e3;
  logic [FPC_PAYLOAD_BITS-1:0] fpc_payload_e3;
  logic [ENC_BITS-1:0]         enc_e3;
  logic [SIZE_BITS-1:0]        size_e3;

  always_ff @(posedge clk) begin
    if (load_e3[COPY_FLAGS]) begin
      addr_e3 <= addr_e2;
      enc_e3 <= enc;
      size_e3 <= size;
      two_beats_e3 <= size > SIZE_BITS'(BEAT_BITS / 8);
    end
  end

  for (genvar slice = 0; slice < FPC_SLICES; slice++) begin : g_fpc_slice
    localparam int LOW   = 64 * slice;
    localparam int WIDTH = (FPC_PAYLOAD_BITS - LOW < 64) ? FPC_PAYLOAD_BITS - LOW : 64;

    always_ff @(posedge clk) begin
      if (load_e3[COPY_FPC_E3+slice]) begin
        fpc_payload_e3[LOW +: WIDTH] <= fpc_payload[LOW +: WIDTH];
      end
    end
  end

  for (genvar slice = 0; slice < BDI_SLICES; slice++) begin : g_bdi_slice
    localparam int LOW   = 64 * slice;
    localparam int WIDTH = (BDI_PAYLOAD_BITS - LOW < 64) ? BDI_PAYLOAD_BITS - LOW : 64;

    always_ff @(posedge clk) begin
      if (load_e3[COPY_BDI_E3+slice]) begin
        bdi_payload_e3[LOW +: WIDTH] <= bdi_payload[LOW +: WIDTH];
      end
    end
  end

  // Keep on the process stops synthesis from merging the identical copies.
  for (genvar group = 0; group < GROUPS; group++) begin : g_select
    select_t select;

    (* keep *) always_ff @(posedge clk) begin
      if (load_e3[COPY_FLAGS]) begin
        select.raw_low <= pick_raw || ((group == 0) && pick_repeated);
        select.raw_high <= 1'b0;
        select.bdi_low <= pick_bdi;
        select.fpc_low <= fpc_wins;
        select.fpc_high <= 1'b0;
      end else if (push) begin
        select.raw_high <= select.raw_low;
        select.raw_low <= 1'b0;
        select.bdi_low <= 1'b0;
        select.fpc_high <= select.fpc_low;
        select.fpc_low <= 1'b0;
      end
    end

    assign select_e3[group] = select;

    if (group * GROUP_BITS < BDI_PAYLOAD_BITS - BEAT_BITS) begin : g_bdi_high
      logic bdi_high;

      (* keep *) always_ff @(posedge clk) begin
        if (load_e3[COPY_FLAGS]) begin
          bdi_high <= 1'b0;
        end else if (push) begin
          bdi_high <= select.bdi_low;
        end
      end

      assign bdi_high_e3[group] = bdi_high;
    end else begin : g_no_bdi_high
      assign bdi_high_e3[group] = 1'b0;
    end
  end

  // E4 SELECTION TREE
  logic [LINE_BITS-1:0] bdi_line;
  logic [LINE_BITS-1:0] fpc_line;
  logic [BEAT_BITS-1:0] beat_data;

  assign bdi_line = LINE_BITS'(bdi_payload_e3);
  assign fpc_line = LINE_BITS'(fpc_payload_e3);

  always_comb begin
    for (int j = 0; j < BEAT_BITS; j++) begin
      select_t select;
      select = select_e3[j / GROUP_BITS];
      beat_data[j] = (select.raw_low && line_e3[j])
                   || (select.raw_high && line_e3[BEAT_BITS+j])
                   || (select.bdi_low && bdi_line[j])
                   || (bdi_high_e3[j / GROUP_BITS] && bdi_line[BEAT_BITS+j])
                   || (select.fpc_low && fpc_line[j])
                   || (select.fpc_high && fpc_line[BEAT_BITS+j]);
    end
  end

  // OUTPUT BEAT AND SKID REGISTERS
  logic [BEAT_BITS-1:0] skid_data;
  logic [ENC_BITS-1:0]  skid_enc;
  logic [SIZE_BITS-1:0] skid_size;
  logic                 skid_last;
  logic [ADDR_BITS-1:0] skid_addr;

  always_ff @(posedge clk) begin
    if (push_copy[0]) begin
      skid_enc <= enc_e3;
      skid_size <= size_e3;
      skid_last <= last_beat;
      skid_addr <= addr_e3;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load_slice[0]) begin
      out_addr <= skid_copy[0] ? skid_addr : addr_e3;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_enc <= ENC_RAW;
      out_size <= '0;
      out_last <= 1'b0;
    end else if (out_load_slice[0]) begin
      out_enc <= skid_copy[0] ? skid_enc : enc_e3;
      out_size <= skid_copy[0] ? skid_size : size_e3;
      out_last <= skid_copy[0] ? skid_last : last_beat;
    end
  end

  for (genvar slice = 0; slice < OUT_COPIES; slice++) begin : g_out
    localparam int LOW = slice * OUT_SLICE_BITS;

    always_ff @(posedge clk) begin
      if (push_copy[slice]) begin
        skid_data[LOW +: OUT_SLICE_BITS] <= beat_data[LOW +: OUT_SLICE_BITS];
      end
    end

    always_ff @(posedge clk) begin
      if (out_load_slice[slice]) begin
        out_data[LOW +: OUT_SLICE_BITS] <= skid_copy[slice] ? skid_data[LOW +: OUT_SLICE_BITS]
                                                            : beat_data[LOW +: OUT_SLICE_BITS];
      end
    end
  end

endmodule
