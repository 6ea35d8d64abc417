`timescale 1ns/1ps
// Idle block with both clocks running, resets released, registers at their reset values and no traffic.
module nairn_lce_idle_tb;
  import nairn_pkg::*;

  localparam int RESET_CYCLES  = 12;
  localparam int SETTLE_CYCLES = 200;
  localparam int IDLE_CYCLES   = 2000;

  // RUN SETTINGS
  real   period_ns = 0.943;
  string vcd_file;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  // OBSERVED OUTPUTS
  logic             host_cmp_valid;
  logic             host_rd_valid;
  logic [LANES-1:0] dram_wr_valid;
  logic             axi_bvalid;
  logic             axi_rvalid;

  nairn_lce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .mbist_mode     (1'b0),
    .scan_in        ('0),
    .scan_out       (),
    .host_wr_valid  (1'b0),
    .host_wr_ready  (),
    .host_wr_addr   ('0),
    .host_wr_tag    ('0),
    .host_wr_data   ('0),
    .host_cmp_valid (host_cmp_valid),
    .host_cmp_ready (1'b1),
    .host_cmp_tag   (),
    .host_rd_valid  (host_rd_valid),
    .host_rd_ready  (1'b1),
    .host_rd_tag    (),
    .host_rd_err    (),
    .host_rd_data   (),
    .dram0_wr_valid (dram_wr_valid[0]),
    .dram0_wr_ready (1'b1),
    .dram0_wr_data  (),
    .dram0_wr_enc   (),
    .dram0_wr_size  (),
    .dram0_wr_last  (),
    .dram0_wr_addr  (),
    .dram0_rd_valid (1'b0),
    .dram0_rd_ready (),
    .dram0_rd_data  ('0),
    .dram0_rd_enc   ('0),
    .dram0_rd_size  ('0),
    .dram0_rd_last  (1'b0),
    .dram0_rd_tag   ('0),
    .dram1_wr_valid (dram_wr_valid[1]),
    .dram1_wr_ready (1'b1),
    .dram1_wr_data  (),
    .dram1_wr_enc   (),
    .dram1_wr_size  (),
    .dram1_wr_last  (),
    .dram1_wr_addr  (),
    .dram1_rd_valid (1'b0),
    .dram1_rd_ready (),
    .dram1_rd_data  ('0),
    .dram1_rd_enc   ('0),
    .dram1_rd_size  ('0),
    .dram1_rd_last  (1'b0),
    .dram1_rd_tag   ('0),
    .dram2_wr_valid (dram_wr_valid[2]),
    .dram2_wr_ready (1'b1),
    .dram2_wr_data  (),
    .dram2_wr_enc   (),
    .dram2_wr_size  (),
    .dram2_wr_last  (),
    .dram2_wr_addr  (),
    .dram2_rd_valid (1'b0),
    .dram2_rd_ready (),
    .dram2_rd_data  ('0),
    .dram2_rd_enc   ('0),
    .dram2_rd_size  ('0),
    .dram2_rd_last  (1'b0),
    .dram2_rd_tag   ('0),
    .dram3_wr_valid (dram_wr_valid[3]),
    .dram3_wr_ready (1'b1),
    .dram3_wr_data  (),
    .dram3_wr_enc   (),
    .dram3_wr_size  (),
    .dram3_wr_last  (),
    .dram3_wr_addr  (),
    .dram3_rd_valid (1'b0),
    .dram3_rd_ready (),
    .dram3_rd_data  ('0),
    .dram3_rd_enc   ('0),
    .dram3_rd_size  ('0),
    .dram3_rd_last  (1'b0),
    .dram3_rd_tag   ('0),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_awaddr     ('0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_wdata      ('0),
    .axi_wstrb      ('0),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b1),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_araddr     ('0),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b1),
    .axi_rdata      (),
    .axi_rresp      ()
  );

  // aclk runs at half the clk rate with its rising edges on clk's, as in the main testbench.
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // MAIN
  initial begin
    int errors;
    errors = 0;
    if ($value$plusargs("vcd=%s", vcd_file)) begin
      $dumpfile(vcd_file);
      $dumpvars;
    end
    $display("idle block, period %0.3f ns", period_ns);

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    $display("FIGURE idle_start_ns %0.3f", $realtime);
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if (host_cmp_valid || host_rd_valid || dram_wr_valid != '0 || axi_bvalid || axi_rvalid)
        errors++;
    end
    $display("FIGURE idle_end_ns %0.3f", $realtime);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d cycles with an output valid high while idle", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
