# ==========================================================================
# finish_records.tcl: slack, area and picture of one stage
# ==========================================================================

# Run from the repository root, one corner a session:
#   RSJ_ODB=... RSJ_STAGE=cts RSJ_CORNER=slow RSJ_REPORT=... openroad -exit finish_records.tcl
# RSJ_SPEF names the extracted parasitics; without it the wires are
# estimated from placement. RSJ_IMAGE, if set, is the path of a picture.
# Timing is the functional mode: setup is read at slow, hold at fast.

set odb_file $::env(RSJ_ODB)
set stage    $::env(RSJ_STAGE)
set corner   $::env(RSJ_CORNER)
set out      $::env(RSJ_REPORT)
set tag      [dict get {slow SS fast FF typical TT} $corner]
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach file [glob -directory $lib_dir "asap7sc7p5t_*_${tag}_nldm_*.lib*"] {
    if {[regexp {_(L|R|SL)VT_} $file]} { read_liberty $file }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $odb_file

set ::clock_tree_built [expr {$stage ne "place"}]
if {[info exists ::env(RSJ_SPEF)]} {
    read_spef $::env(RSJ_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
read_sdc constraints/rsj_func.sdc

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------

set report [open $out a]
if {$corner eq "slow"} {
    puts $report [format "%-6s SS func  setup WNS %7.1f ps  TNS %10.1f ps" $stage \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
} else {
    puts $report [format "%-6s %s func  hold  WNS %7.1f ps  TNS %10.1f ps" $stage $tag \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# --------------------------------------------------------------------------
# Area
# --------------------------------------------------------------------------

# Cells and taps, without macros, fill and decap
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match DECAP* [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    incr cells
}
if {$corner eq "slow"} {
    puts $report [format "%-6s cells %d, cell area %.0f um2" $stage $cells $cell_area]
}
close $report

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

# Supply nets hidden, so the signal and clock wires show
if {[info exists ::env(RSJ_IMAGE)]} {
    save_image -width 640 \
        -display_option {{Nets/Power} false} \
        -display_option {{Nets/Ground} false} \
        -display_option {{Misc/Detailed view} true} \
        $::env(RSJ_IMAGE)
}
