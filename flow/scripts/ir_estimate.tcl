# ==========================================================================
# ir_estimate.tcl: static IR drop of the supply grid
# ==========================================================================

# The load is estimated or given. Before placement no cell is in a row, so
# the estimated current is hung on the taps, which sit every 25 um in every
# row, at a uniform density for the logic, raised to the counter file's
# density in the centre of the die, with each register file at its own
# figure. With RSJ_POWER set to the instances.tsv of ir_sustained.tcl, each
# instance draws the power of its grid_w column instead.

set odb_file     $::env(RSJ_ODB)
set out_dir      $::env(RSJ_OUT)
set sources_file $::env(RSJ_SOURCES)
set power_file   [expr {[info exists ::env(RSJ_POWER)] ? $::env(RSJ_POWER) : ""}]
file mkdir $out_dir

set supply_volts  0.7
set limit_pct     2.4

# R08's sign-off power of the virus workload (122.6 mW). A register file
# draws 4.97 mW by its Liberty at core_clk, and sign-off adds 2.0 mW.
set total_mw      122.6
set macro_mw      7.0
set hot_density   3.5
set hot_size      30.0

read_db $odb_file
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------

# A grid study (make ir-grid-study) rebuilds the grid from another script
# before the analysis; the database is never written back.
if {[info exists ::env(RSJ_PDN)] && $::env(RSJ_PDN) ne ""} {
    pdngen -ripup
    pdngen -reset
    source $::env(RSJ_PDN)
    pdngen
    utl::info FLW 943 "ir_estimate: grid rebuilt from $::env(RSJ_PDN)"
}

# Sign-off's values for the kit, in ohm a square and ohm a cut. The kit's
# LEF gives M8 and M9 none.
set ohms {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2  V2 17.2  V3 17.2  V4 11.8  V5 11.8  V6 8.2   V7 8.2   V8 6.3
}
dict for {layer value} $ohms { [$tech findLayer $layer] setResistance $value }

# --------------------------------------------------------------------------
# Given load
# --------------------------------------------------------------------------

# No Liberty may be read in this session. With Liberty loaded,
# analyze_power_grid adds the power that STA computes to the power given
# here (R08: 2.71% of VDD drop for 81.0 mW given, 1.93% without Liberty).

# Cells added after the grid was built may have open supply pins, and the
# solver then drops their current without a word. They are connected in
# this session only.
proc loose_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr count; break }
        }
    }
    return $count
}

set macros {}
if {$power_file ne ""} {
    global_connect
    if {[loose_cells $block] > 0} { error "ir_estimate: supply pins still open after global_connect" }

    set stream [open $power_file]
    if {[lindex [split [gets $stream] \t] end] ne "grid_w"} { error "ir_estimate: $power_file has no grid_w column" }
    set watts [dict create]
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        dict set watts [lindex $fields 0] [lindex $fields end]
    }
    close $stream

    set hung 0.0
    set found 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
        set name [string map {\\ {}} [$inst getName]]
        if {![dict exists $watts $name]} continue
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
        set hung [expr {$hung + [dict get $watts $name]}]
        incr found
    }
    if {$found != [dict size $watts]} {
        error "ir_estimate: [expr {[dict size $watts] - $found}] instances of $power_file are not in [file tail $odb_file]"
    }
    utl::info FLW 932 [format "ir_estimate: %d instances draw %.2f mW from %s" $found [expr {$hung * 1e3}] $power_file]
}

# --------------------------------------------------------------------------
# Estimated load
# --------------------------------------------------------------------------

set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc is_tap {master} {
    expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]}
}

# Taps in the counter file's square share its power, the others the rest.
proc is_hot {inst centre_x centre_y hot_size dbu} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    expr {abs($x - $centre_x) <= $hot_size / 2 && abs($y - $centre_y) <= $hot_size / 2}
}

if {$power_file eq ""} {
    # Logic cells are not placed yet (tie cells stand at temporary places)
    # and would read as unconnected loads, so this session's copy keeps only
    # the macros and the taps.
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![is_tap [$inst getMaster]]} { odb::dbInst_destroy $inst }
    }

    set taps {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} { lappend macros $inst }
        if {[is_tap $master]} { lappend taps $inst }
    }

    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + ([$box dx] / double($dbu)) * ([$box dy] / double($dbu))}]
    }
    set logic_mw [expr {$total_mw - $macro_mw * [llength $macros]}]
    set hot_mw   [expr {$hot_density * $hot_size * $hot_size * 1e-3}]

    set hot_taps 0
    foreach inst $taps { incr hot_taps [is_hot $inst $centre_x $centre_y $hot_size $dbu] }
    set cold_taps    [expr {[llength $taps] - $hot_taps}]
    set base_density [expr {($logic_mw - $hot_mw) * 1e3 / ($row_area - $hot_size * $hot_size)}]

    foreach inst $macros {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$macro_mw * 1e-3}]
    }
    set hung 0.0
    foreach inst $taps {
        if {[is_hot $inst $centre_x $centre_y $hot_size $dbu]} {
            set watts [expr {$hot_mw * 1e-3 / $hot_taps}]
        } else {
            set watts [expr {($logic_mw - $hot_mw) * 1e-3 / $cold_taps}]
        }
        psm::set_inst_power $inst [sta::cmd_scene] $watts
        set hung [expr {$hung + $watts}]
    }
    utl::info FLW 930 [format "ir_estimate: %d taps carry %.1f mW (%.2f W/mm2, %.1f in the centre), %d macros %.1f mW" \
        [llength $taps] [expr {$hung * 1e3}] [expr {$base_density}] $hot_density \
        [llength $macros] [expr {$macro_mw * [llength $macros]}]]
}

# --------------------------------------------------------------------------
# Bump sources
# --------------------------------------------------------------------------

# A 2 um square pin on M9 at each source point, so that the solver feeds
# the net there and nowhere else
set text [read [set stream [open $sources_file]]]
close $stream
set half [expr {round(1.0 * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {[llength [$net getBTerms]] > 0} { error "ir_estimate: $net_name already has block pins" }
    if {![regexp "$net_name = \\\[(.*?)\\n\\\]" $text -> body]} {
        error "ir_estimate: no $net_name sources in $sources_file"
    }
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
    if {[llength $points] == 0} { error "ir_estimate: no M9 point for $net_name in $sources_file" }
    set port [odb::dbBTerm_create $net ${net_name}_bumps]
    $port setIoType INOUT
    $port setSigType [$net getSigType]
    set pin [odb::dbBPin_create $port]
    foreach {- x y} $points {
        set cx [expr {round($x * $dbu)}]
        set cy [expr {round($y * $dbu)}]
        odb::dbBox_create $pin [$tech findLayer M9] [expr {$cx - $half}] [expr {$cy - $half}] \
            [expr {$cx + $half}] [expr {$cy + $half}]
    }
    $pin setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Analysis
# --------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

set summary [open $out_dir/summary.txt w]
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -voltage_file $out_dir/$net_name.voltage.csv
    set stream [open $out_dir/$net_name.voltage.csv]
    gets $stream header
    set worst 0.0
    set where ""
    while {[gets $stream line] >= 0} {
        set fields [split $line ,]
        set volts [lindex $fields end]
        set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
        if {$drop > $worst} { set worst $drop; set where [join [lrange $fields 0 end-1] " "] }
    }
    close $stream
    set line [format "%s worst drop %.2f mV, %.2f%% of %.1f V (limit %.1f%%), at %s" \
        $net_name [expr {$worst * 1e3}] [expr {100 * $worst / $supply_volts}] $supply_volts $limit_pct $where]
    puts $summary $line
    utl::info FLW 931 "ir_estimate: $line"
}
close $summary

# --------------------------------------------------------------------------
# Map
# --------------------------------------------------------------------------

# A given load is drawn by its caller.
if {$power_file eq ""} {
    set outline [open $out_dir/outline.txt w]
    puts $outline "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
    foreach inst $macros {
        set box [$inst getBBox]
        puts $outline "macro [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
    }
    close $outline

    exec $::env(PYTHON_EXE) $::env(RSJ_ROOT)/flow/scripts/ir_map.py $out_dir >@ stdout
}
