# ==========================================================================
# clock_latency_judge.tcl: core_clk arrival at every register and register
# file clock pin, at SS in the functional mode, on a tree before routing
# ==========================================================================

# Run from the repository root:
#   RSJ_ROOT=$PWD RSJ_ODB=<4_cts.odb> [RSJ_GRT=1] [RSJ_SPEF=<spef>] \
#       [RSJ_DUMP=<rows file>] openroad -no_splash -exit -threads 4 \
#       scripts/study/clock_latency_judge.tcl
# With RSJ_GRT the database is globally routed with the flow's layers and
# capacities (route_layers.tcl, no repair) and the wires are estimated from
# that route, which sees the detours around the register files that
# placement estimates miss; about 4 minutes at 8 threads. On R15's tree it
# read 249.0 to 368.6 ps, against 251.5 to 369.1 ps on R15's final
# extraction, so a tree stage can be judged on its own database in
# minutes. Prints the earliest and latest arrival, a 10 ps histogram and
# the drivers of the latest 400 and earliest 300 pins.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob -nocomplain -directory $lib_dir "asap7sc7p5t_*_SS_nldm_*.lib*"] {
    if {[regexp {_(L|R|SL)VT_} $file] && ![string match *ccs* $file]} { read_liberty $file }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(RSJ_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(RSJ_SPEF)]} {
    read_spef $::env(RSJ_SPEF)
} elseif {[info exists ::env(RSJ_GRT)]} {
    set_wire_rc -signal -layer M3
    source $::env(RSJ_ROOT)/flow/scripts/route_layers.tcl
    global_route -congestion_iterations 30 -allow_congestion
    estimate_parasitics -global_routing
    if {[info exists ::env(RSJ_SAVE)]} { write_db $::env(RSJ_SAVE) }
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(RSJ_ROOT)/constraints/rsj_func.sdc
set_propagated_clock [all_clocks]
set sinks [sta::all_registers -clock_pins]
foreach inst [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    foreach pin [get_pins -of_objects $inst] {
        set port [$pin liberty_port]
        if {$port ne "NULL" && [get_property $port is_clock]} { lappend sinks $pin }
    }
}
sta::worst_slack_cmd max
set rows {}
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} continue
    if {![regexp {\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock]} continue
    if {$clock ne "core_clk"} continue
    set a [sta::time_sta_ui [$path arrival]]
    set net [get_nets -of_objects $pin]
    set drv [get_full_name [lindex [get_pins -of_objects $net -filter "direction == output"] 0]]
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    lappend rows [list $a [get_full_name $pin] $drv [expr {$x/1000.0}] [expr {$y/1000.0}]]
}
set rows [lsort -real -index 0 $rows]
set n [llength $rows]
puts "sinks $n earliest [lindex $rows 0 0] latest [lindex $rows end 0]"
# histogram by 10 ps
set h {}
foreach r $rows { dict incr h [expr {int([lindex $r 0]/10)*10}] }
dict for {k v} $h { puts "hist $k $v" }
# per-driver summary for late sinks
set d {}
foreach r [lrange $rows [expr {$n-400}] end] { dict lappend d [lindex $r 2] $r }
dict for {k v} $d { puts [format "late-driver %-50s %3d max %.1f at (%.1f,%.1f)" $k [llength $v] [lindex $v end 0] [lindex $v end 3] [lindex $v end 4]] }
set d {}
foreach r [lrange $rows 0 300] { dict lappend d [lindex $r 2] $r }
dict for {k v} $d { puts [format "early-driver %-50s %3d min %.1f at (%.1f,%.1f)" $k [llength $v] [lindex $v 0 0] [lindex $v 0 3] [lindex $v 0 4]] }

if {[info exists ::env(RSJ_DUMP)]} {
    set f [open $::env(RSJ_DUMP) w]
    foreach r $rows { puts $f $r }
    close $f
}
