# ==========================================================================
# route_layers.tcl: global routing capacity and layers of rsj
# ==========================================================================

# Signals use M2 to M7 and clocks M4 to M7, as at placement. M8 and M9
# carry only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7

# Capacity kept back on each layer. At 0.25 on every layer (R07), global
# route filled M2 to 39% and M3 to 44% against 20% on M4 and M5 and 13% on
# M6, and detailed routing's first pass left 36,145 violations, 11,385 of
# them M2 end-of-line keep-outs and 3,149 M2 shorts, with 46 and 65 minutes
# for its first two passes. More is kept back on M2 and M3 and less above,
# so that the global route moves wires up; to be judged at global route.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# Repair after global routing
# The first routed run spent 40 of its 52 minutes of repair in the last-gasp
# phase on scan enable pins, which the flow times at the functional period
# and sign-off in shift mode at 10 ns. Hold keeps the clock tree's margin.
set ::env(SKIP_LAST_GASP)    1
set ::env(HOLD_SLACK_MARGIN) 5

# R08 read its worst functional path 27 ps better here than sign-off did on
# the extracted layout (-11.0 against -38.3 ps), and 154 pins over the slew
# limit that this repair had left clean. Setup is repaired to a margin that
# covers that error, and slew and capacitance to 80% of their limits.
set ::env(SETUP_SLACK_MARGIN) 30
set ::env(SLEW_MARGIN)        20
set ::env(CAP_MARGIN)         20
