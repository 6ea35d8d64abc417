// Host write input register with channel steering into the lane write queues.
module lce_host_write
  import nairn_pkg::*;
(
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  core_reset,
  input  logic                  reset_n_sync,   // core synchronizer output
  input  logic                  mbist_mode,
  input  logic [5:0]            cfg_chan_sel,
  input  logic                  host_wr_valid,
  output logic                  host_wr_ready,
  input  logic [ADDR_BITS-1:0]  host_wr_addr,
  input  logic [TAG_BITS-1:0]   host_wr_tag,
  input  logic [LINE_BITS-1:0]  host_wr_data,
  input  logic [LANES-1:0]      queue_not_full,
  input  logic [LANES-1:0]      queue_room_if_push,
  input  logic [LANES-1:0]      queue_room_if_idle,
  output logic [LANES-1:0]      queue_push,
  output logic [ADDR_BITS-1:0]  line_addr,
  output logic [TAG_BITS-1:0]   line_tag,
  output logic [LINE_BITS-1:0]  line_data,
  output logic                  holding,
  input  logic                  port_open,      // write gate passes the next edge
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
  logic [LANES-1:0]     queue_room;
  logic                 next_valid;
  logic                 incoming_room;
  logic                 holding_room;
  logic                 ready_next;

  // CHANNEL SELECT
  // The decoded select is registered, so host_wr_addr meets only the AND-OR
  // below. A new CHAN_SEL then applies one edge later, which is still at
  // least one edge before the write response can complete.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      select_bit <= ADDR_BITS'(1);
    end else begin
      for (int i = 0; i < ADDR_BITS; i++) begin
        select_bit[i] <= (cfg_chan_sel == 6'(i));
      end
    end
  end

  // CHANNEL OF THE INCOMING LINE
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
  // to its queue in this cycle, so a new line can always be taken. The room
  // for a new line and for the held line are found apart and selected last.
  // PORT RESET
  // A copy of the core reset taken from the synchronizer next to this port, so
  // the port gate does not wait on the reset's own fanout tree. It asserts at
  // the same edge as core_reset. The keep on both processes stops synthesis
  // from merging the copy with core_reset, whose fanout it would then take.
  logic port_reset;

  (* keep *)
  always_ff @(posedge clk) begin
    port_reset <= ~reset_n_sync;
  end

  assign host_wr_ready = ready_reg & ~port_reset & port_open;
  assign accept = host_wr_valid & host_wr_ready;

  assign queue_push = line_lane & queue_not_full & {LANES{line_valid}};

  // The push is applied here rather than in the queues to avoid a round trip
  // to queues placed up to 400 um away within one cycle.
  assign queue_room = (queue_push & queue_room_if_push) | (~queue_push & queue_room_if_idle);

  assign next_valid = ready_reg ? (host_wr_valid & port_open) : line_valid;
  assign incoming_room = ~(host_wr_valid & port_open) | queue_room[incoming_channel];
  assign holding_room = ~line_valid | ((line_lane & queue_room) != '0);
  assign ready_next = ready_reg ? incoming_room : holding_room;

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
  // The register loads whenever it is free after this edge, so host_wr_valid
  // stays off the enables of its 568 flops (run top-23: host_wr_valid to
  // line_data, -44.9 ps on 279 endpoints on global routes). What it takes
  // without a line is never used, because line_valid stays low then.
  always_ff @(posedge gated_clk) begin
    if (ready_reg) begin
      line_addr <= host_wr_addr;
      line_tag <= host_wr_tag;
      line_data <= host_wr_data;
    end
  end

endmodule
