// Compression lane partition: line buffer, encoder and decoder behind one root clock gate.
module nairn_lane
  import nairn_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,          // the top's registered core reset, synchronous, active low
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic                        mbist_mode,
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_SCAN_CHAINS-1:0] scan_out,
  input  logic                        wr_valid,
  output logic                        wr_ready,
  input  logic [BEAT_BITS-1:0]        wr_data,
  input  logic                        wr_last,
  input  logic [ADDR_BITS-1:0]        wr_addr,
  input  logic [TAG_BITS-1:0]         wr_tag,
  output logic                        cmp_valid,
  input  logic                        cmp_ready,
  output logic [TAG_BITS-1:0]         cmp_tag,
  output logic                        rd_valid,
  input  logic                        rd_ready,
  output logic [BEAT_BITS-1:0]        rd_data,
  output logic                        rd_last,
  output logic [TAG_BITS-1:0]         rd_tag,
  output logic                        rd_err,
  output logic                        dram_wr_valid,
  input  logic                        dram_wr_ready,
  output logic [BEAT_BITS-1:0]        dram_wr_data,
  output logic [ENC_BITS-1:0]         dram_wr_enc,
  output logic [SIZE_BITS-1:0]        dram_wr_size,
  output logic                        dram_wr_last,
  output logic [ADDR_BITS-1:0]        dram_wr_addr,
  input  logic                        dram_rd_valid,
  output logic                        dram_rd_ready,
  input  logic [BEAT_BITS-1:0]        dram_rd_data,
  input  logic [ENC_BITS-1:0]         dram_rd_enc,
  input  logic [SIZE_BITS-1:0]        dram_rd_size,
  input  logic                        dram_rd_last,
  input  logic [TAG_BITS-1:0]         dram_rd_tag,
  input  logic                        cfg_enable,
  input  logic                        cfg_gate_force,
  output logic                        stat_busy,
  output logic                        stat_wr_done,
  output logic [SIZE_BITS-1:0]        stat_wr_size,
  input  logic                        bist_wen,
  input  logic                        bist_ren,
  input  logic [BANK_ADDR-1:0]        bist_addr,
  input  logic [1:0]                  bist_pattern,
  input  logic                        bist_check,
  input  logic                        bist_clear,
  output logic [LANE_BANKS-1:0]       bist_fail
);

  // Chains are stitched by the scan insertion step.
  assign scan_out = '0;

  // RESET COPY AND ROOT GATE
  logic reset;
  logic busy_q;
  logic busy_next;
  logic wake_q;
  logic force_q;
  logic gate_enable;
  logic lane_clk;
  logic port_hold;
  logic port_block;

  // The port hold is its own register so that no path runs from mbist_mode to an output port.
  always_ff @(posedge clk) begin
    reset     <= ~rst_n;
    port_hold <= ~rst_n | mbist_mode;
    force_q   <= cfg_gate_force | mbist_mode;
  end

  // The root gate is clocked near the top of the tree, several hundred picoseconds
  // ahead of the registers, so an input port cannot reach its enable in time. A
  // valid therefore wakes the lane through a register, and the ports stay closed
  // until the gate is sure to pass the next edge. The transfer then waits one cycle.
  always_ff @(posedge clk) begin
    if (reset)
      wake_q <= 1'b0;
    else
      wake_q <= wr_valid | dram_rd_valid;
  end

  assign gate_enable = reset | port_hold | force_q | busy_q | wake_q;
  assign port_block  = port_hold | ~(force_q | busy_q | wake_q);

  nairn_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  // The port handshakes of this cycle are included so that the gate stays open at the next edge.
  logic write_busy;
  logic write_accept;
  logic encoder_busy;
  logic decoder_busy;

  assign busy_next = write_busy | encoder_busy | decoder_busy | write_accept | (dram_rd_valid & dram_rd_ready);

  always_ff @(posedge clk) begin
    if (reset)
      busy_q <= 1'b0;
    else
      busy_q <= busy_next;
  end

  // rd_valid is decided by flops of its own, which placement keeps at the
  // north edge, because the top gives the rd_valid port most of the cycle.
  // rd_block always equals port_block. Keep stops synthesis from merging it
  // and the decoder's valid copy with the flops they copy.
  logic rd_block;
  logic rd_block_next;

  assign rd_block_next = ~rst_n | mbist_mode
                       | ~(cfg_gate_force | mbist_mode | (~reset & (busy_next | wr_valid | dram_rd_valid)));

  (* keep *)
  always_ff @(posedge clk) begin
    rd_block <= rd_block_next;
  end

  // wr_ready and cmp_valid take copies of their own for the same reason, one
  // beside each pin group (run top-20: wr_ready left 970 ps after the lane's
  // clock pin through port_block's fanout).
  logic wr_block;
  logic cmp_block;

  (* keep *)
  always_ff @(posedge clk) begin
    wr_block <= rd_block_next;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    cmp_block <= rd_block_next;
  end

  assign stat_busy = busy_q;

  // MBIST BUS
  logic                 bist_wen_q;
  logic                 bist_ren_q;
  logic [BANK_ADDR-1:0] bist_addr_q;
  logic [1:0]           bist_pattern_q;
  logic                 bist_check_q;
  logic                 bist_clear_q;

  // The clear is held high in reset because the collars have no reset of their own.
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      bist_wen_q   <= 1'b0;
      bist_ren_q   <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b1;
    end else begin
      bist_wen_q   <= bist_wen;
      bist_ren_q   <= bist_ren;
      bist_check_q <= bist_check;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge lane_clk) begin
    bist_addr_q    <= bist_addr;
    bist_pattern_q <= bist_pattern;
  end

  // WRITE PATH
  logic                 buffer_wen;
  logic [BANK_ADDR-1:0] buffer_waddr;
  logic [BEAT_BITS-1:0] buffer_wdata;
  logic                 buffer_ren;
  logic [BANK_ADDR-1:0] buffer_raddr;
  logic [BEAT_BITS-1:0] buffer_rdata;
  logic                 line_valid;
  logic                 line_ready;
  logic [LINE_BITS-1:0] line_data;
  logic [ADDR_BITS-1:0] line_addr;

  lane_write_ctrl u_write_ctrl (
    .clk          (clk),
    .gated_clk    (lane_clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .port_hold    (wr_block),
    .cmp_hold     (cmp_block),
    .cfg_enable   (cfg_enable),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr_data      (wr_data),
    .wr_last      (wr_last),
    .wr_addr      (wr_addr),
    .wr_tag       (wr_tag),
    .cmp_valid    (cmp_valid),
    .cmp_ready    (cmp_ready),
    .cmp_tag      (cmp_tag),
    .buffer_wen   (buffer_wen),
    .buffer_waddr (buffer_waddr),
    .buffer_wdata (buffer_wdata),
    .buffer_ren   (buffer_ren),
    .buffer_raddr (buffer_raddr),
    .buffer_rdata (buffer_rdata),
    .line_valid   (line_valid),
    .line_ready   (line_ready),
    .line_data    (line_data),
    .line_addr    (line_addr),
    .line_sent    (stat_wr_done),
    .write_busy   (write_busy),
    .write_accept (write_accept)
  );

  lane_line_buffer u_line_buffer (
    .clk          (lane_clk),
    .test_mode    (test_mode),
    .mbist_mode   (mbist_mode),
    .wen          (buffer_wen),
    .waddr        (buffer_waddr),
    .wdata        (buffer_wdata),
    .ren          (buffer_ren),
    .raddr        (buffer_raddr),
    .rdata        (buffer_rdata),
    .bist_wen     (bist_wen_q),
    .bist_ren     (bist_ren_q),
    .bist_addr    (bist_addr_q),
    .bist_pattern (bist_pattern_q),
    .bist_check   (bist_check_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (bist_fail)
  );

  // ENCODER
  logic encoder_valid;
  logic encoder_ready;
  logic last_beat_sent;

  assign dram_wr_valid  = encoder_valid & ~port_block;
  assign encoder_ready  = dram_wr_ready & ~port_block;
  assign last_beat_sent = dram_wr_valid & dram_wr_ready & dram_wr_last;

  lane_encoder u_encoder (
    .clk       (lane_clk),
    .reset     (reset),
    .in_valid  (line_valid),
    .in_ready  (line_ready),
    .in_line   (line_data),
    .in_addr   (line_addr),
    .out_valid (encoder_valid),
    .out_ready (encoder_ready),
    .out_data  (dram_wr_data),
    .out_enc   (dram_wr_enc),
    .out_size  (dram_wr_size),
    .out_last  (dram_wr_last),
    .out_addr  (dram_wr_addr),
    .busy      (encoder_busy)
  );

  // WRITE STATUS
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      stat_wr_done <= 1'b0;
      stat_wr_size <= '0;
    end else begin
      stat_wr_done <= last_beat_sent;
      if (last_beat_sent)
        stat_wr_size <= dram_wr_size;
    end
  end

  // DECODER
  logic decoder_in_ready;
  logic decoder_valid;
  logic decoder_port_valid;

  assign dram_rd_ready = decoder_in_ready & ~port_block;
  assign rd_valid      = decoder_port_valid & ~rd_block;

  lane_decoder u_decoder (
    .clk       (lane_clk),
    .reset     (reset),
    .in_valid  (dram_rd_valid & ~port_block),
    .in_ready  (decoder_in_ready),
    .in_data   (dram_rd_data),
    .in_enc    (dram_rd_enc),
    .in_size   (dram_rd_size),
    .in_last   (dram_rd_last),
    .in_tag    (dram_rd_tag),
    .out_valid (decoder_valid),
    .port_valid (decoder_port_valid),
    .out_ready (rd_ready & ~port_block),
    .out_data  (rd_data),
    .out_last  (rd_last),
    .out_tag   (rd_tag),
    .out_err   (rd_err),
    .busy      (decoder_busy)
  );

endmodule
