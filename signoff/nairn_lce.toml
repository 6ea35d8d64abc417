include = "signoff/nairn_lce.limits.toml"
design = "design.json"

[files]
synth = "build/flow/nairn_lce/results/asap7/nairn_lce/base/1_2_yosys.v"
odb = "build/flow/nairn_lce/results/asap7/nairn_lce/base/6_final.odb"
gds = "build/flow/nairn_lce/results/asap7/nairn_lce/base/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "nairn_lane"
lef = "build/flow/nairn_lane/results/asap7/nairn_lane/base/nairn_lane.lef"
gds = "build/flow/nairn_lane/results/asap7/nairn_lane/base/6_final.gds"
lib = { slow = "build/flow/nairn_lane/views/nairn_lane_slow.lib", fast = "build/flow/nairn_lane/views/nairn_lane_fast.lib", typical = "build/flow/nairn_lane/views/nairn_lane_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/nairn_lce/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nairn_lce/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/nairn_lce/mbist.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func", "mbist"]
reason = "both resets are asynchronous pins, sampled by two plain flops on their own clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement"

# Scan pins carry no mission timing. Outside shift they get the host budget,
# which the SDC applies to them.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
