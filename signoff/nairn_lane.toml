include = "signoff/nairn_lane.limits.toml"
design = "designs/nairn_lane.json"
patience = 2

[files]
synth = "build/flow/nairn_lane/results/asap7/nairn_lane/base/1_2_yosys.v"
odb = "build/flow/nairn_lane/results/asap7/nairn_lane/base/6_final.odb"
gds = "build/flow/nairn_lane/results/asap7/nairn_lane/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/nairn_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nairn_lane/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/nairn_lane/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement; the clock gates that synthesis infers take test_mode on their test enable, so the RTL is compared in functional mode"

# Port budgets, derived from the top's timing in "Lane port budgets" beside the
# lane constraints. The first entry that matches a port binds.
[[timing.port]]
name = "dram_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "rd_valid"
modes = ["func", "mbist"]
output_ns = [0.0, 0.640]

[[timing.port]]
name = "wr_ready"
modes = ["func", "mbist"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "cmp_valid"
modes = ["func", "mbist"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "*"
modes = ["func", "mbist", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
