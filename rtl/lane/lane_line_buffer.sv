// Lane line buffer, four banks side by side.
module lane_line_buffer
  import nairn_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  mbist_mode,
  input  logic                  wen,
  input  logic [BANK_ADDR-1:0]  waddr,
  input  logic [BEAT_BITS-1:0]  wdata,
  input  logic                  ren,
  input  logic [BANK_ADDR-1:0]  raddr,
  output logic [BEAT_BITS-1:0]  rdata,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [BANK_ADDR-1:0]  bist_addr,
  input  logic [1:0]            bist_pattern,
  input  logic                  bist_check,
  input  logic                  bist_clear,
  output logic [LANE_BANKS-1:0] bist_fail
);

  nairn_sram_bank u_bank0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .mbist_mode   (mbist_mode),
    .wen          (wen),
    .waddr        (waddr),
    .wdata        (wdata[0*BANK_BITS +: BANK_BITS]),
    .ren          (ren),
    .raddr        (raddr),
    .rdata        (rdata[0*BANK_BITS +: BANK_BITS]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  nairn_sram_bank u_bank1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .mbist_mode   (mbist_mode),
    .wen          (wen),
    .waddr        (waddr),
    .wdata        (wdata[1*BANK_BITS +: BANK_BITS]),
    .ren          (ren),
    .raddr        (raddr),
    .rdata        (rdata[1*BANK_BITS +: BANK_BITS]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  nairn_sram_bank u_bank2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .mbist_mode   (mbist_mode),
    .wen          (wen),
    .waddr        (waddr),
    .wdata        (wdata[2*BANK_BITS +: BANK_BITS]),
    .ren          (ren),
    .raddr        (raddr),
    .rdata        (rdata[2*BANK_BITS +: BANK_BITS]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  nairn_sram_bank u_bank3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .mbist_mode   (mbist_mode),
    .wen          (wen),
    .waddr        (waddr),
    .wdata        (wdata[3*BANK_BITS +: BANK_BITS]),
    .ren          (ren),
    .raddr        (raddr),
    .rdata        (rdata[3*BANK_BITS +: BANK_BITS]),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

endmodule
