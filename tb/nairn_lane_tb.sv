module nairn_lane_tb;
  import nairn_pkg::*;

  localparam int WR_CASES  = 512;
  localparam int RD_CASES  = 512;
  localparam int BAD_CASES = 128;
  localparam real WATCHDOG_NS = 120000.0;
  localparam int LATENCY_SPEC = 5;
  localparam int ENABLE_EDGES = 2;     // cfg_enable passes an input register before wr_ready
  localparam int BUSY_LAG = 4;

  localparam int READ_IN_ORDER  = 0;
  localparam int READ_ALTERNATE = 1;
  localparam int READ_MALFORMED = 2;
  localparam int READ_RANDOM    = 3;

  // RUN SETTINGS
  real   period_ns = 0.943;
  string test_name = "workload";
  string mbist_fail_tokens = "";
  int    seed = 1;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic mbist_mode = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_in = '0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;

  logic                 wr_valid = 1'b0;
  logic                 wr_ready;
  logic [BEAT_BITS-1:0] wr_data = '0;
  logic                 wr_last = 1'b0;
  logic [ADDR_BITS-1:0] wr_addr = '0;
  logic [TAG_BITS-1:0]  wr_tag = '0;

  logic                 cmp_valid;
  logic                 cmp_ready = 1'b1;
  logic [TAG_BITS-1:0]  cmp_tag;

  logic                 rd_valid;
  logic                 rd_ready = 1'b1;
  logic [BEAT_BITS-1:0] rd_data;
  logic                 rd_last;
  logic [TAG_BITS-1:0]  rd_tag;
  logic                 rd_err;

  logic                  dram_wr_valid;
  logic                  dram_wr_ready = 1'b1;
  logic [BEAT_BITS-1:0]  dram_wr_data;
  logic [ENC_BITS-1:0]   dram_wr_enc;
  logic [SIZE_BITS-1:0]  dram_wr_size;
  logic                  dram_wr_last;
  logic [ADDR_BITS-1:0]  dram_wr_addr;

  logic                  dram_rd_valid = 1'b0;
  logic                  dram_rd_ready;
  logic [BEAT_BITS-1:0]  dram_rd_data = '0;
  logic [ENC_BITS-1:0]   dram_rd_enc = '0;
  logic [SIZE_BITS-1:0]  dram_rd_size = '0;
  logic [TAG_BITS-1:0]   dram_rd_tag = '0;
  logic                  dram_rd_last = 1'b0;

  logic                  cfg_enable = 1'b1;
  logic                  cfg_gate_force = 1'b0;
  logic                  stat_busy;
  logic                  stat_wr_done;
  logic [SIZE_BITS-1:0]  stat_wr_size;

  logic                  bist_wen = 1'b0;
  logic                  bist_ren = 1'b0;
  logic [BANK_ADDR-1:0]  bist_addr = '0;
  logic [1:0]            bist_pattern = '0;
  logic                  bist_check = 1'b0;
  logic                  bist_clear = 1'b0;
  logic [LANE_BANKS-1:0] bist_fail;

  nairn_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_mode     (mbist_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .wr_last        (wr_last),
    .wr_addr        (wr_addr),
    .wr_tag         (wr_tag),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (cmp_ready),
    .cmp_tag        (cmp_tag),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data),
    .rd_last        (rd_last),
    .rd_tag         (rd_tag),
    .rd_err         (rd_err),
    .dram_wr_valid  (dram_wr_valid),
    .dram_wr_ready  (dram_wr_ready),
    .dram_wr_data   (dram_wr_data),
    .dram_wr_enc    (dram_wr_enc),
    .dram_wr_size   (dram_wr_size),
    .dram_wr_last   (dram_wr_last),
    .dram_wr_addr   (dram_wr_addr),
    .dram_rd_valid  (dram_rd_valid),
    .dram_rd_ready  (dram_rd_ready),
    .dram_rd_data   (dram_rd_data),
    .dram_rd_enc    (dram_rd_enc),
    .dram_rd_size   (dram_rd_size),
    .dram_rd_tag    (dram_rd_tag),
    .dram_rd_last   (dram_rd_last),
    .cfg_enable     (cfg_enable),
    .cfg_gate_force (cfg_gate_force),
    .stat_busy      (stat_busy),
    .stat_wr_done   (stat_wr_done),
    .stat_wr_size   (stat_wr_size),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail)
  );

  initial begin
    int period_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    low_ps = period_ps / 2;
    forever begin
      #(low_ps / 1000.0) clk = 1'b1;
      #((period_ps - low_ps) / 1000.0) clk = 1'b0;
    end
  end

  // CASE FILES
  logic [1047:0] wr_cases [WR_CASES];
  logic [1055:0] rd_cases [RD_CASES];
  logic [1055:0] bad_cases [BAD_CASES];
  int one_beat_cases[$];
  int two_beat_cases[$];

  // RANDOM NUMBERS
  // A private xorshift generator keeps every run the same in any simulator.
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] value;
    for (int i = 0; i < BEAT_BITS / 32; i++)
      value[32*i +: 32] = random32();
    return value;
  endfunction

  // ERRORS
  int errors = 0;
  int edge_count = 0;

  task automatic error(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR edge %0d: %s", edge_count, text);
  endtask

  // DRIVER CONTROLS
  int  wr_budget = 0;
  int  wr_gap_percent = 0;
  int  wr_pause = 0;
  bit  wr_probe = 1'b0;
  int  rd_budget = 0;
  int  rd_gap_percent = 0;
  int  rd_split_percent = 0;
  int  rd_mode = READ_IN_ORDER;
  bit  rd_probe = 1'b0;
  int  dram_wr_stall_percent = 0;
  int  cmp_stall_percent = 0;
  int  rd_stall_percent = 0;
  int  stall_max = 4;
  bit  dram_wr_hold = 1'b0;
  bit  cmp_hold = 1'b0;
  bit  rd_hold = 1'b0;

  // HANDSHAKES SEEN AT THE LAST EDGE
  bit wr_fire;
  bit dram_rd_fire;
  bit reset_edge;

  // WRITE DRIVER
  bit wr_busy = 1'b0;
  bit wr_beat = 1'b0;
  int wr_case_now = 0;
  int wr_case_next = 0;
  int wr_serial = 0;
  logic [ADDR_BITS-1:0] wr_addr_now;

  task automatic wr_idle();
    wr_valid = 1'b0;
    wr_data = random_beat();
    wr_last = random32() % 2;
    wr_addr = {random32(), random32()};
    wr_tag = random32();
  endtask

  task automatic wr_present();
    wr_valid = 1'b1;
    wr_data = wr_cases[wr_case_now][256*wr_beat +: 256];
    wr_last = wr_beat;
    wr_addr = wr_beat ? {random32(), random32()} : wr_addr_now;
    wr_tag = wr_beat ? 16'(random32()) : 16'(wr_serial);
  endtask

  task automatic drive_write();
    if (reset_edge) begin
      if (wr_busy && (wr_beat || wr_fire))
        wr_busy = 1'b0;
      wr_beat = 1'b0;
    end else if (wr_valid && wr_fire) begin
      if (wr_beat)
        wr_busy = 1'b0;
      wr_beat = !wr_beat;
    end else if (wr_valid) begin
      return;
    end

    if (wr_pause > 0) begin
      wr_pause--;
      wr_idle();
      return;
    end
    if (!wr_busy) begin
      if (wr_budget == 0 || (!reset_edge && chance(wr_gap_percent))) begin
        wr_idle();
        return;
      end
      wr_budget--;
      wr_busy = 1'b1;
      wr_beat = 1'b0;
      wr_serial++;
      wr_case_now = wr_case_next;
      wr_case_next = (wr_case_next + 1) % WR_CASES;
      wr_addr_now = {random32(), random32()};
    end else if (!reset_edge && chance(wr_gap_percent)) begin
      wr_idle();
      return;
    end
    if (!rst_n && !wr_probe) begin
      wr_idle();
      return;
    end
    wr_present();
  endtask

  // MEMORY CONTROLLER READ DRIVER
  bit rd_busy = 1'b0;
  bit rd_beat = 1'b0;
  int rd_serial = 0;
  logic [1055:0] rd_record;
  logic [TAG_BITS-1:0] rd_tag_now;

  function automatic logic [1055:0] pick_read(int serial);
    case (rd_mode)
      READ_ALTERNATE: return rd_cases[serial % 2 ? one_beat_cases[(serial / 2) % one_beat_cases.size()]
                                    : two_beat_cases[(serial / 2) % two_beat_cases.size()]];
      READ_MALFORMED: return serial % 2 ? bad_cases[(serial / 2) % BAD_CASES] : rd_cases[(serial / 2) % RD_CASES];
      READ_RANDOM: return random32() % 2 ? rd_cases[one_beat_cases[random32() % one_beat_cases.size()]]
                               : rd_cases[two_beat_cases[random32() % two_beat_cases.size()]];
      default: return rd_cases[serial % RD_CASES];
    endcase
  endfunction

  task automatic rd_idle();
    dram_rd_valid = 1'b0;
    dram_rd_data = random_beat();
    dram_rd_enc = random32();
    dram_rd_size = random32();
    dram_rd_tag = random32();
    dram_rd_last = random32() % 2;
  endtask

  task automatic rd_present();
    dram_rd_valid = 1'b1;
    dram_rd_data = rd_record[512 + 256*rd_beat +: 256];
    dram_rd_last = rd_beat ? rd_record[1042] : rd_record[1040];
    dram_rd_enc = rd_beat ? ENC_BITS'(random32()) : rd_record[1035:1032];
    dram_rd_size = rd_beat ? SIZE_BITS'(random32()) : rd_record[1030:1024];
    dram_rd_tag = rd_beat ? TAG_BITS'(random32()) : rd_tag_now;
  endtask

  task automatic drive_read();
    if (reset_edge) begin
      if (rd_busy && (rd_beat || dram_rd_fire))
        rd_busy = 1'b0;
      rd_beat = 1'b0;
    end else if (dram_rd_valid && dram_rd_fire) begin
      if (rd_beat || !rd_record[1041])
        rd_busy = 1'b0;
      rd_beat = rd_busy;
    end else if (dram_rd_valid) begin
      return;
    end

    if (!rd_busy) begin
      if (rd_budget == 0 || (!reset_edge && chance(rd_gap_percent))) begin
        rd_idle();
        return;
      end
      rd_budget--;
      rd_busy = 1'b1;
      rd_beat = 1'b0;
      rd_record = pick_read(rd_serial);
      rd_serial++;
      rd_tag_now = random32();
    end else if (!reset_edge && chance(rd_split_percent)) begin
      rd_idle();
      return;
    end
    if (!rst_n && !rd_probe) begin
      rd_idle();
      return;
    end
    rd_present();
  endtask

  // READY DRIVERS
  int dram_wr_stall_left = 0;
  int cmp_stall_left = 0;
  int rd_stall_left = 0;

  task automatic stall_step(inout int left, input int percent, output logic ready);
    if (left > 0) begin
      left--;
      ready = 1'b0;
    end else if (percent > 0 && chance(percent)) begin
      left = random32() % stall_max;
      ready = 1'b0;
    end else begin
      ready = 1'b1;
    end
  endtask

  task automatic drive_readies();
    logic ready;
    stall_step(dram_wr_stall_left, dram_wr_stall_percent, ready);
    dram_wr_ready = ready && !dram_wr_hold;
    stall_step(cmp_stall_left, cmp_stall_percent, ready);
    cmp_ready = ready && !cmp_hold;
    stall_step(rd_stall_left, rd_stall_percent, ready);
    rd_ready = ready && !rd_hold;
  endtask

  // Every input changes at the falling edge, away from the rising edge that the
  // gated clocks of the lane follow.
  task automatic step();
    @(negedge clk);
    drive_write();
    drive_read();
    drive_readies();
    scan_in = random32();
  endtask

  task automatic run_cycles(int count);
    repeat (count) step();
  endtask

  // SCOREBOARD STATE
  typedef struct {
    int                   index;
    logic [ADDR_BITS-1:0] addr;
    logic [TAG_BITS-1:0]  tag;
  } write_line_t;

  typedef struct {
    logic [511:0]        line;
    logic                err;
    logic [TAG_BITS-1:0] tag;
    int                  accept_edge;
    bit                  clean;
    int                  epoch;
    bit                  seen;
  } read_line_t;

  write_line_t wr_expect[$];
  logic [TAG_BITS-1:0] cmp_expect[$];
  read_line_t rd_expect[$];

  write_line_t wr_open;
  bit wr_partial = 1'b0;
  int held_lines = 0;
  int dram_wr_beat = 0;
  int rd_in_beat = 0;
  int rd_out_beat = 0;
  bit rd_dirty = 1'b0;
  int rd_epoch = 0;

  // COUNTERS AND FIGURES
  int wr_lines_in = 0;
  int wr_lines_out = 0;
  int cmp_count = 0;
  int rd_lines_in = 0;
  int rd_lines_out = 0;
  int rd_errors_out = 0;
  int latency_worst = -1;
  int latency_lines = 0;
  int latency_all_worst = -1;
  int wr_line_edge = -1;
  int wr_first_beat_edge = -1;
  int enable_low_edges = 0;
  int enable_accept_worst = 0;
  int held_worst = 0;
  bit bist_watch = 1'b0;
  logic [LANE_BANKS-1:0] bist_expect = '0;
  int enc_seen [16];
  int dram_wr_line_edge = -10;
  bit dram_wr_dirty = 1'b0;
  int stalls_wr = 0;
  int stalls_dram_wr = 0;
  int stalls_cmp = 0;
  int stalls_rd = 0;
  int stalls_dram_rd = 0;

  // PREVIOUS EDGE
  bit   rst_sample_prev = 1'b0;
  int   reset_age = 0;
  logic dram_wr_valid_prev = 1'b0;
  logic dram_wr_ready_prev = 1'b0;
  logic [BEAT_BITS+ENC_BITS+SIZE_BITS+ADDR_BITS:0] dram_wr_fields_prev;
  bit   dram_wr_offered = 1'b0;            // a beat was left waiting for dram_wr_ready
  logic [BEAT_BITS+ADDR_BITS-1:0] dram_wr_offered_fields;
  logic cmp_valid_prev = 1'b0;
  logic cmp_ready_prev = 1'b0;
  logic [TAG_BITS-1:0] cmp_tag_prev;
  logic rd_valid_prev = 1'b0;
  logic rd_ready_prev = 1'b0;
  logic [BEAT_BITS+TAG_BITS+1:0] rd_fields_prev;
  bit   done_expect = 1'b0;
  logic [SIZE_BITS-1:0] done_size;
  logic [BUSY_LAG:0] holding_history = '0;

  function automatic bit lane_holding();
    return wr_partial || held_lines > 0 || rd_expect.size() > 0 || rd_in_beat > 0;
  endfunction

  task automatic clear_scoreboard();
    wr_expect.delete();
    cmp_expect.delete();
    rd_expect.delete();
    wr_partial = 1'b0;
    held_lines = 0;
    dram_wr_beat = 0;
    rd_in_beat = 0;
    rd_out_beat = 0;
    rd_dirty = 1'b1;
    rd_epoch++;
    done_expect = 1'b0;
  endtask

  // TRACE
  bit trace = 1'b0;
  always @(posedge clk)
    if (trace)
      $display("edge %0d rst_n %b en %b | wr %b%b last %b | dwr %b%b last %b enc %0d | cmp %b%b | drd %b%b last %b enc %0d size %0d | rd %b%b last %b err %b | busy %b done %b",
               edge_count, rst_n, cfg_enable, wr_valid, wr_ready, wr_last, dram_wr_valid, dram_wr_ready, dram_wr_last,
               dram_wr_enc, cmp_valid, cmp_ready, dram_rd_valid, dram_rd_ready, dram_rd_last, dram_rd_enc,
               dram_rd_size, rd_valid, rd_ready, rd_last, rd_err, stat_busy, stat_wr_done);

  // MONITOR
  always @(posedge clk) begin
    bit in_reset;
    bit checking;
    bit wr_hs;
    bit dram_wr_hs;
    bit cmp_hs;
    bit rd_hs;
    bit dram_rd_hs;
    bit done_now;
    logic [SIZE_BITS-1:0] size_now;

    in_reset = !rst_sample_prev;
    enable_low_edges = cfg_enable ? 0 : enable_low_edges + 1;
    // Outputs start from random values in a gate-level run, so nothing is judged
    // until the reset has reached the lane's registered copy.
    checking = edge_count >= 4;
    wr_hs = wr_valid && wr_ready;
    dram_wr_hs = dram_wr_valid && dram_wr_ready;
    cmp_hs = cmp_valid && cmp_ready;
    rd_hs = rd_valid && rd_ready;
    dram_rd_hs = dram_rd_valid && dram_rd_ready;
    done_now = 1'b0;

    // Reset and mode rules
    if (checking && in_reset && (wr_ready || dram_rd_ready || dram_wr_valid || cmp_valid || rd_valid))
      error($sformatf("port active in reset: wr_ready %b dram_rd_ready %b dram_wr_valid %b cmp_valid %b rd_valid %b",
                      wr_ready, dram_rd_ready, dram_wr_valid, cmp_valid, rd_valid));
    if (checking && mbist_mode && (wr_ready || dram_rd_ready || dram_wr_valid || cmp_valid || rd_valid))
      error($sformatf("port active in mbist mode: wr_ready %b dram_rd_ready %b dram_wr_valid %b cmp_valid %b rd_valid %b",
                      wr_ready, dram_rd_ready, dram_wr_valid, cmp_valid, rd_valid));
    if (checking && !test_mode && scan_out !== '0)
      error($sformatf("scan_out %h while test_mode is low", scan_out));
    if (checking && bist_watch && bist_fail !== bist_expect)
      error($sformatf("bist_fail %b, expected %b", bist_fail, bist_expect));

    // Held valids
    if (checking && !in_reset) begin
      if (dram_wr_valid_prev && !dram_wr_ready_prev &&
          (!dram_wr_valid || {dram_wr_data, dram_wr_enc, dram_wr_size, dram_wr_addr, dram_wr_last} != dram_wr_fields_prev))
        error("dram_wr_ beat changed or dropped before it was accepted");
      if (cmp_valid_prev && !cmp_ready_prev && (!cmp_valid || cmp_tag != cmp_tag_prev))
        error("cmp_ completion changed or dropped before it was accepted");
      if (rd_valid_prev && !rd_ready_prev && (!rd_valid || {rd_data, rd_tag, rd_err, rd_last} != rd_fields_prev))
        error("rd_ beat changed or dropped before it was accepted");
    end

    // Fields while dram_wr_valid is low
    // The encoder loads its output register only with a beat to send, so the fields
    // hold between beats. Only enc, size and last take reset values.
    if (checking && reset_age > 3 && !dram_wr_valid &&
        {dram_wr_data, dram_wr_enc, dram_wr_size, dram_wr_addr, dram_wr_last} != dram_wr_fields_prev)
      error("dram_wr_ fields changed while dram_wr_valid was low");
    // A reset closes the port on a waiting beat, which must stay in the output register
    // even when dram_wr_ready rises, because the encoder sees no ready while the port is closed.
    if (checking && dram_wr_offered && !dram_wr_valid && {dram_wr_data, dram_wr_addr} != dram_wr_offered_fields)
      error("dram_wr_ data or address of a waiting beat changed while the port was closed");
    if (dram_wr_valid) begin
      dram_wr_offered = !dram_wr_ready;
      dram_wr_offered_fields = {dram_wr_data, dram_wr_addr};
    end

    // Completions
    if (cmp_hs && checking) begin
      if (cmp_expect.size() == 0) begin
        error($sformatf("completion of tag %h without a line sent to DRAM", cmp_tag));
      end else begin
        if (cmp_tag != cmp_expect[0])
          error($sformatf("cmp_tag %h, expected %h", cmp_tag, cmp_expect[0]));
        void'(cmp_expect.pop_front());
        held_lines--;
        cmp_count++;
      end
    end

    // Encoded write beats
    if (dram_wr_hs && checking) begin
      if (wr_expect.size() == 0) begin
        error("dram_wr_ beat without a line written");
      end else begin
        write_line_t head;
        logic [1047:0] record;
        int beats;
        head = wr_expect[0];
        record = wr_cases[head.index];
        beats = record[1031:1024] > 32 ? 2 : 1;
        if (dram_wr_enc != record[1035:1032] || dram_wr_size != record[1030:1024])
          error($sformatf("line %0d (case %0d): enc %0d size %0d, expected enc %0d size %0d", wr_lines_out, head.index,
                          dram_wr_enc, dram_wr_size, record[1035:1032], record[1030:1024]));
        if (dram_wr_addr != head.addr)
          error($sformatf("line %0d: dram_wr_addr %h, expected %h", wr_lines_out, dram_wr_addr, head.addr));
        // A first beat dropped behind an untaken line also cancels the read of its second
        // beat, so every second beat that reaches the assembly register follows a loaded
        // first beat. A mutant that leaves first_loaded set after a second beat therefore
        // changes no beat here or anywhere else, and stays listed as open.
        if (dram_wr_data != record[512 + 256*dram_wr_beat +: 256])
          error($sformatf("line %0d (case %0d) beat %0d: dram_wr_data %h, expected %h", wr_lines_out, head.index,
                          dram_wr_beat, dram_wr_data, record[512 + 256*dram_wr_beat +: 256]));
        // After a stall the lane may send queued one-beat lines back to back, so
        // the rate limit is checked only while dram_wr_ has not stalled since the
        // write side was last empty.
        if (dram_wr_beat == 0) begin
          if (edge_count - dram_wr_line_edge < 2 && !dram_wr_dirty)
            error($sformatf("line %0d began on dram_wr_ %0d edge after the previous line", wr_lines_out,
                            edge_count - dram_wr_line_edge));
          dram_wr_line_edge = edge_count;
        end
        if (dram_wr_last != (dram_wr_beat == beats - 1))
          error($sformatf("line %0d beat %0d: dram_wr_last %b with %0d beats", wr_lines_out, dram_wr_beat, dram_wr_last, beats));
        if (dram_wr_last || dram_wr_beat == 1) begin
          void'(wr_expect.pop_front());
          cmp_expect.push_back(head.tag);
          wr_lines_out++;
          enc_seen[record[1035:1032]]++;
          dram_wr_beat = 0;
          done_now = dram_wr_last;
          size_now = dram_wr_size;
        end else begin
          dram_wr_beat = 1;
        end
      end
    end

    if (dram_wr_valid && !dram_wr_ready)
      dram_wr_dirty = 1'b1;
    else if (wr_expect.size() == 0)
      dram_wr_dirty = 1'b0;

    // Write beats
    if (wr_hs) begin
      if (!wr_last) begin
        if (held_lines >= LINE_SLOTS)
          error($sformatf("wr_ accepted a new line with %0d lines held", held_lines));
        if (enable_low_edges > ENABLE_EDGES)
          error($sformatf("wr_ accepted a new line %0d edges after cfg_enable fell", enable_low_edges));
        if (enable_low_edges > enable_accept_worst)
          enable_accept_worst = enable_low_edges;
        wr_open.index = wr_case_now;
        wr_open.addr = wr_addr;
        wr_open.tag = wr_tag;
        wr_partial = 1'b1;
        held_lines++;
        if (held_lines > held_worst)
          held_worst = held_lines;
        wr_first_beat_edge = edge_count;
      end else begin
        wr_expect.push_back(wr_open);
        wr_partial = 1'b0;
        wr_lines_in++;
        wr_line_edge = edge_count;
      end
    end

    // Decoded read beats
    if (rd_valid && rd_expect.size() > 0 && !rd_expect[0].seen) begin
      int latency;
      latency = edge_count - 1 - rd_expect[0].accept_edge;
      rd_expect[0].seen = 1'b1;
      if (latency > latency_all_worst)
        latency_all_worst = latency;
      if (rd_expect[0].clean && rd_expect[0].epoch == rd_epoch && !rd_dirty) begin
        latency_lines++;
        if (latency > latency_worst)
          latency_worst = latency;
        if (latency != LATENCY_SPEC)
          error($sformatf("read line %0d: decode latency %0d, expected %0d", rd_lines_out, latency, LATENCY_SPEC));
      end
    end
    if (rd_hs && checking) begin
      if (rd_expect.size() == 0) begin
        error("rd_ beat without an encoded line read");
      end else begin
        read_line_t head;
        head = rd_expect[0];
        if (rd_data != head.line[256*rd_out_beat +: 256])
          error($sformatf("read line %0d beat %0d: rd_data %h, expected %h", rd_lines_out, rd_out_beat,
                          rd_data, head.line[256*rd_out_beat +: 256]));
        if (rd_tag != head.tag || rd_err != head.err || rd_last != rd_out_beat)
          error($sformatf("read line %0d beat %0d: tag %h err %b last %b, expected tag %h err %b last %b", rd_lines_out,
                          rd_out_beat, rd_tag, rd_err, rd_last, head.tag, head.err, rd_out_beat));
        if (rd_out_beat == 1) begin
          void'(rd_expect.pop_front());
          rd_lines_out++;
          rd_errors_out += head.err;
          rd_out_beat = 0;
        end else begin
          rd_out_beat = 1;
        end
      end
    end

    // Encoded read beats
    if (checking && !rd_ready && (rd_expect.size() > 0 || rd_in_beat > 0)) begin
      rd_dirty = 1'b1;
      rd_epoch++;
    end
    if (rd_in_beat == 1 && !dram_rd_hs && rd_expect.size() > 0) begin
      rd_dirty = 1'b1;
      rd_epoch++;
    end
    if (dram_rd_hs) begin
      if (rd_in_beat == 0) begin
        read_line_t entry;
        entry.line = rd_record[511:0];
        entry.err = rd_record[1043];
        entry.tag = dram_rd_tag;
        entry.accept_edge = edge_count;
        entry.clean = !rd_dirty;
        entry.epoch = rd_epoch;
        entry.seen = 1'b0;
        rd_expect.push_back(entry);
        rd_in_beat = dram_rd_last ? 0 : 1;
      end else begin
        rd_in_beat = 0;
      end
      if (rd_in_beat == 0)
        rd_lines_in++;
    end
    if (rd_expect.size() == 0 && rd_in_beat == 0)
      rd_dirty = 1'b0;

    // Status outputs
    if (checking && reset_age > 2 && !mbist_mode) begin
      if (stat_wr_done != done_expect || (done_expect && stat_wr_size != done_size))
        error($sformatf("stat_wr_done %b size %0d, expected %b size %0d", stat_wr_done, stat_wr_size,
                        done_expect, done_size));
    end
    if (checking && reset_age > BUSY_LAG + 2) begin
      if (&holding_history && !stat_busy)
        error("stat_busy low while the lane holds a line");
      if (holding_history == '0 && stat_busy)
        error("stat_busy high with the lane empty");
    end
    done_expect = done_now;
    done_size = size_now;

    if (!in_reset && !mbist_mode) begin
      stalls_wr += wr_valid && !wr_ready;
      stalls_dram_wr += dram_wr_valid && !dram_wr_ready;
      stalls_cmp += cmp_valid && !cmp_ready;
      stalls_rd += rd_valid && !rd_ready;
      stalls_dram_rd += dram_rd_valid && !dram_rd_ready;
    end

    // Reset at this edge drops everything in flight
    wr_fire = wr_hs;
    dram_rd_fire = dram_rd_hs;
    reset_edge = !rst_n;
    if (!rst_n) begin
      clear_scoreboard();
      reset_age = 0;
    end else begin
      reset_age++;
    end
    holding_history = {holding_history[BUSY_LAG-1:0], lane_holding()};

    rst_sample_prev = rst_n;
    dram_wr_valid_prev = dram_wr_valid;
    dram_wr_ready_prev = dram_wr_ready;
    dram_wr_fields_prev = {dram_wr_data, dram_wr_enc, dram_wr_size, dram_wr_addr, dram_wr_last};
    cmp_valid_prev = cmp_valid;
    cmp_ready_prev = cmp_ready;
    cmp_tag_prev = cmp_tag;
    rd_valid_prev = rd_valid;
    rd_ready_prev = rd_ready;
    rd_fields_prev = {rd_data, rd_tag, rd_err, rd_last};
    edge_count++;
  end

  // SEQUENCE HELPERS
  task automatic finish_run();
    $display("stalled cycles: wr %0d, dram_wr %0d, cmp %0d, rd %0d, dram_rd %0d", stalls_wr, stalls_dram_wr, stalls_cmp,
             stalls_rd, stalls_dram_rd);
    if (latency_lines > 0)
      $display("decode latency checked on %0d lines, worst of all lines %0d", latency_lines, latency_all_worst);
    if (latency_worst >= 0)
      $display("FIGURE decode_latency_cycles %0d", latency_worst);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic reset_lane(int cycles);
    rst_n = 1'b0;
    run_cycles(cycles);
    rst_n = 1'b1;
  endtask

  function automatic bit traffic_done();
    return wr_budget == 0 && !wr_busy && rd_budget == 0 && !rd_busy;
  endfunction

  function automatic bit scoreboard_empty();
    return wr_expect.size() == 0 && cmp_expect.size() == 0 && rd_expect.size() == 0 && !wr_partial && rd_in_beat == 0;
  endfunction

  task automatic drain(int limit = 4000);
    int waited;
    waited = 0;
    while (!(traffic_done() && scoreboard_empty()) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit)
      error($sformatf("lane did not drain: %0d lines to DRAM, %0d completions, %0d read lines outstanding",
                      wr_expect.size() + wr_partial, cmp_expect.size(), rd_expect.size()));
  endtask

  task automatic quiet_readies();
    dram_wr_stall_percent = 0;
    cmp_stall_percent = 0;
    rd_stall_percent = 0;
    dram_wr_hold = 1'b0;
    cmp_hold = 1'b0;
    rd_hold = 1'b0;
    wr_gap_percent = 0;
    rd_gap_percent = 0;
    rd_split_percent = 0;
  endtask

  task automatic wait_for(ref int counter, input int target, input int limit, input string what);
    int waited;
    waited = 0;
    while (counter < target && waited < limit) begin
      step();
      waited++;
    end
    if (counter < target)
      error($sformatf("timed out waiting for %s", what));
  endtask

  // TESTS
  task automatic test_workload();
    int   window = 3000;
    int   wr_start;
    int   rd_start;
    real  load_start;
    real  load_end;
    real  idle_start;

    wr_budget = 2400;
    rd_budget = 2400;
    run_cycles(300);

    load_start = $realtime;
    wr_start = wr_lines_in;
    rd_start = rd_lines_out;
    run_cycles(window);
    load_end = $realtime;
    $display("FIGURE wr_lines_per_kcycle %0.1f", (wr_lines_in - wr_start) * 1000.0 / window);
    $display("FIGURE rd_lines_per_kcycle %0.1f", (rd_lines_out - rd_start) * 1000.0 / window);
    $display("FIGURE load_start_ns %0.3f", load_start);
    $display("FIGURE load_end_ns %0.3f", load_end);

    drain();
    run_cycles(40);
    idle_start = $realtime;
    run_cycles(2000);
    // An idle lane shuts its root gate and holds its readies low until a valid wakes it.
    if (!cfg_gate_force && (wr_ready || dram_rd_ready))
      error("wr_ready or dram_rd_ready high while the lane is idle");
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    for (int enc = 0; enc < 10; enc++)
      if ((enc <= 2 + BDI_CONFIGS || enc == ENC_FPC) && enc_seen[enc] == 0)
        error($sformatf("no line was sent with encoding %0d", enc));
    $display("lines written %0d, read %0d", wr_lines_out, rd_lines_out);
  endtask

  task automatic test_stalls();
    int heavy = seed % 2 == 0;
    wr_budget = 40;
    rd_budget = 40;
    drain();

    cfg_gate_force = seed % 2;
    stall_max = heavy ? 24 : 4;
    dram_wr_stall_percent = heavy ? 20 : 30;
    cmp_stall_percent = heavy ? 20 : 30;
    rd_stall_percent = heavy ? 20 : 30;
    wr_gap_percent = heavy ? 10 : 20;
    rd_gap_percent = heavy ? 10 : 20;
    rd_split_percent = 15;
    rd_mode = READ_RANDOM;
    wr_budget = 700;
    rd_budget = 700;
    drain(20000);
    $display("lines written %0d, read %0d", wr_lines_out, rd_lines_out);
  endtask

  task automatic test_beats();
    int first_edge;
    int lines;
    rd_mode = READ_ALTERNATE;
    rd_budget = 400;
    wait_for(rd_lines_in, 1, 100, "first read line");
    first_edge = edge_count;
    lines = rd_lines_in;
    wait_for(rd_lines_in, 400, 2000, "400 read lines");
    $display("alternating lines accepted at %0.1f lines per kcycle", (rd_lines_in - lines) * 1000.0 / (edge_count - first_edge));
    if ((rd_lines_in - lines) * 1000.0 / (edge_count - first_edge) < 495.0)
      error("dram_rd_ fell below one line every two cycles");
    drain();

    rd_mode = READ_RANDOM;
    rd_budget = 300;
    wr_budget = 300;
    drain();
    $display("lines read %0d", rd_lines_out);
  endtask

  task automatic test_malformed();
    int first_edge;
    int lines;
    rd_mode = READ_MALFORMED;
    rd_budget = 2 * BAD_CASES;
    wait_for(rd_lines_in, 1, 100, "first read line");
    first_edge = edge_count;
    lines = rd_lines_in;
    wait_for(rd_lines_in, 2 * BAD_CASES, 2000, "malformed lines");
    if ((rd_lines_in - lines) * 1000.0 / (edge_count - first_edge) < 495.0)
      error($sformatf("malformed lines slowed dram_rd_ to %0.1f lines per kcycle",
                      (rd_lines_in - lines) * 1000.0 / (edge_count - first_edge)));
    drain();

    rd_budget = 2 * BAD_CASES;
    rd_stall_percent = 25;
    rd_split_percent = 20;
    drain();
    if (rd_errors_out != 2 * BAD_CASES)
      error($sformatf("%0d lines returned with rd_err, expected %0d", rd_errors_out, 2 * BAD_CASES));
    $display("lines read %0d, with rd_err %0d", rd_lines_out, rd_errors_out);
  endtask

  task automatic test_fill();
    dram_wr_hold = 1'b1;
    wr_budget = 100;
    rd_budget = 100;
    run_cycles(400);
    if (held_lines != LINE_SLOTS || wr_partial)
      error($sformatf("with DRAM writes stalled the lane holds %0d lines, expected %0d", held_lines, LINE_SLOTS));
    if (wr_ready)
      error("wr_ready high with every line-buffer slot held");
    dram_wr_hold = 1'b0;
    drain();

    cmp_hold = 1'b1;
    wr_budget = 100;
    run_cycles(400);
    if (held_lines != LINE_SLOTS || wr_partial)
      error($sformatf("with completions stalled the lane holds %0d lines, expected %0d", held_lines, LINE_SLOTS));
    if (cmp_expect.size() > LINE_SLOTS)
      error("more lines sent to DRAM than slots");
    cmp_hold = 1'b0;
    drain();

    stall_max = 80;
    dram_wr_stall_percent = 3;
    cmp_stall_percent = 2;
    wr_budget = 400;
    rd_budget = 200;
    drain(20000);
    $display("lines written %0d, most held %0d", wr_lines_out, held_worst);
  endtask

  task automatic test_enable();
    int lines;

    // Line boundary
    wr_budget = 1000;
    rd_budget = 100;
    run_cycles(60);
    wait_for(wr_line_edge, edge_count, 10, "a written line");
    cfg_enable = 1'b0;
    run_cycles(150);
    if (wr_ready)
      error("wr_ready high with cfg_enable low at a line boundary");
    lines = wr_lines_in;
    cfg_enable = 1'b1;
    run_cycles(60);
    if (wr_lines_in == lines)
      error("no line accepted after cfg_enable rose");

    // Mid-line
    wait_for(wr_first_beat_edge, edge_count, 10, "a first write beat");
    cfg_enable = 1'b0;
    lines = wr_lines_in;
    wr_budget = 0;
    wait_for(wr_lines_in, lines + 1, 50, "the line begun before cfg_enable fell");
    run_cycles(20);
    wr_budget = 5;
    run_cycles(100);

    // Mid-line with the second beat late
    cfg_enable = 1'b1;
    drain();
    wr_budget = 1;
    step();
    wr_pause = 6;
    lines = wr_lines_in;
    wait_for(wr_first_beat_edge, edge_count, 10, "a first write beat");
    cfg_enable = 1'b0;
    wait_for(wr_lines_in, lines + 1, 50, "the late second beat");
    wr_budget = 3;
    run_cycles(100);
    cfg_enable = 1'b1;
    drain();
    $display("cfg_enable low: last new line accepted %0d edges after it fell", enable_accept_worst);
  endtask

  task automatic test_reset();
    // Mid-traffic, with valids held through reset
    wr_probe = 1'b1;
    rd_probe = 1'b1;
    wr_budget = 100000;
    rd_budget = 100000;
    for (int i = 0; i < 8; i++) begin
      run_cycles(20 + random32() % 60);
      if (i % 2)
        cfg_gate_force = !cfg_gate_force;
      reset_lane(8);
    end
    run_cycles(100);
    wr_budget = 0;
    rd_budget = 0;
    drain();

    // Each cycle of a line transfer
    for (int offset = 0; offset < 18; offset++) begin
      int written;
      int read;
      wr_probe = offset % 2 == 0;
      rd_probe = offset % 2 == 0;
      wr_budget = 1;
      rd_budget = 1;
      run_cycles(offset + 1);
      rst_n = 1'b0;
      if (wr_probe) begin
        wr_budget = 1;
        rd_budget = 1;
      end
      run_cycles(8);
      rst_n = 1'b1;
      written = wr_lines_out;
      read = rd_lines_out;
      if (!wr_probe) begin
        wr_budget = 1;
        rd_budget = 1;
      end
      drain();
      if (wr_lines_out == written || rd_lines_out == read)
        error($sformatf("no line passed after the reset at cycle %0d of a transfer", offset));
    end
    wr_probe = 1'b0;
    rd_probe = 1'b0;

    // A stalled beat with lines queued behind it, and dram_wr_ready rising as the reset arrives
    for (int wait_cycles = 30; wait_cycles < 34; wait_cycles++) begin
      dram_wr_hold = 1'b1;
      wr_budget = 4;
      run_cycles(wait_cycles);
      rst_n = 1'b0;
      dram_wr_hold = 1'b0;
      run_cycles(8);
      rst_n = 1'b1;
      drain();
    end

    wr_budget = 50;
    rd_budget = 50;
    drain();
    $display("lines written %0d, read %0d", wr_lines_out, rd_lines_out);
  endtask

  task automatic bist_op(bit write, int address, logic [1:0] pattern, bit check = 1'b1);
    bist_wen = write;
    bist_ren = !write;
    bist_check = !write && check;
    bist_addr = address;
    bist_pattern = pattern;
    step();
  endtask

  task automatic march(logic [1:0] zero, logic [1:0] one);
    for (int a = 0; a < BANK_WORDS; a++)
      bist_op(1, a, zero);
    for (int a = 0; a < BANK_WORDS; a++) begin
      bist_op(0, a, zero);
      bist_op(1, a, one);
    end
    for (int a = 0; a < BANK_WORDS; a++) begin
      bist_op(0, a, one);
      bist_op(1, a, zero);
    end
    for (int a = BANK_WORDS - 1; a >= 0; a--) begin
      bist_op(0, a, zero);
      bist_op(1, a, one);
    end
    for (int a = BANK_WORDS - 1; a >= 0; a--) begin
      bist_op(0, a, one);
      bist_op(1, a, zero);
    end
    for (int a = 0; a < BANK_WORDS; a++)
      bist_op(0, a, zero);
  endtask

  task automatic test_mbist();
    logic [LANE_BANKS-1:0] expected;
    expected = '0;
    for (int j = 0; j < LANE_BANKS; j++) begin
      string bank;
      bank = $sformatf("u_bank%0d", j);
      for (int i = 0; i + bank.len() <= mbist_fail_tokens.len(); i++)
        if (mbist_fail_tokens.substr(i, i + bank.len() - 1) == bank)
          expected[j] = 1'b1;
    end

    rst_n = 1'b0;
    step();
    mbist_mode = 1'b1;
    run_cycles(8);
    rst_n = 1'b1;
    wr_probe = 1'b1;
    rd_probe = 1'b1;
    wr_budget = 2;
    rd_budget = 2;
    run_cycles(4);

    bist_clear = 1'b1;
    step();
    bist_clear = 1'b0;
    run_cycles(4);
    bist_expect = '0;
    bist_watch = expected == '0;
    march(2'b00, 2'b11);
    march(2'b01, 2'b10);

    // Reads must leave the banks unchanged
    for (int a = 0; a < BANK_WORDS; a++)
      bist_op(1, a, 2'b01);
    for (int a = 0; a < BANK_WORDS; a++)
      bist_op(0, a, 2'b10, 1'b0);
    for (int a = 0; a < BANK_WORDS; a++)
      bist_op(0, a, 2'b01);
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_check = 1'b0;
    run_cycles(8);
    if (bist_fail !== expected)
      error($sformatf("bist_fail %b after March C-, expected %b", bist_fail, expected));
    bist_watch = 1'b0;
    bist_clear = 1'b1;
    step();
    bist_clear = 1'b0;
    run_cycles(6);
    if (bist_fail !== '0)
      error($sformatf("bist_fail %b after bist_clear", bist_fail));

    rst_n = 1'b0;
    step();
    mbist_mode = 1'b0;
    wr_probe = 1'b0;
    rd_probe = 1'b0;
    wr_budget = 0;
    rd_budget = 0;
    wr_busy = 1'b0;
    rd_busy = 1'b0;
    wr_idle();
    rd_idle();
    run_cycles(8);
    rst_n = 1'b1;
    run_cycles(2);

    // A failing bank corrupts stored lines, so the fail run reads only
    if (expected == '0)
      wr_budget = 60;
    rd_budget = 60;
    drain();
    $display("lines written %0d, read %0d after MBIST", wr_lines_out, rd_lines_out);
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mbist_fail=%s", mbist_fail_tokens));
    trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ test_name.len();

    $readmemh("tests/cases/lane_wr.hex", wr_cases);
    $readmemh("tests/cases/lane_rd.hex", rd_cases);
    $readmemh("tests/cases/lane_bad.hex", bad_cases);
    if (wr_cases[WR_CASES-1][1047:1040] !== 8'h5A || rd_cases[RD_CASES-1][1055:1048] !== 8'h5A ||
        bad_cases[BAD_CASES-1][1055:1048] !== 8'h5A) begin
      $display("case files in tests/cases/ are missing or short");
      $display("BENCH FAIL");
      $finish;
    end
    for (int i = 0; i < RD_CASES; i++)
      if (rd_cases[i][1041])
        two_beat_cases.push_back(i);
      else
        one_beat_cases.push_back(i);
    wr_case_next = (seed * 97) % WR_CASES;

    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    rst_n = 1'b0;
    run_cycles(16);
    rst_n = 1'b1;
    run_cycles(2);

    case (test_name)
      "workload":  test_workload();
      "stalls":    test_stalls();
      "beats":     test_beats();
      "malformed": test_malformed();
      "fill":      test_fill();
      "enable":    test_enable();
      "reset":     test_reset();
      "mbist":     test_mbist();
      default:     error($sformatf("unknown test %s", test_name));
    endcase

    quiet_readies();
    drain();
    run_cycles(20);
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_NS);
    $display("watchdog: run stopped after %0d edges", edge_count);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
