# LAYER ADJUSTMENTS
# M2 and M3 carry most of the pin access in the strip, so they are reserved a
# little more than the stock 0.25 and the long buses go up to M4 to M7. The
# strip's first global route (top-7) had no overflow at 0.25, which leaves
# room for this shift.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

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
