# ==========================================================================
# route_layers.tcl: global routing capacity and layers of rsj
# ==========================================================================

# Signals use M2 to M7 and clocks M4 to M7, as at placement. M8 and M9
# carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity kept back on each layer, as the placer's congestion model saw it
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25

# Repair after global routing
# The first routed run spent 40 of its 52 minutes of repair in the last-gasp
# phase on scan enable pins, which the flow times at the functional period
# and sign-off in shift mode at 10 ns. Hold keeps the clock tree's margin.
set ::env(SKIP_LAST_GASP)    1
set ::env(HOLD_SLACK_MARGIN) 5
