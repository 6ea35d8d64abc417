// Reset synchronizers and registered reset copies for clk and aclk.
module lce_reset (
  input  logic clk,
  input  logic rst_n,          // asynchronous pin
  input  logic aclk,
  input  logic aresetn,        // asynchronous pin
  output logic core_reset,     // clk domain registered copy, active high
  output logic lane_reset_n,   // synchronizer output, registered again in each lane
  output logic axi_reset       // aclk domain registered copy, active high
);

  logic core_reset_n_sync;
  logic axi_reset_n_sync;

  // CORE DOMAIN
  nairn_reset_sync u_core_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset_n_sync  (core_reset_n_sync)
  );

  // The lanes take the synchronizer output and register it themselves, so both
  // levels enter reset at the same edge and no DRAM port accepts a beat after the
  // top's ports have stopped.
  (* keep *)
  always_ff @(posedge clk) begin
    core_reset <= !core_reset_n_sync;
  end

  assign lane_reset_n = core_reset_n_sync;

  // AXI DOMAIN
  nairn_reset_sync u_axi_sync (
    .clk           (aclk),
    .reset_n_async (aresetn),
    .reset_n_sync  (axi_reset_n_sync)
  );

  always_ff @(posedge aclk) begin
    axi_reset <= !axi_reset_n_sync;
  end

endmodule
