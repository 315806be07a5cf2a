# ==========================================================================
# check_timing_model.tcl: timing models of rsj against flat timing
# ==========================================================================

# Run from the repository root:
#   RSJ_LIBS_SS="..." RSJ_LIBS_TT="..." RSJ_LIBS_FF="..." \
#   openroad -no_splash -exit scripts/check_timing_model.tcl
# RSJ_LIBS_<corner> lists the cell libraries of each corner, as flow/views.mk
# passes them. RSJ_ODB, RSJ_SPEF and RSJ_MODELS name the layout, its
# parasitics and the folder of rsj_<corner>.lib (default: build/views and
# views). RSJ_CORNERS picks corners, and RSJ_MODEL
# reads one model file for all of them. Without RSJ_CORNER the script runs
# itself once a corner, each in a session of its own, and exits with 1 if
# any fails or gives no result.
#
# Each setup, hold and clock-to-output arc of the model is compared with the
# same figure from flat timing of the routed block, read with the SDC that
# the models are written from. The early model rsj_<corner>_early.lib
# (RSJ_EARLY_MODEL for another file) is compared in the same way, its
# clock-to-output arcs with the early arrivals. write_timing_model leaves the derates out, so
# flat timing is read without them too. An arc fails when it differs by more
# than 2 ps, or when it is missing on either side. The arcs of a fresh model
# matched to 0.001 ps on R08, and the smallest error met while writing them
# (a data input's driver counted into its setup and hold) was 3.2 ps at TT.
set tolerance_ps 2.0

set odb_file    [expr {[info exists ::env(RSJ_ODB)]    ? $::env(RSJ_ODB)    : "build/views/rsj.odb"}]
set spef_file   [expr {[info exists ::env(RSJ_SPEF)]   ? $::env(RSJ_SPEF)   : "build/views/rsj.spef"}]
set model_dir   [expr {[info exists ::env(RSJ_MODELS)] ? $::env(RSJ_MODELS) : "views"}]
set sdc_file    constraints/rsj_views.sdc
set corners     [expr {[info exists ::env(RSJ_CORNERS)] ? $::env(RSJ_CORNERS) : "SS TT FF"}]

# --------------------------------------------------------------------------
# All corners
# --------------------------------------------------------------------------

if {![info exists ::env(RSJ_CORNER)]} {
    set failed 0
    puts [format "%-6s %6s %6s %9s  %-40s %s" corner arcs failed "worst/ps" "worst arc" verdict]
    foreach corner $corners {
        set ::env(RSJ_CORNER) $corner
        set started [clock seconds]
        set status [catch {exec [info nameofexecutable] -no_splash -exit -threads 2 [info script] 2>@1} output]
        set lines [split $output \n]
        set result [lsearch -inline -regexp $lines {^model }]
        foreach line [lsearch -all -inline -regexp $lines {^(arc|note) }] { puts "  $line" }
        if {$result eq ""} {
            puts "$corner: the session ended without a result"
            puts [join [lrange $lines end-15 end] \n]
            set failed 1
            continue
        }
        lassign $result tag name arcs bad worst arc verdict
        puts [format "%-6s %6d %6d %9.3f  %-40s %s (%d s)" $name $arcs $bad $worst $arc $verdict \
            [expr {[clock seconds] - $started}]]
        if {$verdict ne "pass" || $status} { set failed 1 }
    }
    unset ::env(RSJ_CORNER)
    puts [expr {$failed ? "check_timing_model: FAIL" : "check_timing_model: PASS"}]
    exit $failed
}

# --------------------------------------------------------------------------
# Liberty reader
# --------------------------------------------------------------------------

# Statements come back as {attr NAME VALUE}, {complex NAME ARGS} and
# {group NAME ARGS BODY}. Anything else stops the check.
proc liberty_statements {} {
    upvar #0 liberty_tokens tokens liberty_at at
    set statements {}
    set count [llength $tokens]
    while {$at < $count && [lindex $tokens $at] ne "\}"} {
        set name [lindex $tokens $at]
        set mark [lindex $tokens [incr at]]
        incr at
        if {$mark eq ":"} {
            set value {}
            while {$at < $count && [lindex $tokens $at] ne ";"} {
                lappend value [string trim [lindex $tokens $at] \"]
                incr at
            }
            incr at
            lappend statements [list attr $name [join $value]]
        } elseif {$mark eq "("} {
            set arguments {}
            while {$at < $count && [lindex $tokens $at] ne ")"} {
                set token [lindex $tokens $at]
                if {$token ne ","} { lappend arguments [string trim $token \"] }
                incr at
            }
            incr at
            if {[lindex $tokens $at] eq "\{"} {
                incr at
                set body [liberty_statements]
                if {[lindex $tokens $at] ne "\}"} { error "check_timing_model: group $name ($arguments) is not closed" }
                incr at
                lappend statements [list group $name $arguments $body]
            } else {
                if {[lindex $tokens $at] eq ";"} { incr at }
                lappend statements [list complex $name $arguments]
            }
        } else {
            error "check_timing_model: unexpected '$mark' after '$name' in the model"
        }
    }
    return $statements
}

proc liberty_read {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {\\\n} $text { } text
    set ::liberty_tokens [regexp -all -inline {"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]} $text]
    set ::liberty_at 0
    set statements [liberty_statements]
    if {$::liberty_at != [llength $::liberty_tokens]} { error "check_timing_model: text after the library group in $file" }
    return $statements
}

proc statement_value {statements kind name} {
    foreach statement $statements {
        if {[lindex $statement 0] eq $kind && [lindex $statement 1] eq $name} { return [lindex $statement 2] }
    }
    return ""
}

proc numbers {text} {
    set values [split [string map {" " ""} $text] ,]
    foreach value $values {
        if {![string is double -strict $value]} { error "check_timing_model: '$value' is no number" }
    }
    return $values
}

# Arcs of the model: {pin type clock edge transition} -> value, or a table
# {index values} for clock to output. Pins hold direction and capacitance.
proc model_arcs {file cell_name} {
    set library [lindex [liberty_read $file] 0]
    if {[lindex $library 1] ne "library"} { error "check_timing_model: $file holds no library" }
    set templates {}
    set cell {}
    foreach statement [lindex $library 3] {
        lassign $statement kind name arguments body
        if {$kind ne "group"} continue
        if {$name eq "lu_table_template"} {
            dict set templates [lindex $arguments 0] [statement_value $body attr variable_1]
        } elseif {$name eq "cell" && [lindex $arguments 0] eq $cell_name} {
            set cell $body
        }
    }
    if {$cell eq ""} { error "check_timing_model: $file has no cell $cell_name" }

    set pins {}
    foreach statement $cell {
        lassign $statement kind name arguments body
        if {$kind ne "group"} continue
        if {$name eq "pin"} {
            lappend pins [list [lindex $arguments 0] $body]
        } elseif {$name eq "bus"} {
            foreach member $body {
                if {[lindex $member 0] eq "group" && [lindex $member 1] eq "pin"} {
                    lappend pins [list [lindex $member 2 0] [lindex $member 3]]
                }
            }
        }
    }

    set types {
        setup_rising {setup rising}   setup_falling {setup falling}
        hold_rising  {hold rising}    hold_falling  {hold falling}
        rising_edge  {clock_to_output rising}  falling_edge {clock_to_output falling}
    }
    set arcs {}
    set ports {}
    foreach pin $pins {
        lassign $pin pin_name body
        dict set ports $pin_name direction [statement_value $body attr direction]
        dict set ports $pin_name capacitance [statement_value $body attr capacitance]
        foreach timing $body {
            if {[lindex $timing 0] ne "group" || [lindex $timing 1] ne "timing"} continue
            set groups [lindex $timing 3]
            set type [statement_value $groups attr timing_type]
            set clock [statement_value $groups attr related_pin]
            if {$type in {min_clock_tree_path max_clock_tree_path}} continue
            if {![dict exists $types $type]} { error "check_timing_model: $pin_name has an arc of type '$type'" }
            lassign [dict get $types $type] kind edge
            foreach table $groups {
                lassign $table table_kind table_name table_arguments table_body
                if {$table_kind ne "group"} continue
                switch -- $table_name {
                    rise_constraint - cell_rise { set transition rise }
                    fall_constraint - cell_fall { set transition fall }
                    default continue
                }
                set values [numbers [lindex [statement_value $table_body complex values] 0]]
                set key [list $pin_name $kind $clock $edge $transition]
                if {$kind eq "clock_to_output"} {
                    set template [lindex $table_arguments 0]
                    if {![dict exists $templates $template] || [dict get $templates $template] ne "total_output_net_capacitance"} {
                        error "check_timing_model: $pin_name has a table over '$template', not the output load"
                    }
                    set index [numbers [lindex [statement_value $table_body complex index_1] 0]]
                    if {[llength $index] != [llength $values] || [llength $index] < 2} {
                        error "check_timing_model: $pin_name has a table of [llength $values] values over [llength $index] loads"
                    }
                    dict set arcs $key [list $index $values]
                } else {
                    if {[lindex $table_arguments 0] ne "scalar" || [llength $values] != 1} {
                        error "check_timing_model: $pin_name has a $kind table, not a single value"
                    }
                    dict set arcs $key [lindex $values 0]
                }
            }
        }
    }
    return [list $ports $arcs]
}

# Linear in the load, also beyond the table, as the timer reads it
proc table_at {table load} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    for {set at 0} {$at < $last && $load > [lindex $index $at+1]} {incr at} {}
    set x0 [lindex $index $at]
    set x1 [lindex $index $at+1]
    set y0 [lindex $values $at]
    set y1 [lindex $values $at+1]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# --------------------------------------------------------------------------
# Flat timing of one corner
# --------------------------------------------------------------------------

set corner $::env(RSJ_CORNER)
set model_file [expr {[info exists ::env(RSJ_MODEL)] ? $::env(RSJ_MODEL) : "$model_dir/rsj_$corner.lib"}]
set early_file [expr {[info exists ::env(RSJ_EARLY_MODEL)] ? $::env(RSJ_EARLY_MODEL) : "$model_dir/rsj_${corner}_early.lib"}]
foreach file [list $odb_file $spef_file $model_file $early_file] {
    if {![file exists $file]} { error "check_timing_model: $file does not exist" }
}
if {![info exists ::env(RSJ_LIBS_$corner)] || ![llength $::env(RSJ_LIBS_$corner)]} {
    error "check_timing_model: RSJ_LIBS_$corner names no cell libraries"
}

lassign [model_arcs $model_file rsj] model_ports model_arcs
lassign [model_arcs $early_file rsj] early_ports early_model_arcs

suppress_message STA 1010
suppress_message STA 1212
foreach file $::env(RSJ_LIBS_$corner) {
    read_liberty $file
}
read_db $odb_file
read_spef $spef_file
set ::clock_tree_built 1
source $sdc_file

proc picoseconds {seconds} { expr {$seconds * 1e12} }

proc keep_worst {name key value side} {
    upvar $name arcs
    if {![dict exists $arcs $key] || ($side eq "max" ? $value > [dict get $arcs $key] : $value < [dict get $arcs $key])} {
        dict set arcs $key $value
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    dict set clock_ports [get_name $clock] [get_full_name [get_property $clock sources]]
}

# Endpoints that an input reaches, so that each search is confined to them.
# A search without -to visits every endpoint of the block and took 0.6 s an
# input, against 0.02 s with it.
proc input_endpoints {pin} {
    set ends {}
    set seen {}
    set queue [$pin vertices]
    while {[llength $queue]} {
        set next {}
        foreach vertex $queue {
            if {[dict exists $seen $vertex]} continue
            dict set seen $vertex 1
            set onward 0
            set latch 0
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set role [$edge role]
                if {$role eq "Latch D to Q"} { set latch 1 }
                if {$role in {wire combinational "tristate enable" "tristate disable" "Latch D to Q"}} {
                    lappend next [$edge to]
                    set onward 1
                }
            }
            $edges finish
            set checked 0
            set edges [$vertex in_edge_iterator]
            while {[$edges has_next]} {
                if {[regexp {setup|hold|recovery|removal} [[$edges next] role]]} { set checked 1 }
            }
            $edges finish
            if {!$onward || $latch || $checked} { lappend ends [$vertex pin] }
        }
        set queue $next
    }
    return [lsort -unique $ends]
}

# Setup and hold of inputs, counted from the port as write_timing_model does:
# data delay less clock latency plus setup, and clock latency less data
# delay plus hold, without clock uncertainty.
proc input_arcs {clock_ports} {
    set arcs {}
    set unclocked 0
    set feedthrough {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in [dict values $clock_ports]} continue
        set ends [input_endpoints [sta::get_port_pin_error pin $port]]
        if {![llength $ends]} continue
        set count [expr {4 * [llength $ends] + 10}]
        foreach transition {rise fall} {
            foreach end [find_timing_paths -${transition}_from $port -to $ends -path_delay min_max \
                             -group_path_count $count -endpoint_path_count 1] {
                if {[$end is_output_delay]} { dict set feedthrough $name 1; continue }
                if {!([$end is_check] || [$end is_path_delay])} continue
                set clock_edge [$end target_clk_edge]
                if {$clock_edge eq "NULL"} { incr unclocked; continue }
                set path [$end path]
                set data [expr {[$path arrival] - [[$path start_path] arrival]}]
                set latency [$end target_clk_delay]
                set clock [dict get $clock_ports [get_name [$clock_edge clock]]]
                set edge [expr {[$clock_edge transition] eq "^" ? "rising" : "falling"}]
                if {[$end min_max] eq "max"} {
                    keep_worst arcs [list $name setup $clock $edge $transition] \
                        [picoseconds [expr {$data - $latency + [$end margin]}]] max
                } else {
                    keep_worst arcs [list $name hold $clock $edge $transition] \
                        [picoseconds [expr {$latency - $data + [$end margin]}]] max
                }
            }
        }
    }
    return [list $arcs $unclocked $feedthrough]
}

# The SDC's derates first, for a note on what the model leaves out
set derated_arcs [lindex [input_arcs $clock_ports] 0]
unset_timing_derate
lassign [input_arcs $clock_ports] flat_arcs unclocked feedthrough

# Clock to output: the late and the early arrival at each output from its
# launching edge.
set early_arcs {}
set loads {}
foreach port [all_outputs] {
    set name [get_full_name $port]
    set pin [sta::get_port_pin_error pin $port]
    dict set loads $name [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            foreach side {max min} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) clk_src \S+ crpr_pin (\S+)} [$path tag] -> clock mark source]} continue
                    if {$source eq "null"} { dict set feedthrough $name 1; continue }
                    set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
                    set key [list $name clock_to_output [dict get $clock_ports $clock] \
                        [expr {$mark eq "^" ? "rising" : "falling"}] $transition]
                    set delay [picoseconds [expr {[$path arrival] - $edge_time}]]
                    if {$side eq "max"} {
                        keep_worst flat_arcs $key $delay max
                    } else {
                        keep_worst early_arcs $key $delay min
                    }
                }
                $paths finish
            }
        }
    }
}

# --------------------------------------------------------------------------
# Comparison
# --------------------------------------------------------------------------

set worst 0.0
set worst_arc -
set compared 0
set bad 0

foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [sta::port_direction $port]
    foreach {label ports} [list late $model_ports early $early_ports] {
        if {![dict exists $ports $name]} {
            puts "arc $name: port missing from the $label model"
            incr bad
        } elseif {[dict get $ports $name direction] ne $direction} {
            puts "arc $name: $direction in the layout, [dict get $ports $name direction] in the $label model"
            incr bad
        }
    }
}
# Arcs are counted from bare ports, as the top sees them. A driving cell, an
# input transition or a load in the SDC would be counted into the model and
# then again by the top.
foreach port [all_inputs] {
    set pin [sta::get_port_pin_error pin $port]
    if {[get_property $pin slew_max] > 0.0} {
        puts "arc [get_full_name $port]: driven in $sdc_file"
        incr bad
    }
}
foreach port [all_outputs] {
    if {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max] > 0.0} {
        puts "arc [get_full_name $port]: loaded in $sdc_file"
        incr bad
    }
}
foreach name [dict keys $feedthrough] {
    puts "arc $name: path between ports, which this check does not compare"
    incr bad
}

set derate_gap {setup 0.0 hold 0.0}
dict for {key value} $derated_arcs {
    set kind [lindex $key 1]
    if {[dict exists $flat_arcs $key]} {
        dict set derate_gap $kind [expr {max([dict get $derate_gap $kind], $value - [dict get $flat_arcs $key])}]
    }
}

# The early model holds the same setup and hold arcs as the late one.
set early_flat_arcs $flat_arcs
dict for {key value} $flat_arcs {
    if {[lindex $key 1] eq "clock_to_output"} { dict unset early_flat_arcs $key }
}
dict for {key value} $early_arcs {
    dict set early_flat_arcs $key $value
}

set early_gap 0.0
foreach {label arcs flat_side ports} [list late $model_arcs $flat_arcs $model_ports early $early_model_arcs $early_flat_arcs $early_ports] {
    foreach key [lsort -unique [concat [dict keys $flat_side] [dict keys $arcs]]] {
        lassign $key name kind clock edge transition
        set text "$name $kind $clock $edge $transition ($label model)"
        if {![dict exists $arcs $key]} {
            puts "arc $text: missing from the model (flat [format %.3f [dict get $flat_side $key]] ps)"
            incr bad
            continue
        }
        if {![dict exists $flat_side $key]} {
            puts "arc $text: in the model only"
            incr bad
            continue
        }
        set flat [dict get $flat_side $key]
        set model [dict get $arcs $key]
        if {$kind eq "clock_to_output"} {
            # The timer indexes the table with the top's load plus the pin's
            # own capacitance, which the model sets to the block's wire.
            set load [expr {[dict get $loads $name] * 1e15 + [dict get $ports $name capacitance]}]
            set model [table_at $model $load]
            if {$label eq "late" && [dict exists $early_arcs $key]} {
                set early_gap [expr {max($early_gap, $model - [dict get $early_arcs $key])}]
            }
        }
        set difference [expr {$model - $flat}]
        incr compared
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_arc [join [list $label $name $kind $transition] /]
        }
        if {abs($difference) > $tolerance_ps} {
            incr bad
            if {$bad <= 20} { puts "arc $text: model [format %.3f $model] ps, flat [format %.3f $flat] ps" }
        }
    }
}

puts "note $corner: [llength [dict keys $model_arcs]] arcs read from $model_file, [llength [dict keys $early_model_arcs]] from $early_file, [llength [dict keys $flat_arcs]] from flat timing"
puts "note $corner: $unclocked path ends without a capture clock (bounds on asynchronous inputs) are not in the model and not compared"
puts "note $corner: with the SDC's derates, flat setup lies up to [format %.1f [dict get $derate_gap setup]] ps and hold up to [format %.1f [dict get $derate_gap hold]] ps above the model"
puts "note $corner: early clock to output lies up to [format %.1f $early_gap] ps below the late model"
puts "note $corner: the early tables follow the late ones over the load, and only the bare port's value is compared"
puts "note $corner: transitions, pin capacitance and clock tree arcs are not compared"
set verdict [expr {$bad ? "fail" : "pass"}]
puts "model $corner $compared $bad [format %.3f $worst] $worst_arc $verdict"
exit [expr {$bad ? 1 : 0}]
