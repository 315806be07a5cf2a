# ==========================================================================
# eco.tcl: power, area and timing repair on the routed block
# ==========================================================================

# Runs through the ORFS 'run' target of the ECO variant, from the
# repository root, in one pass with one detailed route. RSJ_ECO_SOURCE is
# the results folder of the routed variant, whose 5_route.odb (filled) the
# pass reads with the extraction that eco_extract.tcl wrote before it. The
# pass writes the variant's final database, DEF, netlist and extraction,
# and the ORFS GDS step follows. With RSJ_ECO_DRY set, the pass stops
# before legalization and writes its database as 6_eco_dry.odb, so that an
# idea is judged without a detailed route; with RSJ_ECO_DRY=legal it stops
# after the legalization and the incremental global route instead, once
# the database that the detailed route starts from is written.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(RSJ_SCRIPTS)/eco_procs.tcl

set source_dir  $::env(RSJ_ECO_SOURCE)
set dry         [expr {[info exists ::env(RSJ_ECO_DRY)] ? $::env(RSJ_ECO_DRY) : ""}]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set started     [clock seconds]

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# Margins in ps and percent of the Liberty limits. Setup gets 15 ps: in R10
# a 10 ps margin ended at +1.0 ps once the changed nets were routed. Hold
# gets 4 ps, against the goal of +1 ps at sign-off: the nets that the pass
# changes are timed on wires estimated from placement until they are
# routed, and such an estimate arrived up to 2.2 ps later than the
# extraction on R12's merged nets (record R14, section 2.3).
set setup_margin     15
set hold_margin       4
set slew_margin      10
set cap_margin       10

# Skid registers may lead the mean clock arrival by this much at SS (ps).
# Sign-off's clocks check allows registers on port paths 5% of the period
# (55.6 ps) from the mean; R09's plane 1 skid registers led by 60 ps. At 40
# ps the earliest register stands about 75 ps before the latest (macro clock
# pins, 318 ps), under check_clock_tree.tcl's skew limit of 80 ps.
set skid_lead        40

# A logic cell is swapped to its smaller twin where the setup slack
# through its output stays above this many ps at SS in the functional
# mode. (R14a's first attempts with these swaps failed in the detailed
# route for a cause found later and since removed, the extraction in this
# session; record R14, section 4.3.)
set downsize_slack   60

# Hold buffers. With hold_cells empty, a flow hold buffer is removed where
# the hold slack through its output, less its own delay, stays at least
# hold_keep ps at FF (R13: 1,719 of 5,437 hold buffers had more slack than
# their own delay on the extracted layout), and hold is repaired with the
# platform's buffers. With hold_cells set, every flow hold buffer is
# removed and hold is repaired again with those delay cells, which the
# platform bars with every *xp* cell: their RVT ones give 15 to 52 ps at
# FF in 0.058 to 0.102 um2, against about 15 ps in 0.073 um2 for BUFx2
# (record R14, section 3; in the trials without routing, 2,290 delay cells
# did the work of the 4,104 buffers that a removal by slack kept).
set hold_keep        [expr {$hold_margin + 2}]
set hold_cells       {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

set route_iterations 10
set antenna_rounds    3

# --------------------------------------------------------------------------
# Design, parasitics and constraints
# --------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# The routed layout's extraction (eco_extract.tcl, with the platform's
# rules, as sign-off and the flow's final report extract it) is read at
# every corner.
set source_spef $::env(OBJECTS_DIR)/6_eco_source.spef
proc eco_read_spef {spef} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
eco_read_spef $source_spef

set ::clock_tree_built 1
source $::env(RSJ_SDC)
set_dont_use $::env(DONT_USE_CELLS)
foreach cell $hold_cells {
    unset_dont_use $cell
}

eco_figures before
eco_clock_figures before core_clk

# --------------------------------------------------------------------------
# Threshold voltages
# --------------------------------------------------------------------------

remove_fillers
source $::env(RSJ_SCRIPTS)/route_layers.tcl

set before [eco_signatures $block]

# A threshold voltage swap keeps the cell's footprint and pins, so the
# extraction stays valid and nothing is rerouted. The leaf clock buffers
# go from SLVT to LVT first (R13: insertion 326 ps and skew 76 ps at SS
# with LVT leaves, against 350 and 80 in check_clock_tree.tcl), then the
# skid clocks are made later where they lead the mean, then registers with
# setup slack go from LVT to RVT.
set leaves [eco_clock_leaf_vt SL L]
puts "eco: [llength $leaves] leaf clock buffers swapped from SLVT to LVT"

set swapped [eco_skid_delay core_clk $skid_lead]
puts "eco: [llength $swapped] skid clock cells swapped to a slower threshold voltage"

set registers [eco_register_vt $setup_margin]
puts "eco: [llength $registers] registers swapped from LVT to RVT"

# Smaller logic cells where setup has room. A footprint change, so the
# nets of each swapped cell are rerouted.
if {$downsize_slack ne ""} {
    set downsized [eco_downsize $downsize_slack]
    puts "eco: [llength $downsized] logic cells swapped to a smaller drive strength"
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. The swaps move the mean,
# so they are read again, as sign-off reads them on the result. (R10 kept
# the budgets picked on R09's arrivals: the stage ended at +1.0 ps, and
# sign-off read -0.8 ps from hw1_ready, whose budget counts from such a
# register.)
source $::env(RSJ_SDC)
eco_figures swapped
eco_clock_figures swapped core_clk

# --------------------------------------------------------------------------
# Parasitics of the nets that the pass changes
# --------------------------------------------------------------------------

# Until R13 the resizer had no estimate source in this session, so every
# net that it changed kept what the SPEF gave it: a merged net the old
# network of one of its halves, without the loads of the other (1,503
# partially annotated drivers after the removals), and a new net nothing.
# On R09 the session read the parent store paths up to 58 ps later than
# the extraction of the routed result, and hold missed by 24.8 ps there
# (R12). With placement as the source, the resizer estimates every net
# that it changes from then on; the SPEF, read again, keeps the others.
log_cmd estimate_parasitics -placement
eco_read_spef $source_spef
report_parasitic_annotation

# --------------------------------------------------------------------------
# Hold buffers, design rules, power, setup and hold
# --------------------------------------------------------------------------

# Hold buffers are removed before the incremental global route starts:
# with it running, remove_buffers stopped at the third buffer with
# GRT-0703 (no route segment at the new pins of the merged net). The
# merged nets lose their wires and are reconnected once the route has
# started, so that it routes them again.
set merged [eco_recover_hold_buffers [expr {[llength $hold_cells] ? "" : $hold_keep}]]
report_parasitic_annotation
eco_destroy_wires $block $merged
log_cmd global_route -start_incremental
eco_touch_nets $merged
eco_figures recovered

log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

# Setup is repaired in the functional mode, which sign-off judges. The
# flow constraints leave scan_en free, which puts the scan enable tree on
# the functional period.
set scan_controls [get_ports {scan_en scan_mode}]
set_case_analysis 0 $scan_controls
# (repair_timing -recover_power 100 stopped with a segmentation fault in
# RecoverPower::recoverPower on this design, so power is recovered by the
# swaps above.)
log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -verbose
unset_case_analysis $scan_controls

# Hold is repaired with scan free, so shift paths are covered too. It is
# given the setup margin as well, so that its buffers keep setup above it.
log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
report_check_types -max_slew -max_capacitance -violators
eco_figures repaired
report_design_area

if {$dry ne "" && $dry ne "legal"} {
    write_db $results_dir/6_eco_dry.odb
    puts [format "eco: dry pass done in %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
    exit
}

# --------------------------------------------------------------------------
# Legalisation
# --------------------------------------------------------------------------

# Only new cells and cells that grew may move: a threshold voltage swap
# keeps the width, and a smaller twin fits where its cell stood.
set db [ord::get_db]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    set old [$db findMaster [lindex [dict get $before $name] 0]]
    if {[[$inst getMaster] getWidth] > [$old getWidth]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
# One free site each side of a cell, as the flow's legalization keeps
# (CELL_PAD_IN_SITES_DETAIL_PLACEMENT).
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set changed [eco_changed_nets $block $before]
set destroyed [eco_destroy_wires $block $changed]
puts [format "eco: %d nets changed, %d wires destroyed" [llength $changed] $destroyed]

log_cmd global_route -end_incremental

# The supply pins of the cells that the tree, repair and ECO stages added
# are connected before the route, as they were in the final report's
# database that R12's pass read.
global_connect

# The database that the detailed route starts from
write_db $results_dir/6_eco_legal.odb
if {$dry eq "legal"} {
    puts [format "eco: pass up to the detailed route done in %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
    exit
}

eco_detailed_route $block $route_iterations

for {set round 1} {[check_antennas] > 0 && $round <= $antenna_rounds} {incr round} {
    repair_antennas
    eco_detailed_route $block $route_iterations
}
set antenna_violations [check_antennas -report_file $reports_dir/6_eco_antennas.log]
if {$antenna_violations > 0} {
    error "eco: $antenna_violations antenna violations remain"
}

# --------------------------------------------------------------------------
# Fill and supply
# --------------------------------------------------------------------------

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

# The files of the ORFS final report, written here as it writes them, so
# that only its GDS step follows: the database with the M8 and M9
# resistance that the final report's hook sets, the DEF without routing
# obstructions, the netlist without physical-only cells, and the
# extraction. The ORFS final report's other products (its own IR drop
# analysis with a generic bump pattern, metrics and pictures) are read by
# nothing in this project.
source $::env(RSJ_SCRIPTS)/layer_rc.tcl
write_db $results_dir/6_final.odb
file copy -force $source_dir/5_route.sdc $results_dir/6_final.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v -remove_cells [find_physical_only_masters]

# --------------------------------------------------------------------------
# Figures on the extracted result
# --------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results_dir/6_final.spef
eco_read_spef $results_dir/6_final.spef
eco_figures after
eco_clock_figures after core_clk
report_design_area

set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
puts [format "eco: done in %.1f min, peak memory %.1f GB" [expr {([clock seconds] - $started) / 60.0}] [expr {$peak / 1048576.0}]]
