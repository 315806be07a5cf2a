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
# setup at SS), the launching register first (the path's pins run from the
# endpoint back, and each cell is put ahead of the ones before it), as
# instance and output pin pairs: each cell whose output drives a signal net of at most 16 loads,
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
# worst path, in the order of eco_path_cells, one step at a time, until it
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

# Endpoints that the data path cannot mend (every cell on it already at
# the slowest threshold voltage, or needed for setup) can be mended by
# clocking their register or register file earlier: the clock buffer that
# drives its clock pin, then the buffer above it, one threshold voltage
# step faster at a time; and then by launching the path later: the clock
# buffer of its launching register, then the buffer above it, one step
# slower at a time, under the mirror of the rules below. An earlier clock shortens the hold check of every
# endpoint that the buffer clocks and lengthens its setup check, and it
# launches that buffer's registers earlier, which shortens the hold of the
# paths they start. A swap therefore stays only where the endpoint gained,
# every data input that the buffer clocks keeps keep_ps of setup (scan
# enable pins aside, which sign-off times in shift mode at 10 ns), the
# paths that its registers launch keep the lower of their hold slack
# before and the target, and the worst hold slack of the block (in the
# caller's mode) does not fall. Returns the swapped instances with their
# old cells, and the endpoints left short.

# The buffer that drives a clock pin, or ""
proc eco_clock_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return "" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set inst [$driver instance]
    if {![string match BUF* [get_property $inst ref_name]]} { return "" }
    return $inst
}

# Data inputs and outputs of the registers and register files that a
# clock buffer drives, through buffers
proc eco_clock_sink_pins {buffer} {
    set inputs {}
    set outputs {}
    set stack [list [get_pins -of_objects $buffer -filter "direction == output"]]
    while {[llength $stack]} {
        set pin [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            set inst [$load instance]
            if {[string match BUF* [get_property $inst ref_name]]} {
                lappend stack [get_pins -of_objects $inst -filter "direction == output"]
                continue
            }
            foreach data [get_pins -of_objects $inst -filter "direction == input"] {
                if {[get_property $data is_clock] || [get_property $data lib_pin_name] eq "SE"} continue
                lappend inputs $data
            }
            foreach data [get_pins -of_objects $inst -filter "direction == output"] {
                lappend outputs $data
            }
        }
    }
    return [list $inputs $outputs]
}

# Lowest slack of a property over pins, or INF
proc eco_lowest {pins property} {
    set lowest INF
    foreach pin $pins {
        set value [get_property $pin $property]
        if {$value ne "INF" && ($lowest eq "INF" || $value < $lowest)} { set lowest $value }
    }
    return $lowest
}

# The pins whose setup and whose hold a clock buffer's step in direction
# shortens: a faster buffer clocks its registers earlier, which shortens
# the setup of their data inputs and the hold of the paths that they
# launch; a slower one the other two
proc eco_clock_guard_pins {buffer direction} {
    lassign [eco_clock_sink_pins $buffer] inputs outputs
    if {$direction eq "faster"} {
        return [list $inputs $outputs]
    }
    return [list $outputs $inputs]
}

# One side of eco_clock_vt_hold: the buffer, then the buffer above it,
# each one step in direction (faster on the capture side, slower on the
# launch side) at a time while the endpoint is short. The other side of the
# buffer's registers is the setup of their data inputs and the hold of
# their outputs' paths on the capture side, and the setup of their outputs'
# paths and the hold of their data inputs on the launch side. Swaps go
# into the dict that swapped_var names; returns the endpoint's slack.
proc eco_clock_vt_side {end_pin buffer direction slack target_ps keep_ps swapped_var} {
    upvar 1 $swapped_var swapped
    for {set level 0} {$level < 2 && $buffer ne "" && $slack < $target_ps} {incr level} {
        lassign [eco_clock_guard_pins $buffer $direction] setup_pins hold_pins
        while {$slack < $target_ps} {
            set old [get_property $buffer ref_name]
            set new [eco_vt_twin $old $direction]
            if {$new eq ""} break
            set worst_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
            set hold_before  [eco_lowest $hold_pins slack_min]
            replace_cell $buffer $new
            set gained [get_property $end_pin slack_min]
            set worst  [sta::time_sta_ui [sta::worst_slack_cmd min]]
            set setup  [eco_lowest $setup_pins slack_max]
            set hold   [eco_lowest $hold_pins slack_min]
            set hold_floor [expr {$hold_before eq "INF" ? $target_ps : min($hold_before, $target_ps)}]
            if {$gained <= $slack || $worst < $worst_before - 0.01 || \
                    ($setup ne "INF" && $setup < $keep_ps) || \
                    ($hold ne "INF" && $hold < $hold_floor)} {
                replace_cell $buffer $old
                break
            }
            set name [get_full_name $buffer]
            if {![dict exists $swapped $name]} { dict set swapped $name $old }
            set slack $gained
        }
        set buffer [eco_clock_driver [get_pins -of_objects $buffer -filter "direction == input"]]
    }
    return $slack
}

# The distinct launching registers of the earliest paths to an endpoint,
# at most count, earliest first. A path's pins run from the endpoint back;
# its launching register is the first register output on the way.
proc eco_launch_registers {end_pin count} {
    set registers {}
    set names {}
    foreach path_end [find_timing_paths -to $end_pin -path_delay min \
                          -group_path_count [expr {4 * $count}] -endpoint_path_count [expr {4 * $count}]] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq ""} continue
            if {![string match SDF* [get_property $inst ref_name]]} continue
            set name [get_full_name $inst]
            if {$name ni $names} {
                lappend names $name
                lappend registers $inst
            }
            break
        }
        if {[llength $registers] >= $count} break
    }
    return $registers
}

proc eco_clock_vt_hold {end_names target_ps keep_ps} {
    set swapped {}
    set short {}
    foreach end_name $end_names {
        set end_pin [get_pins -quiet $end_name]
        # An output port has no clock of its own to move
        if {$end_pin eq ""} { lappend short [list $end_name "(port)"]; continue }
        set clock_pin [get_pins -quiet -of_objects [$end_pin instance] -filter "is_clock == 1"]
        set slack [get_property $end_pin slack_min]
        set first $slack
        set buffer [eco_clock_driver [lindex $clock_pin 0]]
        set slack [eco_clock_vt_side $end_pin $buffer faster $slack $target_ps $keep_ps swapped]

        # Then the launching registers' clock buffers, one step slower at a
        # time: a later launch lengthens the hold of the paths that its
        # registers start, and shortens their setup and the hold of the
        # paths that they capture. An endpoint reached from several
        # registers is limited by the next one as soon as the first is
        # moved (R17: the two entries of a skid through one hold buffer
        # into a register file), so each round takes the distinct
        # launching registers of the endpoint's earliest paths in order,
        # and the rounds go on while they gain, up to launch_rounds.
        set launch_rounds 4
        for {set round 0} {$round < $launch_rounds && $slack < $target_ps} {incr round} {
            set before $slack
            foreach start_inst [eco_launch_registers $end_pin 4] {
                if {$slack >= $target_ps} break
                set buffer ""
                set start_clock [get_pins -quiet -of_objects $start_inst -filter "is_clock == 1"]
                if {$start_clock ne ""} { set buffer [eco_clock_driver [lindex $start_clock 0]] }
                set slack [eco_clock_vt_side $end_pin $buffer slower $slack $target_ps $keep_ps swapped]
            }
            if {$slack <= $before} break
        }
        if {$slack < $target_ps} { lappend short [list $end_name [format %.2f $slack]] }
        puts [format "eco:   clock for hold %s %.2f to %.2f ps" $end_name $first $slack]
    }
    puts [format "eco: hold by clock threshold voltage: %d clock buffers swapped, %d endpoints still under %s ps" \
        [dict size $swapped] [llength $short] $target_ps]
    foreach entry $short { puts "eco:   short [lindex $entry 0] [lindex $entry 1] ps" }
    return [list $swapped $short]
}

# Pins over their slew limit, read from the checker's own report as name,
# limit and slew in ps. A line marked VIOLATED that does not parse stops the
# pass, so that no violation goes unread.
proc eco_slew_violators {} {
    set file $::env(OBJECTS_DIR)/eco_slew_violators.txt
    report_check_types -max_slew -violators > $file
    set rows {}
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach line $lines {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin limit slew]} {
            error "eco: slew report line not read: $line"
        }
        lappend rows [list $pin $limit $slew]
    }
    return $rows
}

# A pin over its slew limit is mended by the cell that drives its net, one
# threshold voltage step faster at a time, since a faster cell drives the
# same wire and loads with a sharper edge. A swap stays only where the
# pin's slew fell and the hold of the paths through the driver keeps
# keep_ps. Clock nets are left to the clock step. Returns the swapped
# instances with their old cells, and the count of pins still over.
proc eco_vt_slew {keep_ps} {
    set swapped {}
    set over [eco_slew_violators]
    puts "eco: [llength $over] pins over their slew limit"
    foreach row $over {
        lassign $row name limit first
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set inst [$driver instance]
        set slew [get_property $pin slew_max]
        while {$slew > $limit} {
            set old [get_property $inst ref_name]
            set new [eco_vt_twin $old faster]
            if {$new eq ""} break
            replace_cell $inst $new
            set lower [get_property $pin slew_max]
            set hold  [get_property $driver slack_min]
            if {$lower >= $slew || ($hold ne "INF" && $hold < $keep_ps)} {
                replace_cell $inst $old
                break
            }
            set inst_name [get_full_name $inst]
            if {![dict exists $swapped $inst_name]} { dict set swapped $inst_name $old }
            set slew $lower
        }
        puts [format "eco:   slew %s %.1f to %.1f ps (limit %.1f)" $name $first $slew $limit]
    }
    set left [sta::max_slew_violation_count]
    puts "eco: slew by threshold voltage: [dict size $swapped] cells swapped, $left pins still over"
    return [list $swapped $left]
}

# --------------------------------------------------------------------------
# Clock skew by threshold voltage
# --------------------------------------------------------------------------

# Late arrival of the rising edge at every register and register file
# clock pin of a clock, in ps, by pin name
proc eco_clock_arrivals {clock} {
    set pins [sta::all_registers -clock_pins]
    foreach inst [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"] {
        foreach pin [get_pins -of_objects $inst] {
            set port [$pin liberty_port]
            if {$port ne "NULL" && [get_property $port is_clock]} { lappend pins $pin }
        }
    }
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL" || $path eq ""} continue
        if {![regexp {\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> name] || $name ne $clock} continue
        dict set arrivals [get_full_name $pin] [sta::time_sta_ui [$path arrival]]
    }
    return $arrivals
}

# One threshold voltage step of a clock buffer (faster for a late one,
# slower for an early one), kept only where the registers and register
# files that it drives keep their margins: a faster buffer shortens the
# setup of their data inputs and the hold of the paths that they launch,
# a slower one the other two. Neither those pins nor the worst setup and
# hold of the block may fall below the lower of their slack before the
# step and keep_ps. Returns the old cell, or "" where the step was not kept.
proc eco_clock_vt_step {buffer direction setup_keep hold_keep} {
    set old [get_property $buffer ref_name]
    set new [eco_vt_twin $old $direction]
    if {$new eq ""} { return "" }
    lassign [eco_clock_guard_pins $buffer $direction] setup_pins hold_pins
    set setup_before [eco_lowest $setup_pins slack_max]
    set hold_before  [eco_lowest $hold_pins slack_min]
    set worst_setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set worst_hold_before  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    replace_cell $buffer $new
    set setup [eco_lowest $setup_pins slack_max]
    set hold  [eco_lowest $hold_pins slack_min]
    set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set worst_hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set setup_floor [expr {$setup_before eq "INF" ? $setup_keep : min($setup_before, $setup_keep)}]
    set hold_floor  [expr {$hold_before eq "INF" ? $hold_keep : min($hold_before, $hold_keep)}]
    if {($setup ne "INF" && $setup < $setup_floor) || ($hold ne "INF" && $hold < $hold_floor) || \
            $worst_setup < min($worst_setup_before, $setup_keep) - 0.01 || \
            $worst_hold < min($worst_hold_before, $hold_keep) - 0.01} {
        replace_cell $buffer $old
        return ""
    }
    return $old
}

# The own clock-tree check (check_clock_tree.tcl) bounds the spread of a
# clock's arrivals over every register and register file clock pin. Where
# the spread at SS exceeds spread_ps, the buffer that drives each pin later
# than the earliest by more than spread_ps is made one step faster, and
# the buffer that drives each pin earlier than the latest by more than
# spread_ps one step slower, latest and earliest first, each step kept
# only as eco_clock_vt_step allows, for up to three rounds while the
# spread falls. Returns the swapped buffers with their old cells.
proc eco_clock_vt_skew {clock spread_ps setup_keep hold_keep} {
    set swapped {}
    set last_spread ""
    for {set round 1} {$round <= 3} {incr round} {
        set arrivals [eco_clock_arrivals $clock]
        set times [dict values $arrivals]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest   [tcl::mathfunc::max {*}$times]
        set spread   [expr {$latest - $earliest}]
        puts [format "eco:   skew round %d: %s at SS from %.1f to %.1f ps, spread %.1f ps" $round $clock $earliest $latest $spread]
        if {$spread < $spread_ps || ($last_spread ne "" && $spread >= $last_spread - 0.1)} break
        set last_spread $spread
        set late  {}
        set early {}
        dict for {name time} $arrivals {
            set side ""
            if {$time > $earliest + $spread_ps} { set side late }
            if {$time < $latest - $spread_ps} { set side early }
            if {$side eq ""} continue
            set buffer [eco_clock_driver [get_pins $name]]
            if {$buffer eq ""} continue
            set buffer_name [get_full_name $buffer]
            if {$side eq "late"} {
                if {![dict exists $late $buffer_name] || $time > [dict get $late $buffer_name]} { dict set late $buffer_name $time }
            } else {
                if {![dict exists $early $buffer_name] || $time < [dict get $early $buffer_name]} { dict set early $buffer_name $time }
            }
        }
        set steps 0
        foreach {direction buffers order} [list faster $late -decreasing slower $early -increasing] {
            foreach entry [lsort -real -index 1 $order [lmap {name time} $buffers {list $name $time}]] {
                set name [lindex $entry 0]
                set old [eco_clock_vt_step [get_cells $name] $direction $setup_keep $hold_keep]
                if {$old eq ""} continue
                if {![dict exists $swapped $name]} { dict set swapped $name $old }
                incr steps
            }
        }
        puts "eco:   skew round $round: [dict size $late] late and [dict size $early] early buffers, $steps steps kept"
        if {!$steps} break
    }
    puts [format "eco: skew by clock threshold voltage: %d clock buffers swapped" [dict size $swapped]]
    return $swapped
}
