// Lane write side: input register, slot bookkeeping, line reader and completions.
module lane_write_ctrl
  import nairn_pkg::*;
(
  input  logic                  clk,             // free-running, for wr_ready alone
  input  logic                  gated_clk,
  input  logic                  reset,
  input  logic                  test_mode,
  input  logic                  port_hold,       // port block copy for wr_ready
  input  logic                  cmp_hold,        // port block copy for cmp_valid
  input  logic                  cfg_enable,

  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [BEAT_BITS-1:0]  wr_data,
  input  logic                  wr_last,
  input  logic [ADDR_BITS-1:0]  wr_addr,
  input  logic [TAG_BITS-1:0]   wr_tag,

  output logic                  cmp_valid,
  input  logic                  cmp_ready,
  output logic [TAG_BITS-1:0]   cmp_tag,

  output logic                  buffer_wen,
  output logic [BANK_ADDR-1:0]  buffer_waddr,
  output logic [BEAT_BITS-1:0]  buffer_wdata,
  output logic                  buffer_ren,
  output logic [BANK_ADDR-1:0]  buffer_raddr,
  input  logic [BEAT_BITS-1:0]  buffer_rdata,

  output logic                  line_valid,
  input  logic                  line_ready,
  output logic [LINE_BITS-1:0]  line_data,
  output logic [ADDR_BITS-1:0]  line_addr,

  input  logic                  line_sent,       // registered, a cycle after a last beat left on dram_wr_
  output logic                  write_busy,
  output logic                  write_accept
);

  localparam int SLOT_BITS  = BANK_ADDR - 1;         // two entries a line
  localparam int COUNT_BITS = SLOT_BITS + 1;

  // INPUT REGISTER
  logic                  ready_q;
  logic                  mid_line;
  logic                  beat_valid;
  logic                  beat_second;
  logic                  beat_last;
  logic [BEAT_BITS-1:0]  beat_data;
  logic [ADDR_BITS-1:0]  beat_addr;
  logic [TAG_BITS-1:0]   beat_tag;
  logic                  line_start;
  logic                  mid_line_next;

  assign wr_ready      = ready_q & ~port_hold;
  assign write_accept  = wr_valid & wr_ready;
  assign line_start    = write_accept & ~mid_line;
  assign mid_line_next = write_accept ? ~wr_last : mid_line;

  // Loaded every cycle, so no enable from the port reaches the wide register.
  always_ff @(posedge gated_clk) begin
    beat_data   <= wr_data;
    beat_addr   <= wr_addr;
    beat_tag    <= wr_tag;
    beat_last   <= wr_last;
    beat_second <= mid_line;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      mid_line   <= 1'b0;
    end else begin
      beat_valid <= write_accept;
      mid_line   <= mid_line_next;
    end
  end

  // SLOT ACCOUNTING
  logic [COUNT_BITS-1:0] used_count;                 // slots taken and not yet freed
  logic [COUNT_BITS-1:0] used_next;
  logic               slot_freed;

  assign used_next  = used_count + COUNT_BITS'(line_start) - COUNT_BITS'(slot_freed);
  assign write_busy = used_count != '0;

  always_ff @(posedge gated_clk) begin
    if (reset)
      used_count <= '0;
    else
      used_count <= used_next;
  end

  // wr_ready sits on the free-running clock so that it follows cfg_enable while the lane is gated.
  always_ff @(posedge clk) begin
    if (reset)
      ready_q <= 1'b0;
    else
      ready_q <= mid_line_next | (cfg_enable & (used_next != COUNT_BITS'(LINE_SLOTS)));
  end

  // BANK WRITE
  logic [SLOT_BITS:0] write_pointer;                 // slot being filled, with wrap bit
  logic               line_commit;

  assign line_commit  = beat_valid & beat_last;
  assign buffer_wen   = beat_valid;
  assign buffer_waddr = {write_pointer[SLOT_BITS-1:0], beat_second};
  assign buffer_wdata = beat_data;

  always_ff @(posedge gated_clk) begin
    if (reset)
      write_pointer <= '0;
    else if (line_commit)
      write_pointer <= write_pointer + 1'b1;
  end

  // ADDRESS AND TAG FIFO
  logic [SLOT_BITS-1:0] cmp_slot;
  logic [SLOT_BITS+1:0] data_read;
  logic [ADDR_BITS-1:0] fifo_addr;
  logic [TAG_BITS-1:0]  fifo_tag;

  lane_line_fifo u_line_fifo (
    .clk          (gated_clk),
    .test_mode    (test_mode),
    .write_enable (beat_valid & ~beat_second),
    .write_slot   (write_pointer[SLOT_BITS-1:0]),
    .write_addr   (beat_addr),
    .write_tag    (beat_tag),
    .addr_slot    (data_read[SLOT_BITS:1]),
    .addr         (fifo_addr),
    .tag_slot     (cmp_slot),
    .tag          (fifo_tag)
  );

  // LINE READER
  // Reads run one beat ahead of the encoder handshake. When beat 0 of the next line arrives while
  // the assembly register still holds an untaken line, the beat and the read behind it are dropped
  // and the line is read again once the held line is surely taken.
  logic [SLOT_BITS+1:0] next_read;                   // wrap, slot, beat
  logic [SLOT_BITS+1:0] fetch_read;
  logic                 fetch_enable;
  logic                 data_valid;
  logic                 first_loaded;
  logic                 read_wait;
  logic                 line_take;
  logic                 load_first;
  logic                 load_second;
  logic                 read_drop;
  logic                 read_issue;

  assign line_take   = line_valid & line_ready;
  assign load_first  = data_valid & ~data_read[0] & (~line_valid | line_ready);
  assign read_drop   = data_valid & ~data_read[0] & line_valid & ~line_ready;
  assign load_second = data_valid & data_read[0] & first_loaded;
  assign read_issue  = ~read_drop
                     & (next_read[SLOT_BITS+1:1] != write_pointer)
                     & (~read_wait | ~line_valid | line_ready);

  assign buffer_ren   = fetch_enable;
  assign buffer_raddr = fetch_read[BANK_ADDR-1:0];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      next_read    <= '0;
      read_wait    <= 1'b0;
      fetch_enable <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      if (read_drop) begin
        next_read <= data_read;
        read_wait <= 1'b1;
      end else if (read_issue) begin
        next_read <= next_read + 1'b1;
        read_wait <= 1'b0;
      end
      fetch_enable <= read_issue;
      data_valid   <= fetch_enable & ~read_drop;
    end
  end

  always_ff @(posedge gated_clk) begin
    fetch_read <= next_read;
    data_read  <= fetch_read;
  end

  // ASSEMBLY REGISTER
  // The halves load through clock gates, so the bank read data reaches the flops through the
  // collar bypass mux alone.
  logic                 first_clk;
  logic                 second_clk;
  logic [BEAT_BITS-1:0] first_beat;
  logic [BEAT_BITS-1:0] second_beat;

  nairn_clock_gate u_first_gate (
    .clk         (gated_clk),
    .enable      (load_first),
    .test_enable (test_mode),
    .gated_clk   (first_clk)
  );

  nairn_clock_gate u_second_gate (
    .clk         (gated_clk),
    .enable      (load_second),
    .test_enable (test_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat <= buffer_rdata;
  end

  always_ff @(posedge second_clk) begin
    second_beat <= buffer_rdata;
    line_addr   <= fifo_addr;
  end

  assign line_data = {second_beat, first_beat};

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      line_valid   <= 1'b0;
      first_loaded <= 1'b0;
    end else begin
      if (load_second)
        line_valid <= 1'b1;
      else if (line_take)
        line_valid <= 1'b0;

      if (load_first)
        first_loaded <= 1'b1;
      else if (load_second)
        first_loaded <= 1'b0;
    end
  end

  // COMPLETIONS
  logic [COUNT_BITS-1:0] sent_count;                 // lines out on dram_wr_ awaiting cmp_
  logic                 cmp_valid_q;
  logic                 cmp_accept;
  logic                 cmp_load;

  assign cmp_valid  = cmp_valid_q & ~cmp_hold;
  assign cmp_accept = cmp_valid & cmp_ready;
  assign cmp_load   = (sent_count != '0) & (~cmp_valid_q | cmp_accept);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sent_count  <= '0;
      cmp_slot    <= '0;
      cmp_valid_q <= 1'b0;
      slot_freed  <= 1'b0;
    end else begin
      sent_count <= sent_count + COUNT_BITS'(line_sent) - COUNT_BITS'(cmp_load);
      if (cmp_load)
        cmp_slot <= cmp_slot + 1'b1;
      if (cmp_load)
        cmp_valid_q <= 1'b1;
      else if (cmp_accept)
        cmp_valid_q <= 1'b0;
      slot_freed <= cmp_accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cmp_load)
      cmp_tag <= fifo_tag;
  end

endmodule
