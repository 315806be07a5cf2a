# ==========================================================================
# pin_access_probe.tcl: instance pins without a preferred access point
# ==========================================================================

# Study script (record R14, section 4.5), not part of the flow. Reads
# RSJ_ODB, runs the router's pin access analysis unless RSJ_NO_PA is set,
# and lists every pin on a signal net that has no preferred access point,
# with the cells beside its instance in the same row. Run as:
#   RSJ_ODB=... openroad -no_splash -exit -threads 8 scripts/study/pin_access_probe.tcl
read_db $::env(RSJ_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {![info exists ::env(RSJ_NO_PA)]} {
    pin_access
}

proc core_cell {inst} {
    string match CORE* [[$inst getMaster] getType]
}

set total 0
set missing {}
foreach inst [$block getInsts] {
    if {![core_cell $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        incr total
        if {![llength [$iterm getPrefAccessPoints]]} { lappend missing $iterm }
    }
}
puts "pin_access_probe: $total pins on signal nets, [llength $missing] without a preferred access point"

# Cells of the same row within 1 um of each instance
foreach iterm [lrange $missing 0 49] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    puts [format "  %s/%s %s at (%.3f %.3f) %s" [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
    set x0 [expr {[$box xMin] - $dbu}]
    set x1 [expr {[$box xMax] + $dbu}]
    foreach other [$block getInsts] {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox yMin] != [$box yMin] || [$obox xMax] < $x0 || [$obox xMin] > $x1} continue
        puts [format "      beside: %s %s at %.3f to %.3f" [$other getName] [[$other getMaster] getName] \
            [expr {[$obox xMin] / double($dbu)}] [expr {[$obox xMax] / double($dbu)}]]
    }
}
