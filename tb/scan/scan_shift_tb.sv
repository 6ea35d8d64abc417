// Scan bench that applies a list of test cycles to a level's netlist and records scan_out after each one.
`timescale 1ns/10ps
module scan_shift_tb;

  parameter int CHAINS = 1;
  parameter int CYCLES = 1;
  localparam real HALF_PERIOD_NS = 5.0;                  // 10 ns tester clock

  // CYCLE LIST
  // Each row holds the clk pulse, the aclk pulse, scan_en and scan_in.
  logic [CHAINS+2:0] cycles [CYCLES];
  string             cycle_file;
  string             response_file;
  int                response;

  // DUT
  logic              clk = 1'b0;
  logic              aclk = 1'b0;
  logic              pulse_clk;
  logic              pulse_aclk;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk        (clk),
    .aclk       (aclk),
    .test_mode  (1'b1),
    .scan_en    (scan_en),
    .mbist_mode (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CYCLES
  // Inputs change with the falling edge, the selected clocks rise half a
  // period later, and scan_out is recorded just before the next fall.
  initial begin
    if (!$value$plusargs("cycles=%s", cycle_file))
      $fatal(1, "no +cycles= file");
    if (!$value$plusargs("response=%s", response_file))
      $fatal(1, "no +response= file");
    $readmemb(cycle_file, cycles);
    response = $fopen(response_file, "w");

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      {pulse_clk, pulse_aclk, scan_en, scan_in} = cycles[cycle];
      #(HALF_PERIOD_NS);
      clk = pulse_clk;
      aclk = pulse_aclk;
      #(HALF_PERIOD_NS - 1.0);
      $fdisplay(response, "%b", scan_out);
      #1.0;
      clk = 1'b0;
      aclk = 1'b0;
    end

    $fclose(response);
    $finish;
  end

endmodule
