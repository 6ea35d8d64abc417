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
  output logic                  port_valid,      // copy of out_valid for the port alone
  input  logic                  out_ready,
  output logic [BEAT_BITS-1:0]  out_data,
  output logic                  out_last,
  output logic [TAG_BITS-1:0]   out_tag,
  output logic                  out_err,
  output logic                  busy
);

  localparam int SLOTS         = FPC_WORDS / 2;       // FPC words decoded per beat
  localparam int GROUPS        = BEAT_BITS / 64;      // adder groups per beat
  localparam int HALF_SEGMENTS = BEAT_BITS / 8;
  localparam int HEAD_GROUPS   = 2;
  localparam int HEAD_SLICE    = BEAT_BITS / HEAD_GROUPS;
  localparam int SLOTS_GROUP   = SLOTS / GROUPS;
  localparam int SLICES        = SLOTS;               // line and output register slices
  localparam int SLICE_BITS    = BEAT_BITS / SLICES;
  localparam int ALIGN_COPIES  = 16;
  localparam int OFFSET_COPIES = 4;

  // ADVANCE CONTROL
  logic                   advance;
  logic                   run;                 // valid flags move on this
  logic [HEAD_GROUPS-1:0] run_head;            // copies of run, one per register group
  logic [SLICES-1:0]      run_line;
  logic [GROUPS-1:0]      run_half;
  logic [SLICES-1:0]      run_out;
  logic                   accept;
  logic                   tail_due;            // the next beat accepted is a second beat
  logic                   one_beat_next;
  logic                   push;
  logic                   out_load;
  logic                   out_valid_next;
  logic                   skid_valid;
  logic                   skid_valid_next;

  // INPUT REGISTER
  logic                 beat_valid;
  logic                 beat_valid_next;
  logic                 beat_head;   // first beat of a line
  logic                 beat_head_next;
  logic [BEAT_BITS-1:0] beat_data;
  logic [ENC_BITS-1:0]  beat_enc;
  logic [SIZE_BITS-1:0] beat_size;
  logic                 beat_last;
  logic [TAG_BITS-1:0]  beat_tag;

  logic [FPC_WORDS-1:0][5:0] beat_offset;
  logic [1:0][6:0]           beat_total;
  logic                      beat_format_error;
  logic                      beat_two_beats;
  logic [HEAD_GROUPS-1:0]    head_take;

  // FIRST BEAT
  logic                      head_load;
  logic                      head_valid;
  logic                      head_valid_next;
  logic [BEAT_BITS-1:0]      head_data;
  logic [SIZE_BITS-1:0]      head_size;
  logic                      head_last;
  logic                      head_last_next;
  logic [TAG_BITS-1:0]       head_tag;
  logic                      head_raw;
  logic                      head_repeat;
  logic                      head_fpc;
  logic [BDI_CONFIGS-1:0]    head_bdi;
  logic                      head_format_error;
  logic                      head_two_beats;
  logic [FPC_WORDS-1:0][5:0] head_offset;
  logic [1:0][6:0]           head_total;
  logic                      head_fpc_full;      // words 0 to 7 hold 64 nibbles
  logic [ALIGN_COPIES-1:0][5:0] head_shift;   // copies of head_total[0]
  logic                      line_ready;         // a whole line waits for the line stage
  logic                      line_ready_next;
  logic [SLICES-1:0]         line_ready_copy;

  // LINE STAGE
  logic [LINE_BITS-1:0]           payload;
  logic [BEAT_BITS-1:0]           fpc_high;
  logic [LINE_BITS-1:0]           delta;
  logic [63:0]                    base;
  logic [LINE_BITS/8-1:0]         segment_mask;
  logic                           join32;
  logic                           join64;
  logic [7:0]                     fpc_limit;
  logic [7:0]                     fpc_need;
  logic                           fpc_overrun;
  logic                           malformed;
  logic [SLICES-1:0]              line_load;

  logic                           line_valid;
  logic                           line_phase;          // low for beat 0, high for beat 1
  logic [BEAT_BITS-1:0]           line_low;            // operand of the beat being decoded
  logic [BEAT_BITS-1:0]           line_high;
  logic [63:0]                    line_base;
  logic [HALF_SEGMENTS-1:0]       line_mask;
  logic [HALF_SEGMENTS-1:0]       line_mask_high;
  logic                           line_join32;
  logic                           line_join64;
  logic [SLOTS-1:0][2:0]          slot_prefix;
  logic [SLOTS-1:0][5:0]          line_offset_high;    // words 8 to 15, from word 8
  logic [SLOTS-1:0][2:0]          line_prefix_high;
  logic                           line_fpc;
  logic                           line_err;
  logic [TAG_BITS-1:0]            line_tag;

  // BEAT STAGE
  logic [BEAT_BITS-1:0]           segment_sum;
  logic [GROUPS-1:0][55:0]        segment_sum_one;
  logic [GROUPS-1:0][6:0]         segment_carry;
  logic [GROUPS-1:0][6:1]         segment_propagate;
  logic [SLOTS-1:0][31:0]         fpc_field;

  logic                           half_valid;
  logic                           half_last;
  logic [BEAT_BITS-1:0]           half_sum;
  logic [GROUPS-1:0][55:0]        half_sum_one;
  logic [GROUPS-1:0][6:0]         half_carry;
  logic [GROUPS-1:0][6:1]         half_propagate;
  logic                           half_join32;
  logic                           half_join64;
  logic [SLOTS-1:0][31:0]         half_field;
  logic [SLOTS-1:0][2:0]          half_prefix;
  logic                           half_use_words;
  logic                           half_use_sum;
  logic                           half_err;
  logic [TAG_BITS-1:0]            half_tag;

  // RESULT AND SKID
  logic [BEAT_BITS-1:0]           bdi_sum;
  logic [BEAT_BITS-1:0]           fpc_words;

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
  // register takes the beat pushed in the cycle that out_ready fell. Run is
  // low exactly while the skid register is full.
  assign accept   = in_valid && in_ready;
  assign push     = run && result_valid;
  assign out_load = !out_valid || out_ready;

  assign out_valid_next  = out_load ? (skid_valid || push) : 1'b1;
  assign skid_valid_next = out_load ? 1'b0 : (skid_valid || push);
  assign advance         = !skid_valid_next;

  // A one-beat line must hold the input register empty for the cycle after
  // it leaves, so in_ready is dropped ahead of that cycle.
  assign one_beat_next = in_ready ? (accept && !tail_due && in_last)
                                  : (!run && beat_valid && beat_head && beat_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready   <= 1'b0;
      tail_due   <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_ready   <= advance && !one_beat_next;
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
      if (accept) begin
        tail_due <= !tail_due && !in_last;
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= out_valid_next;
  end

  // RUN COPIES
  // Each register group has its own copy of run, so no enable fans out to
  // more than about 200 flops. The keep attribute stops synthesis from
  // merging the copies back into one flop.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      run      <= 1'b0;
      run_head <= '0;
      run_line <= '0;
      run_half <= '0;
      run_out  <= '0;
    end else begin
      run      <= advance;
      run_head <= {HEAD_GROUPS{advance}};
      run_line <= {SLICES{advance}};
      run_half <= {GROUPS{advance}};
      run_out  <= {SLICES{advance}};
    end
  end

  // LINE READY
  // line_ready is registered from the next state of the input and first
  // beat registers, and copied like run, because it selects the load of
  // about 500 line-stage flops.
  assign beat_valid_next = in_ready ? in_valid : (!run && beat_valid);
  assign beat_head_next  = in_ready ? !tail_due : beat_head;
  assign head_load       = run && beat_valid && beat_head;
  assign head_valid_next = head_load || (head_valid && !(run && line_ready));
  assign head_last_next  = head_load ? beat_last : head_last;
  assign line_ready_next = head_valid_next && (head_last_next || (beat_valid_next && !beat_head_next));

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      line_ready      <= 1'b0;
      line_ready_copy <= '0;
    end else begin
      line_ready      <= line_ready_next;
      line_ready_copy <= {SLICES{line_ready_next}};
    end
  end

  assign busy = beat_valid || head_valid || line_valid || half_valid || result_valid || out_valid;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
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

  // FIRST BEAT DECODE
  // The FPC offsets and the format checks need the first beat alone, so they
  // are worked out while it waits in the input register.
  lane_dec_fpc_offsets u_fpc_offsets (
    .header (beat_data[FPC_HEADER_BITS-1:0]),
    .offset (beat_offset),
    .total  (beat_total)
  );

  lane_dec_check u_check (
    .enc          (beat_enc),
    .size         (beat_size),
    .format_error (beat_format_error),
    .two_beats    (beat_two_beats)
  );

  // FIRST BEAT HOLD
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
    end
  end

  for (genvar h = 0; h < HEAD_GROUPS; h++) begin : g_head
    assign head_take[h] = run_head[h] && beat_valid && beat_head;

    always_ff @(posedge clk) begin
      if (head_take[h]) begin
        head_data[HEAD_SLICE*h +: HEAD_SLICE] <= beat_data[HEAD_SLICE*h +: HEAD_SLICE];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take[0]) begin
      head_size         <= beat_size;
      head_tag          <= beat_tag;
      head_raw          <= (beat_enc == ENC_RAW);
      head_repeat       <= (beat_enc == ENC_REP);
      head_fpc          <= (beat_enc == ENC_FPC);
      head_fpc_full     <= beat_total[0][6];
      head_format_error <= beat_format_error;
      head_two_beats    <= beat_two_beats;
      for (int c = 0; c < BDI_CONFIGS; c++) begin
        head_bdi[c] <= (beat_enc == ENC_BITS'(ENC_B8D1 + c));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take[1]) begin
      head_offset <= beat_offset;
      head_total  <= beat_total;
    end
  end

  always_ff @(posedge clk) begin
    head_last <= head_last_next;
  end

  // The aligner below has about 1,800 select loads, so its shift amount
  // is held in several kept copies instead of one buffered register.
  (* keep *)
  always_ff @(posedge clk) begin
    if (head_take[1]) begin
      head_shift <= {ALIGN_COPIES{beat_total[0][5:0]}};
    end
  end

  // LINE DECODE
  // The second half is stale for a one-beat line. No well-formed one-beat
  // line reads it, and a malformed one is zeroed at the output.
  assign payload = {beat_data, head_data};

  // Header and data take 6 + ceil(total / 2) bytes. They must fit the size
  // and the 64 bytes that two beats carry, because sizes 65 to 70 pass the
  // size check but the data past byte 63 never arrives.
  assign fpc_limit   = (head_size > SIZE_RAW) ? 8'(SIZE_RAW) : 8'(head_size);
  assign fpc_need    = 8'(SIZE_FPC_MIN) + ((8'(head_total[0]) + 8'(head_total[1]) + 8'd1) >> 1);
  assign fpc_overrun = head_fpc && (fpc_need > fpc_limit);

  assign malformed = head_format_error || fpc_overrun
                  || (head_last ? head_two_beats : !(head_two_beats && beat_last));

  lane_dec_fpc_align #(
    .COPIES (ALIGN_COPIES)
  ) u_fpc_align (
    .data   (payload[LINE_BITS-1:FPC_HEADER_BITS]),
    .shift  (head_shift),
    .window (fpc_high)
  );

  lane_dec_operands u_operands (
    .raw          (head_raw),
    .repeat_word  (head_repeat),
    .fpc          (head_fpc),
    .fpc_full     (head_fpc_full),
    .bdi          (head_bdi),
    .payload      (payload),
    .fpc_high     (fpc_high),
    .delta        (delta),
    .base         (base),
    .segment_mask (segment_mask),
    .join32       (join32),
    .join64       (join64)
  );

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

  // LINE REGISTERS
  // The beat 1 operands move down into the beat 0 registers at the phase
  // change, so the adder array and the FPC slots never see a phase mux. The
  // move also happens on idle cycles and after beat 1, where it is harmless.
  // The beat 1 registers are read only at that change, so they load on
  // every run cycle and need no line_ready in their enable. Slice c also
  // holds the registers of FPC slot c.
  for (genvar c = 0; c < SLICES; c++) begin : g_line
    localparam int MASK_BITS = SLICE_BITS / 8;

    assign line_load[c] = run_line[c] && line_ready_copy[c];

    always_ff @(posedge clk) begin
      if (line_load[c]) begin
        line_base[8*c +: 8] <= base[8*c +: 8];
      end
    end

    always_ff @(posedge clk) begin
      if (run_line[c]) begin
        line_high[SLICE_BITS*c +: SLICE_BITS]    <= delta[BEAT_BITS + SLICE_BITS*c +: SLICE_BITS];
        line_mask_high[MASK_BITS*c +: MASK_BITS] <= segment_mask[HALF_SEGMENTS + MASK_BITS*c +: MASK_BITS];
        line_offset_high[c]                      <= head_offset[c + SLOTS];
        line_prefix_high[c]                      <= head_data[3*(c + SLOTS) +: 3];
      end
    end

    always_ff @(posedge clk) begin
      if (run_line[c]) begin
        if (line_ready_copy[c]) begin
          line_low[SLICE_BITS*c +: SLICE_BITS]  <= delta[SLICE_BITS*c +: SLICE_BITS];
          line_mask[MASK_BITS*c +: MASK_BITS]   <= segment_mask[MASK_BITS*c +: MASK_BITS];
          slot_prefix[c]                        <= head_data[3*c +: 3];
        end else begin
          line_low[SLICE_BITS*c +: SLICE_BITS]  <= line_high[SLICE_BITS*c +: SLICE_BITS];
          line_mask[MASK_BITS*c +: MASK_BITS]   <= line_mask_high[MASK_BITS*c +: MASK_BITS];
          slot_prefix[c]                        <= line_prefix_high[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (line_load[0]) begin
      line_join32 <= join32;
      line_join64 <= join64;
      line_fpc    <= head_fpc;
      line_err    <= malformed;
      line_tag    <= head_tag;
    end
  end

  // BDI SEGMENT ADDERS
  // Each 8-bit segment is added with carry in 0 and 1, and the carries
  // between the segments of one element choose between them in the next
  // stage.
  for (genvar s = 0; s < HALF_SEGMENTS; s++) begin : g_segment
    localparam int G = s / 8;
    localparam int I = s % 8;

    logic [7:0] masked_base;
    logic [7:0] operand;

    assign masked_base = line_base[8*I +: 8] & {8{line_mask[s]}};
    assign operand     = line_low[8*s +: 8];

    if (I < 7) begin : g_carry_out
      assign {segment_carry[G][I], segment_sum[8*s +: 8]} = 9'(masked_base) + 9'(operand);
    end else begin : g_top
      assign segment_sum[8*s +: 8] = masked_base + operand;
    end

    if (I > 0) begin : g_carry_in
      assign segment_sum_one[G][8*(I-1) +: 8] = masked_base + operand + 8'd1;
    end

    if (I > 0 && I < 7) begin : g_propagate
      assign segment_propagate[G][I] = &(masked_base ^ operand);
    end
  end

  // FPC FIELDS
  // Slot k serves word k for beat 0 and word k+8 for beat 1. Word offsets
  // count from the first word of the half, so slot k never shifts by more
  // than 8k nibbles. Each slot keeps its own copies of the offset because a
  // select bit of the wider slots drives about 150 muxes.
  assign fpc_field[0] = line_low[31:0];

  for (genvar k = 1; k < SLOTS; k++) begin : g_slot
    localparam int REACH  = 8 * k;
    localparam int LEVELS = $clog2(REACH + 1);

    logic [OFFSET_COPIES-1:0][LEVELS-1:0] slot_offset;

    (* keep *)
    always_ff @(posedge clk) begin
      if (run_line[k]) begin
        if (line_ready_copy[k]) begin
          slot_offset <= {OFFSET_COPIES{head_offset[k][LEVELS-1:0]}};
        end else begin
          slot_offset <= {OFFSET_COPIES{line_offset_high[k][LEVELS-1:0]}};
        end
      end
    end

    lane_dec_fpc_field #(
      .REACH  (REACH),
      .COPIES (OFFSET_COPIES)
    ) u_field (
      .window (line_low),
      .offset (slot_offset),
      .field  (fpc_field[k])
    );
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid <= 1'b0;
    end else if (run) begin
      half_valid <= line_valid;
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_half
    always_ff @(posedge clk) begin
      if (run_half[g]) begin
        half_sum[64*g +: 64] <= segment_sum[64*g +: 64];
        half_sum_one[g]      <= segment_sum_one[g];
        half_carry[g]        <= segment_carry[g];
        half_propagate[g]    <= segment_propagate[g];
        for (int j = 0; j < SLOTS_GROUP; j++) begin
          half_field[SLOTS_GROUP*g + j]  <= fpc_field[SLOTS_GROUP*g + j];
          half_prefix[SLOTS_GROUP*g + j] <= slot_prefix[SLOTS_GROUP*g + j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_half[0]) begin
      half_last      <= line_phase;
      half_join32    <= line_join32;
      half_join64    <= line_join64;
      half_use_words <= line_fpc && !line_err;
      half_use_sum   <= !line_fpc && !line_err;
      half_err       <= line_err;
      half_tag       <= line_tag;
    end
  end

  // CARRY SELECT AND FPC EXPANSION
  for (genvar g = 0; g < GROUPS; g++) begin : g_carry
    lane_dec_carry u_carry (
      .sum_zero  (half_sum[64*g +: 64]),
      .sum_one   (half_sum_one[g]),
      .carry     (half_carry[g]),
      .propagate (half_propagate[g]),
      .join32    (half_join32),
      .join64    (half_join64),
      .sum       (bdi_sum[64*g +: 64])
    );
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_expand
    lane_dec_fpc_expand u_expand (
      .prefix (half_prefix[k]),
      .field  (half_field[k]),
      .word   (fpc_words[32*k +: 32])
    );
  end

  // OUTPUT SELECT
  // A malformed line has neither select set and leaves as zeros.
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else if (run) begin
      result_valid <= half_valid;
    end
  end

  // The skid register may take a beat on any run cycle, because it is read
  // only once push has marked it full.
  for (genvar c = 0; c < SLICES; c++) begin : g_result
    always_ff @(posedge clk) begin
      if (run_out[c]) begin
        result_data[SLICE_BITS*c +: SLICE_BITS] <= ({SLICE_BITS{half_use_words}} & fpc_words[SLICE_BITS*c +: SLICE_BITS])
                                                 | ({SLICE_BITS{half_use_sum}} & bdi_sum[SLICE_BITS*c +: SLICE_BITS]);
        skid_data[SLICE_BITS*c +: SLICE_BITS]   <= result_data[SLICE_BITS*c +: SLICE_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run_out[0]) begin
      result_last <= half_last;
      result_err  <= half_err;
      result_tag  <= half_tag;
      skid_last   <= result_last;
      skid_err    <= result_err;
      skid_tag    <= result_tag;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_valid) begin
        out_data <= skid_data;
        out_tag  <= skid_tag;
      end else begin
        out_data <= result_data;
        out_tag  <= result_tag;
      end
    end
  end

  // Last and err are reset so that no control output is unknown before the first line.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_last <= 1'b0;
      out_err  <= 1'b0;
    end else if (out_load) begin
      out_last <= skid_valid ? skid_last : result_last;
      out_err  <= skid_valid ? skid_err : result_err;
    end
  end

endmodule
