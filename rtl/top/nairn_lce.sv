// Top level of the Nairn-LCE compression engine.
module nairn_lce
  import nairn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      aclk,
  input  logic                      aresetn,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      mbist_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,
  // host link
  input  logic                      host_wr_valid,
  output logic                      host_wr_ready,
  input  logic [ADDR_BITS-1:0]      host_wr_addr,
  input  logic [TAG_BITS-1:0]       host_wr_tag,
  input  logic [LINE_BITS-1:0]      host_wr_data,
  output logic                      host_cmp_valid,
  input  logic                      host_cmp_ready,
  output logic [TAG_BITS-1:0]       host_cmp_tag,
  output logic                      host_rd_valid,
  input  logic                      host_rd_ready,
  output logic [TAG_BITS-1:0]       host_rd_tag,
  output logic                      host_rd_err,
  output logic [LINE_BITS-1:0]      host_rd_data,
  // DRAM channels 0 to 3
  output logic                      dram0_wr_valid,
  input  logic                      dram0_wr_ready,
  output logic [BEAT_BITS-1:0]      dram0_wr_data,
  output logic [ENC_BITS-1:0]       dram0_wr_enc,
  output logic [SIZE_BITS-1:0]      dram0_wr_size,
  output logic                      dram0_wr_last,
  output logic [ADDR_BITS-1:0]      dram0_wr_addr,
  input  logic                      dram0_rd_valid,
  output logic                      dram0_rd_ready,
  input  logic [BEAT_BITS-1:0]      dram0_rd_data,
  input  logic [ENC_BITS-1:0]       dram0_rd_enc,
  input  logic [SIZE_BITS-1:0]      dram0_rd_size,
  input  logic                      dram0_rd_last,
  input  logic [TAG_BITS-1:0]       dram0_rd_tag,
  output logic                      dram1_wr_valid,
  input  logic                      dram1_wr_ready,
  output logic [BEAT_BITS-1:0]      dram1_wr_data,
  output logic [ENC_BITS-1:0]       dram1_wr_enc,
  output logic [SIZE_BITS-1:0]      dram1_wr_size,
  output logic                      dram1_wr_last,
  output logic [ADDR_BITS-1:0]      dram1_wr_addr,
  input  logic                      dram1_rd_valid,
  output logic                      dram1_rd_ready,
  input  logic [BEAT_BITS-1:0]      dram1_rd_data,
  input  logic [ENC_BITS-1:0]       dram1_rd_enc,
  input  logic [SIZE_BITS-1:0]      dram1_rd_size,
  input  logic                      dram1_rd_last,
  input  logic [TAG_BITS-1:0]       dram1_rd_tag,
  output logic                      dram2_wr_valid,
  input  logic                      dram2_wr_ready,
  output logic [BEAT_BITS-1:0]      dram2_wr_data,
  output logic [ENC_BITS-1:0]       dram2_wr_enc,
  output logic [SIZE_BITS-1:0]      dram2_wr_size,
  output logic                      dram2_wr_last,
  output logic [ADDR_BITS-1:0]      dram2_wr_addr,
  input  logic                      dram2_rd_valid,
  output logic                      dram2_rd_ready,
  input  logic [BEAT_BITS-1:0]      dram2_rd_data,
  input  logic [ENC_BITS-1:0]       dram2_rd_enc,
  input  logic [SIZE_BITS-1:0]      dram2_rd_size,
  input  logic                      dram2_rd_last,
  input  logic [TAG_BITS-1:0]       dram2_rd_tag,
  output logic                      dram3_wr_valid,
  input  logic                      dram3_wr_ready,
  output logic [BEAT_BITS-1:0]      dram3_wr_data,
  output logic [ENC_BITS-1:0]       dram3_wr_enc,
  output logic [SIZE_BITS-1:0]      dram3_wr_size,
  output logic                      dram3_wr_last,
  output logic [ADDR_BITS-1:0]      dram3_wr_addr,
  input  logic                      dram3_rd_valid,
  output logic                      dram3_rd_ready,
  input  logic [BEAT_BITS-1:0]      dram3_rd_data,
  input  logic [ENC_BITS-1:0]       dram3_rd_enc,
  input  logic [SIZE_BITS-1:0]      dram3_rd_size,
  input  logic                      dram3_rd_last,
  input  logic [TAG_BITS-1:0]       dram3_rd_tag,
  // AXI4-Lite
  input  logic                      axi_awvalid,
  output logic                      axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]  axi_awaddr,
  input  logic                      axi_wvalid,
  output logic                      axi_wready,
  input  logic [AXI_DATA_BITS-1:0]  axi_wdata,
  input  logic [3:0]                axi_wstrb,
  output logic                      axi_bvalid,
  input  logic                      axi_bready,
  output logic [1:0]                axi_bresp,
  input  logic                      axi_arvalid,
  output logic                      axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]  axi_araddr,
  output logic                      axi_rvalid,
  input  logic                      axi_rready,
  output logic [AXI_DATA_BITS-1:0]  axi_rdata,
  output logic [1:0]                axi_rresp
);

  // RESET AND CONTROL
  logic                                  core_reset;
  logic                                  axi_reset;
  logic                                  lane_rst_n;
  logic [5:0]                            cfg_chan_sel;
  logic [LANES-1:0]                      cfg_lane_en;
  logic                                  cfg_gate_force;
  logic                                  ev_wr_line;
  logic                                  ev_rd_line;
  logic                                  ev_rd_err;
  logic                                  stat_merge_empty;
  logic                                  merge_empty_next;
  logic [LANES-1:0]                      stat_lane_busy;
  logic                                  bist_wen;
  logic                                  bist_ren;
  logic [BANK_ADDR-1:0]                  bist_addr;
  logic [1:0]                            bist_pattern;
  logic                                  bist_check;
  logic                                  bist_clear;

  // LANE SIDE
  logic [LANES-1:0]                      lane_wr_valid;
  logic [LANES-1:0]                      lane_wr_ready;
  logic [LANES-1:0][BEAT_BITS-1:0]       lane_wr_data;
  logic [LANES-1:0]                      lane_wr_last;
  logic [LANES-1:0][ADDR_BITS-1:0]       lane_wr_addr;
  logic [LANES-1:0][TAG_BITS-1:0]        lane_wr_tag;
  logic [LANES-1:0]                      lane_cmp_valid;
  logic [LANES-1:0]                      lane_cmp_ready;
  logic [LANES-1:0][TAG_BITS-1:0]        lane_cmp_tag;
  logic [LANES-1:0]                      lane_rd_valid;
  logic [LANES-1:0]                      lane_rd_ready;
  logic [LANES-1:0][BEAT_BITS-1:0]       lane_rd_data;
  logic [LANES-1:0][TAG_BITS-1:0]        lane_rd_tag;
  logic [LANES-1:0]                      lane_rd_err;
  logic [LANES-1:0]                      lane_wr_done;
  logic [LANES-1:0][SIZE_BITS-1:0]       lane_wr_size;
  logic [LANES-1:0][LANE_BANKS-1:0]      lane_bist_fail;
  logic [LANES-1:0][LANE_SCAN_CHAINS-1:0] lane_scan_out;

  // WRITE PATH
  logic [LANES-1:0]                      queue_push;
  logic [LANES-1:0]                      queue_not_full;
  logic [LANES-1:0]                      queue_room_if_push;
  logic [LANES-1:0]                      queue_room_if_idle;
  logic [LANES-1:0]                      queue_busy;
  logic [ADDR_BITS-1:0]                  line_addr;
  logic [TAG_BITS-1:0]                   line_tag;
  logic [LINE_BITS-1:0]                  line_data;
  logic                                  write_holding;

  // READ PATH
  logic                                  merge_write;
  logic                                  merge_fill;
  logic [LINE_BITS-1:0]                  merge_write_data;
  logic [TAG_BITS-1:0]                   merge_write_tag;
  logic                                  merge_write_err;
  logic                                  merge_read;
  logic                                  merge_read_room;
  logic [LINE_BITS-1:0]                  merge_read_data;
  logic [TAG_BITS-1:0]                   merge_read_tag;
  logic                                  merge_read_err;
  logic [$clog2(MERGE_LINES+1)-1:0]      merge_count;
  logic [MERGE_BANKS-1:0]                merge_bist_fail;
  logic                                  read_busy;

  // CLOCK GATES
  logic                                  write_clk;
  logic                                  read_clk;

  lce_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .core_reset   (core_reset),
    .lane_reset_n (lane_rst_n),
    .axi_reset    (axi_reset)
  );

  lce_control u_control (
    .clk              (clk),
    .aclk             (aclk),
    .core_reset       (core_reset),
    .axi_reset        (axi_reset),
    .aresetn          (aresetn),
    .mbist_mode       (mbist_mode),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .cfg_chan_sel     (cfg_chan_sel),
    .cfg_lane_en      (cfg_lane_en),
    .cfg_gate_force   (cfg_gate_force),
    .ev_wr_line       (ev_wr_line),
    .ev_rd_line       (ev_rd_line),
    .ev_rd_err        (ev_rd_err),
    .ev_lane_wr_done  (lane_wr_done),
    .ev_lane_wr_size  (lane_wr_size),
    .stat_lane_busy   (stat_lane_busy),
    .stat_merge_empty (stat_merge_empty),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_pattern     (bist_pattern),
    .bist_check       (bist_check),
    .bist_clear       (bist_clear),
    .bist_fail        ({merge_bist_fail, lane_bist_fail})
  );

  // Each lane registers the inverted copy again as its own reset.
  // SCAN
  // The top chains are stitched later in the flow.
  assign scan_out = {TOP_SCAN_CHAINS'(0), lane_scan_out};

  // ROOT CLOCK GATES
  // The gates are clocked near the root of the tree, hundreds of picoseconds
  // ahead of the registers, so neither a host input nor a lane output can
  // reach their enables in time. A valid wakes its gate through a register,
  // and the readies of that side stay low until the gate passes the next edge.
  // A lane's busy flag rises several cycles before its first read beat or
  // completion, so the gates are normally open by then and no cycle is lost.
  logic [LANES-1:0] lane_wake_q;
  logic             lane_wake;
  logic             write_open;
  logic             read_open;

  assign lane_wake = ((stat_lane_busy | lane_rd_valid | lane_cmp_valid) != '0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      lane_wake_q <= '0;
    end else begin
      lane_wake_q <= stat_lane_busy | lane_rd_valid | lane_cmp_valid;
    end
  end

  // WRITE GATE ENABLE
  // The write gate's enable is a register, because its terms come from the
  // four write queues across the strip (run top-20: u_wq3.busy to the gate's
  // enable, -266.0 ps). It is loaded with the next value of each term or
  // with a term that covers it: the reset copy's next value, the host valid,
  // which wakes the gate for the next cycle, and the held line, which covers
  // the next held line and the next queue push. The queues' and lanes' busy
  // flags and the settings force follow one cycle late, which costs at most a
  // cycle of wake-up and never a lost edge.
  always_ff @(posedge clk) begin
    write_open <= ~lane_rst_n | mbist_mode | cfg_gate_force | host_wr_valid | write_holding
                | (lane_wake_q != '0) | (queue_busy != '0);
  end

  // READ GATE ENABLE
  // A register as well (run top-23: bank_empty to the read gate's enable,
  // -104.5 ps after the tree). The read side can only become busy, or the
  // merge buffer non-empty, after a lane offered a beat, so the wake term and
  // the present busy and non-empty flags cover the next ones. The lanes'
  // rd_ready waits for the wake term of the cycle before, which this
  // register holds, so no beat is taken at an edge that the gate stops.
  always_ff @(posedge clk) begin
    read_open <= ~lane_rst_n | mbist_mode | cfg_gate_force | lane_wake | read_busy | ~stat_merge_empty;
  end

  nairn_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_open),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  nairn_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_open),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  // HOST WRITES
  lce_host_write u_host_write (
    .clk                 (clk),
    .gated_clk           (write_clk),
    .core_reset          (core_reset),
    .reset_n_sync        (lane_rst_n),
    .mbist_mode          (mbist_mode),
    .cfg_chan_sel        (cfg_chan_sel),
    .host_wr_valid       (host_wr_valid),
    .host_wr_ready       (host_wr_ready),
    .host_wr_addr        (host_wr_addr),
    .host_wr_tag         (host_wr_tag),
    .host_wr_data        (host_wr_data),
    .queue_not_full      (queue_not_full),
    .queue_room_if_push  (queue_room_if_push),
    .queue_room_if_idle  (queue_room_if_idle),
    .queue_push          (queue_push),
    .line_addr           (line_addr),
    .line_tag            (line_tag),
    .line_data           (line_data),
    .holding             (write_holding),
    .port_open           (write_open),
    .ev_wr_line          (ev_wr_line)
  );

  lce_write_queue u_wq0 (
    .clk           (clk),
    .gated_clk     (write_clk),
    .core_reset    (core_reset),
    .push          (queue_push[0]),
    .push_addr     (line_addr),
    .push_tag      (line_tag),
    .push_data     (line_data),
    .not_full      (queue_not_full[0]),
    .room_if_push  (queue_room_if_push[0]),
    .room_if_idle  (queue_room_if_idle[0]),
    .busy          (queue_busy[0]),
    .wr_valid      (lane_wr_valid[0]),
    .wr_ready      (lane_wr_ready[0]),
    .wr_data       (lane_wr_data[0]),
    .wr_last       (lane_wr_last[0]),
    .wr_addr       (lane_wr_addr[0]),
    .wr_tag        (lane_wr_tag[0])
  );
  lce_write_queue u_wq1 (
    .clk           (clk),
    .gated_clk     (write_clk),
    .core_reset    (core_reset),
    .push          (queue_push[1]),
    .push_addr     (line_addr),
    .push_tag      (line_tag),
    .push_data     (line_data),
    .not_full      (queue_not_full[1]),
    .room_if_push  (queue_room_if_push[1]),
    .room_if_idle  (queue_room_if_idle[1]),
    .busy          (queue_busy[1]),
    .wr_valid      (lane_wr_valid[1]),
    .wr_ready      (lane_wr_ready[1]),
    .wr_data       (lane_wr_data[1]),
    .wr_last       (lane_wr_last[1]),
    .wr_addr       (lane_wr_addr[1]),
    .wr_tag        (lane_wr_tag[1])
  );
  lce_write_queue u_wq2 (
    .clk           (clk),
    .gated_clk     (write_clk),
    .core_reset    (core_reset),
    .push          (queue_push[2]),
    .push_addr     (line_addr),
    .push_tag      (line_tag),
    .push_data     (line_data),
    .not_full      (queue_not_full[2]),
    .room_if_push  (queue_room_if_push[2]),
    .room_if_idle  (queue_room_if_idle[2]),
    .busy          (queue_busy[2]),
    .wr_valid      (lane_wr_valid[2]),
    .wr_ready      (lane_wr_ready[2]),
    .wr_data       (lane_wr_data[2]),
    .wr_last       (lane_wr_last[2]),
    .wr_addr       (lane_wr_addr[2]),
    .wr_tag        (lane_wr_tag[2])
  );
  lce_write_queue u_wq3 (
    .clk           (clk),
    .gated_clk     (write_clk),
    .core_reset    (core_reset),
    .push          (queue_push[3]),
    .push_addr     (line_addr),
    .push_tag      (line_tag),
    .push_data     (line_data),
    .not_full      (queue_not_full[3]),
    .room_if_push  (queue_room_if_push[3]),
    .room_if_idle  (queue_room_if_idle[3]),
    .busy          (queue_busy[3]),
    .wr_valid      (lane_wr_valid[3]),
    .wr_ready      (lane_wr_ready[3]),
    .wr_data       (lane_wr_data[3]),
    .wr_last       (lane_wr_last[3]),
    .wr_addr       (lane_wr_addr[3]),
    .wr_tag        (lane_wr_tag[3])
  );

  // WRITE COMPLETIONS
  lce_cmp_merge u_cmp_merge (
    .clk            (clk),
    .core_reset     (core_reset),
    .reset_n_sync   (lane_rst_n),
    .mbist_mode     (mbist_mode),
    .lane_cmp_valid (lane_cmp_valid),
    .lane_cmp_ready (lane_cmp_ready),
    .lane_cmp_tag   (lane_cmp_tag),
    .host_cmp_valid (host_cmp_valid),
    .host_cmp_ready (host_cmp_ready),
    .host_cmp_tag   (host_cmp_tag)
  );

  // READ RETURNS
  lce_read_return u_read_return (
    .clk              (clk),
    .gated_clk        (read_clk),
    .core_reset       (core_reset),
    .reset_n_sync     (lane_rst_n),
    .mbist_mode       (mbist_mode),
    .lane_rd_valid    (lane_rd_valid),
    .lane_rd_ready    (lane_rd_ready),
    .lane_wake        (lane_wake),
    .lane_rd_data     (lane_rd_data),
    .lane_rd_tag      (lane_rd_tag),
    .lane_rd_err      (lane_rd_err),
    .merge_write      (merge_write),
    .merge_fill       (merge_fill),
    .merge_write_data (merge_write_data),
    .merge_write_tag  (merge_write_tag),
    .merge_write_err  (merge_write_err),
    .merge_read       (merge_read),
    .read_room_next   (merge_read_room),
    .merge_read_data  (merge_read_data),
    .merge_read_tag   (merge_read_tag),
    .merge_read_err   (merge_read_err),
    .merge_count      (merge_count),
    .merge_empty      (stat_merge_empty),
    .merge_empty_next (merge_empty_next),
    .host_rd_valid    (host_rd_valid),
    .host_rd_ready    (host_rd_ready),
    .host_rd_tag      (host_rd_tag),
    .host_rd_err      (host_rd_err),
    .host_rd_data     (host_rd_data),
    .busy             (read_busy),
    .ev_rd_line       (ev_rd_line),
    .ev_rd_err        (ev_rd_err)
  );

  lce_merge_buffer u_merge_buffer (
    .clk            (clk),
    .gated_clk      (read_clk),
    .core_reset     (core_reset),
    .test_mode      (test_mode),
    .mbist_mode     (mbist_mode),
    .write_valid    (merge_write),
    .write_fill     (merge_fill),
    .write_data     (merge_write_data),
    .write_tag      (merge_write_tag),
    .write_err      (merge_write_err),
    .read_valid     (merge_read),
    .read_room_next (merge_read_room),
    .read_data      (merge_read_data),
    .read_tag       (merge_read_tag),
    .read_err       (merge_read_err),
    .line_count     (merge_count),
    .empty          (stat_merge_empty),
    .empty_next     (merge_empty_next),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (merge_bist_fail)
  );

  // LANES
  // The DRAM ports run straight to the lanes, which register them.
  nairn_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_mode     (mbist_mode),
    .scan_in        (scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (lane_scan_out[0]),
    .wr_valid       (lane_wr_valid[0]),
    .wr_ready       (lane_wr_ready[0]),
    .wr_data        (lane_wr_data[0]),
    .wr_last        (lane_wr_last[0]),
    .wr_addr        (lane_wr_addr[0]),
    .wr_tag         (lane_wr_tag[0]),
    .cmp_valid      (lane_cmp_valid[0]),
    .cmp_ready      (lane_cmp_ready[0]),
    .cmp_tag        (lane_cmp_tag[0]),
    .rd_valid       (lane_rd_valid[0]),
    .rd_ready       (lane_rd_ready[0]),
    .rd_data        (lane_rd_data[0]),
    .rd_last        (),
    .rd_tag         (lane_rd_tag[0]),
    .rd_err         (lane_rd_err[0]),
    .dram_wr_valid  (dram0_wr_valid),
    .dram_wr_ready  (dram0_wr_ready),
    .dram_wr_data   (dram0_wr_data),
    .dram_wr_enc    (dram0_wr_enc),
    .dram_wr_size   (dram0_wr_size),
    .dram_wr_last   (dram0_wr_last),
    .dram_wr_addr   (dram0_wr_addr),
    .dram_rd_valid  (dram0_rd_valid),
    .dram_rd_ready  (dram0_rd_ready),
    .dram_rd_data   (dram0_rd_data),
    .dram_rd_enc    (dram0_rd_enc),
    .dram_rd_size   (dram0_rd_size),
    .dram_rd_last   (dram0_rd_last),
    .dram_rd_tag    (dram0_rd_tag),
    .cfg_enable     (cfg_lane_en[0]),
    .cfg_gate_force (cfg_gate_force),
    .stat_busy      (stat_lane_busy[0]),
    .stat_wr_done   (lane_wr_done[0]),
    .stat_wr_size   (lane_wr_size[0]),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (lane_bist_fail[0])
  );
  nairn_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_mode     (mbist_mode),
    .scan_in        (scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (lane_scan_out[1]),
    .wr_valid       (lane_wr_valid[1]),
    .wr_ready       (lane_wr_ready[1]),
    .wr_data        (lane_wr_data[1]),
    .wr_last        (lane_wr_last[1]),
    .wr_addr        (lane_wr_addr[1]),
    .wr_tag         (lane_wr_tag[1]),
    .cmp_valid      (lane_cmp_valid[1]),
    .cmp_ready      (lane_cmp_ready[1]),
    .cmp_tag        (lane_cmp_tag[1]),
    .rd_valid       (lane_rd_valid[1]),
    .rd_ready       (lane_rd_ready[1]),
    .rd_data        (lane_rd_data[1]),
    .rd_last        (),
    .rd_tag         (lane_rd_tag[1]),
    .rd_err         (lane_rd_err[1]),
    .dram_wr_valid  (dram1_wr_valid),
    .dram_wr_ready  (dram1_wr_ready),
    .dram_wr_data   (dram1_wr_data),
    .dram_wr_enc    (dram1_wr_enc),
    .dram_wr_size   (dram1_wr_size),
    .dram_wr_last   (dram1_wr_last),
    .dram_wr_addr   (dram1_wr_addr),
    .dram_rd_valid  (dram1_rd_valid),
    .dram_rd_ready  (dram1_rd_ready),
    .dram_rd_data   (dram1_rd_data),
    .dram_rd_enc    (dram1_rd_enc),
    .dram_rd_size   (dram1_rd_size),
    .dram_rd_last   (dram1_rd_last),
    .dram_rd_tag    (dram1_rd_tag),
    .cfg_enable     (cfg_lane_en[1]),
    .cfg_gate_force (cfg_gate_force),
    .stat_busy      (stat_lane_busy[1]),
    .stat_wr_done   (lane_wr_done[1]),
    .stat_wr_size   (lane_wr_size[1]),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (lane_bist_fail[1])
  );
  nairn_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_mode     (mbist_mode),
    .scan_in        (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (lane_scan_out[2]),
    .wr_valid       (lane_wr_valid[2]),
    .wr_ready       (lane_wr_ready[2]),
    .wr_data        (lane_wr_data[2]),
    .wr_last        (lane_wr_last[2]),
    .wr_addr        (lane_wr_addr[2]),
    .wr_tag         (lane_wr_tag[2]),
    .cmp_valid      (lane_cmp_valid[2]),
    .cmp_ready      (lane_cmp_ready[2]),
    .cmp_tag        (lane_cmp_tag[2]),
    .rd_valid       (lane_rd_valid[2]),
    .rd_ready       (lane_rd_ready[2]),
    .rd_data        (lane_rd_data[2]),
    .rd_last        (),
    .rd_tag         (lane_rd_tag[2]),
    .rd_err         (lane_rd_err[2]),
    .dram_wr_valid  (dram2_wr_valid),
    .dram_wr_ready  (dram2_wr_ready),
    .dram_wr_data   (dram2_wr_data),
    .dram_wr_enc    (dram2_wr_enc),
    .dram_wr_size   (dram2_wr_size),
    .dram_wr_last   (dram2_wr_last),
    .dram_wr_addr   (dram2_wr_addr),
    .dram_rd_valid  (dram2_rd_valid),
    .dram_rd_ready  (dram2_rd_ready),
    .dram_rd_data   (dram2_rd_data),
    .dram_rd_enc    (dram2_rd_enc),
    .dram_rd_size   (dram2_rd_size),
    .dram_rd_last   (dram2_rd_last),
    .dram_rd_tag    (dram2_rd_tag),
    .cfg_enable     (cfg_lane_en[2]),
    .cfg_gate_force (cfg_gate_force),
    .stat_busy      (stat_lane_busy[2]),
    .stat_wr_done   (lane_wr_done[2]),
    .stat_wr_size   (lane_wr_size[2]),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (lane_bist_fail[2])
  );
  nairn_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .mbist_mode     (mbist_mode),
    .scan_in        (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (lane_scan_out[3]),
    .wr_valid       (lane_wr_valid[3]),
    .wr_ready       (lane_wr_ready[3]),
    .wr_data        (lane_wr_data[3]),
    .wr_last        (lane_wr_last[3]),
    .wr_addr        (lane_wr_addr[3]),
    .wr_tag         (lane_wr_tag[3]),
    .cmp_valid      (lane_cmp_valid[3]),
    .cmp_ready      (lane_cmp_ready[3]),
    .cmp_tag        (lane_cmp_tag[3]),
    .rd_valid       (lane_rd_valid[3]),
    .rd_ready       (lane_rd_ready[3]),
    .rd_data        (lane_rd_data[3]),
    .rd_last        (),
    .rd_tag         (lane_rd_tag[3]),
    .rd_err         (lane_rd_err[3]),
    .dram_wr_valid  (dram3_wr_valid),
    .dram_wr_ready  (dram3_wr_ready),
    .dram_wr_data   (dram3_wr_data),
    .dram_wr_enc    (dram3_wr_enc),
    .dram_wr_size   (dram3_wr_size),
    .dram_wr_last   (dram3_wr_last),
    .dram_wr_addr   (dram3_wr_addr),
    .dram_rd_valid  (dram3_rd_valid),
    .dram_rd_ready  (dram3_rd_ready),
    .dram_rd_data   (dram3_rd_data),
    .dram_rd_enc    (dram3_rd_enc),
    .dram_rd_size   (dram3_rd_size),
    .dram_rd_last   (dram3_rd_last),
    .dram_rd_tag    (dram3_rd_tag),
    .cfg_enable     (cfg_lane_en[3]),
    .cfg_gate_force (cfg_gate_force),
    .stat_busy      (stat_lane_busy[3]),
    .stat_wr_done   (lane_wr_done[3]),
    .stat_wr_size   (lane_wr_size[3]),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_pattern   (bist_pattern),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bist_fail      (lane_bist_fail[3])
  );

endmodule
