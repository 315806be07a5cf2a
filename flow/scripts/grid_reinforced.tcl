# ==========================================================================
# grid_reinforced.tcl: candidate grid for the IR study, not used by the flow
# ==========================================================================

# The flow's pdn.tcl with its M6 and M7 straps made denser, both within the
# kit's width table (M6 and M7 widths up to 0.544 um):
#   M6  0.288 um every 2.7 um (10.7% a rail) -> 0.416 um every 2.7 um (15.4%)
#   M7  0.544 um every 10.8 um (5.0% a rail) -> 0.544 um every 2.7 um (20.1%)
# M6 and M7 run beside M8 and M9, which the kit holds to 33% a rail, so they
# lower the resistance of the spread from the bumps. Sourced by
# ir_sustained.tcl when make ir-grid-study sets RSJ_PDN to this file.

set grid_text [read [set grid_stream [open $::env(RSJ_SCRIPTS)/pdn.tcl]]]
close $grid_stream
set grid_lines {
    M6 {add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.128 -pitch 2.7 -offset 0.513}
    M7 {add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 2.7 -offset 1.0}
}
dict for {layer line} $grid_lines {
    if {[regsub -line "^add_pdn_stripe -grid core -layer $layer .*\$" $grid_text $line grid_text] != 1} {
        error "grid_reinforced: pdn.tcl has not exactly one core $layer stripe line"
    }
}
eval $grid_text
