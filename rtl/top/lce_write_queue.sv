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
  logic [PTR_BITS-1:0]   head_next;
  logic                  head_beat_next;
  logic                  busy_q;

  // HANDSHAKE
  // busy_q equals count != 0. It is a flop of its own because it reaches the
  // write gate's enable at the centre of the strip.
  assign wr_valid = busy_q;
  assign beat_taken = wr_valid & wr_ready;
  assign pop = beat_taken & head_beat;

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
  assign busy = busy_q;

  assign head_beat_next = head_beat ^ beat_taken;
  assign head_next = !pop ? head : (head == PTR_BITS'(WQ_LINES - 1)) ? '0 : head + 1'b1;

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
      busy_q <= 1'b0;
      not_full <= 1'b1;
      spare <= (WQ_LINES > 1);
      head_beat <= 1'b0;
    end else begin
      count <= count_next;
      busy_q <= (count_next != '0);
      not_full <= (count_next < COUNT_BITS'(WQ_LINES));
      spare <= (count_next < COUNT_BITS'(WQ_LINES - 1));
      head_beat <= head_beat_next;
      head <= head_next;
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
  // Every 64-bit slice of the beat, and the address and tag, has its own
  // one-hot copy of the head and beat, loaded from their next values. A
  // binary head drove the whole 256-bit mux from one flop, 243 ps late at
  // the lane's wr_data pins (run top-18). The keep attribute stops synthesis
  // from merging the copies.
  localparam int SLICES = BEAT_BITS / BANK_BITS;

  logic [WQ_LINES-1:0] line_pick;

  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset) begin
      line_pick <= WQ_LINES'(1);
    end else begin
      for (int i = 0; i < WQ_LINES; i++) begin
        line_pick[i] <= (head_next == PTR_BITS'(i));
      end
    end
  end

  always_comb begin
    wr_addr = '0;
    wr_tag = '0;
    for (int i = 0; i < WQ_LINES; i++) begin
      wr_addr = wr_addr | (entry_addr[i] & {ADDR_BITS{line_pick[i]}});
      wr_tag = wr_tag | (entry_tag[i] & {TAG_BITS{line_pick[i]}});
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [WQ_LINES-1:0]  pick_low;    // head entry, beat 0
    logic [WQ_LINES-1:0]  pick_high;   // head entry, beat 1
    logic [BANK_BITS-1:0] part;

    (* keep *)
    always_ff @(posedge clk) begin
      if (core_reset) begin
        pick_low <= WQ_LINES'(1);
        pick_high <= '0;
      end else begin
        for (int i = 0; i < WQ_LINES; i++) begin
          pick_low[i] <= (head_next == PTR_BITS'(i)) & ~head_beat_next;
          pick_high[i] <= (head_next == PTR_BITS'(i)) & head_beat_next;
        end
      end
    end

    always_comb begin
      part = '0;
      for (int i = 0; i < WQ_LINES; i++) begin
        part = part | (entry_data[i][s * BANK_BITS +: BANK_BITS] & {BANK_BITS{pick_low[i]}})
                    | (entry_data[i][BEAT_BITS + s * BANK_BITS +: BANK_BITS] & {BANK_BITS{pick_high[i]}});
      end
    end

    assign wr_data[s * BANK_BITS +: BANK_BITS] = part;
  end

  assign wr_last = head_beat;

endmodule
