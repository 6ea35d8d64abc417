# LAYER ADJUSTMENTS
# Detailed routing of lane-route-1 spent most of its time on M2 and M3 pin
# access, while M4 and M6 stayed below a third used. The lower layers are
# reserved more heavily here, so global routing lifts wires onto M4 to M6.
# Set in this hook so that the placer keeps the stock estimate.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M6 0.15

# REPAIR MARGINS
# Set here so that they apply to the repair after global routing alone. In
# run lane-route-3 that repair met setup with 0.2 ps to spare and sign-off
# read -34.4 ps at SS after extraction, so setup is repaired to 40 ps.
set ::env(SETUP_SLACK_MARGIN) 40
# Slews read up to 47% higher after extraction than here (a 93-load net at
# 225 ps reached 332 ps at FF), so repair aims at 208 ps of the 320 ps limit.
set ::env(SLEW_MARGIN) 35
# The worst slews after extraction (376.5 ps at SS) were on flop outputs
# with 67 um of wire, at 19.3 of the 23.04 fF limit, so loads are held to
# 18.4 fF.
set ::env(CAP_MARGIN) 20
