# ==========================================================================
# power_estimate.tcl: own virus power and cell area of a database
# ==========================================================================

# Study script of record R14, section 3; not part of the flow. Estimates
# every net of RSJ_STUDY_ODB from placement (platform wire RC, clock wires
# on M5), reads the functional constraints and the own virus activity
# RSJ_STUDY_VCD at TT, and reports power and the area of the cells other
# than fill, taps and macros, so that databases without an extraction
# (make eco-dry) compare with the released one on equal terms. Run from
# the repository root with openroad.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob -directory $lib_dir "asap7sc7p5t_*_TT_nldm_*.lib*"] {
    if {[regexp {_(L|R|SL)VT_} $file]} { read_liberty $file }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(RSJ_STUDY_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/rsj_func.sdc
read_vcd -scope rsj_tb/dut $::env(RSJ_STUDY_VCD)
report_power
set area 0.0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    incr cells
}
puts [format "power_estimate: %s cells %d area %.1f um2" $::env(RSJ_STUDY_ODB) $cells $area]
