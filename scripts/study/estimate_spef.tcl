# ==========================================================================
# estimate_spef.tcl: placement estimates of every net, written as a SPEF
# ==========================================================================

# Study script of record R14, section 2.3; not part of the flow. Writes the
# resizer's placement estimate (platform wire RC) of every net of
# RSJ_STUDY_ODB to RSJ_STUDY_OUT. Run from the repository root with openroad.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob -directory $lib_dir "asap7sc7p5t_*_FF_nldm_*.lib*"] {
    if {[regexp {_(L|R|SL)VT_} $file]} { read_liberty $file }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(RSJ_STUDY_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/rsj_flow.sdc
estimate_parasitics -placement -spef_file $::env(RSJ_STUDY_OUT)
