# ==========================================================================
# route_gate.tcl: setup check between global and detailed routing
# ==========================================================================

# Runs at the end of grt_recover.tcl (POST_GLOBAL_ROUTE_TCL), after the
# repairs at global route. Global routing has already stopped if any edge
# overflows. Detailed routing gains
# 20 to 45 ps of setup on this kit, so a design whose functional endpoints
# are more than 25 ps short here is saved for diagnosis and the run stops.
set setup_floor_ps -25.0

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min

# The flow constraints leave scan_en free, so scan enable pins (SE) are
# held to the functional period here. Sign-off times them in shift mode at
# 10 ns, so they are reported but do not stop the run. Every endpoint
# under 0 ps is read (find_timing_paths takes the SDC's unit, ps), and a
# worst of 0.0 means none.
set worst_ps 0.0
set worst_scan_ps 0.0
set ends [find_timing_paths -path_delay max -slack_max 0.0 \
    -group_path_count 100000 -endpoint_path_count 1]
foreach path_end $ends {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {[get_name [[$path_end pin] port]] eq "SE"} {
        set worst_scan_ps [expr {min($worst_scan_ps, $slack)}]
    } else {
        set worst_ps [expr {min($worst_ps, $slack)}]
    }
}
puts [format "route_gate: functional setup worst %.1f ps (floor %.1f ps); scan enable worst %.1f ps" \
    $worst_ps $setup_floor_ps $worst_scan_ps]

if {$worst_ps < $setup_floor_ps} {
    orfs_write_db $::env(RESULTS_DIR)/5_1_grt-setup.odb
    error [format "route_gate: setup WNS %.1f ps at global route is under %.1f ps" $worst_ps $setup_floor_ps]
}
