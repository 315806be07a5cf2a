# ==========================================================================
# views_early.tcl: early clock-to-output model of rsj at one corner
# ==========================================================================

# Run from the repository root, one corner a session, after views_model.tcl:
#   RSJ_VIEWS_CORNER=SS RSJ_VIEWS_LIBS="..." RSJ_VIEWS_ODB=... RSJ_VIEWS_SPEF=...
#   RSJ_VIEWS_LIB=<late model> RSJ_VIEWS_EARLY_LIB=... openroad -exit flow/scripts/views_early.tcl
# write_timing_model keeps only the late clock-to-output of each output. The
# early model copies the late one and moves each clock-to-output table by the
# gap between early and late timing at the bare port, taken from flat timing
# without derates as the late model is. Setup and hold arcs are copied
# unchanged, since the late model's hold already counts from the early data.

# The tables keep the late model's load dependence. Early and late paths end
# in the same output driver and differ only in its input transition. Flat
# delays swept over the port load were not used, because the effective-
# capacitance calculation on the extracted port nets is not monotonic in the
# load (FF, ahb_hreadyout: 4.32 fF read 0.1 ps faster than none).

set corner     $::env(RSJ_VIEWS_CORNER)
set late_file  $::env(RSJ_VIEWS_LIB)
set early_file $::env(RSJ_VIEWS_EARLY_LIB)

# --------------------------------------------------------------------------
# Output pins of the late model
# --------------------------------------------------------------------------

set source [open $late_file]
set lines [split [read $source] \n]
close $source

set pin_capacitance {}
set pin_name ""
set pin_direction ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin_name]} {
        set pin_direction ""
    } elseif {[regexp {^\s*direction : (\w+);} $line -> pin_direction]} {
    } elseif {$pin_name ne "" && $pin_direction eq "output" && [regexp {^\s*capacitance : ([0-9.]+);} $line -> value]} {
        dict set pin_capacitance $pin_name $value
        set pin_name ""
    }
}
if {![dict size $pin_capacitance]} {
    error "views_early: no output pin with a capacitance in $late_file"
}

# --------------------------------------------------------------------------
# Flat early timing at the bare ports
# --------------------------------------------------------------------------

suppress_message STA 1010
suppress_message STA 1212
foreach file $::env(RSJ_VIEWS_LIBS) {
    read_liberty $file
}
read_db $::env(RSJ_VIEWS_ODB)
read_spef $::env(RSJ_VIEWS_SPEF)
set ::clock_tree_built 1
source constraints/rsj_views.sdc
unset_timing_derate
sta::find_timing 1

set clock_ports {}
foreach clock [all_clocks] {
    dict set clock_ports [get_name $clock] [get_full_name [get_property $clock sources]]
}

# {port clock edge transition} -> early delay, {port transition} -> fastest
# transition, both in ps
set delays {}
set slews {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    if {![dict exists $pin_capacitance $name]} continue
    set pin [sta::get_port_pin_error pin $port]
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set paths [$vertex path_iterator $transition min]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) clk_src \S+ crpr_pin (\S+)} [$path tag] -> clock mark crpr]} continue
                if {$crpr eq "null"} continue
                set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
                set key [list $name [dict get $clock_ports $clock] [expr {$mark eq "^" ? "rising" : "falling"}] $transition]
                set delay [expr {([$path arrival] - $edge_time) * 1e12}]
                if {![dict exists $delays $key] || $delay < [dict get $delays $key]} {
                    dict set delays $key $delay
                }
            }
            $paths finish
        }
    }
    foreach transition {rise fall} {
        dict set slews [list $name $transition] [get_property $pin slew_min_$transition]
    }
}

# --------------------------------------------------------------------------
# Early model
# --------------------------------------------------------------------------

proc numbers {text} {
    return [split [string map {" " ""} $text] ,]
}

# Linear in the load, also beyond the table, as the timer reads it
proc table_at {index values load} {
    set last [expr {[llength $index] - 2}]
    for {set at 0} {$at < $last && $load > [lindex $index $at+1]} {incr at} {}
    set x0 [lindex $index $at]
    set x1 [lindex $index $at+1]
    set y0 [lindex $values $at]
    set y1 [lindex $values $at+1]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set output {}
set pin_name ""
set related ""
set edge ""
set table ""
set index {}
set replaced 0
set widest 0.0
foreach line $lines {
    if {[regexp {^library \(([^)]+)\)} $line -> library]} {
        lappend output "library (${library}_early) \{"
        continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
        set pin_name [expr {[dict exists $pin_capacitance $name] ? $name : ""}]
        set edge ""
        set table ""
    } elseif {$pin_name ne "" && [regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
    } elseif {$pin_name ne "" && [regexp {^\s*timing_type : (\w+);} $line -> type]} {
        switch -- $type {
            rising_edge  { set edge rising }
            falling_edge { set edge falling }
            default      { set edge "" }
        }
    } elseif {$pin_name ne "" && $edge ne "" && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> text]} {
        set index [numbers $text]
    } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]*)"\)} $line -> indent text]} {
        set values [numbers $text]
        if {[llength $values] != [llength $index] || [llength $index] < 2} {
            error "views_early: $pin_name has a $table table of [llength $values] values over [llength $index] loads"
        }
        set transition [expr {$table in {cell_rise rise_transition} ? "rise" : "fall"}]
        if {$table in {cell_rise cell_fall}} {
            set key [list $pin_name $related $edge $transition]
            if {![dict exists $delays $key]} {
                error "views_early: no early arrival at $pin_name from $related $edge $transition"
            }
            set early [dict get $delays $key]
        } else {
            set early [dict get $slews [list $pin_name $transition]]
        }
        set gap [expr {$early - [table_at $index $values [dict get $pin_capacitance $pin_name]]}]
        if {$table in {cell_rise cell_fall}} { set widest [expr {min($widest, $gap)}] }
        lappend output "${indent}values(\"[join [lmap value $values { format %.5f [expr {$value + $gap}] }] ,]\");"
        incr replaced
        set table ""
        continue
    }
    lappend output $line
}

# Every output timing group has two delay and two transition tables.
set expected 0
foreach line $lines {
    if {[regexp {^\s*timing_type : (rising_edge|falling_edge);} $line]} { incr expected 4 }
}
if {$replaced != $expected} {
    error "views_early: replaced $replaced of $expected clock-to-output tables"
}

if {[string match "/\**" [lindex $output 0]]} { set output [lrange $output 1 end] }
set target [open $early_file w]
puts $target "/* [file tail $early_file]: early timing model of rsj at $corner, written by flow/scripts/views_early.tcl from [file tail $late_file] and $::env(RSJ_VIEWS_ODB) */"
puts -nonewline $target [join $output \n]
close $target
puts "views_early: $replaced tables of [dict size $pin_capacitance] outputs written to $early_file, early delays up to [format %.1f [expr {-$widest}]] ps below the late ones"
