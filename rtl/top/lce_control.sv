// Register access, settings, event counters and MBIST controller of the top.
module lce_control
  import nairn_pkg::*;
(
  input  logic                          clk,
  input  logic                          aclk,
  input  logic                          core_reset,
  input  logic                          axi_reset,
  input  logic                          aresetn,      // pin, for the response valids
  input  logic                          mbist_mode,
  // AXI4-Lite (aclk), the top's axi_* ports one to one
  input  logic                          axi_awvalid,
  output logic                          axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]      axi_awaddr,
  input  logic                          axi_wvalid,
  output logic                          axi_wready,
  input  logic [AXI_DATA_BITS-1:0]      axi_wdata,
  input  logic [3:0]                    axi_wstrb,
  output logic                          axi_bvalid,
  input  logic                          axi_bready,
  output logic [1:0]                    axi_bresp,
  input  logic                          axi_arvalid,
  output logic                          axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]      axi_araddr,
  output logic                          axi_rvalid,
  input  logic                          axi_rready,
  output logic [AXI_DATA_BITS-1:0]      axi_rdata,
  output logic [1:0]                    axi_rresp,
  // settings (clk domain, registered)
  output logic [5:0]                    cfg_chan_sel,
  output logic [LANES-1:0]              cfg_lane_en,
  output logic                          cfg_gate_force,
  // events and status (clk domain; pulses are one cycle)
  input  logic                          ev_wr_line,       // a line accepted on host_wr_
  input  logic                          ev_rd_line,       // a line sent on host_rd_
  input  logic                          ev_rd_err,        // that line had host_rd_err high
  input  logic [LANES-1:0]              ev_lane_wr_done,  // the lanes' stat_wr_done
  input  logic [LANES*SIZE_BITS-1:0]    ev_lane_wr_size,  // the lanes' stat_wr_size, lane k at bits 7k+6:7k
  input  logic [LANES-1:0]              stat_lane_busy,   // the lanes' stat_busy
  input  logic                          stat_merge_empty,
  // MBIST broadcast bus (clk domain, registered) and fail flags
  output logic                          bist_wen,
  output logic                          bist_ren,
  output logic [BANK_ADDR-1:0]          bist_addr,
  output logic [1:0]                    bist_pattern,
  output logic                          bist_check,
  output logic                          bist_clear,
  input  logic [MBIST_MACROS-1:0]       bist_fail         // bit order of the MBIST macro map
);

  // aclk is clk divided by two and rising with it, so the request and
  // response nets below are timed as single-cycle clk paths in either
  // direction. The handshake works for either phase of aclk against clk.
  logic                          req_toggle;
  logic                          req_write;
  logic [AXI_ADDR_BITS-3:0]      req_addr;
  logic [5:0]                    req_wdata;
  logic                          req_wstrb;
  logic                          ack_toggle;
  logic [AXI_DATA_BITS-1:0]      rsp_data;
  logic                          rsp_error;

  logic                          mbist_start;
  logic                          mbist_busy;
  logic                          mbist_done;
  logic [MBIST_MACROS-1:0]       mbist_fail;
  logic [15:0]                   mbist_cycles;

  // AXI4-LITE SLAVE
  // A write caught by aresetn has taken effect if the clk side saw its
  // request before it saw axi_reset, and is lost otherwise. In both cases
  // no response is sent and the clk side returns to idle with the slave.
  lce_axi_slave u_axi_slave (
    .aclk        (aclk),
    .axi_reset   (axi_reset),
    .aresetn     (aresetn),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .req_toggle  (req_toggle),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .ack_toggle  (ack_toggle),
    .rsp_data    (rsp_data),
    .rsp_error   (rsp_error)
  );

  // REGISTERS
  lce_regs u_regs (
    .clk              (clk),
    .core_reset       (core_reset),
    .axi_reset        (axi_reset),
    .req_toggle       (req_toggle),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_wdata        (req_wdata),
    .req_wstrb        (req_wstrb),
    .ack_toggle       (ack_toggle),
    .rsp_data         (rsp_data),
    .rsp_error        (rsp_error),
    .cfg_chan_sel     (cfg_chan_sel),
    .cfg_lane_en      (cfg_lane_en),
    .cfg_gate_force   (cfg_gate_force),
    .ev_wr_line       (ev_wr_line),
    .ev_rd_line       (ev_rd_line),
    .ev_rd_err        (ev_rd_err),
    .ev_lane_wr_done  (ev_lane_wr_done),
    .ev_lane_wr_size  (ev_lane_wr_size),
    .stat_lane_busy   (stat_lane_busy),
    .stat_merge_empty (stat_merge_empty),
    .mbist_start      (mbist_start),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_cycles     (mbist_cycles)
  );

  // MBIST
  lce_mbist u_mbist (
    .clk          (clk),
    .core_reset   (core_reset),
    .mbist_mode   (mbist_mode),
    .start        (mbist_start),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .cycles       (mbist_cycles),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

endmodule
