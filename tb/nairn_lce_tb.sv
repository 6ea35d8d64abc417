`timescale 1ns/1ps
// Self-checking testbench of nairn_lce: host link, four memory controllers and an AXI4-Lite master.
module nairn_lce_tb;
  import nairn_pkg::*;

  localparam int CASE_BITS   = 32 + LINE_BITS + 2 * BEAT_BITS;
  localparam int MAX_LINES   = 1024;
  localparam int MAX_EDGES   = 3072;
  localparam int EDGE_BASE   = MAX_LINES;          // first edge line in line_cases
  localparam int MAX_READS   = 256;
  localparam int HISTORY     = 256;
  localparam int LAT_LIMIT   = 8;
  localparam longint NEVER    = 64'h1000_0000_0000_0000;
  localparam int MODEL_RANDOM_KLINES = 992;       // nairn_top.py, depth 3, uniform random channels
  localparam int MARCH_OPS   = 2 * 10 * BANK_WORDS; // March C- over two backgrounds, one bus operation a cycle
  // A lane's busy flag falls 2 edges after its last transfer, the wake register and the write gate enable 1 each.
  localparam int GATE_CLOSE_EDGES = 4;
  localparam int GATE_WAKE_EDGES  = 1;           // a valid reaches the write gate through its enable register
  localparam int GATE_FORCE_EDGES = 1;           // GATE_CTRL reaches the enable register by the write response
  localparam int DRAIN_FIRST_EDGES = 1;          // host_rd_valid is already high when the stall ends
  localparam int DRAIN_WINDOW      = 100;        // cycles, fewer than the lines of a full merge buffer
  localparam int DRAIN_SLACK       = 2;          // lines

  // An odd step keeps tags unique over 65,536 lines and toggles every tag bit within a few lines.
  localparam logic [TAG_BITS-1:0] TAG_STEP = 16'h9E37;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CHAN_SEL     = 12'h004;
  localparam logic [11:0] REG_LANE_EN      = 12'h008;
  localparam logic [11:0] REG_GATE_CTRL    = 12'h00C;
  localparam logic [11:0] REG_STATUS       = 12'h010;
  localparam logic [11:0] REG_WR_LINES     = 12'h020;
  localparam logic [11:0] REG_RD_LINES     = 12'h024;
  localparam logic [11:0] REG_RD_ERRORS    = 12'h028;
  localparam logic [11:0] REG_ENC_BYTES    = 12'h02C;
  localparam logic [11:0] REG_MBIST_CTRL   = 12'h040;
  localparam logic [11:0] REG_MBIST_FAIL   = 12'h044;
  localparam logic [11:0] REG_MBIST_CYCLES = 12'h048;
  localparam logic [31:0] ID_VALUE         = 32'h4E4C4345;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // RUN OPTIONS
  string  test_name;
  int     seed;
  bit     trace;
  real    period_ns;
  longint watchdog_cycles;

  // CLOCKS AND RESETS
  logic   clk;
  logic   aclk;
  logic   rst_n;
  logic   aresetn;
  longint cycle;                          // clk rising edges so far
  longint aclk_edge;                      // aclk rising edges so far

  // HOST LINK
  logic                 host_wr_valid;
  logic                 host_wr_ready;
  logic [ADDR_BITS-1:0] host_wr_addr;
  logic [TAG_BITS-1:0]  host_wr_tag;
  logic [LINE_BITS-1:0] host_wr_data;
  logic                 host_cmp_valid;
  logic                 host_cmp_ready;
  logic [TAG_BITS-1:0]  host_cmp_tag;
  logic                 host_rd_valid;
  logic                 host_rd_ready;
  logic [TAG_BITS-1:0]  host_rd_tag;
  logic                 host_rd_err;
  logic [LINE_BITS-1:0] host_rd_data;

  // MEMORY CONTROLLERS
  logic                 dram_wr_valid [LANES];
  logic                 dram_wr_ready [LANES];
  logic [BEAT_BITS-1:0] dram_wr_data  [LANES];
  logic [ENC_BITS-1:0]  dram_wr_enc   [LANES];
  logic [SIZE_BITS-1:0] dram_wr_size  [LANES];
  logic                 dram_wr_last  [LANES];
  logic [ADDR_BITS-1:0] dram_wr_addr  [LANES];
  logic                 dram_rd_valid [LANES];
  logic                 dram_rd_ready [LANES];
  logic [BEAT_BITS-1:0] dram_rd_data  [LANES];
  logic [ENC_BITS-1:0]  dram_rd_enc   [LANES];
  logic [SIZE_BITS-1:0] dram_rd_size  [LANES];
  logic [TAG_BITS-1:0]  dram_rd_tag   [LANES];
  logic                 dram_rd_last  [LANES];

  // AXI4-LITE
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // TEST
  logic                   test_mode;
  logic                   scan_en;
  logic                   mbist_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  nairn_lce dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .aclk           (aclk),
    .aresetn        (aresetn),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_mode     (mbist_mode),
    .scan_in        (scan_in),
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
    .dram0_wr_ready (dram_wr_ready[0]),
    .dram0_wr_data  (dram_wr_data[0]),
    .dram0_wr_enc   (dram_wr_enc[0]),
    .dram0_wr_size  (dram_wr_size[0]),
    .dram0_wr_last  (dram_wr_last[0]),
    .dram0_wr_addr  (dram_wr_addr[0]),
    .dram0_rd_valid (dram_rd_valid[0]),
    .dram0_rd_ready (dram_rd_ready[0]),
    .dram0_rd_data  (dram_rd_data[0]),
    .dram0_rd_enc   (dram_rd_enc[0]),
    .dram0_rd_size  (dram_rd_size[0]),
    .dram0_rd_tag   (dram_rd_tag[0]),
    .dram0_rd_last  (dram_rd_last[0]),
    .dram1_wr_valid (dram_wr_valid[1]),
    .dram1_wr_ready (dram_wr_ready[1]),
    .dram1_wr_data  (dram_wr_data[1]),
    .dram1_wr_enc   (dram_wr_enc[1]),
    .dram1_wr_size  (dram_wr_size[1]),
    .dram1_wr_last  (dram_wr_last[1]),
    .dram1_wr_addr  (dram_wr_addr[1]),
    .dram1_rd_valid (dram_rd_valid[1]),
    .dram1_rd_ready (dram_rd_ready[1]),
    .dram1_rd_data  (dram_rd_data[1]),
    .dram1_rd_enc   (dram_rd_enc[1]),
    .dram1_rd_size  (dram_rd_size[1]),
    .dram1_rd_tag   (dram_rd_tag[1]),
    .dram1_rd_last  (dram_rd_last[1]),
    .dram2_wr_valid (dram_wr_valid[2]),
    .dram2_wr_ready (dram_wr_ready[2]),
    .dram2_wr_data  (dram_wr_data[2]),
    .dram2_wr_enc   (dram_wr_enc[2]),
    .dram2_wr_size  (dram_wr_size[2]),
    .dram2_wr_last  (dram_wr_last[2]),
    .dram2_wr_addr  (dram_wr_addr[2]),
    .dram2_rd_valid (dram_rd_valid[2]),
    .dram2_rd_ready (dram_rd_ready[2]),
    .dram2_rd_data  (dram_rd_data[2]),
    .dram2_rd_enc   (dram_rd_enc[2]),
    .dram2_rd_size  (dram_rd_size[2]),
    .dram2_rd_tag   (dram_rd_tag[2]),
    .dram2_rd_last  (dram_rd_last[2]),
    .dram3_wr_valid (dram_wr_valid[3]),
    .dram3_wr_ready (dram_wr_ready[3]),
    .dram3_wr_data  (dram_wr_data[3]),
    .dram3_wr_enc   (dram_wr_enc[3]),
    .dram3_wr_size  (dram_wr_size[3]),
    .dram3_wr_last  (dram_wr_last[3]),
    .dram3_wr_addr  (dram_wr_addr[3]),
    .dram3_rd_valid (dram_rd_valid[3]),
    .dram3_rd_ready (dram_rd_ready[3]),
    .dram3_rd_data  (dram_rd_data[3]),
    .dram3_rd_enc   (dram_rd_enc[3]),
    .dram3_rd_size  (dram_rd_size[3]),
    .dram3_rd_tag   (dram_rd_tag[3]),
    .dram3_rd_last  (dram_rd_last[3]),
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

  // ERRORS
  int errors;

  task automatic fail(string message);
    errors++;
    $display("ERROR @%0d %0t: %s", cycle, $realtime, message);
    if (errors >= 25) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // CASE TABLES
  logic [CASE_BITS-1:0] line_cases [MAX_LINES + MAX_EDGES];
  logic [CASE_BITS-1:0] read_cases [MAX_READS];
  int line_count;
  int edge_count;
  int read_count;
  int two_beat_case;                      // first line sent as two beats

  function automatic logic [31:0] case_meta(logic [CASE_BITS-1:0] word);
    return word[CASE_BITS-1 -: 32];
  endfunction

  function automatic logic [LINE_BITS-1:0] case_line(logic [CASE_BITS-1:0] word);
    return word[2*BEAT_BITS +: LINE_BITS];
  endfunction

  function automatic logic [BEAT_BITS-1:0] case_beat(logic [CASE_BITS-1:0] word, int index);
    return word[index*BEAT_BITS +: BEAT_BITS];
  endfunction

  task automatic load_cases();
    $readmemh("tests/cases/top_lines.hex", line_cases);
    $readmemh("tests/cases/top_reads.hex", read_cases);
    $readmemh("tests/cases/top_edges.hex", line_cases, EDGE_BASE);
    line_count = 0;
    while (line_count < MAX_LINES && case_meta(line_cases[line_count]) != 32'hFFFF_FFFF)
      line_count++;
    edge_count = 0;
    while (edge_count < MAX_EDGES && case_meta(line_cases[EDGE_BASE + edge_count]) != 32'hFFFF_FFFF)
      edge_count++;
    two_beat_case = 0;
    while (two_beat_case < line_count - 1 && ((case_meta(line_cases[two_beat_case]) >> 12) & 15) != 2)
      two_beat_case++;
    read_count = 0;
    while (read_count < MAX_READS && case_meta(read_cases[read_count]) != 32'hFFFF_FFFF)
      read_count++;
    if (line_count < 100 || line_count == MAX_LINES || read_count < 20 || read_count == MAX_READS
        || edge_count < 100 || edge_count == MAX_EDGES)
      fail($sformatf("case files not read (%0d lines, %0d reads, %0d edge lines)", line_count, read_count,
                     edge_count));
  endtask

  // CLOCK GENERATION
  // Both phases are whole picoseconds, so the period is exact at 1 ps precision.
  initial begin
    real high_ns;
    clk = 1'b0;
    aclk = 1'b0;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  initial aclk_edge = 0;
  always @(posedge aclk)
    aclk_edge <= aclk_edge + 1;

  // Every bench process waits for a quarter period after a clk edge. A delay
  // that ends on a clk edge can make Verilator lose that edge for the
  // always blocks, so tick(0) returns at once.
  task automatic tick(int count);
    if (count > 0) begin
      repeat (count) @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  // Moves to a quarter period after an aclk-aligned clk edge.
  task automatic tick_aligned();
    @(posedge aclk);
    #(period_ns / 4.0);
  endtask

  // RESET WINDOWS
  // A reset asserted after edge a0 is sampled at a0+1 and a0+2, the copy is set
  // at a0+3 and the lane copy at a0+4. Host ports are quiet from the falling
  // edge after a0+3 and the lane ports from the one after a0+4, in both cases
  // until the copy falls after the matching release edge.
  longint core_assert_edge;
  longint core_release_edge;
  longint axi_assert_edge;
  longint axi_release_edge;
  bit     core_flushed;

  function automatic bit core_host_quiet(longint edge_index);
    return core_assert_edge >= 0 && edge_index >= core_assert_edge + 3 && edge_index <= core_release_edge + 2;
  endfunction

  function automatic bit core_lane_quiet(longint edge_index);
    return core_assert_edge >= 0 && edge_index >= core_assert_edge + 4 && edge_index <= core_release_edge + 3;
  endfunction

  // The lane's reset copy and its encoder reset follow the lane quiet window by a few edges.
  function automatic bit core_reset_near(longint edge_index);
    return core_assert_edge >= 0 && edge_index >= core_assert_edge && edge_index <= core_release_edge + 8;
  endfunction

  function automatic bit axi_quiet(longint edge_index);
    return axi_assert_edge >= 0 && edge_index >= axi_assert_edge + 3 && edge_index <= axi_release_edge + 2;
  endfunction

  task automatic core_reset_on();
    rst_n = 1'b0;
    core_assert_edge = cycle;
    core_release_edge = NEVER;
    core_flushed = 1'b0;
  endtask

  task automatic core_reset_off();
    rst_n = 1'b1;
    core_release_edge = cycle;
  endtask

  task automatic axi_reset_on();
    aresetn = 1'b0;
    axi_assert_edge = aclk_edge;
    axi_release_edge = NEVER;
  endtask

  task automatic axi_reset_off();
    aresetn = 1'b1;
    axi_release_edge = aclk_edge;
  endtask

  // CORE SETTINGS SEEN BY THE BENCH
  logic [5:0] chan_sel;
  logic [5:0] chan_sel_next;
  bit         chan_sel_pending;
  longint     chan_sel_from;                // first edge that may use the new value
  longint     chan_sel_until;               // last edge that may still use the old value

  function automatic int channel_of(logic [ADDR_BITS-1:0] addr, logic [5:0] select);
    logic [63:0] wide;
    wide = 64'(addr) >> select;
    return int'(wide[1:0]);
  endfunction

  function automatic logic [ADDR_BITS-1:0] address_for(int channel, logic [5:0] select);
    logic [63:0] wide;
    wide = {$urandom, $urandom};
    wide[63:ADDR_BITS] = '0;
    if (select < ADDR_BITS)
      wide[select] = channel[0];
    if (select + 1 < ADDR_BITS)
      wide[select + 1] = channel[1];
    return wide[ADDR_BITS-1:0];
  endfunction

  // WRITE SCOREBOARD
  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    logic [TAG_BITS-1:0]  tag;
    int                   index;
    int                   channel_a;
    int                   channel_b;
    bit                   done;
    longint               edge_in;              // accepted on host_wr_
    longint               edge_out;             // last beat accepted on dram<k>_wr_
  } write_t;

  typedef struct {
    logic [ENC_BITS-1:0]  enc;
    logic [SIZE_BITS-1:0] size;
    logic [BEAT_BITS-1:0] beat0;
    logic [BEAT_BITS-1:0] beat1;
    int                   index;
  } stored_t;

  write_t  writes [$];
  int      write_queue [LANES][$];
  logic [TAG_BITS-1:0] cmp_queue [LANES][$];
  stored_t dram_store [LANES][logic [ADDR_BITS-1:0]];

  // READ SCOREBOARD
  typedef struct {
    logic [BEAT_BITS-1:0] beat [2];
    bit                   last [2];
    int                   beats;
    logic [ENC_BITS-1:0]  enc;
    logic [SIZE_BITS-1:0] size;
    logic [TAG_BITS-1:0]  tag;
    logic [LINE_BITS-1:0] line;
    bit                   err;
  } read_item_t;

  typedef struct {
    logic [TAG_BITS-1:0]  tag;
    logic [LINE_BITS-1:0] line;
    bit                   err;
    longint               edge_in;
    bit                   timed;
  } read_wait_t;

  read_item_t read_source [LANES][$];
  read_wait_t read_queue [LANES][$];

  // TRAFFIC CONTROLS
  bit  wr_run;
  int  wr_pattern;                        // 0 interleaved, 1 random, 2 one channel
  int  wr_channel;
  int  wr_left;                           // lines still to offer, negative for no limit
  int  wr_gap_pct;
  int  wr_sequence;
  int  wr_case_next;
  logic [TAG_BITS-1:0] wr_tag_next;
  int  wr_index;                          // case of the line on host_wr_
  bit  wr_record;
  int  wr_record_channels [$];
  bit  wr_edges;                          // offer each edge line LANES times in a row
  int  wr_edge_next;

  bit  rd_run [LANES];
  int  rd_left [LANES];
  int  rd_gap_pct [LANES];
  int  rd_bad_pct;
  int  rd_case_next;
  int  rd_bad_next;
  logic [TAG_BITS-1:0] rd_tag_next;
  bit  rd_edges;                          // every lane reads the edge lines in order
  int  rd_edge_next [LANES];

  int  cmp_ready_pct;
  int  rd_ready_pct;
  bit  rd_stall;
  int  dram_wr_ready_pct [LANES];
  bit  dram_wr_stall [LANES];

  // COUNTS
  longint wr_total;
  longint rd_total;
  longint rd_lane_total [LANES];
  longint rd_err_total;
  longint enc_bytes_total;
  longint cmp_total;
  longint dram_lines_total;
  longint count_history [4][HISTORY];     // counts as of each edge

  int worst_latency;
  int last_latency [LANES];
  int best_latency;
  int timed_lines;

  // ENGINE STATE
  longint engine_cycle = -1;
  bit     wr_fire;
  bit     rd_fire [LANES];
  int     rd_beat [LANES];
  bit     cmp_prev_valid;
  bit     cmp_prev_fire;
  logic [TAG_BITS-1:0] cmp_prev_tag;
  bit     host_prev_valid;
  bit     host_prev_fire;
  logic [TAG_BITS-1:0]  host_prev_tag;
  logic [LINE_BITS-1:0] host_prev_data;
  logic                 host_prev_err;
  int     host_channel;
  bit     dram_prev_valid [LANES];
  bit     dram_prev_fire [LANES];
  logic [BEAT_BITS+ENC_BITS+SIZE_BITS+1+ADDR_BITS-1:0] dram_prev_fields [LANES];
  bit     dram_waiting [LANES];             // a beat was left waiting for dram<k>_wr_ready
  logic [BEAT_BITS+ADDR_BITS-1:0] dram_waiting_fields [LANES];
  bit     dram_partial [LANES];
  stored_t dram_first [LANES];
  logic [ADDR_BITS-1:0] dram_first_addr [LANES];
  longint last_transfer_edge;              // last edge with a transfer on a host or memory controller port
  longint wr_ready_high_edge;              // last edge after which host_wr_ready was seen high
  longint wr_ready_low_edge;               // last edge after which host_wr_ready was seen low
  bit     wr_stall_history [HISTORY];      // a line offered with host_wr_ready low after each edge

  // WRITE SIDE
  task automatic offer_write();
    int channel;
    int index;
    if (wr_pattern == 0)
      channel = wr_sequence % LANES;
    else if (wr_pattern == 1)
      channel = $urandom_range(LANES - 1);
    else
      channel = wr_channel;
    wr_sequence++;
    if (wr_edges) begin
      index = EDGE_BASE + wr_edge_next / LANES % edge_count;
      wr_edge_next++;
    end else begin
      index = wr_case_next % line_count;
      wr_case_next++;
    end
    host_wr_addr = address_for(channel, chan_sel_pending ? chan_sel_next : chan_sel);
    host_wr_tag = wr_tag_next;
    wr_tag_next += TAG_STEP;
    host_wr_data = case_line(line_cases[index]);
    wr_index = index;
    host_wr_valid = 1'b1;
    if (wr_left > 0)
      wr_left--;
  endtask

  task automatic accept_write(longint edge_index);
    write_t entry;
    entry.addr = host_wr_addr;
    entry.tag = host_wr_tag;
    entry.index = wr_index;
    entry.done = 1'b0;
    entry.edge_in = edge_index;
    entry.edge_out = NEVER;
    if (chan_sel_pending && edge_index > chan_sel_until) begin
      chan_sel = chan_sel_next;
      chan_sel_pending = 1'b0;
    end
    entry.channel_a = channel_of(host_wr_addr, chan_sel);
    entry.channel_b = entry.channel_a;
    if (chan_sel_pending && edge_index >= chan_sel_from)
      entry.channel_b = channel_of(host_wr_addr, chan_sel_next);
    writes.push_back(entry);
    write_queue[entry.channel_a].push_back(writes.size() - 1);
    if (entry.channel_b != entry.channel_a)
      write_queue[entry.channel_b].push_back(writes.size() - 1);
    if (wr_record)
      wr_record_channels.push_back(entry.channel_a);
    wr_total++;
  endtask

  function automatic int match_write(int lane, logic [ADDR_BITS-1:0] addr);
    int id;
    while (write_queue[lane].size() > 0 && writes[write_queue[lane][0]].done)
      void'(write_queue[lane].pop_front());
    for (int i = 0; i < write_queue[lane].size(); i++) begin
      id = write_queue[lane][i];
      if (writes[id].done)
        continue;
      if (writes[id].addr == addr) begin
        write_queue[lane].delete(i);
        return id;
      end
      // Only lines caught by a CHAN_SEL change may be passed over.
      if (writes[id].channel_a == writes[id].channel_b)
        break;
    end
    return -1;
  endfunction

  task automatic finish_dram_line(int lane, stored_t line, logic [ADDR_BITS-1:0] addr, int beats);
    int id;
    logic [CASE_BITS-1:0] expected;
    logic [31:0] meta;
    id = match_write(lane, addr);
    if (id < 0) begin
      fail($sformatf("dram%0d write of address %h not expected on this channel", lane, addr));
      return;
    end
    writes[id].done = 1'b1;
    writes[id].edge_out = cycle + 1;
    expected = line_cases[writes[id].index];
    meta = case_meta(expected);
    if (line.enc != meta[11:8] || line.size != meta[6:0])
      fail($sformatf("dram%0d line %h: enc %0d size %0d, expected enc %0d size %0d",
                     lane, addr, line.enc, line.size, meta[11:8], meta[6:0]));
    else if (beats != int'(meta[15:12]))
      fail($sformatf("dram%0d line %h: %0d beats, expected %0d", lane, addr, beats, meta[15:12]));
    else if (line.beat0 != case_beat(expected, 0) || (beats == 2 && line.beat1 != case_beat(expected, 1)))
      fail($sformatf("dram%0d line %h enc %0d: payload differs\n  got  %h %h\n  want %h %h", lane, addr, line.enc,
                     line.beat1, line.beat0, case_beat(expected, 1), case_beat(expected, 0)));
    line.index = writes[id].index;
    dram_store[lane][addr] = line;
    cmp_queue[lane].push_back(writes[id].tag);
    enc_bytes_total += line.size;
    dram_lines_total++;
  endtask

  // READ SIDE
  task automatic next_read_item(int lane);
    read_item_t item;
    logic [CASE_BITS-1:0] word;
    logic [31:0] meta;
    if (rd_bad_pct > 0 && $urandom_range(99) < rd_bad_pct) begin
      word = read_cases[rd_bad_next % read_count];
      rd_bad_next++;
    end else if (rd_edges) begin
      word = line_cases[EDGE_BASE + rd_edge_next[lane] % edge_count];
      rd_edge_next[lane]++;
    end else begin
      word = line_cases[rd_case_next % line_count];
      rd_case_next++;
    end
    meta = case_meta(word);
    item.enc = meta[11:8];
    item.size = meta[6:0];
    item.beats = int'(meta[15:12]);
    item.last[0] = meta[16];
    item.last[1] = meta[17];
    item.beat[0] = case_beat(word, 0);
    item.beat[1] = case_beat(word, 1);
    item.line = case_line(word);
    item.err = meta[20];
    item.tag = rd_tag_next;
    rd_tag_next += TAG_STEP;
    read_source[lane].push_back(item);
  endtask

  task automatic queue_readback(int lane, logic [ADDR_BITS-1:0] addr);
    read_item_t item;
    stored_t line;
    line = dram_store[lane][addr];
    item.enc = line.enc;
    item.size = line.size;
    item.beats = line.size > 32 ? 2 : 1;
    item.last[0] = item.beats == 1;
    item.last[1] = 1'b1;
    item.beat[0] = line.beat0;
    item.beat[1] = line.beat1;
    item.line = case_line(line_cases[line.index]);
    item.err = 1'b0;
    item.tag = rd_tag_next;
    rd_tag_next += TAG_STEP;
    read_source[lane].push_back(item);
  endtask

  // RESET FLUSH
  // Everything held in the core is dropped, and each memory controller drops
  // an unfinished write line and restarts reads at a line boundary.
  task automatic core_flush();
    writes.delete();
    for (int k = 0; k < LANES; k++) begin
      write_queue[k].delete();
      cmp_queue[k].delete();
      read_queue[k].delete();
      if (dram_partial[k])
        $display("NOTE @%0d dram%0d drops the unfinished line %h", cycle, k, dram_first_addr[k]);
      dram_partial[k] = 1'b0;
      // A beat taken at the edge that starts the reset either ends its line or
      // leaves it unfinished, so the line is not sent again.
      if (rd_fire[k] || rd_beat[k] == 1) begin
        void'(read_source[k].pop_front());
        rd_fire[k] = 1'b0;
        rd_beat[k] = 0;
        dram_rd_valid[k] = 1'b0;
      end
    end
    host_channel = -1;
    chan_sel = '0;
    chan_sel_pending = 1'b0;
    wr_total = 0;
    rd_total = 0;
    rd_err_total = 0;
    enc_bytes_total = 0;
    host_prev_valid = 1'b0;
    host_prev_fire = 1'b0;
    cmp_prev_valid = 1'b0;
    cmp_prev_fire = 1'b0;
    wr_fire = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      dram_prev_valid[k] = 1'b0;
      dram_prev_fire[k] = 1'b0;
    end
    core_flushed = 1'b1;
    armed = 1'b1;
  endtask

  // CLK ENGINE
  // Runs at every falling clk edge: the outputs seen are those after the last
  // rising edge, and a handshake found here completes at the next rising edge.
  // Nothing is judged before the first reset has acted.
  bit armed = 1'b0;

  always @(negedge clk) begin
    if (engine_cycle >= 0 && cycle != engine_cycle + 1)
      fail($sformatf("bench engine missed a clk cycle (last ran after edge %0d)", engine_cycle));
    engine_cycle = cycle;
    if (core_assert_edge >= 0 && !core_flushed && cycle >= core_assert_edge + 4)
      core_flush();
    if (armed)
      engine_step();
  end

  task automatic engine_step();
    longint next_edge;
    int first_fires;
    bit path_empty;
    next_edge = cycle + 1;

    // quiet ports in reset and mbist mode
    if (core_host_quiet(cycle) || mbist_mode) begin
      if (host_wr_ready !== 1'b0 || host_cmp_valid !== 1'b0 || host_rd_valid !== 1'b0)
        fail($sformatf("host port active in %s (wr_ready %b cmp_valid %b rd_valid %b)",
                       mbist_mode ? "mbist mode" : "core reset", host_wr_ready, host_cmp_valid, host_rd_valid));
    end
    if (core_lane_quiet(cycle) || mbist_mode) begin
      for (int k = 0; k < LANES; k++)
        if (dram_wr_valid[k] !== 1'b0 || dram_rd_ready[k] !== 1'b0)
          fail($sformatf("dram%0d port active in %s (wr_valid %b rd_ready %b)", k,
                         mbist_mode ? "mbist mode" : "core reset", dram_wr_valid[k], dram_rd_ready[k]));
    end
    if (!test_mode && scan_out !== '0)
      fail($sformatf("scan_out %h while test_mode is low", scan_out));
    scan_in = SCAN_CHAINS'({scan_in, $urandom});       // every chain bit is random after four cycles

    // host read return
    host_rd_ready = !rd_stall && $urandom_range(99) < rd_ready_pct;
    if (host_rd_valid === 1'b1) begin
      bit is_new;
      is_new = !host_prev_valid || host_prev_fire;
      if (!is_new && (host_rd_tag !== host_prev_tag || host_rd_err !== host_prev_err || host_rd_data !== host_prev_data))
        fail("host_rd_ changed while waiting for ready");
      if (is_new) begin
        host_channel = -1;
        for (int k = 0; k < LANES; k++)
          if (host_channel < 0 && read_queue[k].size() > 0 && read_queue[k][0].tag == host_rd_tag)
            host_channel = k;
        if (host_channel < 0)
          fail($sformatf("host_rd_ line with tag %h not expected at the head of any channel", host_rd_tag));
        else begin
          read_wait_t head;
          head = read_queue[host_channel][0];
          if (host_rd_err !== head.err || host_rd_data !== head.line)
            fail($sformatf("host_rd_ tag %h from dram%0d: err %b, expected %b\n  got  %h\n  want %h", host_rd_tag,
                           host_channel, host_rd_err, head.err, host_rd_data, head.line));
          if (head.timed) begin
            int latency;
            latency = int'(cycle - head.edge_in);
            timed_lines++;
            if (latency > worst_latency)
              worst_latency = latency;
            if (latency < best_latency)
              best_latency = latency;
            last_latency[host_channel] = latency;
            if (latency > LAT_LIMIT)
              fail($sformatf("decode latency %0d cycles for tag %h on dram%0d", latency, host_rd_tag, host_channel));
          end
        end
      end
    end
    host_prev_fire = host_rd_valid === 1'b1 && host_rd_ready;
    host_prev_valid = host_rd_valid === 1'b1;
    host_prev_tag = host_rd_tag;
    host_prev_err = host_rd_err;
    host_prev_data = host_rd_data;
    if (trace && host_prev_fire)
      $display("TRACE @%0d host_rd tag %h err %b channel %0d", next_edge, host_rd_tag, host_rd_err, host_channel);
    if (host_prev_fire && host_channel >= 0) begin
      void'(read_queue[host_channel].pop_front());
      rd_total++;
      rd_lane_total[host_channel]++;
      if (host_rd_err)
        rd_err_total++;
      host_channel = -1;
    end
    if (!host_rd_ready)
      for (int k = 0; k < LANES; k++)
        foreach (read_queue[k][i])
          read_queue[k][i].timed = 1'b0;

    // write completions
    host_cmp_ready = $urandom_range(99) < cmp_ready_pct;
    if (host_cmp_valid === 1'b1) begin
      if (cmp_prev_valid && !cmp_prev_fire && host_cmp_tag !== cmp_prev_tag)
        fail("host_cmp_tag changed while waiting for ready");
      if (host_cmp_ready) begin
        int found;
        found = -1;
        for (int k = 0; k < LANES; k++)
          if (found < 0 && cmp_queue[k].size() > 0 && cmp_queue[k][0] == host_cmp_tag)
            found = k;
        if (found < 0)
          fail($sformatf("completion tag %h not at the head of any channel", host_cmp_tag));
        else
          void'(cmp_queue[found].pop_front());
        cmp_total++;
      end
    end
    cmp_prev_fire = host_cmp_valid === 1'b1 && host_cmp_ready;
    cmp_prev_valid = host_cmp_valid === 1'b1;
    cmp_prev_tag = host_cmp_tag;

    // memory controller writes
    for (int k = 0; k < LANES; k++) begin
      logic [BEAT_BITS+ENC_BITS+SIZE_BITS+1+ADDR_BITS-1:0] fields;
      fields = {dram_wr_data[k], dram_wr_enc[k], dram_wr_size[k], dram_wr_last[k], dram_wr_addr[k]};
      dram_wr_ready[k] = !dram_wr_stall[k] && $urandom_range(99) < dram_wr_ready_pct[k];
      if (dram_prev_valid[k] && !dram_prev_fire[k] && !core_host_quiet(cycle) && !core_lane_quiet(cycle)
          && (dram_wr_valid[k] !== 1'b1 || fields !== dram_prev_fields[k]))
        fail($sformatf("dram%0d_wr_ beat changed or withdrawn before it was accepted (reset edges %0d to %0d)", k,
                       core_assert_edge, core_release_edge));
      // The lane's output register loads only with a beat to send, so the fields hold between beats.
      if (dram_wr_valid[k] !== 1'b1 && fields !== dram_prev_fields[k] && !core_reset_near(cycle))
        fail($sformatf("dram%0d_wr_ fields changed while valid was low", k));
      dram_prev_valid[k] = dram_wr_valid[k] === 1'b1;
      dram_prev_fields[k] = fields;
      dram_prev_fire[k] = dram_wr_valid[k] === 1'b1 && dram_wr_ready[k];
      // A reset closes the port on a waiting beat, which must stay in the lane's output
      // register even when ready rises, because the encoder sees no ready while the port is closed.
      if (dram_waiting[k] && dram_wr_valid[k] !== 1'b1
          && {dram_wr_data[k], dram_wr_addr[k]} !== dram_waiting_fields[k])
        fail($sformatf("dram%0d_wr_ data or address of a waiting beat changed while the port was closed", k));
      if (dram_wr_valid[k] === 1'b1) begin
        dram_waiting[k] = !dram_wr_ready[k];
        dram_waiting_fields[k] = {dram_wr_data[k], dram_wr_addr[k]};
      end
      if (trace && dram_prev_fire[k])
        $display("TRACE @%0d dram%0d_wr addr %h enc %0d size %0d last %b", next_edge, k, dram_wr_addr[k],
                 dram_wr_enc[k], dram_wr_size[k], dram_wr_last[k]);
      if (dram_prev_fire[k]) begin
        if (!dram_partial[k]) begin
          dram_first[k].enc = dram_wr_enc[k];
          dram_first[k].size = dram_wr_size[k];
          dram_first[k].beat0 = dram_wr_data[k];
          dram_first[k].beat1 = '0;
          dram_first_addr[k] = dram_wr_addr[k];
          if (dram_wr_last[k])
            finish_dram_line(k, dram_first[k], dram_wr_addr[k], 1);
          else
            dram_partial[k] = 1'b1;
        end else begin
          if (dram_wr_enc[k] !== dram_first[k].enc || dram_wr_size[k] !== dram_first[k].size
              || dram_wr_addr[k] !== dram_first_addr[k])
            fail($sformatf("dram%0d second beat: enc, size or addr differ from the first", k));
          if (dram_wr_last[k] !== 1'b1)
            fail($sformatf("dram%0d second beat without last", k));
          dram_first[k].beat1 = dram_wr_data[k];
          finish_dram_line(k, dram_first[k], dram_first_addr[k], 2);
          dram_partial[k] = 1'b0;
        end
      end
    end

    // memory controller read returns
    first_fires = 0;
    path_empty = !(host_rd_valid === 1'b1 && !host_prev_fire);
    for (int k = 0; k < LANES; k++)
      if (read_queue[k].size() > 0)
        path_empty = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (rd_fire[k]) begin
        rd_fire[k] = 1'b0;
        dram_rd_valid[k] = 1'b0;
        if (rd_beat[k] + 1 >= read_source[k][0].beats) begin
          void'(read_source[k].pop_front());
          rd_beat[k] = 0;
        end else
          rd_beat[k] = 1;
      end
      if (rd_run[k] && rd_left[k] != 0 && read_source[k].size() < 2) begin
        next_read_item(k);
        if (rd_left[k] > 0)
          rd_left[k]--;
      end
      if (dram_rd_valid[k] !== 1'b1 && read_source[k].size() > 0
          && $urandom_range(99) >= (rd_beat[k] == 1 ? rd_gap_pct[k] / 2 : rd_gap_pct[k])) begin
        read_item_t item;
        item = read_source[k][0];
        dram_rd_valid[k] = 1'b1;
        dram_rd_data[k] = item.beat[rd_beat[k]];
        dram_rd_last[k] = item.last[rd_beat[k]];
        if (rd_beat[k] == 0) begin
          dram_rd_enc[k] = item.enc;
          dram_rd_size[k] = item.size;
          dram_rd_tag[k] = item.tag;
        end else begin
          dram_rd_enc[k] = ENC_BITS'($urandom);
          dram_rd_size[k] = SIZE_BITS'($urandom);
          dram_rd_tag[k] = TAG_BITS'($urandom);
        end
      end
      rd_fire[k] = dram_rd_valid[k] === 1'b1 && dram_rd_ready[k] === 1'b1;
      if (rd_fire[k] && rd_beat[k] == 0)
        first_fires++;
      if (trace && rd_fire[k])
        $display("TRACE @%0d dram%0d_rd beat %0d tag %h enc %0d size %0d last %b", next_edge, k, rd_beat[k],
                 dram_rd_tag[k], dram_rd_enc[k], dram_rd_size[k], dram_rd_last[k]);
      if (rd_fire[k] && rd_beat[k] == 1 && read_queue[k].size() > 0
          && read_queue[k][read_queue[k].size() - 1].edge_in + 1 != next_edge)
        read_queue[k][read_queue[k].size() - 1].timed = 1'b0;
    end
    for (int k = 0; k < LANES; k++)
      if (rd_fire[k] && rd_beat[k] == 0) begin
        read_wait_t entry;
        entry.tag = read_source[k][0].tag;
        entry.line = read_source[k][0].line;
        entry.err = read_source[k][0].err;
        entry.edge_in = next_edge;
        entry.timed = path_empty && first_fires == 1 && host_rd_ready;
        read_queue[k].push_back(entry);
      end

    // host writes
    if (wr_fire) begin
      wr_fire = 1'b0;
      host_wr_valid = 1'b0;
    end
    if (!host_wr_valid && wr_run && wr_left != 0 && $urandom_range(99) >= wr_gap_pct)
      offer_write();
    wr_fire = host_wr_valid && host_wr_ready === 1'b1;
    if (wr_fire)
      accept_write(next_edge);
    if (trace && wr_fire)
      $display("TRACE @%0d host_wr addr %h tag %h", next_edge, host_wr_addr, host_wr_tag);

    if (chan_sel_pending && next_edge > chan_sel_until) begin
      chan_sel = chan_sel_next;
      chan_sel_pending = 1'b0;
    end

    // port activity
    if (host_wr_ready === 1'b1)
      wr_ready_high_edge = cycle;
    else
      wr_ready_low_edge = cycle;
    wr_stall_history[cycle % HISTORY] = host_wr_valid && host_wr_ready !== 1'b1;
    if (wr_fire || host_prev_fire || cmp_prev_fire)
      last_transfer_edge = next_edge;
    for (int k = 0; k < LANES; k++)
      if (dram_prev_fire[k] || rd_fire[k])
        last_transfer_edge = next_edge;

    // counts as of the next edge
    count_history[0][next_edge % HISTORY] = wr_total;
    count_history[1][next_edge % HISTORY] = rd_total;
    count_history[2][next_edge % HISTORY] = rd_err_total;
    count_history[3][next_edge % HISTORY] = enc_bytes_total;
  endtask

  // AXI4-LITE MASTER
  // Inputs are driven 0.4 clk periods after each aclk edge, and handshakes are
  // judged a quarter clk period before the next aclk edge.
  event axi_drive;
  bit   axi_armed = 1'b0;
  event axi_sample;
  int   axi_ready_pct;
  int   axi_skew;
  int   axi_writes_open;
  int   axi_reads_open;
  longint axi_response_edge;              // clk edge of the last write response
  bit   axi_prev_b;
  bit   axi_prev_r;
  logic [1:0]  axi_prev_bresp;
  logic [33:0] axi_prev_r_fields;

  // Neither point falls on a clk edge, for the reason given at tick().
  always @(posedge aclk) begin
    #(period_ns * 0.4);
    ->axi_drive;
    #(period_ns * 1.35);
    axi_monitor();
    ->axi_sample;
  end

  task automatic axi_monitor();
    longint edge_after;
    edge_after = aclk_edge;
    if (axi_assert_edge >= 0 && edge_after == axi_assert_edge + 3) begin
      axi_armed = 1'b1;
      axi_prev_b = 1'b0;
      axi_prev_r = 1'b0;
    end
    if (!axi_armed)
      return;
    if (axi_quiet(edge_after)) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        fail($sformatf("AXI4-Lite handshake signal high in reset (aw %b w %b ar %b b %b r %b)",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
    if (axi_assert_edge >= 0 && edge_after == axi_assert_edge + 3) begin
      axi_writes_open = 0;
      axi_reads_open = 0;
    end
    if (axi_bvalid === 1'b1 && axi_writes_open <= 0)
      fail("bvalid without an open write");
    if (axi_rvalid === 1'b1 && axi_reads_open <= 0)
      fail("rvalid without an open read");
    // A low aresetn pin drops a waiting response at once, so a response must hold only while the pin is high.
    if (axi_prev_b && !axi_quiet(edge_after) && aresetn === 1'b1
        && (axi_bvalid !== 1'b1 || axi_bresp !== axi_prev_bresp))
      fail("write response changed before bready");
    if (axi_prev_r && !axi_quiet(edge_after) && aresetn === 1'b1
        && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== axi_prev_r_fields))
      fail("read response changed before rready");
    axi_prev_b = axi_bvalid === 1'b1 && !axi_bready;
    axi_prev_r = axi_rvalid === 1'b1 && !axi_rready;
    axi_prev_bresp = axi_bresp;
    axi_prev_r_fields = {axi_rresp, axi_rdata};
  endtask

  // RESPONSE VALIDS AGAINST THE ARESETN PIN
  // Judged on the values held just before each aclk edge (#1step), as the
  // master samples them, so that nothing changed at the edge itself counts.
  // The bench cannot set the slave's flops. The check runs from time zero, and
  // the gate-level runs start those flops random and at all ones, which covers power-up.
  clocking axi_edge @(posedge aclk);
    input #1step aresetn, axi_bvalid, axi_rvalid;
  endclocking

  longint axi_reset_edges = 0;            // aclk edges with aresetn low

  always @(axi_edge) begin
    if (axi_edge.aresetn === 1'b0) begin
      axi_reset_edges++;
      if (axi_edge.axi_bvalid !== 1'b0 || axi_edge.axi_rvalid !== 1'b0)
        fail($sformatf("response valid at an aclk edge with aresetn low (b %b r %b)",
                       axi_edge.axi_bvalid, axi_edge.axi_rvalid));
    end
  end

  function automatic bit axi_pick();
    return $urandom_range(99) < axi_ready_pct;
  endfunction

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit dropped);
    bit aw_done;
    bit w_done;
    bit b_done;
    bit opened;
    int aw_wait;
    int w_wait;
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    opened = 1'b0;
    dropped = 1'b0;
    resp = 2'bxx;
    aw_wait = axi_skew ? $urandom_range(2) : 0;
    w_wait = axi_skew ? $urandom_range(2) : 0;
    @(axi_drive);
    if (addr[11:2] == REG_CHAN_SEL[11:2] && strb[0] && rst_n) begin
      chan_sel_next = data[5:0];
      chan_sel_from = cycle + 1;
      chan_sel_until = NEVER;
      chan_sel_pending = 1'b1;
    end
    while (!b_done) begin
      if (!aresetn) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        dropped = 1'b1;
        return;
      end
      axi_awvalid = !aw_done && aw_wait == 0;
      axi_awaddr = addr;
      axi_wvalid = !w_done && w_wait == 0;
      axi_wdata = data;
      axi_wstrb = strb;
      axi_bready = aw_done && w_done && axi_pick();
      if (aw_wait > 0)
        aw_wait--;
      if (w_wait > 0)
        w_wait--;
      @(axi_sample);
      if (axi_awvalid && axi_awready === 1'b1)
        aw_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1)
        w_done = 1'b1;
      if (aw_done && w_done && !opened) begin
        opened = 1'b1;
        axi_writes_open++;
      end
      if (axi_bready && axi_bvalid === 1'b1) begin
        b_done = 1'b1;
        resp = axi_bresp;
        axi_writes_open--;
        axi_response_edge = cycle + 1;
        if (chan_sel_pending && chan_sel_until == NEVER)
          chan_sel_until = cycle + 1;
      end
      @(axi_drive);
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit dropped, output longint first_edge, output longint last_edge);
    bit ar_done;
    bit r_done;
    ar_done = 1'b0;
    r_done = 1'b0;
    dropped = 1'b0;
    data = 'x;
    resp = 2'bxx;
    @(axi_drive);
    first_edge = cycle;
    while (!r_done) begin
      if (!aresetn) begin
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        dropped = 1'b1;
        last_edge = cycle;
        return;
      end
      axi_arvalid = !ar_done;
      axi_araddr = addr;
      axi_rready = ar_done && axi_pick();
      @(axi_sample);
      if (axi_arvalid && axi_arready === 1'b1) begin
        ar_done = 1'b1;
        axi_reads_open++;
      end
      if (axi_rready && axi_rvalid === 1'b1) begin
        r_done = 1'b1;
        data = axi_rdata;
        resp = axi_rresp;
        axi_reads_open--;
        last_edge = cycle;
      end
      @(axi_drive);
    end
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF,
                           logic [1:0] expect_resp = OKAY);
    logic [1:0] resp;
    bit dropped;
    axi_write(addr, data, strb, resp, dropped);
    if (dropped || resp !== expect_resp)
      fail($sformatf("write %h to %03h: response %b, expected %b", data, addr, resp, expect_resp));
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data, input logic [1:0] expect_resp = OKAY);
    logic [1:0] resp;
    bit dropped;
    longint first_edge;
    longint last_edge;
    axi_read(addr, data, resp, dropped, first_edge, last_edge);
    if (dropped || resp !== expect_resp)
      fail($sformatf("read of %03h: response %b, expected %b", addr, resp, expect_resp));
  endtask

  task automatic check_reg(logic [11:0] addr, logic [31:0] expected, logic [1:0] expect_resp = OKAY);
    logic [31:0] data;
    read_reg(addr, data, expect_resp);
    if (data !== expected)
      fail($sformatf("read of %03h gave %h, expected %h", addr, data, expected));
  endtask

  // A counter read must return the count at one clk edge within the access. The
  // count may trail its events by up to two edges of registered counting.
  task automatic check_counter(logic [11:0] addr, int which);
    logic [31:0] data;
    logic [1:0] resp;
    bit dropped;
    longint first_edge;
    longint last_edge;
    longint low;
    longint high;
    axi_read(addr, data, resp, dropped, first_edge, last_edge);
    low = count_history[which][(first_edge - 2) % HISTORY];
    high = count_history[which][last_edge % HISTORY];
    if (dropped || resp !== OKAY)
      fail($sformatf("counter read of %03h: response %b", addr, resp));
    else if (longint'(data) < (low & 32'hFFFF_FFFF) || longint'(data) > (high & 32'hFFFF_FFFF))
      fail($sformatf("counter %03h read %0d, expected %0d to %0d", addr, data, low, high));
  endtask

  task automatic check_counters_exact();
    check_reg(REG_WR_LINES, 32'(wr_total));
    check_reg(REG_RD_LINES, 32'(rd_total));
    check_reg(REG_RD_ERRORS, 32'(rd_err_total));
    check_reg(REG_ENC_BYTES, 32'(enc_bytes_total));
  endtask

  // TRAFFIC HELPERS
  task automatic traffic_defaults();
    wr_run = 1'b0;
    wr_pattern = 0;
    wr_left = -1;
    wr_gap_pct = 0;
    rd_bad_pct = 0;
    cmp_ready_pct = 100;
    rd_ready_pct = 100;
    rd_stall = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      rd_run[k] = 1'b0;
      rd_left[k] = -1;
      rd_gap_pct[k] = 0;
      dram_wr_ready_pct[k] = 100;
      dram_wr_stall[k] = 1'b0;
    end
  endtask

  task automatic reads_on(int lines_each, int gap_pct, int bad_pct = 0);
    rd_bad_pct = bad_pct;
    for (int k = 0; k < LANES; k++) begin
      rd_left[k] = lines_each;
      rd_gap_pct[k] = gap_pct;
      rd_run[k] = 1'b1;
    end
  endtask

  task automatic reads_off();
    for (int k = 0; k < LANES; k++)
      rd_run[k] = 1'b0;
  endtask

  // Each edge line is offered LANES times in a row on interleaved channels, so
  // it passes every lane's encoder, and every lane decodes the whole list.
  // Completions are held back at times so that they wait in the merge.
  // In step 2 of the FPC compaction (a move of four nibbles) these lines bring a
  // shift count with bit 6 set into every nibble where one can arrive, 65 to 123.
  // Nibble 39 takes its count from word 5, which has at most 40 nibbles dropped
  // ahead of it, so bit 6 is always 0 there and a mutant that holds that bit at 0
  // changes no output. That mutant stays listed as open.
  task automatic edge_sweep();
    int sent;
    traffic_defaults();
    sent = wr_total;
    wr_edges = 1'b1;
    wr_edge_next = 0;
    wr_pattern = 0;
    wr_left = LANES * edge_count;
    wr_run = 1'b1;
    cmp_ready_pct = 70;
    rd_edges = 1'b1;
    for (int k = 0; k < LANES; k++)
      rd_edge_next[k] = 0;
    reads_on(edge_count, 0);
    drain(10 * LANES * edge_count, "edge lines");
    wr_edges = 1'b0;
    rd_edges = 1'b0;
    traffic_defaults();
    $display("edge lines: %0d written, %0d decoded on each lane", wr_total - sent, edge_count);
  endtask

  function automatic bit all_done();
    if (host_wr_valid || wr_run && wr_left != 0)
      return 1'b0;
    for (int k = 0; k < LANES; k++) begin
      if (read_source[k].size() > 0 || read_queue[k].size() > 0 || cmp_queue[k].size() > 0)
        return 1'b0;
      if (rd_run[k] && rd_left[k] != 0)
        return 1'b0;
      foreach (write_queue[k][i])
        if (!writes[write_queue[k][i]].done)
          return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drain(int limit = 20000, string what = "traffic");
    int waited;
    waited = 0;
    while (!all_done() && waited < limit) begin
      tick(1);
      waited++;
    end
    if (!all_done()) begin
      fail($sformatf("%s did not drain within %0d cycles", what, limit));
      for (int k = 0; k < LANES; k++)
        $display("  lane %0d: writes %0d, completions %0d, reads waiting %0d, read source %0d", k,
                 write_queue[k].size(), cmp_queue[k].size(), read_queue[k].size(), read_source[k].size());
    end
    tick(20);
  endtask

  task automatic expect_no_writes_left();
    for (int k = 0; k < LANES; k++)
      foreach (write_queue[k][i])
        if (!writes[write_queue[k][i]].done)
          fail($sformatf("line %h never reached dram%0d", writes[write_queue[k][i]].addr, k));
  endtask

  // Lines from idle: one line at a time, turning through the channels, with the
  // return path empty and host_rd_ready high.
  task automatic latency_probe(int lines = 8);
    for (int i = 0; i < lines; i++) begin
      int k;
      k = i % LANES;
      rd_bad_pct = 0;
      rd_left[k] = 1;
      rd_gap_pct[k] = 0;
      rd_run[k] = 1'b1;
      tick(2);
      rd_run[k] = 1'b0;
      tick(40);
    end
  endtask

  task automatic print_latency();
    if (timed_lines == 0)
      fail("no line was timed for decode latency");
    else
      $display("FIGURE decode_latency_cycles %0d", worst_latency);
    $display("decode latency: %0d lines timed, best %0d, worst %0d cycles", timed_lines, best_latency, worst_latency);
  endtask

  // Resets the bench controls and both domains, with the modes given.
  task automatic start(bit with_mbist = 1'b0);
    traffic_defaults();
    test_mode = 1'b0;
    scan_en = 1'b0;
    mbist_mode = with_mbist;
    tick(2);
    core_reset_on();
    axi_reset_on();
    tick(12);
    core_reset_off();
    axi_reset_off();
    tick(8);
  endtask

  // Changes the modes with both resets held for their minimum length.
  task automatic change_mode(bit with_mbist);
    tick_aligned();
    core_reset_on();
    axi_reset_on();
    tick(2);
    mbist_mode = with_mbist;
    tick(8);
    core_reset_off();
    axi_reset_off();
    tick(8);
  endtask

  // WRITE PATH MODEL
  // The cycle model of nairn_top.py, run on the channels that were accepted.
  function automatic real model_write_rate(int channels [$]);
    int queue_count [LANES];
    bit second_beat [LANES];
    int input_channel;
    int index;
    longint cycles;
    for (int k = 0; k < LANES; k++) begin
      queue_count[k] = 0;
      second_beat[k] = 1'b0;
    end
    input_channel = -1;
    index = 0;
    cycles = 0;
    while (index < channels.size()) begin
      bit ready;
      bit move;
      move = input_channel >= 0 && queue_count[input_channel] < WQ_LINES;
      ready = input_channel < 0 || move;
      for (int k = 0; k < LANES; k++) begin
        if (queue_count[k] == 0)
          continue;
        if (!second_beat[k])
          second_beat[k] = 1'b1;
        else begin
          queue_count[k]--;
          second_beat[k] = 1'b0;
        end
      end
      if (move) begin
        queue_count[input_channel]++;
        input_channel = -1;
      end
      if (ready) begin
        input_channel = channels[index];
        index++;
      end
      cycles++;
    end
    return real'(channels.size()) / real'(cycles);
  endfunction

  // ROOT CLOCK GATES
  // While the top is idle and out of reset its input register is empty, so
  // host_wr_ready equals the write gate's enable. The read gate's enable
  // reaches no port, and the bench may not look inside the design.
  task automatic expect_write_gate_closed(string after, int idle_cycles);
    drain(5000, "gate check traffic");
    tick(idle_cycles);
    if (wr_ready_high_edge >= last_transfer_edge + GATE_CLOSE_EDGES)
      fail($sformatf("write gate still open %0d edges after the last transfer, %s (host_wr_ready high after edge %0d)",
                     wr_ready_high_edge + 1 - last_transfer_edge, after, wr_ready_high_edge));
    else
      $display("write gate closed %0d edges after the last transfer, %s", wr_ready_high_edge + 1 - last_transfer_edge,
               after);
  endtask

  task automatic check_root_gates();
    longint offered_edge;
    longint accepted;
    longint written_edge;

    // closed once writes and reads drain
    write_reg(REG_GATE_CTRL, 0);
    traffic_defaults();
    wr_pattern = 1;
    wr_left = 60;
    wr_run = 1'b1;
    reads_on(12, 20);
    expect_write_gate_closed("after writes and reads", 200);
    check_reg(REG_STATUS, 32'h10);

    // opened by a line from idle
    accepted = wr_total;
    offered_edge = cycle + 1;
    wr_pattern = 0;
    wr_left = 1;
    wr_run = 1'b1;
    while (wr_total == accepted && cycle < offered_edge + GATE_WAKE_EDGES)
      tick(1);
    if (wr_total == accepted)
      fail($sformatf("line offered from idle at edge %0d not accepted by edge %0d", offered_edge,
                     offered_edge + GATE_WAKE_EDGES));
    wr_run = 1'b0;
    expect_write_gate_closed("after one line", 100);

    // held open by GATE_CTRL while idle
    write_reg(REG_GATE_CTRL, 1);
    written_edge = cycle;
    tick(300);
    if (wr_ready_low_edge >= written_edge + GATE_FORCE_EDGES)
      fail($sformatf("write gate closed after edge %0d with GATE_CTRL set since edge %0d", wr_ready_low_edge,
                     written_edge));
    write_reg(REG_GATE_CTRL, 0);
    written_edge = cycle;
    tick(100);
    if (wr_ready_high_edge >= written_edge + GATE_FORCE_EDGES)
      fail($sformatf("write gate open after edge %0d with GATE_CTRL cleared since edge %0d", wr_ready_high_edge,
                     written_edge));
  endtask

  // MERGE BUFFER DRAIN
  // Once a stall has filled the merge buffer and host_rd_ready stays high,
  // lines must leave one a cycle from the first on. Order and data checks
  // alone pass a buffer that drains in short bursts.
  task automatic check_drain_rate();
    longint released_edge;
    longint lines_before;
    int lines;
    int rate;
    released_edge = cycle;
    lines_before = rd_total;
    while (rd_total == lines_before && cycle < released_edge + DRAIN_FIRST_EDGES)
      tick(1);
    if (rd_total == lines_before) begin
      fail($sformatf("no host_rd_ line by edge %0d after a stall that ended at edge %0d",
                     released_edge + DRAIN_FIRST_EDGES, released_edge));
      return;
    end

    lines_before = rd_total;
    tick(DRAIN_WINDOW);
    lines = int'(rd_total - lines_before);
    rate = lines * 1000 / DRAIN_WINDOW;
    $display("merge buffer drain: %0d lines in the %0d cycles after the first", lines, DRAIN_WINDOW);
    $display("FIGURE drain_lines_per_kcycle %0d", rate);
    if (lines < DRAIN_WINDOW - DRAIN_SLACK)
      fail($sformatf("merge buffer drained %0d lines in %0d cycles with host_rd_ready high, expected at least %0d",
                     lines, DRAIN_WINDOW, DRAIN_WINDOW - DRAIN_SLACK));
  endtask

  // LANE ENABLES
  // The bench sees only ports, so it cannot tell a line still in the write
  // queue from one the lane has taken. Lines of channel k accepted on host_wr_
  // and not yet written on dram<k>_wr_ count as waiting. With the bit clear and
  // every lane drained, exactly WQ_LINES + 1 lines must wait: a full queue and
  // the input register.
  localparam int LANE_SETTLE_EDGES = 40;         // for the lane to send what it took before it stopped
  localparam int LANE_HOLD_EDGES   = 120;        // host_wr_ready must stay low this long with the bit clear
  localparam int LANE_RESUME_EDGES = 24;         // for the port to take a line once the bit is set
  localparam int LANE_READS        = 24;         // read lines of the lane while its bit is clear

  function automatic int channel_lines(int lane, longint edge_index, bit written);
    int count;
    count = 0;
    foreach (writes[i])
      if (writes[i].channel_a == lane && (written ? writes[i].edge_out : writes[i].edge_in) <= edge_index)
        count++;
    return count;
  endfunction

  // Last of the 16 edges before the response after which a line waited with
  // host_wr_ready low, or -1. Used where every line is of the cleared channel.
  function automatic longint stall_before(longint response_edge);
    for (longint edge_index = response_edge - 1; edge_index >= response_edge - 16; edge_index--)
      if (wr_stall_history[edge_index % HISTORY])
        return edge_index;
    return -1;
  endfunction

  // Holds the lane with its bit clear while the stream goes on, with reads of
  // the lane, and gives a lower bound of the lines the lane took after the
  // write response. All but the waiting lines of those accepted after the
  // response were taken after it. With host_wr_ready low after stall_edge the
  // queue was full, so at least WQ_LINES lines had not been taken then (the
  // head may have lost its first beat), and the lane takes a line in two
  // edges at most up to the response.
  task automatic lane_held(int lane, longint cleared_edge, longint stall_edge, string how,
                           output int accepted_after, output int taken_least);
    longint reads_before;
    int accepted;
    int waiting;
    longint hold_start;
    reads_before = rd_lane_total[lane];
    rd_left[lane] = LANE_READS;
    rd_gap_pct[lane] = 0;
    rd_run[lane] = 1'b1;
    tick(LANE_SETTLE_EDGES);

    // host_wr_ready low for every channel
    hold_start = cycle;
    accepted = wr_total;
    while (cycle < hold_start + LANE_HOLD_EDGES && host_wr_ready !== 1'b1 && wr_total == accepted)
      tick(1);
    if (cycle < hold_start + LANE_HOLD_EDGES) begin
      fail($sformatf("LANE_EN[%0d] clear since edge %0d (%s): host_wr_ready high after edge %0d, channel %0d offered",
                     lane, cleared_edge, how, cycle, channel_of(host_wr_addr, chan_sel)));
      tick(int'(hold_start + LANE_HOLD_EDGES - cycle));
    end

    // lines waiting, lines taken after the response, completions of those sent
    accepted = channel_lines(lane, cycle, 1'b0);
    waiting = accepted - channel_lines(lane, cycle, 1'b1);
    accepted_after = accepted - channel_lines(lane, cleared_edge, 1'b0);
    taken_least = accepted_after - waiting;
    if (stall_edge >= 0) begin
      int from_stall;
      from_stall = accepted - channel_lines(lane, stall_edge, 1'b0) - (waiting - WQ_LINES)
                   - int'((cleared_edge - stall_edge + 1) / 2);
      taken_least = from_stall > taken_least ? from_stall : taken_least;
    end
    if (waiting != WQ_LINES + 1)
      fail($sformatf("LANE_EN[%0d] clear since edge %0d (%s): %0d lines of channel %0d wait, expected %0d", lane,
                     cleared_edge, how, waiting, lane, WQ_LINES + 1));
    if (taken_least > 1)
      fail($sformatf("LANE_EN[%0d] clear since edge %0d (%s): the lane took at least %0d lines after the response",
                     lane, cleared_edge, how, taken_least));
    if (cmp_queue[lane].size() != 0)
      fail($sformatf("LANE_EN[%0d] clear since edge %0d (%s): %0d lines written on dram%0d not completed", lane,
                     cleared_edge, how, cmp_queue[lane].size(), lane));

    // reads of the lane went on
    if (rd_lane_total[lane] - reads_before != LANE_READS || read_source[lane].size() != 0)
      fail($sformatf("LANE_EN[%0d] clear since edge %0d (%s): %0d of %0d reads of dram%0d returned", lane,
                     cleared_edge, how, rd_lane_total[lane] - reads_before, LANE_READS, lane));
  endtask

  // Sets every bit again while the stream goes on, then drains. The scoreboard
  // checks that each waiting line goes to its own channel once, in order, and
  // is completed once.
  task automatic lane_released(int lane, string how);
    longint accepted;
    longint set_edge;
    accepted = wr_total;
    write_reg(REG_LANE_EN, 32'hF);
    set_edge = axi_response_edge;
    while (wr_total == accepted && cycle < set_edge + LANE_RESUME_EDGES)
      tick(1);
    if (wr_total == accepted)
      fail($sformatf("LANE_EN[%0d] set again at edge %0d (%s): no line accepted by edge %0d", lane, set_edge, how,
                     cycle));
    tick(20);
    wr_run = 1'b0;
    reads_off();
    drain(4000, $sformatf("lines held by LANE_EN[%0d] (%s)", lane, how));
  endtask

  // The stream starts offset edges after an aclk edge, so the clear lands at
  // another point of the lane's two-beat handoff for each offset. Only in the
  // one-channel stream does the queue fill before the clear.
  task automatic lane_enable_stream(int lane, int offset, bit one_channel, output int taken_least);
    string how;
    int accepted_after;
    longint cleared_edge;
    how = $sformatf("%s stream, offset %0d", one_channel ? "one-channel" : "interleaved", offset);
    traffic_defaults();
    wr_pattern = one_channel ? 2 : 0;
    wr_channel = lane;
    tick_aligned();
    tick(offset);
    wr_run = 1'b1;
    tick(40);
    write_reg(REG_LANE_EN, 32'(4'hF & ~(4'b1 << lane)));
    cleared_edge = axi_response_edge;
    lane_held(lane, cleared_edge, one_channel ? stall_before(cleared_edge) : -1, how, accepted_after, taken_least);
    lane_released(lane, how);
  endtask

  // With completions held back the lane fills up and host_wr_ready stays low,
  // so the queue and the input register hold WQ_LINES + 1 untaken lines when
  // the bit is cleared. Each line accepted after the response then stands for
  // one that the lane took after it.
  task automatic lane_enable_full(int lane, output int accepted_after);
    string how;
    int low_edges;
    int guard;
    int taken_least;
    longint stalled_edge;
    longint cleared_edge;
    how = "lane full";
    traffic_defaults();
    cmp_ready_pct = 0;
    wr_pattern = 2;
    wr_channel = lane;
    wr_run = 1'b1;
    low_edges = 0;
    guard = 0;
    while (low_edges < 32 && guard < 3000) begin
      tick(1);
      guard++;
      low_edges = host_wr_ready === 1'b1 ? 0 : low_edges + 1;
    end
    stalled_edge = cycle - low_edges;
    if (low_edges < 32)
      fail($sformatf("completions held back for %0d cycles and host_wr_ready still rises", guard));
    write_reg(REG_LANE_EN, 32'(4'hF & ~(4'b1 << lane)));
    if (wr_ready_high_edge > stalled_edge)
      fail($sformatf("host_wr_ready rose after edge %0d, before the write response that cleared LANE_EN[%0d]",
                     wr_ready_high_edge, lane));
    cleared_edge = axi_response_edge;
    cmp_ready_pct = 100;
    lane_held(lane, cleared_edge, -1, how, accepted_after, taken_least);
    if (accepted_after > 1)
      fail($sformatf("LANE_EN[%0d] clear since edge %0d (%s): the lane took %0d lines after the response", lane,
                     cleared_edge, how, accepted_after));
    lane_released(lane, how);
  endtask

  task automatic check_lane_enables();
    for (int lane = 0; lane < LANES; lane++) begin
      int taken;
      int least;
      int most;
      least = 1000;
      most = -1000;
      for (int run = 0; run < 6; run++) begin
        lane_enable_stream(lane, run % 4, run >= 4, taken);
        taken = taken > 0 ? taken : 0;
        least = taken < least ? taken : least;
        most = taken > most ? taken : most;
      end
      lane_enable_full(lane, taken);
      $display("LANE_EN[%0d] cleared: the lane took at least %0d to %0d lines after the response in 4 interleaved",
               lane, least, most);
      $display("  and 2 one-channel streams, and exactly %0d with the lane full (at most 1 each)", taken);
    end
    check_reg(REG_LANE_EN, 32'hF);
  endtask

  // TESTS
  task automatic test_workload();
    longint start_edge;
    longint wr_start;
    longint rd_start;
    real load_start_ns;
    real load_end_ns;
    int wr_rate;
    int rd_rate;
    int window;
    window = 3000;
    start();
    latency_probe(8);

    // full rate both ways
    wr_pattern = 0;
    wr_run = 1'b1;
    reads_on(-1, 0);
    tick(300);
    start_edge = cycle;
    wr_start = wr_total;
    rd_start = rd_total;
    load_start_ns = $realtime;
    fork
      begin
        tick(window);
        load_end_ns = $realtime;
        wr_rate = int'((wr_total - wr_start) * 1000 / (cycle - start_edge));
        rd_rate = int'((rd_total - rd_start) * 1000 / (cycle - start_edge));
      end
      repeat (6) begin
        check_counter(REG_WR_LINES, 0);
        check_counter(REG_RD_LINES, 1);
        check_counter(REG_ENC_BYTES, 3);
      end
    join
    $display("FIGURE load_start_ns %.3f", load_start_ns);
    $display("FIGURE load_end_ns %.3f", load_end_ns);
    $display("FIGURE wr_lines_per_kcycle %0d", wr_rate);
    $display("FIGURE rd_lines_per_kcycle %0d", rd_rate);
    if (wr_rate < 990)
      fail($sformatf("write rate %0d lines per kcycle on interleaved channels, below 990", wr_rate));
    if (rd_rate < 990)
      fail($sformatf("read rate %0d lines per kcycle at full rate, below 990", rd_rate));
    wr_run = 1'b0;
    reads_off();
    drain();

    // idle stretch
    begin
      real idle_start_ns;
      idle_start_ns = $realtime;
      tick(2000);
      $display("FIGURE idle_start_ns %.3f", idle_start_ns);
      $display("FIGURE idle_end_ns %.3f", $realtime);
    end
    check_counters_exact();
    check_reg(REG_STATUS, 32'h10);
    latency_probe(4);
    print_latency();
  endtask

  task automatic test_random();
    longint start_edge;
    longint wr_start;
    int rate;
    int model_rate;
    start();
    latency_probe(4);

    // random channels at full rate
    wr_pattern = 1;
    wr_run = 1'b1;
    tick(200);
    wr_record_channels.delete();
    wr_record = 1'b1;
    start_edge = cycle;
    wr_start = wr_total;
    tick(8000);
    rate = int'((wr_total - wr_start) * 1000 / (cycle - start_edge));
    wr_record = 1'b0;
    model_rate = int'(model_write_rate(wr_record_channels) * 1000.0 + 0.5);
    $display("random channels: %0d lines per kcycle, model %0d on the same channels (%0d over long streams)",
             rate, model_rate, MODEL_RANDOM_KLINES);
    $display("FIGURE random_wr_lines_per_kcycle %0d", rate);
    if (rate < 970 || rate < model_rate - 5)
      fail($sformatf("random-channel write rate %0d lines per kcycle, model %0d", rate, model_rate));
    wr_run = 1'b0;

    // one channel at full rate
    wr_pattern = 2;
    wr_channel = 2;
    wr_run = 1'b1;
    tick(100);
    start_edge = cycle;
    wr_start = wr_total;
    tick(2000);
    rate = int'((wr_total - wr_start) * 1000 / (cycle - start_edge));
    $display("one channel: %0d lines per kcycle", rate);
    if (rate < 495)
      fail($sformatf("one-channel write rate %0d lines per kcycle, below 495", rate));
    wr_run = 1'b0;
    drain();

    // BDI fit boundaries and wide FPC lines on every lane
    edge_sweep();

    // gaps in both directions, then read back what the memory controllers hold
    wr_pattern = 1;
    wr_gap_pct = 40;
    wr_left = 400;
    wr_run = 1'b1;
    reads_on(150, 30, 10);
    drain();
    for (int k = 0; k < LANES; k++) begin
      int count;
      count = 0;
      foreach (dram_store[k][addr]) begin
        if (count < 60)
          queue_readback(k, addr);
        count++;
      end
    end
    drain();
    check_counters_exact();
    latency_probe(4);
    print_latency();
  endtask

  task automatic test_backpressure();
    start();
    latency_probe(4);

    // random readiness on every port
    cmp_ready_pct = 50;
    rd_ready_pct = 60;
    for (int k = 0; k < LANES; k++)
      dram_wr_ready_pct[k] = 40 + 15 * k;
    wr_pattern = 1;
    wr_left = 1500;
    wr_run = 1'b1;
    reads_on(300, 10, 5);
    drain(40000, "random backpressure");

    // one memory controller stalls until its lane buffer and queue are full
    traffic_defaults();
    for (int k = 0; k < LANES; k++) begin
      int stalled_lines;
      dram_wr_stall[k] = 1'b1;
      wr_pattern = 2;
      wr_channel = k;
      wr_left = -1;
      wr_run = 1'b1;
      tick(400);
      stalled_lines = 0;
      foreach (write_queue[k][i])
        if (!writes[write_queue[k][i]].done)
          stalled_lines++;
      $display("dram%0d_wr_ready low: %0d lines taken before host_wr_ready fell", k, stalled_lines);
      if (host_wr_ready !== 1'b0)
        fail($sformatf("host_wr_ready still high with dram%0d stalled for 400 cycles", k));
      begin
        logic [31:0] status;
        read_reg(REG_STATUS, status);
        if (status[3:0] !== 4'(1 << k) || status[5] !== 1'b0)
          fail($sformatf("STATUS %h with only lane %0d holding lines", status, k));
      end
      if (stalled_lines < LINE_SLOTS + WQ_LINES)
        fail($sformatf("only %0d lines held with dram%0d stalled, expected at least %0d", stalled_lines, k,
                       LINE_SLOTS + WQ_LINES));
      wr_run = 1'b0;
      tick(10);
      dram_wr_stall[k] = 1'b0;
      drain(5000, "stalled channel");
    end

    // completions held back
    cmp_ready_pct = 0;
    wr_pattern = 0;
    wr_left = 600;
    wr_run = 1'b1;
    tick(1500);
    cmp_ready_pct = 100;
    drain(5000, "held completions");

    // long host_rd_ stall fills the merge buffer
    rd_stall = 1'b1;
    reads_on(-1, 0);
    begin
      int lines_in;
      logic [31:0] status;
      tick(600);
      lines_in = 0;
      for (int k = 0; k < LANES; k++)
        lines_in += read_queue[k].size();
      read_reg(REG_STATUS, status);
      $display("host_rd_ready low for 600 cycles: %0d lines accepted from the memory controllers", lines_in);
      if (lines_in < MERGE_LINES + 1)
        fail($sformatf("only %0d lines taken during the host_rd_ stall, the merge buffer holds %0d", lines_in,
                       MERGE_LINES));
      if (lines_in > MERGE_LINES + 64)
        fail($sformatf("%0d lines taken during the host_rd_ stall", lines_in));
      for (int k = 0; k < LANES; k++)
        if (dram_rd_ready[k] !== 1'b0)
          fail($sformatf("dram%0d_rd_ready still high with the merge buffer full", k));
      if (status[4] !== 1'b0)
        fail($sformatf("STATUS %h reports the merge buffer empty while it is full", status));
    end
    reads_off();
    rd_stall = 1'b0;
    check_drain_rate();
    drain(5000, "merge buffer");

    // lane enables cleared and set again under traffic
    check_lane_enables();
    check_reg(REG_STATUS, 32'h10);
    check_counters_exact();
    latency_probe(4);
    print_latency();
  endtask

  task automatic test_malformed();
    start();
    latency_probe(4);

    // each malformed kind alone, from idle, in the time of a good line
    for (int i = 0; i < read_count; i++) begin
      int k;
      int good_latency;
      k = i % LANES;
      good_latency = last_latency[k];
      last_latency[k] = -1;
      rd_bad_pct = 100;
      rd_bad_next = i;
      rd_left[k] = 1;
      rd_run[k] = 1'b1;
      tick(2);
      rd_run[k] = 1'b0;
      tick(38);
      if (last_latency[k] != good_latency)
        fail($sformatf("read case %0d on dram%0d took %0d cycles, a good line %0d", i, k, last_latency[k],
                       good_latency));
      last_latency[k] = good_latency;
    end
    drain(2000, "malformed lines");

    // mixed with good lines at full rate, on both clk phases of aclk
    reads_on(200, 0, 30);
    drain(5000, "mixed reads");
    reads_on(100, 20, 50);
    rd_ready_pct = 70;
    drain(5000, "mixed reads with backpressure");
    rd_ready_pct = 100;
    check_counters_exact();
    latency_probe(4);
    print_latency();
  endtask

  task automatic test_axi();
    logic [11:0] unmapped [9] = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h03C, 12'h04C, 12'h100, 12'h800, 12'hFFC};
    logic [5:0] selects [8] = '{6'd0, 6'd3, 6'd8, 6'd1, 6'd39, 6'd38, 6'd45, 6'd2};
    start();

    // reset values
    check_reg(REG_ID, ID_VALUE);
    check_reg(REG_CHAN_SEL, 0);
    check_reg(REG_LANE_EN, 32'hF);
    check_reg(REG_GATE_CTRL, 0);
    check_reg(REG_STATUS, 32'h10);
    check_reg(REG_WR_LINES, 0);
    check_reg(REG_RD_LINES, 0);
    check_reg(REG_RD_ERRORS, 0);
    check_reg(REG_ENC_BYTES, 0);
    check_reg(REG_MBIST_CTRL, 0);
    check_reg(REG_MBIST_FAIL, 0);
    check_reg(REG_MBIST_CYCLES, 0);
    check_reg(12'h003, ID_VALUE);

    // read-write registers and byte strobes
    write_reg(REG_CHAN_SEL, 32'hFFFF_FF25);
    check_reg(REG_CHAN_SEL, 32'h25);
    write_reg(REG_CHAN_SEL, 32'h0000_0013, 4'b1110);
    check_reg(REG_CHAN_SEL, 32'h25);
    write_reg(REG_CHAN_SEL, 32'h0000_0013, 4'b0001);
    check_reg(REG_CHAN_SEL, 32'h13);
    write_reg(REG_CHAN_SEL, 32'h0000_0000, 4'b0000);
    check_reg(REG_CHAN_SEL, 32'h13);
    write_reg(REG_CHAN_SEL, 0);
    write_reg(REG_LANE_EN, 32'hFFFF_FFF5);
    check_reg(REG_LANE_EN, 32'h5);
    write_reg(REG_LANE_EN, 32'h0000_0000, 4'b0010);
    check_reg(REG_LANE_EN, 32'h5);
    write_reg(REG_LANE_EN, 32'hF);
    write_reg(REG_GATE_CTRL, 32'hFFFF_FFFF);
    check_reg(REG_GATE_CTRL, 1);
    write_reg(REG_GATE_CTRL, 32'h0000_0100, 4'b0011);
    check_reg(REG_GATE_CTRL, 0);
    write_reg(REG_GATE_CTRL, 1, 4'b0001);

    // read-only registers, unmapped space, mbist start outside mbist mode
    write_reg(REG_ID, 0);
    check_reg(REG_ID, ID_VALUE);
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_WR_LINES, 32'h1234_5678);
    write_reg(REG_MBIST_FAIL, 32'hFF);
    write_reg(REG_MBIST_CYCLES, 32'hFF);
    check_reg(REG_STATUS, 32'h10);
    check_reg(REG_WR_LINES, 0);
    check_reg(REG_MBIST_FAIL, 0);
    check_reg(REG_MBIST_CYCLES, 0);
    write_reg(REG_MBIST_CTRL, 1);
    check_reg(REG_MBIST_CTRL, 0);
    check_reg(REG_STATUS, 32'h10);
    foreach (unmapped[i]) begin
      check_reg(unmapped[i], 0, SLVERR);
      write_reg(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    check_reg(REG_GATE_CTRL, 1);

    // a write and a read pending together: the read is served first
    axi_skew = 0;
    write_reg(REG_CHAN_SEL, 32'h7);
    fork
      write_reg(REG_CHAN_SEL, 32'h9);
      check_reg(REG_CHAN_SEL, 32'h7);
    join
    check_reg(REG_CHAN_SEL, 32'h9);
    fork
      write_reg(REG_LANE_EN, 32'hA);
      check_reg(REG_LANE_EN, 32'hF);
    join
    fork
      write_reg(REG_LANE_EN, 32'hF);
      check_reg(REG_LANE_EN, 32'hA);
    join
    write_reg(REG_CHAN_SEL, 0);

    // traffic with AXI skew and response backpressure
    axi_skew = 1;
    axi_ready_pct = 50;
    wr_pattern = 1;
    wr_gap_pct = 10;
    wr_left = 2000;
    wr_run = 1'b1;
    reads_on(400, 10, 20);
    foreach (selects[i]) begin
      tick($urandom_range(20, 120));
      write_reg(REG_CHAN_SEL, {26'h0, selects[i]});
      check_reg(REG_CHAN_SEL, {26'h0, selects[i]});
    end
    repeat (12) begin
      check_counter(REG_WR_LINES, 0);
      check_counter(REG_RD_LINES, 1);
      check_counter(REG_RD_ERRORS, 2);
      check_counter(REG_ENC_BYTES, 3);
    end
    drain(20000, "register traffic");
    check_counters_exact();

    // error lines back to back, on both clk phases of an aclk cycle
    rd_bad_pct = 100;
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 0)
        tick_aligned();
      else begin
        tick_aligned();
        tick(1);
      end
      for (int k = 0; k < LANES; k++) begin
        rd_left[k] = 3;
        rd_gap_pct[k] = 0;
        rd_run[k] = 1'b1;
      end
      drain(2000, "error lines");
      check_counters_exact();
    end
    write_reg(REG_CHAN_SEL, 0);
    axi_ready_pct = 100;
    axi_skew = 0;
    check_root_gates();
    latency_probe(4);
    print_latency();
  endtask

  // Core reset in each cycle around a host line and an AXI access, alone and
  // against both clk edges of an aclk cycle.
  task automatic test_reset_core();
    logic [31:0] data;
    logic [1:0] resp;
    bit dropped;
    start();
    latency_probe(4);

    // mid traffic at every offset
    for (int offset = 0; offset < 24; offset++) begin
      write_reg(REG_CHAN_SEL, 32'(offset % 3));
      wr_pattern = offset % 2;
      wr_gap_pct = 0;
      wr_left = -1;
      wr_run = 1'b1;
      reads_on(-1, offset % 3 == 0 ? 0 : 20, 10);
      for (int k = 0; k < LANES; k++)
        dram_wr_ready_pct[k] = offset % 4 == 0 ? 100 : 70;
      tick(30 + offset);
      core_reset_on();
      tick(8);
      core_reset_off();
      tick(3);
      // access in the first cycle after the copy falls
      check_reg(REG_CHAN_SEL, 0);
      tick(200);
      wr_run = 1'b0;
      reads_off();
      drain(5000, "traffic after core reset");
      check_counters_exact();
    end
    traffic_defaults();

    // reset between the two beats of a memory controller write
    for (int k = 0; k < LANES; k++) begin
      int guard;
      wr_pattern = 2;
      wr_channel = k;
      wr_case_next = two_beat_case;
      wr_left = 3;
      dram_wr_stall[k] = 1'b1;
      wr_run = 1'b1;
      guard = 0;
      while (!(dram_wr_valid[k] === 1'b1 && dram_wr_last[k] === 1'b0) && guard < 200) begin
        tick(1);
        guard++;
      end
      dram_wr_stall[k] = 1'b0;
      dram_wr_ready_pct[k] = 100;
      tick(1);
      dram_wr_stall[k] = 1'b1;
      tick(1);
      if (!dram_partial[k])
        fail($sformatf("dram%0d: no line left between its beats", k));
      // ready rises as soon as the port closes, with the next line queued behind the waiting beat
      core_reset_on();
      guard = 0;
      while (dram_wr_valid[k] === 1'b1 && guard < 20) begin
        tick(1);
        guard++;
      end
      dram_wr_stall[k] = 1'b0;
      tick(8);
      core_reset_off();
      tick(10);
      wr_left = 6;
      drain(2000, "writes after a reset between beats");
      for (int j = 0; j < LANES; j++)
        if (dram_partial[j])
          fail($sformatf("dram%0d left with a partial line", j));
    end

    // core registers answer SLVERR during rst_n, ID still answers
    write_reg(REG_CHAN_SEL, 5);
    tick_aligned();
    core_reset_on();
    tick(6);
    check_reg(REG_CHAN_SEL, 0, SLVERR);
    check_reg(REG_WR_LINES, 0, SLVERR);
    check_reg(REG_ID, ID_VALUE);
    write_reg(REG_GATE_CTRL, 1, 4'hF, SLVERR);
    check_reg(REG_STATUS, 0, SLVERR);
    tick(4);
    core_reset_off();
    tick(3);
    check_reg(REG_CHAN_SEL, 0);
    check_reg(REG_GATE_CTRL, 0);

    // rst_n against each cycle of an AXI access, on both clk edges of aclk
    for (int offset = 0; offset < 12; offset++) begin
      write_reg(REG_CHAN_SEL, 32'(offset + 1));
      tick_aligned();
      if (offset % 2 == 1)
        tick(1);
      fork
        begin
          longint first_edge;
          longint last_edge;
          axi_read(REG_CHAN_SEL, data, resp, dropped, first_edge, last_edge);
          if (dropped || !(resp === OKAY && (data === 32'(offset + 1) || data === 0)
                           || resp === SLVERR && data === 0))
            fail($sformatf("CHAN_SEL read against core reset at offset %0d: resp %b data %h", offset, resp, data));
        end
        begin
          tick(offset / 2 * 2);
          core_reset_on();
          tick(8);
          core_reset_off();
        end
      join
      tick(3);
      check_reg(REG_CHAN_SEL, 0);
      fork
        begin
          axi_write(REG_LANE_EN, 32'h5, 4'hF, resp, dropped);
          if (dropped || !(resp === OKAY || resp === SLVERR))
            fail($sformatf("LANE_EN write against core reset at offset %0d: resp %b", offset, resp));
        end
        begin
          tick(offset / 2 * 2 + offset % 2);
          core_reset_on();
          tick(8);
          core_reset_off();
        end
      join
      tick(3);
      check_reg(REG_LANE_EN, 32'hF);
    end

    // from idle after the resets
    traffic_defaults();
    wr_left = 200;
    wr_run = 1'b1;
    reads_on(50, 20, 0);
    drain(5000, "traffic after the resets");
    check_counters_exact();
    latency_probe(4);
    print_latency();
  endtask

  // A write or read response waits on a low ready when aresetn falls. The
  // master drops every valid and ready with the pin, as a master in reset does.
  task automatic reset_held_response(bit write, int offset, inout logic [31:0] chan_value);
    logic [31:0] data;
    logic [1:0] resp;
    bit dropped;
    longint first_edge;
    longint last_edge;
    longint edges_before;
    int guard;
    axi_ready_pct = 0;
    fork
      begin
        if (write)
          axi_write(REG_CHAN_SEL, chan_value + 1, 4'hF, resp, dropped);
        else
          axi_read(REG_CHAN_SEL, data, resp, dropped, first_edge, last_edge);
        if (!dropped)
          fail($sformatf("%s at offset %0d completed with its ready held low", write ? "write" : "read", offset));
      end
      begin
        guard = 0;
        do begin
          @(axi_sample);
          guard++;
        end while ((write ? axi_bvalid : axi_rvalid) !== 1'b1 && guard < 50);
        tick_aligned();
        tick(offset);
        if ((write ? axi_bvalid : axi_rvalid) !== 1'b1)
          fail($sformatf("no %s response waiting before aresetn at offset %0d", write ? "write" : "read", offset));
        edges_before = axi_reset_edges;
        axi_reset_on();
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
        tick(8);
        axi_reset_off();
        if (axi_reset_edges - edges_before != 4)
          fail($sformatf("%0d aclk edges judged with aresetn low, expected 4", axi_reset_edges - edges_before));
      end
    join
    axi_ready_pct = 100;
    if (write)
      chan_value++;

    // access in the first aclk cycle after the copy falls
    while (aclk_edge < axi_release_edge + 2)
      @(axi_sample);
    check_reg(REG_CHAN_SEL, chan_value);
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0] resp;
    bit dropped;
    longint first_edge;
    longint last_edge;
    start();

    // settings that aresetn must not touch
    write_reg(REG_CHAN_SEL, 32'd9);
    write_reg(REG_LANE_EN, 32'hD);
    write_reg(REG_GATE_CTRL, 32'h1);

    // traffic avoids the disabled lane, apart from two lines that must wait in its queue
    wr_pattern = 2;
    wr_channel = 1;
    wr_left = WQ_LINES;
    wr_run = 1'b1;
    tick(20);
    wr_run = 1'b0;
    for (int offset = 0; offset < 16; offset++) begin
      wr_pattern = 2;
      wr_channel = offset % 2 == 0 ? 0 : 3;
      wr_left = -1;
      wr_gap_pct = 30;
      wr_run = 1'b1;
      reads_on(-1, 20, 0);
      axi_ready_pct = offset % 3 == 0 ? 100 : 60;
      tick(20);
      // These accesses keep their valids up across the fall of aresetn, which
      // a master in reset must not do, so the slave may take one and drop its
      // response. The held-response cases below follow the rule.
      fork
        begin
          if (offset % 2 == 0)
            axi_write(REG_GATE_CTRL, 32'(offset % 4 == 0), 4'hF, resp, dropped);
          else
            axi_read(REG_CHAN_SEL, data, resp, dropped, first_edge, last_edge);
          if (!dropped && resp !== OKAY)
            fail($sformatf("access against aresetn at offset %0d: resp %b", offset, resp));
          if (!dropped && offset % 2 == 1 && data !== 32'd9)
            fail($sformatf("CHAN_SEL read %h against aresetn", data));
        end
        begin
          tick_aligned();
          tick(offset / 2);
          axi_reset_on();
          tick(8);
          axi_reset_off();
        end
      join
      // access in the first aclk cycle after the copy falls
      while (aclk_edge < axi_release_edge + 2)
        @(axi_sample);
      check_reg(REG_CHAN_SEL, 32'd9);
      check_reg(REG_LANE_EN, 32'hD);
      check_reg(REG_ID, ID_VALUE);
      read_reg(REG_GATE_CTRL, data);
      if (data[31:1] !== 0)
        fail($sformatf("GATE_CTRL read %h", data));
    end
    wr_run = 1'b0;
    reads_off();
    tick(100);
    foreach (writes[i])
      if (!writes[i].done && writes[i].channel_a != 1)
        fail($sformatf("line %h not written", writes[i].addr));
    if (write_queue[1].size() != WQ_LINES)
      fail($sformatf("%0d lines left for the disabled lane, expected %0d", write_queue[1].size(), WQ_LINES));
    write_reg(REG_LANE_EN, 32'hF);
    drain(5000, "traffic after aresetn");

    // held responses against aresetn, on each clk edge of aclk
    data = 32'd9;
    for (int offset = 0; offset < 4; offset++) begin
      reset_held_response(1'b1, offset, data);
      reset_held_response(1'b0, offset, data);
    end
    write_reg(REG_CHAN_SEL, 32'd9);

    // both resets together at their minimum length, on each clk edge of aclk
    for (int offset = 0; offset < 6; offset++) begin
      wr_pattern = 0;
      wr_left = -1;
      wr_gap_pct = 0;
      wr_run = 1'b1;
      reads_on(-1, 0, 10);
      tick(50);
      tick_aligned();
      tick(offset);
      fork
        begin
          core_reset_on();
          tick(8);
          core_reset_off();
        end
        begin
          axi_reset_on();
          tick(8);
          axi_reset_off();
        end
        begin
          axi_read(REG_CHAN_SEL, data, resp, dropped, first_edge, last_edge);
        end
      join
      tick(3);
      check_reg(REG_CHAN_SEL, 0);
      check_reg(REG_LANE_EN, 32'hF);
      tick(100);
      wr_run = 1'b0;
      reads_off();
      drain(5000, "traffic after both resets");
      check_counters_exact();
    end
    latency_probe(4);
    print_latency();
  endtask

  // One MBIST run from the start write to done, with its results checked.
  task automatic mbist_run(bit expect_fail, output int run_cycles);
    logic [31:0] data;
    longint started;
    longint measured;
    int polls;
    started = cycle;
    write_reg(REG_MBIST_CTRL, 1);
    check_reg(REG_MBIST_FAIL, 0);
    read_reg(REG_STATUS, data);
    if (data[5] !== 1'b1)
      fail($sformatf("STATUS %h does not show MBIST running", data));
    read_reg(REG_MBIST_CTRL, data);
    if (data[1:0] !== 2'b01)
      fail($sformatf("MBIST_CTRL %h just after the start write", data));
    polls = 1;
    while (data[1] !== 1'b1 && polls < 6000) begin
      read_reg(REG_MBIST_CTRL, data);
      polls++;
    end
    measured = cycle - started;
    if (data[1] !== 1'b1 || data[0] !== 1'b0)
      fail($sformatf("MBIST_CTRL %h after %0d cycles", data, measured));
    read_reg(REG_MBIST_CYCLES, data);
    run_cycles = int'(data[15:0]);
    $display("MBIST done within %0d cycles of the start write, MBIST_CYCLES %0d", measured, run_cycles);
    if (run_cycles < MARCH_OPS || run_cycles > measured || run_cycles > 10000)
      fail($sformatf("MBIST_CYCLES %0d, expected %0d to %0d", run_cycles, MARCH_OPS, measured));
    if (expect_fail)
      check_reg(REG_MBIST_FAIL, 32'h0000_0200);
    else
      check_reg(REG_MBIST_FAIL, 0);
    check_reg(REG_STATUS, 32'h10);
  endtask

  // Two runs in one stay in mbist mode. The second must start from the solid
  // background again and clear the results of the first.
  task automatic test_mbist(bit expect_fail);
    int first_cycles;
    int second_cycles;
    start(1'b1);
    check_reg(REG_MBIST_CTRL, 0);
    mbist_run(expect_fail, first_cycles);
    $display("FIGURE mbist_cycles %0d", first_cycles);
    mbist_run(expect_fail, second_cycles);
    if (second_cycles != first_cycles)
      fail($sformatf("second MBIST run took %0d cycles, the first %0d", second_cycles, first_cycles));
    if (!expect_fail) begin
      change_mode(1'b0);
      wr_left = 200;
      wr_run = 1'b1;
      reads_on(50, 10);
      drain(5000, "traffic after MBIST");
      latency_probe(4);
      print_latency();
    end
  endtask

  // WATCHDOG
  initial begin
    watchdog_cycles = 400000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (cycle >= watchdog_cycles);
    $display("BENCH FAIL watchdog after %0d cycles", cycle);
    $finish;
  end

  // MAIN
  initial begin
    errors = 0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    core_assert_edge = -1;
    core_release_edge = -1;
    axi_assert_edge = -1;
    axi_release_edge = -1;
    core_flushed = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    mbist_mode = 1'b0;
    scan_in = '0;
    host_wr_valid = 1'b0;
    host_wr_addr = '0;
    host_wr_tag = '0;
    host_wr_data = '0;
    host_cmp_ready = 1'b0;
    host_rd_ready = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      dram_wr_ready[k] = 1'b0;
      dram_rd_valid[k] = 1'b0;
      dram_rd_data[k] = '0;
      dram_rd_enc[k] = '0;
      dram_rd_size[k] = '0;
      dram_rd_tag[k] = '0;
      dram_rd_last[k] = 1'b0;
      rd_fire[k] = 1'b0;
      rd_beat[k] = 0;
      rd_edge_next[k] = 0;
      dram_partial[k] = 1'b0;
      dram_prev_valid[k] = 1'b0;
      dram_prev_fire[k] = 1'b0;
      rd_lane_total[k] = 0;
    end
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    axi_ready_pct = 100;
    axi_skew = 0;
    axi_writes_open = 0;
    axi_reads_open = 0;
    chan_sel = '0;
    chan_sel_pending = 1'b0;
    wr_fire = 1'b0;
    wr_sequence = 0;
    wr_case_next = 0;
    wr_tag_next = 16'h1000;
    wr_record = 1'b0;
    wr_edges = 1'b0;
    wr_edge_next = 0;
    rd_edges = 1'b0;
    rd_case_next = 0;
    rd_bad_next = 0;
    rd_tag_next = 16'h8000;
    host_channel = -1;
    worst_latency = 0;
    best_latency = 1000;
    timed_lines = 0;
    last_transfer_edge = 0;
    wr_ready_high_edge = 0;
    wr_ready_low_edge = 0;
    traffic_defaults();

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    load_cases();
    $display("nairn_lce_tb: test %s, seed %0d, clk %.3f ns, %0d lines, %0d edge lines and %0d read cases",
             test_name, seed, period_ns, line_count, edge_count, read_count);

    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "backpressure": test_backpressure();
      "malformed":    test_malformed();
      "axi":          test_axi();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "mbist":        test_mbist(1'b0);
      "mbist_fail":   test_mbist(1'b1);
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    expect_no_writes_left();
    tick(10);
    $display("%0d lines written, %0d completions, %0d lines read, %0d cycles", dram_lines_total, cmp_total,
             rd_total, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
