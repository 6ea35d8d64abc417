# LAYER ADJUSTMENTS
# M2 and M3 carry most of the pin access in the strip, so they are reserved a
# little more than the stock 0.25 and the long buses go up to M4 to M7. The
# strip's first global route (top-7) had no overflow at 0.25, which leaves
# room for this shift.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
