# The top's power over the idle part of the workload run, after the traffic
# has drained, for the idle-power ratio (scripts/idle_ratio.py). Only the
# power check is run here.
include = "signoff/nairn_lce.toml"
name = "nairn_lce_idle"

[power]
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
