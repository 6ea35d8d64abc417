// AXI4-Lite slave that passes one access at a time to the clk-domain register block.
module lce_axi_slave
  import nairn_pkg::*;
(
  input  logic                          aclk,
  input  logic                          axi_reset,
  input  logic                          aresetn,      // pin

  // AXI4-Lite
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

  // request to the clk domain
  output logic                          req_toggle,
  output logic                          req_write,
  output logic [AXI_ADDR_BITS-3:0]      req_addr,     // word address
  output logic [5:0]                    req_wdata,    // writable bits of byte 0
  output logic                          req_wstrb,    // byte 0 strobe

  // response from the clk domain
  input  logic                          ack_toggle,
  input  logic [AXI_DATA_BITS-1:0]      rsp_data,
  input  logic                          rsp_error
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    READ_ADDR,
    READ_WAIT,
    READ_RESP,
    WRITE_ADDR,
    WRITE_WAIT,
    WRITE_RESP
  } state_t;

  state_t state;
  state_t state_next;

  logic   arready_q;
  logic   awready_q;                                  // also drives wready
  logic   rvalid_q;
  logic   bvalid_q;

  logic   read_accept;
  logic   write_accept;
  logic   response_ready;

  // HANDSHAKES
  assign read_accept    = (state == READ_ADDR) && axi_arvalid;
  assign write_accept   = (state == WRITE_ADDR) && axi_awvalid && axi_wvalid;
  assign response_ready = (ack_toggle == req_toggle);

  // NEXT STATE
  // A read waiting in the same cycle as a complete write goes first.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (axi_arvalid) begin
          state_next = READ_ADDR;
        end else if (axi_awvalid && axi_wvalid) begin
          state_next = WRITE_ADDR;
        end
      end
      READ_ADDR: begin
        if (axi_arvalid) begin
          state_next = READ_WAIT;
        end
      end
      READ_WAIT: begin
        if (response_ready) begin
          state_next = READ_RESP;
        end
      end
      READ_RESP: begin
        if (axi_rready) begin
          state_next = IDLE;
        end
      end
      WRITE_ADDR: begin
        if (axi_awvalid && axi_wvalid) begin
          state_next = WRITE_WAIT;
        end
      end
      WRITE_WAIT: begin
        if (response_ready) begin
          state_next = WRITE_RESP;
        end
      end
      WRITE_RESP: begin
        if (axi_bready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // STATE AND HANDSHAKE FLOPS
  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      state     <= IDLE;
      arready_q <= 1'b0;
      awready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      bvalid_q  <= 1'b0;
    end else begin
      state     <= state_next;
      arready_q <= (state_next == READ_ADDR);
      awready_q <= (state_next == WRITE_ADDR);
      rvalid_q  <= (state_next == READ_RESP);
      bvalid_q  <= (state_next == WRITE_RESP);
    end
  end

  // Hold every ready and valid low in the cycle that first samples axi_reset,
  // because the flops behind them only clear at the following edge.
  // The AXI standard also wants RVALID and BVALID low for as long as ARESETn
  // is low, power-up included, and axi_reset comes three edges after the pin,
  // so those two are gated by the pin as well.
  assign axi_arready = arready_q && !axi_reset;
  assign axi_awready = awready_q && !axi_reset;
  assign axi_wready  = awready_q && !axi_reset;
  assign axi_rvalid  = rvalid_q && !axi_reset && aresetn;
  assign axi_bvalid  = bvalid_q && !axi_reset && aresetn;

  // REQUEST
  // Every writable field lies in bits 5:0, so only those and their strobe
  // are passed on.
  // The toggle and the fields change at the same aclk edge and then stay put
  // until the next access, so the clk side may sample them at either clk edge.
  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      req_toggle <= 1'b0;
    end else if (read_accept || write_accept) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge aclk) begin
    if (read_accept) begin
      req_write <= 1'b0;
      req_addr  <= axi_araddr[AXI_ADDR_BITS-1:2];
    end else if (write_accept) begin
      req_write <= 1'b1;
      req_addr  <= axi_awaddr[AXI_ADDR_BITS-1:2];
      req_wdata <= axi_wdata[5:0];
      req_wstrb <= axi_wstrb[0];
    end
  end

  // RESPONSE
  // Loaded on every edge of the wait state, without the acknowledge term,
  // to keep the toggle compare off this wide enable. The last load is at
  // the edge that sees the acknowledge, and that edge also sees its data.
  always_ff @(posedge aclk) begin
    if (axi_reset) begin
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
      axi_bresp <= RESP_OKAY;
    end else if (state == READ_WAIT) begin
      axi_rdata <= rsp_data;
      axi_rresp <= rsp_error ? RESP_SLVERR : RESP_OKAY;
    end else if (state == WRITE_WAIT) begin
      axi_bresp <= rsp_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
