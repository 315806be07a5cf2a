# ==========================================================================
# eco_vt.tcl: setup and hold by threshold voltage on the routed block
# ==========================================================================

# A threshold voltage swap keeps the cell's footprint and pins, so the
# extraction of the routed block stays valid and no wire is rerouted. The
# resizer's own threshold voltage moves (repair_timing -sequence vt_swap)
# stopped with a segmentation fault on R12's first-pass database, so the
# ECO pass makes its swaps with the procedures below.

# The twin of a cell one threshold voltage step slower (SLVT to LVT, LVT to
# RVT) or faster (RVT to LVT, LVT to SLVT), or "" where there is none
proc eco_vt_twin {ref direction} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $ref -> base vt]} { return "" }
    set steps [expr {$direction eq "slower" ? {SL L L R} : {R L L SL}}]
    if {![dict exists $steps $vt]} { return "" }
    set new ${base}_ASAP7_75t_[dict get $steps $vt]
    if {[get_lib_cells -quiet */$new] eq ""} { return "" }
    return $new
}

# Data cells of an endpoint's worst path (check min: hold at FF; max:
# setup at SS), nearest the endpoint first, as instance and output pin
# pairs: each cell whose output drives a signal net of at most 16 loads,
# the launching register included. Cells of the clock network and macros
# are left out.
proc eco_path_cells {end_pin check} {
    set path_end [lindex [find_timing_paths -to $end_pin -path_delay $check] 0]
    if {$path_end eq ""} { return {} }
    set pins [[$path_end path] pins]
    set cells {}
    foreach pin $pins {
        if {[get_property $pin direction] ne "output"} continue
        set inst [$pin instance]
        if {$inst eq "NULL" || $inst eq ""} continue
        if {[string match fakeregfile* [get_property $inst ref_name]]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} continue
        if {[llength [$db_net getITerms]] > 17} continue
        set cells [linsert $cells 0 [list $inst $pin]]
    }
    return $cells
}

# Each endpoint short of target_ps (check min: hold at FF, the cells made
# slower; max: setup at SS, the cells made faster) is mended along its
# worst path, nearest the endpoint first, one step at a time, until it
# reaches the target. A swap stays only where the endpoint gained and the
# other check through the cell's output keeps keep_ps (setup for a slower
# cell, hold for a faster one): a slower cell only lengthens the paths
# through it, a faster one only shortens them, so no endpoint of the same
# check loses. The constraints' mode is the caller's (scan free covers
# both modes). Returns the swapped instances with their old cells, and the
# endpoints left short.
proc eco_vt_repair {check target_ps keep_ps} {
    set direction [expr {$check eq "min" ? "slower" : "faster"}]
    set slack_of  [expr {$check eq "min" ? "slack_min" : "slack_max"}]
    set guard_of  [expr {$check eq "min" ? "slack_max" : "slack_min"}]
    set label     [expr {$check eq "min" ? "hold" : "setup"}]
    set swapped {}
    set short {}
    set ends [find_timing_paths -path_delay $check -slack_max $target_ps \
        -group_path_count 100000 -endpoint_path_count 1]
    puts "eco: [llength $ends] endpoints under $target_ps ps of $label"
    # Path ends do not outlive the next timing query, so the endpoints are
    # kept by name.
    set end_names [lmap path_end $ends {get_full_name [$path_end pin]}]
    foreach end_name $end_names {
        set end_pin [get_pins -quiet $end_name]
        if {$end_pin eq ""} { set end_pin [get_ports $end_name] }
        set slack [get_property $end_pin $slack_of]
        set first $slack
        set t0 [clock milliseconds]
        foreach entry [eco_path_cells $end_pin $check] {
            if {$slack >= $target_ps} break
            lassign $entry inst output
            while {$slack < $target_ps} {
                set old [get_property $inst ref_name]
                set new [eco_vt_twin $old $direction]
                if {$new eq ""} break
                replace_cell $inst $new
                set guard  [get_property $output $guard_of]
                set gained [get_property $end_pin $slack_of]
                if {($guard ne "INF" && $guard < $keep_ps) || $gained <= $slack} {
                    replace_cell $inst $old
                    break
                }
                set name [get_full_name $inst]
                if {![dict exists $swapped $name]} { dict set swapped $name $old }
                set slack $gained
            }
        }
        if {$slack < $target_ps} { lappend short [list $end_name $slack] }
        puts [format "eco:   %s %s %.2f to %.2f ps (%d ms)" $label $end_name $first $slack \
            [expr {[clock milliseconds] - $t0}]]
    }
    puts [format "eco: %s by threshold voltage: %d cells swapped, %d endpoints still under %s ps" \
        $label [dict size $swapped] [llength $short] $target_ps]
    foreach entry $short { puts [format "eco:   short %s %.2f ps" {*}$entry] }
    return [list $swapped $short]
}
