`timescale 1ns/1ps
module lane_tb_xcheck;
  import nairn_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [LANE_SCAN_CHAINS-1:0] scan_out;
  logic wr_valid = 1'b0;
  logic wr_ready;
  logic [BEAT_BITS-1:0] wr_data = '0;
  logic wr_last = 1'b0;
  logic cmp_valid;
  logic [TAG_BITS-1:0] cmp_tag;
  logic rd_valid;
  logic [BEAT_BITS-1:0] rd_data;
  logic rd_last;
  logic [TAG_BITS-1:0] rd_tag;
  logic rd_err;
  logic dram_wr_valid;
  logic [BEAT_BITS-1:0] dram_wr_data;
  logic [ENC_BITS-1:0] dram_wr_enc;
  logic [SIZE_BITS-1:0] dram_wr_size;
  logic dram_wr_last;
  logic [ADDR_BITS-1:0] dram_wr_addr;
  logic dram_rd_valid = 1'b0;
  logic dram_rd_ready;
  logic [BEAT_BITS-1:0] dram_rd_data = '0;
  logic [ENC_BITS-1:0] dram_rd_enc = '0;
  logic [SIZE_BITS-1:0] dram_rd_size = '0;
  logic dram_rd_last = 1'b0;
  logic stat_busy;
  logic stat_wr_done;
  logic [SIZE_BITS-1:0] stat_wr_size;
  logic [LANE_BANKS-1:0] bist_fail;

  nairn_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .mbist_mode     (1'b0),
    .scan_in        ({LANE_SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_data        (wr_data),
    .wr_last        (wr_last),
    .wr_addr        (40'h12_3456_789A),
    .wr_tag         (16'h00A5),
    .cmp_valid      (cmp_valid),
    .cmp_ready      (1'b1),
    .cmp_tag        (cmp_tag),
    .rd_valid       (rd_valid),
    .rd_ready       (1'b1),
    .rd_data        (rd_data),
    .rd_last        (rd_last),
    .rd_tag         (rd_tag),
    .rd_err         (rd_err),
    .dram_wr_valid  (dram_wr_valid),
    .dram_wr_ready  (1'b1),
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
    .dram_rd_tag    (16'h005A),
    .dram_rd_last   (dram_rd_last),
    .cfg_enable     (1'b1),
    .cfg_gate_force (1'b0),
    .stat_busy      (stat_busy),
    .stat_wr_done   (stat_wr_done),
    .stat_wr_size   (stat_wr_size),
    .bist_wen       (1'b0),
    .bist_ren       (1'b0),
    .bist_addr      (7'd0),
    .bist_pattern   (2'd0),
    .bist_check     (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      (bist_fail)
  );

  always #0.4715 clk = ~clk;

  integer errors = 0;
  integer edges = 0;
  bit checking = 1'b0;
  bit dump = 1'b0;

  // Two-state simulators cannot show X, so a run can print the control outputs
  // and be compared with runs from other initial states.
  always @(posedge clk)
    if (dump && checking)
      $display("D %0d %b %b %b %b %b %b %b %b %b %b %b %b %h %h %h", edges, wr_ready, cmp_valid, rd_valid, rd_last,
               rd_err, dram_wr_valid, dram_wr_last, dram_rd_ready, stat_busy, stat_wr_done, bist_fail, scan_out,
               dram_wr_valid ? dram_wr_data : '0, rd_valid ? rd_data : '0, stat_wr_done ? stat_wr_size : '0);

  // CONTROL OUTPUTS KNOWN
  always @(posedge clk) begin
    edges = edges + 1;
    if (checking) begin
      if (^{wr_ready, cmp_valid, rd_valid, dram_wr_valid, dram_wr_last, dram_rd_ready, stat_busy, stat_wr_done,
            bist_fail, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 20)
          $display("ERROR edge %0d: unknown control output: wr_ready %b cmp_valid %b rd_valid %b rd_last %b rd_err %b dram_wr_valid %b dram_wr_last %b dram_rd_ready %b stat_busy %b stat_wr_done %b bist_fail %b scan_out %b",
                   edges, wr_ready, cmp_valid, rd_valid, rd_last, rd_err, dram_wr_valid, dram_wr_last, dram_rd_ready,
                   stat_busy, stat_wr_done, bist_fail, scan_out);
      end
      if (dram_wr_valid === 1'b1 && ^{dram_wr_data, dram_wr_enc, dram_wr_size, dram_wr_addr} === 1'bx)
        begin
          errors = errors + 1;
          $display("ERROR edge %0d: unknown dram_wr_ fields: data %h enc %h size %h addr %h last %b", edges, dram_wr_data,
                   dram_wr_enc, dram_wr_size, dram_wr_addr, dram_wr_last);
        end
      if (cmp_valid === 1'b1 && ^cmp_tag === 1'bx)
        begin errors = errors + 1; $display("ERROR edge %0d: unknown cmp_tag", edges); end
      // rd_last and rd_err come from the decoder's beat register, which has no reset, so
      // they count with the beat
      if (rd_valid === 1'b1 && ^{rd_data, rd_tag, rd_last, rd_err} === 1'bx)
        begin
          errors = errors + 1;
          $display("ERROR edge %0d: unknown rd_ fields: data %h tag %h last %b err %b", edges, rd_data, rd_tag, rd_last,
                   rd_err);
        end
      if (stat_wr_done === 1'b1 && ^stat_wr_size === 1'bx)
        begin errors = errors + 1; $display("ERROR edge %0d: unknown stat_wr_size", edges); end
    end
  end

  task automatic write_line(input logic [511:0] line);
    @(negedge clk);
    wr_valid = 1'b1;
    wr_data = line[255:0];
    wr_last = 1'b0;
    @(posedge clk);
    while (!wr_ready) @(posedge clk);
    @(negedge clk);
    wr_data = line[511:256];
    wr_last = 1'b1;
    @(posedge clk);
    while (!wr_ready) @(posedge clk);
    @(negedge clk);
    wr_valid = 1'b0;
  endtask

  task automatic read_line(input logic [3:0] enc, input logic [6:0] size, input logic [255:0] beat0,
                           input logic [255:0] beat1, input bit two);
    @(negedge clk);
    dram_rd_valid = 1'b1;
    dram_rd_enc = enc;
    dram_rd_size = size;
    dram_rd_data = beat0;
    dram_rd_last = !two;
    @(posedge clk);
    while (!dram_rd_ready) @(posedge clk);
    if (two) begin
      @(negedge clk);
      dram_rd_data = beat1;
      dram_rd_last = 1'b1;
      @(posedge clk);
      while (!dram_rd_ready) @(posedge clk);
    end
    @(negedge clk);
    dram_rd_valid = 1'b0;
  endtask

  task automatic traffic();
    fork
      begin
        write_line({16{32'h0000_0003}});
        write_line({8{64'h0123_4567_89AB_CDEF}});
        write_line({64{8'h5C}} ^ {8{64'h0000_0001_0000_0000}});
        write_line('0);
      end
      begin
        read_line(ENC_ZERO, SIZE_ZERO, '0, '0, 1'b0);
        read_line(ENC_REP, SIZE_REP, 256'h0123_4567_89AB_CDEF, '0, 1'b0);
        read_line(ENC_RAW, SIZE_RAW, {8{32'hDEAD_BEEF}}, {8{32'h0BAD_F00D}}, 1'b1);
        read_line(4'd12, 7'd17, '0, '0, 1'b0);
      end
    join
    repeat (40) @(posedge clk);
  endtask

  initial begin
    dump = $test$plusargs("dump");
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    repeat (30) @(posedge clk);
    traffic();

    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(posedge clk);
    traffic();

    $display("%0d edges checked, %0d errors", edges, errors);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL (watchdog)");
    $finish;
  end

endmodule
