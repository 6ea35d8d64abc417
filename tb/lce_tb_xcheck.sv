`timescale 1ns/1ps
// Four-state check that no control output of nairn_lce is unknown once both resets have acted.
module lce_tb_xcheck;
  import nairn_pkg::*;

  localparam real PERIOD_NS = 0.943;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  int   errors = 0;
  int   checks = 0;

  logic                   host_wr_valid = 1'b0;
  logic                   host_wr_ready;
  logic [ADDR_BITS-1:0]   host_wr_addr = '0;
  logic [TAG_BITS-1:0]    host_wr_tag = '0;
  logic [LINE_BITS-1:0]   host_wr_data = '0;
  logic                   host_cmp_valid;
  logic                   host_cmp_ready = 1'b1;
  logic [TAG_BITS-1:0]    host_cmp_tag;
  logic                   host_rd_valid;
  logic                   host_rd_ready = 1'b1;
  logic [TAG_BITS-1:0]    host_rd_tag;
  logic                   host_rd_err;
  logic [LINE_BITS-1:0]   host_rd_data;
  logic [LANES-1:0]       dram_wr_valid;
  logic [LANES-1:0]       dram_wr_last;
  logic [LANES-1:0]       dram_rd_ready;
  logic [BEAT_BITS-1:0]   dram_wr_data [LANES];
  logic [ENC_BITS-1:0]    dram_wr_enc [LANES];
  logic [SIZE_BITS-1:0]   dram_wr_size [LANES];
  logic [ADDR_BITS-1:0]   dram_wr_addr [LANES];
  logic                   axi_awvalid = 1'b0;
  logic                   axi_awready;
  logic [11:0]            axi_awaddr = '0;
  logic                   axi_wvalid = 1'b0;
  logic                   axi_wready;
  logic [31:0]            axi_wdata = '0;
  logic [3:0]             axi_wstrb = '0;
  logic                   axi_bvalid;
  logic                   axi_bready = 1'b1;
  logic [1:0]             axi_bresp;
  logic                   axi_arvalid = 1'b0;
  logic                   axi_arready;
  logic [11:0]            axi_araddr = '0;
  logic                   axi_rvalid;
  logic                   axi_rready = 1'b1;
  logic [31:0]            axi_rdata;
  logic [1:0]             axi_rresp;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   dram0_rd_valid = 1'b0;
  logic [BEAT_BITS-1:0]   dram0_rd_data = '0;
  logic [ENC_BITS-1:0]    dram0_rd_enc = '0;
  logic [SIZE_BITS-1:0]   dram0_rd_size = '0;
  logic                   dram0_rd_last = 1'b0;

  nairn_lce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .mbist_mode     (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out),
    .host_wr_valid  (host_wr_valid),
    .host_wr_ready  (host_wr_ready),
    .host_wr_addr   (host_wr_addr),
    .host_wr_tag    (host_wr_tag),
    .host_wr_data   (host_wr_data),
    .host_cmp_valid (host_cmp_valid),
    .host_cmp_ready (host_cmp_ready),
    .host_cmp_tag   (host_cmp_tag),
    .host_rd_valid  (host_rd_valid),
    .host_rd_ready  (host_rd_ready),
    .host_rd_tag    (host_rd_tag),
    .host_rd_err    (host_rd_err),
    .host_rd_data   (host_rd_data),
    .dram0_wr_valid (dram_wr_valid[0]),
    .dram0_wr_ready (1'b1),
    .dram0_wr_data  (dram_wr_data[0]),
    .dram0_wr_enc   (dram_wr_enc[0]),
    .dram0_wr_size  (dram_wr_size[0]),
    .dram0_wr_last  (dram_wr_last[0]),
    .dram0_wr_addr  (dram_wr_addr[0]),
    .dram0_rd_valid (dram0_rd_valid),
    .dram0_rd_ready (dram_rd_ready[0]),
    .dram0_rd_data  (dram0_rd_data),
    .dram0_rd_enc   (dram0_rd_enc),
    .dram0_rd_size  (dram0_rd_size),
    .dram0_rd_tag   (16'h0C3A),
    .dram0_rd_last  (dram0_rd_last),
    .dram1_wr_valid (dram_wr_valid[1]),
    .dram1_wr_ready (1'b1),
    .dram1_wr_data  (dram_wr_data[1]),
    .dram1_wr_enc   (dram_wr_enc[1]),
    .dram1_wr_size  (dram_wr_size[1]),
    .dram1_wr_last  (dram_wr_last[1]),
    .dram1_wr_addr  (dram_wr_addr[1]),
    .dram1_rd_valid (1'b0),
    .dram1_rd_ready (dram_rd_ready[1]),
    .dram1_rd_data  ({BEAT_BITS{1'b0}}),
    .dram1_rd_enc   (4'd0),
    .dram1_rd_size  (7'd0),
    .dram1_rd_tag   (16'd0),
    .dram1_rd_last  (1'b0),
    .dram2_wr_valid (dram_wr_valid[2]),
    .dram2_wr_ready (1'b1),
    .dram2_wr_data  (dram_wr_data[2]),
    .dram2_wr_enc   (dram_wr_enc[2]),
    .dram2_wr_size  (dram_wr_size[2]),
    .dram2_wr_last  (dram_wr_last[2]),
    .dram2_wr_addr  (dram_wr_addr[2]),
    .dram2_rd_valid (1'b0),
    .dram2_rd_ready (dram_rd_ready[2]),
    .dram2_rd_data  ({BEAT_BITS{1'b0}}),
    .dram2_rd_enc   (4'd0),
    .dram2_rd_size  (7'd0),
    .dram2_rd_tag   (16'd0),
    .dram2_rd_last  (1'b0),
    .dram3_wr_valid (dram_wr_valid[3]),
    .dram3_wr_ready (1'b1),
    .dram3_wr_data  (dram_wr_data[3]),
    .dram3_wr_enc   (dram_wr_enc[3]),
    .dram3_wr_size  (dram_wr_size[3]),
    .dram3_wr_last  (dram_wr_last[3]),
    .dram3_wr_addr  (dram_wr_addr[3]),
    .dram3_rd_valid (1'b0),
    .dram3_rd_ready (dram_rd_ready[3]),
    .dram3_rd_data  ({BEAT_BITS{1'b0}}),
    .dram3_rd_enc   (4'd0),
    .dram3_rd_size  (7'd0),
    .dram3_rd_tag   (16'd0),
    .dram3_rd_last  (1'b0),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp)
  );

  // CLOCKS
  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    aclk = ~aclk;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
  end

  // CONTROL OUTPUTS
  bit watching = 1'b0;
  int unknown_cycles = 0;

  task automatic check(input string name, input logic [SCAN_CHAINS-1:0] value);
    if (^value === 1'bx) begin
      errors++;
      if (errors <= 20)
        $display("ERROR %0t: %s is unknown (%b)", $realtime, name, value);
    end
  endtask

  int errors_before;

  always @(negedge clk) begin
    if (watching) begin
      errors_before = errors;
      checks++;
      check("host_wr_ready", host_wr_ready);
      check("host_cmp_valid", host_cmp_valid);
      check("host_rd_valid", host_rd_valid);
      check("host_rd_err", host_rd_err);
      for (int k = 0; k < LANES; k++) begin
        check($sformatf("dram%0d_wr_valid", k), dram_wr_valid[k]);
        check($sformatf("dram%0d_wr_last", k), dram_wr_last[k]);
        check($sformatf("dram%0d_rd_ready", k), dram_rd_ready[k]);
      end
      check("axi_awready", axi_awready);
      check("axi_wready", axi_wready);
      check("axi_bvalid", axi_bvalid);
      check("axi_bresp", axi_bresp);
      check("axi_arready", axi_arready);
      check("axi_rvalid", axi_rvalid);
      check("axi_rresp", axi_rresp);
      check("scan_out", scan_out);
      if (errors != errors_before)
        unknown_cycles++;
    end
  end

  // TRAFFIC
  // A few lines through every lane and two read returns, so that the lanes' data
  // registers, which have no reset, are seen filling while the outputs are watched.
  int cmp_count = 0;
  int rd_count = 0;

  always @(posedge clk) begin
    if (host_cmp_valid === 1'b1 && host_cmp_ready)
      cmp_count++;
    if (host_rd_valid === 1'b1 && host_rd_ready)
      rd_count++;
  end

  task automatic host_write(input logic [ADDR_BITS-1:0] addr, input logic [LINE_BITS-1:0] line);
    host_wr_valid = 1'b1;
    host_wr_addr = addr;
    host_wr_tag = addr[TAG_BITS-1:0] ^ 16'h5A00;
    host_wr_data = line;
    @(posedge clk);
    while (host_wr_ready !== 1'b1)
      @(posedge clk);
    #(PERIOD_NS / 4.0);
    host_wr_valid = 1'b0;
  endtask

  task automatic dram0_beat(input logic [ENC_BITS-1:0] enc, input logic [SIZE_BITS-1:0] size,
                            input logic [BEAT_BITS-1:0] beat, input logic last);
    dram0_rd_valid = 1'b1;
    dram0_rd_enc = enc;
    dram0_rd_size = size;
    dram0_rd_data = beat;
    dram0_rd_last = last;
    @(posedge clk);
    while (dram_rd_ready[0] !== 1'b1)
      @(posedge clk);
    #(PERIOD_NS / 4.0);
    dram0_rd_valid = 1'b0;
  endtask

  task automatic traffic();
    for (int k = 0; k < 2 * LANES; k++)
      host_write(ADDR_BITS'(k), {16{32'h0000_0003 + 32'(k)}} ^ (k[0] ? {LINE_BITS{1'b0}} : {8{64'h0123_4567_89AB_CDEF}}));
    dram0_beat(ENC_RAW, SIZE_RAW, {8{32'hDEAD_BEEF}}, 1'b0);
    dram0_beat(ENC_RAW, SIZE_RAW, {8{32'h0BAD_F00D}}, 1'b1);
    dram0_beat(ENC_ZERO, SIZE_ZERO, '0, 1'b1);
    repeat (200) @(posedge clk);
    #(PERIOD_NS / 4.0);
    if (cmp_count != 2 * LANES || rd_count != 2) begin
      errors++;
      $display("ERROR %0t: %0d completions and %0d read returns, expected %0d and 2", $realtime, cmp_count,
               rd_count, 2 * LANES);
    end
  endtask

  // Outputs are watched from the eighth edge after the registered copies are set, still in reset.
  initial begin
    repeat (12) @(posedge clk);
    #(PERIOD_NS / 4.0);
    watching = 1'b1;
    repeat (4) @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (40) @(posedge clk);

    // one register read, to see the read channel
    @(posedge aclk);
    #(PERIOD_NS / 4.0);
    axi_arvalid = 1'b1;
    while (!(axi_arready === 1'b1)) begin
      @(posedge aclk);
      #(PERIOD_NS / 4.0);
    end
    @(posedge aclk);
    #(PERIOD_NS / 4.0);
    axi_arvalid = 1'b0;
    repeat (40) @(posedge clk);
    #(PERIOD_NS / 4.0);
    traffic();

    $display("%0d cycles checked, %0d with an unknown control output", checks, unknown_cycles);
    $display("after reset: host_wr_ready %b, dram_rd_ready %b, axi_awready %b, axi_arready %b",
             host_wr_ready, dram_rd_ready, axi_awready, axi_arready);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #(PERIOD_NS * 20000);
    $display("XCHECK FAIL (watchdog)");
    $finish;
  end

endmodule
