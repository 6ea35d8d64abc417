// Two-flop reset synchronizer.
module nairn_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset_n_sync
);

  logic reset_n_meta;

  // No asynchronous clear on purpose, so that assertion is synchronized as well as release.
  always_ff @(posedge clk) begin
    reset_n_meta <= reset_n_async;
    reset_n_sync <= reset_n_meta;
  end

endmodule
