# ==========================================================================
# views_model.tcl: Liberty timing model of rsj at one corner
# ==========================================================================

# Run from the repository root, one corner a session:
#   RSJ_VIEWS_CORNER=SS RSJ_VIEWS_LIBS="..." RSJ_VIEWS_ODB=... RSJ_VIEWS_SPEF=...
#   RSJ_VIEWS_LIB=... openroad -exit flow/scripts/views_model.tcl
# With several corners loaded, write_timing_model can give the fast model
# the slow corner's clock to output, so each corner has a session of its own.

set corner $::env(RSJ_VIEWS_CORNER)
set model  $::env(RSJ_VIEWS_LIB)

suppress_message STA 1212
foreach file $::env(RSJ_VIEWS_LIBS) {
    read_liberty $file
}
read_db $::env(RSJ_VIEWS_ODB)
read_spef $::env(RSJ_VIEWS_SPEF)

# read_sdc reports an error in the file and carries on, so the constraints
# are sourced, which stops at the first error.
set ::clock_tree_built 1
source constraints/rsj_views.sdc

# --------------------------------------------------------------------------
# Model
# --------------------------------------------------------------------------

# write_timing_model leaves out the SDC's derates and writes one delay for
# each output, the late one. Both are noted in the check's report.
write_timing_model -library_name rsj_$corner -cell_name rsj $model

set source [open $model]
set text [read $source]
close $source
set target [open $model w]
puts $target "/* [file tail $model]: timing model of rsj at $corner, written by flow/scripts/views_model.tcl from $::env(RSJ_VIEWS_ODB) */"
puts -nonewline $target $text
close $target
