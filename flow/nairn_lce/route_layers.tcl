# LAYER ADJUSTMENTS
# M2 and M3 carry most of the pin access in the strip, so they are reserved a
# little more than the stock 0.25 and the long buses go up to M4 to M7. The
# strip's first global route (top-7) had no overflow at 0.25, which leaves
# room for this shift.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M5 0.20
set_global_routing_layer_adjustment M7 0.20

# M6 is the only horizontal layer over the merge banks, which block M1 to M4,
# and carries the host nets that cross the bank row. It has no cell pins, so
# it keeps less in reserve. At 0.20, 18 of the 33 overflows left after 30
# extra rounds were on M6 at the east end of the row and at bank 6's pin edge
# (run top-28).
set_global_routing_layer_adjustment M6 0.10

# CLOCK NET RULES
# With overflow left in the tag FIFO, the global router drops the tree's
# double-spacing rule from one clock net at a time and starts its extra
# iterations again each time, 20 minutes a round (run top-17). The rules are
# taken off every clock net before routing instead.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 960 "non-default rules taken off $cleared nets"

# REPAIR MARGINS
# For the repair after global routing alone, as in the lane. Run top-20 had
# 518 pins over the 320 ps slew limit at SS after extraction, and the lane
# read slews up to 47% higher after extraction than on global routes, so
# repair aims at 208 ps and loads are held to 80% of the limit. Setup is
# repaired to 20 ps.
set ::env(SETUP_SLACK_MARGIN) 20
set ::env(SLEW_MARGIN) 35
set ::env(CAP_MARGIN) 20

# Setup repair removed 1,007 buffers on run top-29 (5 on top-28). After it,
# lane 3's cmp_ready was one wire from a BUFx24 to the lane pin, with 749 ps
# of slew there and -37.9 ps of setup. The lane views give their pins no slew
# limit, so no later slew pass sees such a wire.
set ::env(SKIP_BUFFER_REMOVAL) 1
