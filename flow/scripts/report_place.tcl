# ==========================================================================
# report_place.tcl: functional setup timing of the placed design
# ==========================================================================

# Setup at the slow corner in the functional mode, with ideal clocks and
# the scan flops in. Run from the repository root after make place.

set odb_file $::env(RSJ_ODB)
set out     $::env(RSJ_REPORT)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {L R SL} {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $tag]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $odb_file
read_sdc constraints/rsj_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $out w]

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------

puts $report "rsj placed, func mode, SS corner (0.63 V, 100 C), ideal clocks, placement parasitics"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report ""

# Logic depth counts the cells between the start and end pins, buffers included.
puts $report [format "%-56s %-56s %9s %6s" startpoint endpoint "slack/ps" depth]
foreach path_end [lrange [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9] {
    set path  [$path_end path]
    set start [[$path start_path] pin]
    set cells {}
    foreach pin [lrange [$path pins] 1 end] {
        if {$pin eq $start} break
        # A port on the path has no instance, and asking for one is an error.
        if {[catch {$pin instance} inst] || $inst eq "NULL"} continue
        dict set cells [get_name $inst] 1
    }
    puts $report [format "%-56s %-56s %9.1f %6d" [get_full_name $start] [get_full_name [$path_end pin]] \
        [sta::time_sta_ui [$path_end slack]] [dict size $cells]]
}
puts $report ""

# --------------------------------------------------------------------------
# Area and cells
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]
set cell_area 0.0
set macro_area 0.0
set counts {cells 0 SLVT 0 taps 0 scan 0 buffers 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* [$master getName]]} { dict incr counts taps; continue }
    dict incr counts cells
    if {[string match *_SL [$master getName]]} { dict incr counts SLVT }
    if {[string match SDFH* [$master getName]]} { dict incr counts scan }
    if {[regexp {^(BUF|HB)} [$master getName]]} { dict incr counts buffers }
}
puts $report [format "core %.0f um2, cells and taps %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $core_area $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "placed cells %d (taps %d aside), scan flops %d, buffers %d, SLVT %.1f%% of cells" \
    [dict get $counts cells] [dict get $counts taps] [dict get $counts scan] [dict get $counts buffers] \
    [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
close $report
puts [read [set stream [open $out]]]
close $stream

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

# Supply nets hidden, so the cells show
save_image -width 480 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Detailed view} true} \
    [file rootname $out].png
