# ==========================================================================
# merged_nets_arrivals.tcl: arrivals at the loads of R12's merged nets
# ==========================================================================

# Study script of record R14, section 2.3; not part of the flow. Reads the
# pins that the release 1.1 ECO pass's session wrote (merged_nets_pass.patch,
# RSJ_STUDY_PINS, a tab-separated row a pin), and writes for each the
# driver, the earliest arrivals at the driver and the pin at FF, and the
# pin's hold slack, on RSJ_STUDY_ODB with RSJ_STUDY_SPEF, to RSJ_STUDY_OUT.
# Run from the repository root with openroad.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob -directory $lib_dir "asap7sc7p5t_*_FF_nldm_*.lib*"] {
    if {[regexp {_(L|R|SL)VT_} $file]} { read_liberty $file }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(RSJ_STUDY_ODB)
read_spef $::env(RSJ_STUDY_SPEF)
report_parasitic_annotation
set ::clock_tree_built 1
read_sdc constraints/rsj_flow.sdc

proc min_arrival {pin} {
    set best ""
    foreach rf {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf min]
        if {$path eq "NULL" || $path eq ""} continue
        set time [sta::time_sta_ui [$path arrival]]
        if {$best eq "" || $time < $best} { set best $time }
    }
    return $best
}

sta::worst_slack_cmd min
set in  [open $::env(RSJ_STUDY_PINS)]
set out [open $::env(RSJ_STUDY_OUT) w]
while {[gets $in line] >= 0} {
    lassign [split $line \t] label net load
    set pin [get_pins -quiet $load]
    if {$pin eq ""} { puts $out [join [list read $net $load "" "" "" ""] \t]; continue }
    set driver ""
    foreach p [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $p direction] eq "output"} { set driver $p }
    }
    puts $out [join [list read $net $load [expr {$driver eq "" ? "" : [get_full_name $driver]}] \
        [expr {$driver eq "" ? "" : [min_arrival $driver]}] [min_arrival $pin] [get_property $pin slack_min]] \t]
}
close $out
