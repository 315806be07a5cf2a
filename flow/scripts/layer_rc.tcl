# ==========================================================================
# layer_rc.tcl: resistance of the M8 and M9 supply layers
# ==========================================================================

# The kit gives M8 and M9 no resistance, which stops the IR analysis of the
# final report (PSM-0021). They take M7's sheet resistance (0.40 ohm a
# square at the 0.04 um minimum width), as sign-off does.
set_layer_rc -layer M8 -resistance 1.0025e-2 -capacitance 1.47030e-1
set_layer_rc -layer M9 -resistance 1.0025e-2 -capacitance 1.47030e-1
