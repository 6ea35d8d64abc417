// Main lane testbench with a value dump for power.
module nairn_lane_power_tb;
  string file;

  nairn_lane_tb bench ();

  // No scope is named, because with one the simulator in use (5.046) stops
  // recording the clock after the first edges. The build sets the depth.
  initial
    if ($value$plusargs("vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars;
    end
endmodule
