# ==========================================================================
# hold_causes.tcl: hold buffers of a routed rsj by what makes each path short
# ==========================================================================

# Run from the repository root:
#   RSJ_ODB=... RSJ_SPEF=... RSJ_OUT=... openroad -no_splash -exit hold_causes.tcl
# The fast corner's Liberty and the flow constraints (scan free, as the
# flow's hold repair reads them) are loaded with the extracted parasitics.
# For every hold buffer (an instance named hold* of a BUF or HB cell) the worst
# hold path through its output is written to RSJ_OUT/hold_paths.json, as
# report_checks -format json gives it, one report a buffer in the order of
# RSJ_OUT/hold_buffers.txt (name, cell, area in um2). scripts/hold_causes.py
# classifies them, and fails where a buffer has no hold path.

set odb_file  $::env(RSJ_ODB)
set spef_file $::env(RSJ_SPEF)
set out_dir   $::env(RSJ_OUT)
set sdc_file  [expr {[info exists ::env(RSJ_HOLD_SDC)] ? $::env(RSJ_HOLD_SDC) : "constraints/rsj_flow.sdc"}]
set limit     [expr {[info exists ::env(RSJ_HOLD_LIMIT)] ? $::env(RSJ_HOLD_LIMIT) : 0}]
file mkdir $out_dir

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob -directory $lib_dir "asap7sc7p5t_*_FF_nldm_*.lib*"] {
    if {[regexp {_(L|R|SL)VT_} $file]} { read_liberty $file }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $odb_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffers {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    lappend buffers $inst
    if {$limit > 0 && [llength $buffers] >= $limit} break
}

set list [open $out_dir/hold_buffers.txt w]
puts $list "# hold_causes.tcl on $odb_file and $spef_file, corner FF, $sdc_file"
foreach inst $buffers {
    set master [$inst getMaster]
    puts $list [format "%s %s %.5f" [$inst getName] [$master getName] \
        [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
}
close $list

file delete -force $out_dir/hold_paths.json
set started [clock seconds]
foreach inst $buffers {
    report_checks -through [get_pins [$inst getName]/Y] -path_delay min -format json >> $out_dir/hold_paths.json
}
puts [format "hold_causes: %d buffers in %.1f min" [llength $buffers] [expr {([clock seconds] - $started) / 60.0}]]

