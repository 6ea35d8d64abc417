// Idle lane with its clock running and no traffic, dumped for power.
module nairn_lane_idle_tb;
  import nairn_pkg::*;

  localparam int RESET_CYCLES  = 16;
  localparam int SETTLE_CYCLES = 200;
  localparam int IDLE_CYCLES   = 2000;

  // RUN SETTINGS
  real   period_ns = 0.943;
  string vcd_file;
  logic  cfg_gate_force = 1'b0;           // GATE_CTRL reset value

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  logic                  wr_ready;
  logic                  cmp_valid;
  logic [TAG_BITS-1:0]   cmp_tag;
  logic                  rd_valid;
  logic [BEAT_BITS-1:0]  rd_data;
  logic                  rd_last;
  logic [TAG_BITS-1:0]   rd_tag;
  logic                  rd_err;
  logic                  dram_wr_valid;
  logic [BEAT_BITS-1:0]  dram_wr_data;
  logic [ENC_BITS-1:0]   dram_wr_enc;
  logic [SIZE_BITS-1:0]  dram_wr_size;
  logic                  dram_wr_last;
  logic [ADDR_BITS-1:0]  dram_wr_addr;
  logic                  dram_rd_ready;
  logic                  stat_busy;
  logic                  stat_wr_done;
  logic [SIZE_BITS-1:0]  stat_wr_size;
  logic [LANE_BANKS-1:0] bist_fail;

  nairn_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .mbist_mode     (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .wr_valid       (1'b0),
    .wr_ready       (wr_ready),
    .wr_data        ('0),
    .wr_last        (1'b0),
    .wr_addr        ('0),
    .wr_tag         ('0),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (1'b1),
    .cmp_tag        (cmp_tag),
    .rd_valid       (rd_valid),
    .rd_ready       (1'b1),
    .rd_data        (rd_data),
    .rd_last        (rd_last),
    .rd_tag         (rd_tag),
    .rd_err         (rd_err),
    .dram_wr_valid  (dram_wr_valid),
    .dram_wr_ready  (1'b1),
    .dram_wr_data   (dram_wr_data),
    .dram_wr_enc    (dram_wr_enc),
    .dram_wr_size   (dram_wr_size),
    .dram_wr_last   (dram_wr_last),
    .dram_wr_addr   (dram_wr_addr),
    .dram_rd_valid  (1'b0),
    .dram_rd_ready  (dram_rd_ready),
    .dram_rd_data   ('0),
    .dram_rd_enc    ('0),
    .dram_rd_size   ('0),
    .dram_rd_tag    ('0),
    .dram_rd_last   (1'b0),
    .cfg_enable     (1'b1),
    .cfg_gate_force (cfg_gate_force),
    .stat_busy      (stat_busy),
    .stat_wr_done   (stat_wr_done),
    .stat_wr_size   (stat_wr_size),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      ('0),
    .bist_pattern   ('0),
    .bist_check     (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      (bist_fail)
  );

  initial begin
    int period_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    low_ps = period_ps / 2;
    forever begin
      #(low_ps / 1000.0) clk = 1'b1;
      #((period_ps - low_ps) / 1000.0) clk = 1'b0;
    end
  end

  // MAIN
  initial begin
    int errors;
    errors = 0;
    // +gate_force=1 holds the root gate open, as GATE_CTRL bit 0 would
    void'($value$plusargs("gate_force=%d", cfg_gate_force));
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars;
    end
    $display("idle lane, period %0.3f ns, cfg_gate_force %b", period_ns, cfg_gate_force);

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    $display("FIGURE idle_start_ns %0.3f", $realtime);
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if (!cfg_gate_force && (wr_ready || dram_rd_ready || stat_busy))
        errors++;
      if (dram_wr_valid || cmp_valid || rd_valid)
        errors++;
    end
    $display("FIGURE idle_end_ns %0.3f", $realtime);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d cycles with a ready, a valid or stat_busy high while idle", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
