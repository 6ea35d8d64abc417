# The top's power over the sustained part of the workload run, for the
# idle-power ratio (scripts/idle_ratio.py). Only the power check is run here.
include = "signoff/nairn_lce.toml"
name = "nairn_lce_load"

[power]
from_ns = "load_start_ns"
to_ns = "load_end_ns"
