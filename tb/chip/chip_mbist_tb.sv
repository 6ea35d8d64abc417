`timescale 1ns/1ps
// MBIST run of the whole chip through its AXI4-Lite port, on the RTL or on the final netlists.
module chip_mbist_tb;
  import nairn_pkg::*;

  parameter bit NETLIST = 1'b0;            // bank paths as the final netlists spell them
  parameter bit STUCK   = 1'b0;            // plant stuck bits in lane 2 bank 1 and merge bank 5

  localparam real PERIOD_NS    = 0.943;
  localparam real HIGH_NS      = 0.471;
  localparam real SETTLE_NS    = PERIOD_NS / 4.0;
  localparam int  CYCLE_LIMIT  = 10000;    // MBIST_CYCLES limit of the specification
  localparam int  POLL_LIMIT   = 20000;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h010;
  localparam logic [11:0] REG_MBIST_CTRL   = 12'h040;
  localparam logic [11:0] REG_MBIST_FAIL   = 12'h044;
  localparam logic [11:0] REG_MBIST_CYCLES = 12'h048;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic mbist_mode = 1'b0;
  int   cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    forever begin
      #(PERIOD_NS - HIGH_NS);
      clk = 1'b1;
      aclk = ~aclk;
      #(HIGH_NS);
      clk = 1'b0;
    end
  end

  // AXI4-LITE MASTER
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // Inputs change a quarter period after an aclk edge, when every output has
  // settled, so a handshake seen then takes place at the next aclk edge.
  task automatic next_aclk();
    @(posedge aclk);
    #(SETTLE_NS);
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit address_taken;
    bit data_taken;
    next_aclk();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_bready = 1'b1;
    while (!(address_done && data_done)) begin
      address_taken = axi_awvalid && axi_awready === 1'b1;
      data_taken = axi_wvalid && axi_wready === 1'b1;
      next_aclk();
      if (address_taken) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
    end
    while (axi_bvalid !== 1'b1)
      next_aclk();
    if (axi_bresp !== 2'b00)
      $display("ERROR write of %h to %03h answered %b", data, address, axi_bresp);
    next_aclk();
    axi_bready = 1'b0;
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit address_taken;
    next_aclk();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    axi_rready = 1'b1;
    address_taken = 1'b0;
    while (!address_taken) begin
      address_taken = axi_arready === 1'b1;
      next_aclk();
    end
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1)
      next_aclk();
    data = axi_rdata;
    if (axi_rresp !== 2'b00)
      $display("ERROR read of %03h answered %b", address, axi_rresp);
    next_aclk();
    axi_rready = 1'b0;
  endtask

  // DUT
  // Every data port is tied off, since mbist mode holds them all quiet.
  nairn_lce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .mbist_mode     (mbist_mode),
    .scan_in        ('0),
    .scan_out       (),
    .host_wr_valid  (1'b0),
    .host_wr_ready  (),
    .host_wr_addr   ('0),
    .host_wr_tag    ('0),
    .host_wr_data   ('0),
    .host_cmp_valid (),
    .host_cmp_ready (1'b1),
    .host_cmp_tag   (),
    .host_rd_valid  (),
    .host_rd_ready  (1'b1),
    .host_rd_tag    (),
    .host_rd_err    (),
    .host_rd_data   (),
    .dram0_wr_valid (),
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
    .dram1_wr_valid (),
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
    .dram2_wr_valid (),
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
    .dram3_wr_valid (),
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

  // STUCK BITS
  // Read data bit 0 of two macros is held at 1 through the bank model's own
  // fault input. The netlists keep each bank's RTL path as one escaped name.
  if (STUCK && NETLIST) begin : g_stuck_netlist
    initial begin
      force dut.u_lane2.\u_line_buffer.u_bank1.u_macro .stuck_bit = 1'b1;
      force dut.\u_merge_buffer.u_bank5.u_macro .stuck_bit = 1'b1;
    end
  end
  else if (STUCK) begin : g_stuck_rtl
    initial begin
      force dut.u_lane2.u_line_buffer.u_bank1.u_macro.stuck_bit = 1'b1;
      force dut.u_merge_buffer.u_bank5.u_macro.stuck_bit = 1'b1;
    end
  end

  // MBIST RUN
  // mbist_mode is set while both resets are held, as the integration notes ask.
  initial begin
    logic [31:0] data;
    int          start_cycle;
    int          polls;

    if (NETLIST)
      $display("chip_mbist_tb: final netlists");
    else
      $display("chip_mbist_tb: RTL");
    if (STUCK)
      $display("stuck bits in u_lane2/u_line_buffer/u_bank1 and u_merge_buffer/u_bank5");
    repeat (4) @(posedge clk);
    mbist_mode = 1'b1;
    repeat (12) @(posedge clk);
    #(SETTLE_NS);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(posedge clk);

    read_reg(REG_ID, data);
    $display("ID %08h", data);

    start_cycle = cycle;
    write_reg(REG_MBIST_CTRL, 32'h1);
    read_reg(REG_MBIST_CTRL, data);
    $display("MBIST_CTRL after the start write %08h", data);
    polls = 1;
    while (data[1] !== 1'b1 && polls < POLL_LIMIT) begin
      read_reg(REG_MBIST_CTRL, data);
      polls++;
    end
    if (data[1] !== 1'b1)
      $display("ERROR MBIST not done after %0d polls, MBIST_CTRL %08h", polls, data);
    else
      $display("MBIST done after %0d polls, %0d clk cycles from the start write, MBIST_CTRL %08h",
               polls, cycle - start_cycle, data);

    read_reg(REG_MBIST_FAIL, data);
    $display("MBIST_FAIL %06h", data[23:0]);
    read_reg(REG_MBIST_CYCLES, data);
    $display("MBIST_CYCLES %0d, limit %0d", data[15:0], CYCLE_LIMIT);
    read_reg(REG_STATUS, data);
    $display("STATUS %08h", data);
    $display("chip_mbist_tb finished at clk cycle %0d", cycle);
    $finish;
  end

endmodule
