# ==========================================================================
# tapcell.tcl: rows around macros, well taps and end caps
# ==========================================================================

# Rows within the halo of a macro are removed, so the halo is a hard
# keep-out for standard cells.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# A tap every 25 um keeps every cell within 12.5 um of one, against the kit's 30 um.
tapcell \
    -distance        25 \
    -tapcell_master  $::env(TAP_CELL_NAME) \
    -endcap_master   $::env(TAP_CELL_NAME)
