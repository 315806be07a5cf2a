# ==========================================================================
# route_split.tcl: wide signal nets split on the routed block
# ==========================================================================

# Runs through the ORFS 'run' target of its own variant, from the
# repository root, after the flow's detailed route and before the ECO pass.
# RSJ_ECO_SOURCE is the results folder of the routed variant; its
# 5_route.odb is read with the extraction that eco_extract.tcl wrote of it
# in a session of its own (OBJECTS_DIR/6_eco_source.spef).
#
# The global-route stage repairs slew on global-route parasitics, which
# route a wide net over its pins as a tree. The detailed router may wire
# such a net pin to pin on M2 and M3 instead: on R16, a BUFx10 with 111
# loads in a box of 24 by 7 um (95 um of M2 and M3, 336 vias) gave 90 ps at
# its output and up to 330 ps at the far loads at SS and 352 ps at FF,
# against the limit of 320 ps, and no faster threshold voltage mends that. A signal net with
# more than split_fanout loads and a load over its slew limit on the
# extraction is therefore split in two along the longer side of its load
# box: the half nearer the driver stays, and a copy of the driving buffer,
# fed from the buffer's own input net, drives the other half from its
# centre. Only the new buffers move in legalization; the changed nets are
# routed again, incrementally. Any other driver stops the stage, since no
# rule is written for it. With no such net, the routed database is written
# unchanged.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(RSJ_SCRIPTS)/eco_procs.tcl

set source_dir  $::env(RSJ_ECO_SOURCE)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set started     [clock seconds]

# Input or output signal pins of an instance or a net
proc split_iterms {object direction} {
    set iterms {}
    foreach iterm [$object getITerms] {
        if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend iterms $iterm }
    }
    return $iterms
}

# Loads above which a net over the slew limit is split
set split_fanout     16
# Passes of the detailed route after the split
set route_iterations 10
set antenna_rounds    3

# --------------------------------------------------------------------------
# Design, parasitics and constraints
# --------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(OBJECTS_DIR)/6_eco_source.spef
}
set ::clock_tree_built 1
source $::env(RSJ_SDC)
eco_figures before

# --------------------------------------------------------------------------
# Nets to split
# --------------------------------------------------------------------------

# The slew report is read as the ECO pass reads it: a line marked VIOLATED
# that does not parse stops the stage.
set report $::env(OBJECTS_DIR)/split_slew_violators.txt
report_check_types -max_slew -violators > $report
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set over {}
foreach line $lines {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin limit slew]} {
        error "split: slew report line not read: $line"
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] ne "SIGNAL"} continue
    dict lappend over [$db_net getName] [list $pin $slew]
}
puts "split: [llength $lines] report lines, [dict size $over] nets with a pin over its slew limit"

set wide {}
dict for {name pins} $over {
    set net [$block findNet $name]
    set loads [split_iterms $net input]
    set worst [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 1}]]
    puts [format "split:   %s: %d loads, %d over the limit, worst %.1f ps" $name [llength $loads] [llength $pins] $worst]
    if {[llength $loads] > $split_fanout} { lappend wide $net }
}

# --------------------------------------------------------------------------
# Split
# --------------------------------------------------------------------------

remove_fillers
source $::env(RSJ_SCRIPTS)/route_layers.tcl
log_cmd global_route -start_incremental
set before [eco_signatures $block]

set new_buffers {}
foreach net $wide {
    set name    [$net getName]
    set drivers [split_iterms $net output]
    if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0} {
        error "split: net $name has [llength $drivers] drivers and [llength [$net getBTerms]] ports; no rule is written for it"
    }
    set driver [lindex $drivers 0]
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set inputs [split_iterms $inst input]
    if {![string match BUF* [$master getName]] || [llength $inputs] != 1} {
        error "split: net $name is driven by [$inst getName] ([$master getName]), not a buffer; no rule is written for it"
    }
    set feed [[lindex $inputs 0] getNet]

    # Loads by position along the longer side of their box
    set points {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set low  [lrange $points 0 [expr {$half - 1}]]
    set high [lrange $points $half end]

    # The half farther from the driver moves to the new buffer
    lassign [$inst getLocation] ix iy
    set driver_pos [expr {$axis == 1 ? $ix : $iy}]
    set low_mean  [expr {[tcl::mathop::+ {*}[lmap p $low  {lindex $p $axis}]] / double([llength $low])}]
    set high_mean [expr {[tcl::mathop::+ {*}[lmap p $high {lindex $p $axis}]] / double([llength $high])}]
    set far [expr {abs($high_mean - $driver_pos) >= abs($low_mean - $driver_pos) ? $high : $low}]

    set cx [expr {round([tcl::mathop::+ {*}[lmap p $far {lindex $p 1}]] / double([llength $far]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap p $far {lindex $p 2}]] / double([llength $far]))}]
    set buffer [odb::dbInst_create $block $master ${name}_split_buf]
    set split_net [odb::dbNet_create $block ${name}_split]
    $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm [[[lindex $inputs 0] getMTerm] getName]] connect $feed
    [$buffer findITerm [[$driver getMTerm] getName]] connect $split_net
    foreach p $far {
        set iterm [lindex $p 0]
        $iterm disconnect
        $iterm connect $split_net
    }
    lappend new_buffers $buffer
    puts [format "split:   %s: %d loads stay on %s, %d moved to %s at (%.1f, %.1f) um, fed from %s" \
        $name [expr {[llength $points] - [llength $far]}] [$inst getName] [llength $far] [$buffer getName] \
        [expr {$cx / 1000.0}] [expr {$cy / 1000.0}] [$feed getName]]
}
puts "split: [llength $new_buffers] nets split"

# --------------------------------------------------------------------------
# Legalization and routing
# --------------------------------------------------------------------------

if {[llength $new_buffers]} {
    # Only the new buffers move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || $inst in $new_buffers} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    log_cmd detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    foreach buffer $new_buffers {
        lassign [$buffer getLocation] x y
        puts [format "split:   %s legalized at (%.2f, %.2f) um" [$buffer getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
}

set changed [eco_changed_nets $block $before]
set destroyed [eco_destroy_wires $block $changed]
puts [format "split: %d nets changed, %d wires destroyed: %s" [llength $changed] $destroyed \
    [join [lmap net $changed {$net getName}] {, }]]
log_cmd global_route -end_incremental -congestion_report_file $reports_dir/congestion_split.rpt
global_connect

if {[llength $new_buffers]} {
    eco_detailed_route $block $route_iterations
    for {set round 1} {[check_antennas] > 0 && $round <= $antenna_rounds} {incr round} {
        repair_antennas
        eco_detailed_route $block $route_iterations
    }
    set antenna_violations [check_antennas -report_file $reports_dir/5_4_split_antennas.log]
    if {$antenna_violations > 0} {
        error "split: $antenna_violations antenna violations remain"
    }
}

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
    error "split: the design has unrouted nets"
}

write_db $results_dir/5_route.odb
file copy -force $source_dir/5_route.sdc $results_dir/5_route.sdc

set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
puts [format "split: done in %.1f min, peak memory %.1f GB" \
    [expr {([clock seconds] - $started) / 60.0}] [expr {$peak / 1048576.0}]]
