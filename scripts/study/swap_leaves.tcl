# ==========================================================================
# swap_leaves.tcl: a copy of a database with its leaf clock buffers in LVT
# ==========================================================================

# Study script of record R14, section 2.1; not part of the flow. Every SLVT
# buffer of a clock net that drives a register or macro clock pin goes to
# LVT in RSJ_STUDY_ODB, written as RSJ_STUDY_OUT, for check_clock_tree.tcl
# with the unchanged extraction (the swap keeps footprints and pins).
read_db $::env(RSJ_STUDY_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF*_SL $master]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [[$iterm getInst] getMaster]
        if {[$load getType] eq "BLOCK" || ([string match SDF* [$load getName]] && [[$iterm getMTerm] getName] eq "CLK")} { incr sinks }
    }
    if {!$sinks} continue
    $inst swapMaster [$db findMaster [regsub {_SL$} $master _L]]
    incr count
}
puts "swap_leaves: $count leaf clock buffers to LVT"
write_db $::env(RSJ_STUDY_OUT)
