// Read-side decoder of the lane, from encoded DRAM beats to decoded line beats.
module lane_decoder
  import nairn_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [BEAT_BITS-1:0]  in_data,
  input  logic [ENC_BITS-1:0]   in_enc,
  input  logic [SIZE_BITS-1:0]  in_size,
  input  logic                  in_last,
  input  logic [TAG_BITS-1:0]   in_tag,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [BEAT_BITS-1:0]  out_data,
  output logic                  out_last,
  output logic [TAG_BITS-1:0]   out_tag,
  output logic                  out_err,
  output logic                  busy
);

  localparam int SLOTS         = FPC_WORDS / 2;       // FPC words decoded per beat
  localparam int GROUPS        = BEAT_BITS / 64;      // adder groups per beat
  localparam int HALF_SEGMENTS = BEAT_BITS / 16;

  // ADVANCE CONTROL
  logic run;                   // every pipeline register moves on this
  logic accept;
  logic tail_due;              // the next beat accepted is a second beat
  logic one_beat_next;
  logic push;
  logic out_load;
  logic out_valid_next;
  logic skid_valid;
  logic skid_valid_next;

  // INPUT REGISTER
  logic                 beat_valid;
  logic                 beat_head;   // first beat of a line
  logic [BEAT_BITS-1:0] beat_data;
  logic [ENC_BITS-1:0]  beat_enc;
  logic [SIZE_BITS-1:0] beat_size;
  logic                 beat_last;
  logic [TAG_BITS-1:0]  beat_tag;

  // FIRST BEAT
  logic                 head_valid;
  logic [BEAT_BITS-1:0] head_data;
  logic [ENC_BITS-1:0]  head_enc;
  logic [SIZE_BITS-1:0] head_size;
  logic                 head_last;
  logic [TAG_BITS-1:0]  head_tag;
  logic                 line_ready;

  // LINE STAGE
  logic [LINE_BITS-1:0]           payload;
  logic [LINE_BITS-1:0]           delta;
  logic [63:0]                    base;
  logic [LINE_BITS/16-1:0]        segment_mask;
  logic                           join32;
  logic                           join64;
  logic [FPC_WORDS-1:0][6:0]      offset;
  logic [1:0][6:0]                total;
  logic                           malformed;
  logic                           line_load;
  logic                           line_shift;

  logic                           line_valid;
  logic                           line_phase;          // low for beat 0, high for beat 1
  logic [BEAT_BITS-1:0]           line_low;            // operand of the beat being decoded
  logic [BEAT_BITS-1:0]           line_high;
  logic [63:0]                    line_base;
  logic [HALF_SEGMENTS-1:0]       line_mask;
  logic [HALF_SEGMENTS-1:0]       line_mask_high;
  logic                           line_join32;
  logic                           line_join64;
  logic [SLOTS-1:0][6:0]          slot_offset;
  logic [SLOTS-1:0][2:0]          slot_prefix;
  logic [SLOTS-1:0][6:0]          line_offset_high;    // words 8 to 15, from word 8
  logic [1:0][6:0]                line_total;
  logic [SIZE_BITS-1:0]           line_size;
  logic                           line_fpc;
  logic                           line_err;
  logic [TAG_BITS-1:0]            line_tag;

  // BEAT STAGE
  logic [GROUPS-1:0][2:0]         segment_carry;
  logic [BEAT_BITS-1:0]           segment_sum;
  logic [BEAT_BITS-1:0]           fpc_words;
  logic [7:0]                     fpc_limit;
  logic [7:0]                     fpc_need;
  logic                           fpc_overrun;

  logic                           half_valid;
  logic                           half_last;
  logic [BEAT_BITS-1:0]           half_sum;
  logic [GROUPS-1:0][2:0]         half_carry;
  logic                           half_join32;
  logic                           half_join64;
  logic [BEAT_BITS-1:0]           half_words;
  logic                           half_fpc;
  logic                           half_err;
  logic [TAG_BITS-1:0]            half_tag;
  logic [BEAT_BITS-1:0]           bdi_sum;

  // RESULT AND SKID
  logic                           result_valid;
  logic                           result_last;
  logic [BEAT_BITS-1:0]           result_data;
  logic                           result_err;
  logic [TAG_BITS-1:0]            result_tag;

  logic                           skid_last;
  logic [BEAT_BITS-1:0]           skid_data;
  logic                           skid_err;
  logic [TAG_BITS-1:0]            skid_tag;

  // FLOW CONTROL
  // The pipeline advances on the registered run flag alone. out_ready only
  // reaches the output register and a few control flops, and the skid
  // register takes the beat pushed in the cycle that out_ready fell.
  assign accept   = in_valid && in_ready;
  assign push     = run && result_valid;
  assign out_load = !out_valid || out_ready;

  assign out_valid_next  = out_load ? (skid_valid || push) : 1'b1;
  assign skid_valid_next = out_load ? 1'b0 : (skid_valid || push);

  // A one-beat line must hold the input register empty for the cycle after
  // it leaves, so in_ready is dropped ahead of that cycle.
  assign one_beat_next = in_ready ? (accept && !tail_due && in_last)
                                  : (!run && beat_valid && beat_head && beat_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      run        <= 1'b0;
      in_ready   <= 1'b0;
      tail_due   <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      run        <= !skid_valid_next;
      in_ready   <= !skid_valid_next && !one_beat_next;
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
      if (accept) begin
        tail_due <= !tail_due && !in_last;
      end
    end
  end

  assign busy = beat_valid || head_valid || line_valid || half_valid || result_valid || out_valid;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (in_ready) begin
      beat_valid <= in_valid;
    end else if (run) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      beat_head <= !tail_due;
      beat_data <= in_data;
      beat_enc  <= in_enc;
      beat_size <= in_size;
      beat_last <= in_last;
      beat_tag  <= in_tag;
    end
  end

  // FIRST BEAT HOLD
  assign line_ready = head_valid && (head_last || (beat_valid && !beat_head));

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (run) begin
      if (beat_valid && beat_head) begin
        head_valid <= 1'b1;
      end else if (line_ready) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run && beat_valid && beat_head) begin
      head_data <= beat_data;
      head_enc  <= beat_enc;
      head_size <= beat_size;
      head_last <= beat_last;
      head_tag  <= beat_tag;
    end
  end

  // LINE DECODE
  // The second half is stale for a one-beat line. No well-formed one-beat
  // line reads it, and a malformed one is zeroed at the output.
  assign payload = {beat_data, head_data};

  lane_dec_operands u_operands (
    .enc          (head_enc),
    .payload      (payload),
    .delta        (delta),
    .base         (base),
    .segment_mask (segment_mask),
    .join32       (join32),
    .join64       (join64)
  );

  lane_dec_fpc_offsets u_fpc_offsets (
    .header (head_data[FPC_HEADER_BITS-1:0]),
    .offset (offset),
    .total  (total)
  );

  lane_dec_check u_check (
    .enc       (head_enc),
    .size      (head_size),
    .head_last (head_last),
    .tail_last (beat_last),
    .malformed (malformed)
  );

  // The beat 1 operands move down into the beat 0 registers at the phase
  // change, so the adder array and the FPC slots never see a phase mux. An
  // FPC line keeps its low half because every slot reads the whole payload.
  assign line_load  = run && line_ready;
  assign line_shift = run && line_valid && !line_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
      line_phase <= 1'b0;
    end else if (run) begin
      if (line_ready) begin
        line_valid <= 1'b1;
        line_phase <= 1'b0;
      end else if (line_valid) begin
        line_valid <= !line_phase;
        line_phase <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_load) begin
      line_high        <= delta[LINE_BITS-1:BEAT_BITS];
      line_base        <= base;
      line_mask_high   <= segment_mask[2*HALF_SEGMENTS-1:HALF_SEGMENTS];
      line_join32      <= join32;
      line_join64      <= join64;
      line_offset_high <= offset[FPC_WORDS-1:SLOTS];
      line_total       <= total;
      line_size        <= head_size;
      line_fpc         <= (head_enc == ENC_FPC);
      line_err         <= malformed;
      line_tag         <= head_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (line_load) begin
      line_low <= delta[BEAT_BITS-1:0];
    end else if (line_shift && !line_fpc) begin
      line_low <= line_high;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot_register
    always_ff @(posedge clk) begin
      if (line_load) begin
        slot_offset[k] <= offset[k];
        slot_prefix[k] <= head_data[3*k +: 3];
      end else if (line_shift) begin
        slot_offset[k] <= line_total[0] + line_offset_high[k];
        slot_prefix[k] <= line_low[3*(k+SLOTS) +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_load) begin
      line_mask <= segment_mask[HALF_SEGMENTS-1:0];
    end else if (line_shift) begin
      line_mask <= line_mask_high;
    end
  end

  // BDI SEGMENT ADDERS
  // Segments add without carry in here, and the carries between segments of
  // one element are resolved in the next stage.
  for (genvar s = 0; s < HALF_SEGMENTS; s++) begin : g_segment
    logic [15:0] masked_base;

    assign masked_base = line_base[16*(s%4) +: 16] & {16{line_mask[s]}};

    if (s % 4 < 3) begin : g_carry_out
      assign {segment_carry[s/4][s%4], segment_sum[16*s +: 16]} = 17'(masked_base) + 17'(line_low[16*s +: 16]);
    end else begin : g_top
      assign segment_sum[16*s +: 16] = masked_base + line_low[16*s +: 16];
    end
  end

  // FPC PLACEMENT
  // Slot k decodes word k for beat 0 and word k+8 for beat 1.
  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    lane_dec_fpc_word #(
      .REACH (8 * (k + SLOTS))
    ) u_word (
      .payload ({line_high, line_low}),
      .prefix  (slot_prefix[k]),
      .offset  (slot_offset[k]),
      .word    (fpc_words[32*k +: 32])
    );
  end

  // Header and data take 6 + ceil(total / 2) bytes. They must fit the size
  // and the 64 bytes that two beats carry, because sizes 65 to 70 pass the
  // size check but the data past byte 63 never arrives.
  assign fpc_limit   = (line_size > SIZE_RAW) ? 8'(SIZE_RAW) : 8'(line_size);
  assign fpc_need    = 8'(SIZE_FPC_MIN) + ((8'(line_total[0]) + 8'(line_total[1]) + 8'd1) >> 1);
  assign fpc_overrun = line_fpc && (fpc_need > fpc_limit);

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid <= 1'b0;
    end else if (run) begin
      half_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run && line_valid) begin
      half_last   <= line_phase;
      half_sum    <= segment_sum;
      half_carry  <= segment_carry;
      half_join32 <= line_join32;
      half_join64 <= line_join64;
      half_words  <= fpc_words;
      half_fpc    <= line_fpc;
      half_err    <= line_err || fpc_overrun;
      half_tag    <= line_tag;
    end
  end

  // CARRY RESOLUTION
  for (genvar g = 0; g < GROUPS; g++) begin : g_carry
    lane_dec_carry u_carry (
      .partial (half_sum[64*g +: 64]),
      .carry   (half_carry[g]),
      .join32  (half_join32),
      .join64  (half_join64),
      .sum     (bdi_sum[64*g +: 64])
    );
  end

  // OUTPUT SELECT
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else if (run) begin
      result_valid <= half_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (run && half_valid) begin
      result_last <= half_last;
      result_err  <= half_err;
      result_tag  <= half_tag;
      if (half_err) begin
        result_data <= '0;
      end else if (half_fpc) begin
        result_data <= half_words;
      end else begin
        result_data <= bdi_sum;
      end
    end
  end

  // OUTPUT SKID
  always_ff @(posedge clk) begin
    if (push) begin
      skid_last <= result_last;
      skid_data <= result_data;
      skid_err  <= result_err;
      skid_tag  <= result_tag;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_valid) begin
        out_last <= skid_last;
        out_data <= skid_data;
        out_err  <= skid_err;
        out_tag  <= skid_tag;
      end else begin
        out_last <= result_last;
        out_data <= result_data;
        out_err  <= result_err;
        out_tag  <= result_tag;
      end
    end
  end

endmodule
