`timescale 1ns/1ps
// Scan state forced onto every flop of the chip, with each flop's D printed for the capture check.
module chip_state_tb;

  // The tasks are generated beside the run: deposit_state() forces each QN
  // to its loaded value and print_inputs() writes each D, in chain-list order.
  `include "chip_state_tasks.svh"

  // Both clocks stay low, so nothing is clocked and every D settles on the forced state.
  scan_dut dut (
    .clk        (1'b0),
    .aclk       (1'b0),
    .test_mode  (1'b1),
    .scan_en    (1'b0),
    .mbist_mode (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  initial begin
    string inputs_file;
    int    file;
    if (!$value$plusargs("inputs=%s", inputs_file))
      $fatal(1, "no +inputs= file");
    #1;
    deposit_state();
    #10;
    file = $fopen(inputs_file, "w");
    print_inputs(file);
    $fclose(file);
    $display("chip_state_tb: %0d flop inputs written", FLOPS);
    $finish;
  end

endmodule
