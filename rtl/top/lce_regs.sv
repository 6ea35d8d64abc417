// Core-domain registers, event counters and the clk side of the register access.
module lce_regs
  import nairn_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          axi_reset,

  // request from the AXI4-Lite slave (aclk registers)
  input  logic                          req_toggle,
  input  logic                          req_write,
  input  logic [AXI_ADDR_BITS-3:0]      req_addr,     // word address
  input  logic [5:0]                    req_wdata,    // writable bits of byte 0
  input  logic                          req_wstrb,    // byte 0 strobe

  // response to the slave
  output logic                          ack_toggle,
  output logic [AXI_DATA_BITS-1:0]      rsp_data,
  output logic                          rsp_error,

  // settings
  output logic [5:0]                    cfg_chan_sel,
  output logic [LANES-1:0]              cfg_lane_en,
  output logic                          cfg_gate_force,

  // events and status
  input  logic                          ev_wr_line,
  input  logic                          ev_rd_line,
  input  logic                          ev_rd_err,
  input  logic [LANES-1:0]              ev_lane_wr_done,
  input  logic [LANES*SIZE_BITS-1:0]    ev_lane_wr_size,
  input  logic [LANES-1:0]              stat_lane_busy,
  input  logic                          stat_merge_empty,

  // MBIST controller
  output logic                          mbist_start,
  input  logic                          mbist_busy,
  input  logic                          mbist_done,
  input  logic [MBIST_MACROS-1:0]       mbist_fail,
  input  logic [15:0]                   mbist_cycles
);

  localparam int SUM_BITS = SIZE_BITS + 2;                 // four lane sizes

  localparam logic [AXI_DATA_BITS-1:0] ID_VALUE = 32'h4E4C_4345;

  localparam logic [AXI_ADDR_BITS-3:0] REG_ID           = 10'h000;
  localparam logic [AXI_ADDR_BITS-3:0] REG_CHAN_SEL     = 10'h001;
  localparam logic [AXI_ADDR_BITS-3:0] REG_LANE_EN      = 10'h002;
  localparam logic [AXI_ADDR_BITS-3:0] REG_GATE_CTRL    = 10'h003;
  localparam logic [AXI_ADDR_BITS-3:0] REG_STATUS       = 10'h004;
  localparam logic [AXI_ADDR_BITS-3:0] REG_WR_LINES     = 10'h008;
  localparam logic [AXI_ADDR_BITS-3:0] REG_RD_LINES     = 10'h009;
  localparam logic [AXI_ADDR_BITS-3:0] REG_RD_ERRORS    = 10'h00A;
  localparam logic [AXI_ADDR_BITS-3:0] REG_ENC_BYTES    = 10'h00B;
  localparam logic [AXI_ADDR_BITS-3:0] REG_MBIST_CTRL   = 10'h010;
  localparam logic [AXI_ADDR_BITS-3:0] REG_MBIST_FAIL   = 10'h011;
  localparam logic [AXI_ADDR_BITS-3:0] REG_MBIST_CYCLES = 10'h012;

  logic                          request;
  logic                          write_byte0;
  logic                          core_blocked;
  logic                          read_hit;
  logic [AXI_DATA_BITS-1:0]      read_data;

  logic                          wr_line_q;
  logic                          rd_line_q;
  logic                          rd_err_q;
  logic [SIZE_BITS-1:0]          lane_size_q [LANES];
  logic [SUM_BITS-1:0]           enc_sum;
  logic [SUM_BITS-1:0]           enc_sum_q;
  logic [LANES-1:0]              lane_busy_q;
  logic                          merge_empty_q;

  logic [31:0]                   wr_lines;
  logic [31:0]                   rd_lines;
  logic [31:0]                   rd_errors;
  logic [31:0]                   enc_bytes;

  // ACCESS HANDSHAKE
  // The request fields come from aclk flops and stay stable for at least two
  // clk cycles. ack_toggle catches up at the first clk edge that sees a new
  // toggle, so the second edge that sees the same fields does nothing.
  // ack_toggle is cleared with the slave by axi_reset and never by
  // core_reset, so accesses during a core reset still get their SLVERR.
  assign request      = (req_toggle != ack_toggle) && !axi_reset;
  assign write_byte0  = request && req_write && req_wstrb && !core_reset;
  assign core_blocked = core_reset && (req_addr != REG_ID);

  always_ff @(posedge clk) begin
    if (axi_reset) begin
      ack_toggle <= 1'b0;
    end else if (request) begin
      ack_toggle <= req_toggle;
    end
  end

  // SETTINGS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_chan_sel   <= '0;
      cfg_lane_en    <= '1;
      cfg_gate_force <= 1'b0;
    end else if (write_byte0) begin
      if (req_addr == REG_CHAN_SEL) begin
        cfg_chan_sel <= req_wdata[5:0];
      end
      if (req_addr == REG_LANE_EN) begin
        cfg_lane_en <= req_wdata[LANES-1:0];
      end
      if (req_addr == REG_GATE_CTRL) begin
        cfg_gate_force <= req_wdata[0];
      end
    end
  end

  assign mbist_start = write_byte0 && (req_addr == REG_MBIST_CTRL) && req_wdata[0];

  // EVENT INPUT REGISTERS
  // Events and status come from across the strip, so they are registered
  // here before any logic.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wr_line_q     <= 1'b0;
      rd_line_q     <= 1'b0;
      rd_err_q      <= 1'b0;
      lane_busy_q   <= '0;
      merge_empty_q <= 1'b1;
    end else begin
      wr_line_q     <= ev_wr_line;
      rd_line_q     <= ev_rd_line;
      rd_err_q      <= ev_rd_err;
      lane_busy_q   <= stat_lane_busy;
      merge_empty_q <= stat_merge_empty;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_size
    always_ff @(posedge clk) begin
      if (core_reset || !ev_lane_wr_done[lane]) begin
        lane_size_q[lane] <= '0;
      end else begin
        lane_size_q[lane] <= ev_lane_wr_size[lane*SIZE_BITS +: SIZE_BITS];
      end
    end
  end

  // ENCODED BYTE SUM
  always_comb begin
    enc_sum = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      enc_sum = enc_sum + SUM_BITS'(lane_size_q[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enc_sum_q <= '0;
    end else begin
      enc_sum_q <= enc_sum;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      wr_lines  <= '0;
      rd_lines  <= '0;
      rd_errors <= '0;
      enc_bytes <= '0;
    end else begin
      wr_lines  <= wr_lines + 32'(wr_line_q);
      rd_lines  <= rd_lines + 32'(rd_line_q);
      rd_errors <= rd_errors + 32'(rd_err_q);
      enc_bytes <= enc_bytes + 32'(enc_sum_q);
    end
  end

  // READ MUX
  always_comb begin
    read_hit  = 1'b1;
    read_data = '0;
    case (req_addr)
      REG_ID:           read_data = ID_VALUE;
      REG_CHAN_SEL:     read_data[5:0] = cfg_chan_sel;
      REG_LANE_EN:      read_data[LANES-1:0] = cfg_lane_en;
      REG_GATE_CTRL:    read_data[0] = cfg_gate_force;
      REG_STATUS:       read_data[5:0] = {mbist_busy, merge_empty_q, lane_busy_q};
      REG_WR_LINES:     read_data = wr_lines;
      REG_RD_LINES:     read_data = rd_lines;
      REG_RD_ERRORS:    read_data = rd_errors;
      REG_ENC_BYTES:    read_data = enc_bytes;
      REG_MBIST_CTRL:   read_data[1:0] = {mbist_done, mbist_busy};
      REG_MBIST_FAIL:   read_data[MBIST_MACROS-1:0] = mbist_fail;
      REG_MBIST_CYCLES: read_data[15:0] = mbist_cycles;
      default:          read_hit = 1'b0;
    endcase
  end

  // RESPONSE
  // Loaded once per access and then held, which also makes the counter
  // snapshot stable for the rest of the aclk read.
  always_ff @(posedge clk) begin
    if (request) begin
      rsp_data  <= core_blocked ? '0 : read_data;
      rsp_error <= core_blocked || !read_hit;
    end
  end

endmodule
