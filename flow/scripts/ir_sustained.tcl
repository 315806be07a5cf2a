# ==========================================================================
# ir_sustained.tcl: static IR drop of the sustained workload
# ==========================================================================

set odb_file     $::env(RSJ_ODB)
set spef_file    $::env(RSJ_SPEF)
set vcd_file     $::env(RSJ_VCD)
set sim_log      $::env(RSJ_SIM_LOG)
set sources_file $::env(RSJ_SOURCES)
set out_dir      $::env(RSJ_OUT)
set root         $::env(RSJ_ROOT)
file delete -force $out_dir/ir $out_dir/summary.txt $out_dir/note.txt $out_dir/instances.tsv {*}[glob -nocomplain $out_dir/ir_*.png]
file mkdir $out_dir

set macro_mw     2.0
set scope        rsj_tb/dut
set workload     [expr {[info exists ::env(RSJ_WORKLOAD)] ? $::env(RSJ_WORKLOAD) : "sustained"}]

foreach file [list $odb_file $vcd_file $sim_log $sources_file] {
    if {![file isfile $file]} { error "ir_sustained: no such file $file" }
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach file [glob -directory $lib_dir "asap7sc7p5t_*_TT_nldm_*.lib*"] {
    if {[regexp {_(L|R|SL)VT_} $file]} { read_liberty $file }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $odb_file
set block [ord::get_db_block]

# Cells added after the grid was built may have open supply pins. The grid
# session connects them; the count goes into the summary.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose; break }
    }
}

# An empty RSJ_SPEF is allowed before routing, and the summary says so.
if {$spef_file ne ""} {
    if {![file isfile $spef_file]} { error "ir_sustained: no such file $spef_file" }
    read_spef $spef_file
    set wires "extracted parasitics"
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set wires "wires estimated from placement"
}

# Once the tree is built the clocks are propagated, so that clock pins see
# the tree's slews as they do in sign-off. With ideal clocks they see none,
# and R08's clock tree read 11% below sign-off's power.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $root/constraints/rsj_func.sdc
set clocks [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]

# --------------------------------------------------------------------------
# Bench window
# --------------------------------------------------------------------------

set text [read [set stream [open $sim_log]]]
close $stream
if {![regexp -line {^BENCH PASS$} $text] || [regexp {BENCH FAIL} $text]} {
    error "ir_sustained: $sim_log does not end in BENCH PASS"
}
if {![regexp {rsj_dump: window from (\d+) ps to (\d+) ps} $text -> window_start window_end]} {
    error "ir_sustained: $sim_log gives no measurement window"
}
if {$window_end <= $window_start} {
    error "ir_sustained: empty window $window_start to $window_end ps in $sim_log"
}

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------

# read_vcd annotates pins only, and the flat netlist keeps an RTL name as
# an escaped net name (u_intake.d1_remote\[17\]) or as the name of a
# register bit's flip-flop (u_splitter.head_q\[60\]$_DFF_P_). Each bit of
# the bench's dump is therefore renamed to the pin that drives its net or
# the output of its flip-flop, written as a one-bit variable, and the times
# are shifted so that the file spans the window alone.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [$inst getName] -> register]} { dict set registers $register $inst }
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] eq "SIGNAL"} {
            return "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return ""
}

proc driver_pin {block registers name} {
    if {[$block findBTerm $name] ne "NULL"} { return $name }
    set escaped [string map {[ \\[ ] \\]} $name]
    if {[dict exists $registers $escaped]} { return [output_pin [dict get $registers $escaped]] }
    set net [$block findNet $escaped]
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return [output_pin [$iterm getInst]] }
    }
    return ""
}

proc vcd_code {number} {
    set code ""
    while {1} {
        append code [format %c [expr {33 + $number % 94}]]
        set number [expr {$number / 94}]
        if {$number == 0} { return $code }
    }
}

set pin_vcd $out_dir/sustained_pins.vcd
set input  [open $vcd_file]
set output [open $pin_vcd w]
puts $output "\$timescale 1ps \$end"
puts $output "\$scope module [lindex [split $scope /] 0] \$end"
puts $output "\$scope module [lindex [split $scope /] 1] \$end"

set stack   {}
set targets [dict create]
set pins    [dict create]
set bits_seen   0
set bits_mapped 0
while {[gets $input line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        "\$timescale" {
            if {![regexp {1\s*ps} $line] && ![regexp {1\s*ps} [gets $input]]} {
                error "ir_sustained: $vcd_file is not in ps"
            }
        }
        "\$scope"   { lappend stack [lindex $fields 2] }
        "\$upscope" { set stack [lrange $stack 0 end-1] }
        "\$var" {
            if {[join [lrange $stack 0 1] /] ne $scope || [lindex $fields 1] eq "real"} continue
            lassign $fields - - width code name range
            set path [join [concat [lrange $stack 2 end] [list $name]] .]
            if {$range eq "\$end"} {
                set bits [list $path]
            } elseif {[regexp {^\[(-?\d+):(-?\d+)\]$} $range -> msb lsb]} {
                set bits {}
                set step [expr {$msb >= $lsb ? -1 : 1}]
                for {set index $msb} {$index != $lsb + $step} {incr index $step} { lappend bits "$path\[$index\]" }
            } elseif {[regexp {^\[(-?\d+)\]$} $range -> index]} {
                set bits [list "$path\[$index\]"]
            } else {
                error "ir_sustained: cannot read the variable line '$line' of $vcd_file"
            }
            if {[llength $bits] != $width} { error "ir_sustained: width and range disagree in '$line'" }
            set position [llength $bits]
            foreach bit $bits {
                incr position -1
                incr bits_seen
                set pin [driver_pin $block $registers $bit]
                if {$pin eq "" || [dict exists $pins $pin]} continue
                set new [vcd_code [dict size $pins]]
                dict set pins $pin $new
                dict lappend targets $code $position $new
                puts $output "\$var wire 1 $new $pin \$end"
                incr bits_mapped
            }
        }
        "\$enddefinitions" { break }
    }
}
puts $output "\$upscope \$end\n\$upscope \$end\n\$enddefinitions \$end"

set last    [dict create]
set started 0
while {[gets $input line] >= 0} {
    set first [string index $line 0]
    if {$first eq "#"} {
        set time [string range $line 1 end]
        if {![string is wide -strict $time]} { error "ir_sustained: bad time line '$line' in $vcd_file" }
        if {$time > $window_end} break
        set started 1
        puts $output "#[expr {max(0, $time - $window_start)}]"
        continue
    }
    if {$first eq "b"} {
        lassign [split $line " "] value code
        set value [string range $value 1 end]
    } elseif {$first in {0 1 x z X Z}} {
        set value $first
        set code [string range $line 1 end]
    } else {
        continue
    }
    if {![dict exists $targets $code]} continue
    set size [string length $value]
    set fill [expr {[string index $value 0] in {x z X Z} ? [string index $value 0] : 0}]
    foreach {position new} [dict get $targets $code] {
        set bit [expr {$position < $size ? [string index $value end-$position] : $fill}]
        if {[dict exists $last $new] && [dict get $last $new] eq $bit} continue
        dict set last $new $bit
        puts $output "$bit$new"
    }
}
close $input
puts $output "#[expr {$window_end - $window_start}]"
close $output
if {!$started} { error "ir_sustained: $vcd_file has no time inside the window" }
utl::info FLW 940 "ir_sustained: $bits_mapped of $bits_seen dumped bits drive a netlist pin"
if {$bits_mapped == 0} { error "ir_sustained: no dumped bit matches the netlist" }

read_vcd -scope $scope $pin_vcd
report_activity_annotation > $out_dir/annotation.txt
set text [read [set stream [open $out_dir/annotation.txt]]]
close $stream
if {![regexp {vcd\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
    error "ir_sustained: cannot read $out_dir/annotation.txt"
}

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# Each macro takes its Liberty power plus the specification's 2.0 mW, which
# is how sign-off counts macro_mw.
report_power > $out_dir/power.txt
set scene [sta::cmd_scene]
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tgrid_w"
set cell_w  0.0
set macro_w 0.0
set macros  0
foreach cell [get_cells *] {
    set power [sta::instance_power $cell $scene]
    set watts [lindex $power 3]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        incr macros
        set grid_w [expr {$watts + $macro_mw * 1e-3}]
        set macro_w [expr {$macro_w + $grid_w}]
    } else {
        set grid_w $watts
        set cell_w [expr {$cell_w + $watts}]
    }
    puts $table [join [list [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name] {*}$power $grid_w] \t]
}
close $table
set design_w [lindex [sta::design_power $scene] 3]
if {abs($cell_w + $macro_w - $macros * $macro_mw * 1e-3 - $design_w) > 1e-3 * $design_w} {
    error [format "ir_sustained: instances sum to %.3f mW, the design to %.3f mW" \
        [expr {($cell_w + $macro_w) * 1e3 - $macros * $macro_mw}] [expr {$design_w * 1e3}]]
}
set total_mw [expr {($cell_w + $macro_w) * 1e3}]
utl::info FLW 941 [format "ir_sustained: cells %.2f mW, %d macros %.2f mW, total %.2f mW" \
    [expr {$cell_w * 1e3}] $macros [expr {$macro_w * 1e3}] $total_mw]

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------

# The solver runs in a session of its own without Liberty. With Liberty
# loaded, analyze_power_grid adds the power that STA computes to the power
# it is given, and R08's virus map then read about twice sign-off's drop.
exec env RSJ_POWER=$out_dir/instances.tsv RSJ_OUT=$out_dir/ir RSJ_ODB=$odb_file RSJ_SOURCES=$sources_file \
    openroad -no_splash -exit -threads [sta::thread_count] -log $out_dir/grid.log \
    $root/flow/scripts/ir_estimate.tcl >@ stdout 2>@ stderr

# --------------------------------------------------------------------------
# Map
# --------------------------------------------------------------------------

set note [format "%.2f mW in all (cells %.2f mW from the bench's activity over %.1f ns, %d of %d pins\
annotated from the dump and the rest propagated, %s, %s, TT; macros %.2f mW, their Liberty power plus\
%.1f mW each), an estimate" \
    $total_mw [expr {$cell_w * 1e3}] [expr {($window_end - $window_start) / 1e3}] \
    $annotated [expr {$annotated + $unannotated}] $wires $clocks [expr {$macro_w * 1e3}] $macro_mw]
if {$loose > 0} {
    append note ". $loose cells with open supply pins in the database were connected for this run"
}
set stream [open $out_dir/note.txt w]
puts $stream $note
close $stream

# make ir-map-sustained redraws from note.txt, instances.tsv and ir/ alone.
set run [expr {[info exists ::env(RSJ_RUN)] ? "$::env(RSJ_RUN) own analysis" : "own analysis"}]
exec openroad -no_splash -exit -python $root/flow/scripts/ir_map.py --voltages $out_dir/ir --odb $odb_file \
    --bumps $sources_file --power-from $out_dir/instances.tsv --note-file $out_dir/note.txt \
    --out $out_dir/ir_{rail}.png --summary $out_dir/summary.txt \
    --label "$run on [file tail $odb_file]" --workload $workload >@ stdout 2>@ stderr
