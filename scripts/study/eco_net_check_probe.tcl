# ==========================================================================
# eco_net_check_probe.tcl: the ECO pass's net-change check on bad inputs
# ==========================================================================

# One-off study (run record R14, section 8): reads a database, takes the
# signatures that eco.tcl takes before its repairs, and asks
# eco_changed_nets (eco_procs.tcl) after each of four edits, undoing each
# one before the next:
#   vt      a register swapped to its twin of another threshold voltage
#           (the one change the pass may make): expects no changed net
#   resize  a logic cell swapped to another drive strength, whose pin
#           shapes differ: expects its nets
#   move    a logic cell moved by one placement site: expects its nets
#   rewire  one input pin moved to another net: expects both nets
# Run from the repository root:
#   RSJ_ODB=... openroad -no_splash -exit scripts/study/eco_net_check_probe.tcl
source flow/scripts/eco_procs.tcl

read_db $::env(RSJ_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set before [eco_signatures $block]

proc probe {label expect} {
    global block before
    set nets [eco_changed_nets $block $before]
    set names [lsort [lmap net $nets {$net getName}]]
    set verdict [expr {$expect eq "none" ? ([llength $nets] == 0) : ([llength $nets] > 0)}]
    puts [format "probe %-6s changed nets %3d %-40s %s" $label [llength $nets] [lrange $names 0 2] \
        [expr {$verdict ? "as expected" : "NOT AS EXPECTED"}]]
    if {[llength $nets]} {
        puts "probe $label: the ECO pass would stop with: eco: [llength $nets] nets changed by a pass that may change threshold voltages only"
    }
}

# Pick cells by master name: a register, and a two-input NAND with both
# inputs on signal nets
set register ""
set nand ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$register eq "" && [string match "SDFHx*_ASAP7_75t_R" $master]} { set register $inst }
    if {$nand eq "" && [string match "NAND2x1_ASAP7_75t_R" $master] && [$inst getPlacementStatus] eq "PLACED"} { set nand $inst }
    if {$register ne "" && $nand ne ""} break
}
puts "probe: register [$register getName] ([[$register getMaster] getName]), nand [$nand getName] ([[$nand getMaster] getName])"

# vt
set old [$register getMaster]
set twin [$db findMaster [string map {_75t_R _75t_L} [$old getName]]]
$register swapMaster $twin
probe vt none
$register swapMaster $old

# resize
set old [$nand getMaster]
$nand swapMaster [$db findMaster NAND2x2_ASAP7_75t_R]
probe resize nets
$nand swapMaster $old

# move
lassign [$nand getLocation] x y
$nand setLocation [expr {$x + 54}] $y
probe move nets
$nand setLocation $x $y

# rewire: input A onto the net of input B
set a [$nand findITerm A]
set b [$nand findITerm B]
set net_a [$a getNet]
$a disconnect
$a connect [$b getNet]
probe rewire nets
$a disconnect
$a connect $net_a

probe undone none
