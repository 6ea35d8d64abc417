// Per-lane write queue that sends its head line to the lane as two beats.
module lce_write_queue
  import nairn_pkg::*;
(
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  core_reset,
  input  logic                  push,
  input  logic [ADDR_BITS-1:0]  push_addr,
  input  logic [TAG_BITS-1:0]   push_tag,
  input  logic [LINE_BITS-1:0]  push_data,
  output logic                  not_full,
  output logic                  room_if_push,     // room at the next edge if pushed now
  output logic                  room_if_idle,     // room at the next edge if not pushed
  output logic                  busy,
  output logic                  wr_valid,
  input  logic                  wr_ready,
  output logic [BEAT_BITS-1:0]  wr_data,
  output logic                  wr_last,
  output logic [ADDR_BITS-1:0]  wr_addr,
  output logic [TAG_BITS-1:0]   wr_tag
);

  localparam int PTR_BITS = (WQ_LINES > 1) ? $clog2(WQ_LINES) : 1;
  localparam int COUNT_BITS = $clog2(WQ_LINES + 1);

  logic [ADDR_BITS-1:0] entry_addr [WQ_LINES];
  logic [TAG_BITS-1:0]  entry_tag  [WQ_LINES];
  logic [LINE_BITS-1:0] entry_data [WQ_LINES];

  logic [PTR_BITS-1:0]   head;
  logic [PTR_BITS-1:0]   tail;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic                  spare;            // count below WQ_LINES - 1
  logic                  head_beat;        // 1 while beat 1 of the head line is offered
  logic                  beat_taken;
  logic                  pop;

  // HANDSHAKE
  assign wr_valid = (count != '0);
  assign beat_taken = wr_valid & wr_ready;
  assign pop = beat_taken & head_beat;

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign busy = wr_valid;

  // ROOM FLAGS
  // Both answers are formed without push, which arrives from the centre of
  // the strip, and lce_host_write picks one. Only the local pop follows the
  // registered flags.
  assign room_if_push = spare | (not_full & pop);
  assign room_if_idle = not_full | pop;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      not_full <= 1'b1;
      spare <= (WQ_LINES > 1);
      head_beat <= 1'b0;
    end else begin
      count <= count_next;
      not_full <= (count_next < COUNT_BITS'(WQ_LINES));
      spare <= (count_next < COUNT_BITS'(WQ_LINES - 1));
      if (beat_taken) begin
        head_beat <= ~head_beat;
      end
      if (pop) begin
        head <= (head == PTR_BITS'(WQ_LINES - 1)) ? '0 : head + 1'b1;
      end
      if (push) begin
        tail <= (tail == PTR_BITS'(WQ_LINES - 1)) ? '0 : tail + 1'b1;
      end
    end
  end

  // LINE STORAGE
  always_ff @(posedge gated_clk) begin
    if (push) begin
      entry_addr[tail] <= push_addr;
      entry_tag[tail] <= push_tag;
      entry_data[tail] <= push_data;
    end
  end

  // BEAT SELECT
  assign wr_data = head_beat ? entry_data[head][LINE_BITS-1:BEAT_BITS] : entry_data[head][BEAT_BITS-1:0];
  assign wr_last = head_beat;
  assign wr_addr = entry_addr[head];
  assign wr_tag = entry_tag[head];

endmodule
