# ==========================================================================
# views_sdc.tcl: constraints of one rsj mode, as the timer reads them
# ==========================================================================

# Run from the repository root, one mode a session:
#   RSJ_VIEWS_MODE=func RSJ_VIEWS_LIBS="..." RSJ_VIEWS_ODB=... RSJ_VIEWS_SPEF=...
#   RSJ_VIEWS_OUT=... openroad -exit flow/scripts/views_sdc.tcl
# The port budgets count from a register near the mean clock arrival, which
# rsj.sdc picks from the layout. The written file holds that register and
# plain numbers, and needs no other file.

set mode $::env(RSJ_VIEWS_MODE)

suppress_message STA 1212
foreach file $::env(RSJ_VIEWS_LIBS) {
    read_liberty $file
}
read_db $::env(RSJ_VIEWS_ODB)
read_spef $::env(RSJ_VIEWS_SPEF)

set ::clock_tree_built 1
source constraints/rsj_$mode.sdc

write_sdc -no_timestamp $::env(RSJ_VIEWS_OUT)/rsj_$mode.sdc
