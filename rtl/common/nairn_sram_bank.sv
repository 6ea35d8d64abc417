// Line-buffer and merge-buffer bank with its MBIST collar.
module nairn_sram_bank
  import nairn_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,     // read data bypass for scan
  input  logic                  mbist_mode,    // collar owns the macro
  input  logic                  wen,
  input  logic [BANK_ADDR-1:0]  waddr,
  input  logic [BANK_BITS-1:0]  wdata,
  input  logic                  ren,
  input  logic [BANK_ADDR-1:0]  raddr,
  output logic [BANK_BITS-1:0]  rdata,         // valid in the cycle after ren; wdata while test_mode is high
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [BANK_ADDR-1:0]  bist_addr,
  input  logic [1:0]            bist_pattern,
  input  logic                  bist_check,
  input  logic                  bist_clear,
  output logic                  bist_fail      // sticky, registered
);

  logic                 macro_wen;
  logic [BANK_ADDR-1:0] macro_waddr;
  logic [BANK_BITS-1:0] macro_wdata;
  logic                 macro_ren;
  logic [BANK_ADDR-1:0] macro_raddr;
  logic [BANK_BITS-1:0] macro_rdata;
  logic [BANK_BITS-1:0] bist_word;
  logic                 check_pending;
  logic [1:0]           check_pattern;

  assign bist_word = {(BANK_BITS / 2){bist_pattern}};

  // INPUT MUXES
  assign macro_wen   = mbist_mode ? bist_wen  : wen;
  assign macro_waddr = mbist_mode ? bist_addr : waddr;
  assign macro_wdata = mbist_mode ? bist_word : wdata;
  assign macro_ren   = mbist_mode ? bist_ren  : ren;
  assign macro_raddr = mbist_mode ? bist_addr : raddr;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({BANK_BITS{1'b1}})
  );

  // SCAN BYPASS
  assign rdata = test_mode ? wdata : macro_rdata;

  // COMPARATOR AND FAIL FLAG
  // The pattern is kept with the read because the next March operation may already drive another one.
  always_ff @(posedge clk) begin
    check_pending <= mbist_mode & bist_ren & bist_check;
    check_pattern <= bist_pattern;
  end

  always_ff @(posedge clk) begin
    if (bist_clear)
      bist_fail <= 1'b0;
    else if (check_pending && macro_rdata != {(BANK_BITS / 2){check_pattern}})
      bist_fail <= 1'b1;
  end

endmodule
