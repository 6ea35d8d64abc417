# The flow reads the mission constraints with every mode pin free. Held
# constant, test_mode, scan_en and mbist_mode nets are never buffered, and
# their slews of tens of nanoseconds leak into the data paths at the gates
# they meet. Free, they are buffered, MBIST paths are timed at 943 ps, and
# hold repair later sees the shift paths. Sign-off holds the pins by case
# analysis in each mode.
source constraints/nairn_lce/mission.sdc

# test_mode and mbist_mode are static, so paths from them are checked for
# hold only. This also keeps out of repair the lane view's setup arcs on these
# pins (up to 1.55 ns), which come from the lane's own unbuffered mode nets.
set_false_path -setup -from [get_ports {test_mode mbist_mode}]

# MODE AND SCAN PORTS
# These ports take the budgets of shift, 4 ns after the mean clk arrival at
# most and 0 at least. func and mbist hold the mode pins constant and give
# the scan ports the same minimum. Without a minimum on scan_en, hold repair
# never saw its paths, and they missed hold at the SE pins by 58.6 ps at SS
# in shift (run top-24).
set test_ports [get_ports {test_mode scan_en mbist_mode scan_in[*]}]
set_input_delay {*}$core -max 4000 $test_ports
set_input_delay {*}$core -min 0 $test_ports
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Paths from scan_en and the scan ports carry data only in shift, since in
# func and mbist scan_out is held low by test_mode and SI is unselected. They
# are bounded at the shift period of 10 ns with clock latency, which times
# them as shift does. At 943 ps, a chain that ends far from the west edge
# would draw repair for nothing. The lane view's setup arc on scan_en (up to
# 3.1 ns at SS) is counted at the lane pin. Cut for setup, scan_en was
# buffered for slew alone, as one string across the strip, and missed by
# 3.36 ns in shift (run top-20).
set_max_delay 10000 -from [get_ports {scan_en scan_in[*]}]
set_max_delay 10000 -to [get_ports {scan_out[*]}]

# HOLD MARGIN AT THE INPUTS
# The port reference is the register nearest the mean arrival, and its clock
# path shares no pin that pessimism removal could credit with the capturing
# register's. Once routed, hold from these inputs read up to 30 ps worse at FF
# than on the global routes (run top-28: the DRAM inputs wired to the lane
# pins, host_rd_ready, AXI and scan_in), so repair sees them 30 ps early.
# Given to the host write inputs as well, the margin stopped hold repair at
# -85.9 ps on the line address registers (run top-29). Sign-off keeps the
# minimum of 0.
set_input_delay {*}$core -min -30 [get_ports {host_cmp_ready host_rd_ready}]
set_input_delay {*}$core -min -30 $dram_in
set_input_delay {*}$axi -min -30 $axi_in
set_input_delay {*}$core -min -30 [get_ports {scan_in[*]}]

# SRAM PINS
# Every functional path into a merge bank keeps 60 ps of setup at SS, so the
# flow's repair sees the banks' clock pins with 60 ps more setup uncertainty.
# Without it, merge bank 0's ren_in kept 34.0 ps behind a chain of BUFx2
# buffers (run top-36). A pin's uncertainty replaces the clock's for both
# checks, so hold keeps its 8 ps here.
set bank_clocks [get_pins -of_objects [get_cells -filter "ref_name == fakeregfile_128x64" *] \
  -filter "name == rclk || name == wclk"]
set_clock_uncertainty -setup [expr { 28 + 60 }] $bank_clocks
set_clock_uncertainty -hold 8 $bank_clocks
