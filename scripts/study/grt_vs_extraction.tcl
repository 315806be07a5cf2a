# ==========================================================================
# grt_vs_extraction.tcl: timing of one netlist on global-route parasitics
# and on its extraction
# ==========================================================================

# One-off study (run record R14, section 4.6.5). Runs through the ORFS
# 'run' target of the routed variant:
#   RSJ_STUDY_VIEW=grt: RSJ_STUDY_ODB (a global-route database) is routed
#     globally again with the flow's layers and its parasitics estimated
#     from that route;
#   RSJ_STUDY_VIEW=rcx: RSJ_STUDY_ODB (the routed database) is read with
#     RSJ_STUDY_SPEF at every corner.
# It writes RSJ_STUDY_OUT/VIEW_clocks.tsv (every register and register
# file clock pin: latest arrival at SS, earliest at FF) and
# VIEW_ends.tsv (every endpoint under 30 ps of hold at FF or of setup at
# SS: check, endpoint, slack, startpoint), for
# scripts/study/grt_vs_extraction.py.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RSJ_STUDY_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set view $::env(RSJ_STUDY_VIEW)
set out  $::env(RSJ_STUDY_OUT)
file mkdir $out

set ::clock_tree_built 1
source $::env(RSJ_SDC)
if {$view eq "grt"} {
    source $::env(RSJ_SCRIPTS)/route_layers.tcl
    global_route -congestion_iterations 30 -verbose
    estimate_parasitics -global_routing
} else {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RSJ_STUDY_SPEF)
    }
}

# Clock pins of registers and register files
set sinks [sta::all_registers -clock_pins]
foreach inst [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] {
    foreach pin [get_pins -of_objects $inst] {
        set port [$pin liberty_port]
        if {$port ne "NULL" && [get_property $port is_clock]} { lappend sinks $pin }
    }
}
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set file [open $out/${view}_clocks.tsv w]
puts $file "pin\tlate_ss_ps\tearly_ff_ps"
foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set late  [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $late eq "" || $early eq "NULL" || $early eq ""} continue
    puts $file [format "%s\t%.2f\t%.2f" [get_full_name $pin] \
        [sta::time_sta_ui [$late arrival]] [sta::time_sta_ui [$early arrival]]]
}
close $file

# Endpoints near their bars, hold with scan free and setup in the
# functional mode, as eco_figures reads them
set file [open $out/${view}_ends.tsv w]
puts $file "check\tendpoint\tslack_ps\tstartpoint"
foreach {check delay} {hold min setup max} {
    set scan_controls [get_ports {scan_en scan_mode}]
    if {$check eq "setup"} { set_case_analysis 0 $scan_controls }
    foreach path_end [find_timing_paths -path_delay $delay -slack_max 30.0 \
                          -group_path_count 200000 -endpoint_path_count 1] {
        # The path's pins run from the endpoint back: the startpoint is the
        # first register or register file output on the way ("-" for a port)
        set start -
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq ""} continue
            if {[string match SDF* [get_property $inst ref_name]] || [string match fakeregfile* [get_property $inst ref_name]]} {
                set start [get_full_name $pin]
                break
            }
        }
        puts $file [format "%s\t%s\t%.2f\t%s" $check [get_full_name [$path_end pin]] \
            [sta::time_sta_ui [$path_end slack]] $start]
    }
    if {$check eq "setup"} { unset_case_analysis $scan_controls }
}
close $file
puts "grt_vs_extraction: $view written to $out"
