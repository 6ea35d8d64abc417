// Host write input register with channel steering into the lane write queues.
module lce_host_write
  import nairn_pkg::*;
(
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  core_reset,
  input  logic                  mbist_mode,
  input  logic [5:0]            cfg_chan_sel,
  input  logic                  host_wr_valid,
  output logic                  host_wr_ready,
  input  logic [ADDR_BITS-1:0]  host_wr_addr,
  input  logic [TAG_BITS-1:0]   host_wr_tag,
  input  logic [LINE_BITS-1:0]  host_wr_data,
  input  logic [LANES-1:0]      queue_not_full,
  input  logic [LANES-1:0]      queue_not_full_next,
  output logic [LANES-1:0]      queue_push,
  output logic [ADDR_BITS-1:0]  line_addr,
  output logic [TAG_BITS-1:0]   line_tag,
  output logic [LINE_BITS-1:0]  line_data,
  output logic                  holding,
  output logic                  ev_wr_line
);

  logic [ADDR_BITS-1:0] select_bit;         // one-hot of cfg_chan_sel, empty above bit 39
  logic [ADDR_BITS:0]   addr_extended;
  logic [1:0]           incoming_channel;
  logic [LANES-1:0]     incoming_lane;

  logic                 ready_reg;
  logic                 accept;
  logic                 line_valid;
  logic [LANES-1:0]     line_lane;
  logic                 next_valid;
  logic [LANES-1:0]     next_lane;
  logic                 ready_next;

  // CHANNEL OF THE INCOMING LINE
  // The shift is written as an AND-OR of a decoded select to keep the
  // host_wr_addr input path shallow.
  always_comb begin
    for (int i = 0; i < ADDR_BITS; i++) begin
      select_bit[i] = (cfg_chan_sel == 6'(i));
    end
  end

  assign addr_extended = {1'b0, host_wr_addr};
  assign incoming_channel[0] = |(addr_extended[ADDR_BITS-1:0] & select_bit);
  assign incoming_channel[1] = |(addr_extended[ADDR_BITS:1] & select_bit);

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      incoming_lane[k] = (incoming_channel == 2'(k));
    end
  end

  // HANDSHAKE
  // ready_reg is high only when the input register is empty or its line moves
  // to its queue in this cycle, so a new line can always be taken.
  assign host_wr_ready = ready_reg & ~core_reset;
  assign accept = host_wr_valid & host_wr_ready;

  assign queue_push = line_lane & queue_not_full & {LANES{line_valid}};

  assign next_valid = ready_reg ? host_wr_valid : line_valid;
  assign next_lane = ready_reg ? incoming_lane : line_lane;
  assign ready_next = ~next_valid | ((next_lane & queue_not_full_next) != '0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_reg <= ~mbist_mode;
      line_valid <= 1'b0;
      line_lane <= '0;
      ev_wr_line <= 1'b0;
    end else begin
      ready_reg <= ~mbist_mode & ready_next;
      line_valid <= next_valid;
      ev_wr_line <= accept;
      if (ready_reg) begin
        line_lane <= incoming_lane;
      end
    end
  end

  assign holding = line_valid;

  // INPUT REGISTER
  always_ff @(posedge gated_clk) begin
    if (accept) begin
      line_addr <= host_wr_addr;
      line_tag <= host_wr_tag;
      line_data <= host_wr_data;
    end
  end

endmodule
