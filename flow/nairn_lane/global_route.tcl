# LAYER ADJUSTMENTS
# Detailed routing of lane-route-1 spent most of its time on M2 and M3 pin
# access, while M4 and M6 stayed below a third used. The lower layers are
# reserved more heavily here, so global routing lifts wires onto M4 to M6.
# Set in this hook so that the placer keeps the stock estimate.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M6 0.15
