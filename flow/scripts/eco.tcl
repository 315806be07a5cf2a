# ==========================================================================
# eco.tcl: timing and slew repair on the routed block
# ==========================================================================

# Runs through the ORFS 'run' target of the ECO variant, from the
# repository root. RSJ_ECO_SOURCE is the results folder of the routed
# variant. The result is this variant's 6_1_fill.odb and .sdc, from which
# the ORFS final report and GDS steps are run. RSJ_ECO_PASS is "first" on
# the routed variant and "hold" on the first pass's result.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(RSJ_SCRIPTS)/eco_procs.tcl

set source_dir  $::env(RSJ_ECO_SOURCE)
set pass        [expr {[info exists ::env(RSJ_ECO_PASS)] ? $::env(RSJ_ECO_PASS) : "first"}]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set started     [clock seconds]

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# Margins in ps and percent of the Liberty limits. The repair reads the
# extracted parasitics of the routed nets and none on the nets that it
# changes, so a little is kept back. Hold gets 1 ps: the flow and sign-off
# read R09's hold alike (-3.8 ps), and every ps costs buffers against the
# utilization target (on R09, a 5 ps margin took 795 hold buffers where
# about 100 brought the slack to zero). A new net has no parasitics, so the
# session reads a hold buffer's path without the part of the wire that the
# buffer takes over; sign-off reads the routed wires. Setup gets 15 ps: in
# R10 a 10 ps margin ended at +1.0 ps once the changed nets were routed.
set setup_margin     15
set hold_margin       1
set slew_margin      10
set cap_margin       10

# Skid registers may lead the mean clock arrival by this much at SS (ps).
# Sign-off's clocks check allows registers on port paths 5% of the period
# (55.6 ps) from the mean; R09's plane 1 skid registers led by 60 ps. At 40
# ps the earliest register stands about 75 ps before the latest (macro clock
# pins, 318 ps), under check_clock_tree.tcl's skew limit of 80 ps.
set skid_lead        40

# Hold buffers whose output has more than hold_recover ps of hold slack at
# FF are removed where the slack less their delay stays at least hold_keep
# ps (R11: 6,841 hold buffers, 499 um2; 2,219 had over 20 ps of slack on
# the extracted layout, and the cells stood at 54.2% of the core against
# check_floorplan's 54.0%).
set hold_recover     15
set hold_keep         5

set route_iterations 10
set antenna_rounds    3

# --------------------------------------------------------------------------
# Design, parasitics and constraints
# --------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Sign-off extracts the layout once with the platform's rules and reads
# that SPEF at every corner, as the flow's final report does.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source_dir/6_final.spef
}

set ::clock_tree_built 1
source $::env(RSJ_SDC)
set_dont_use $::env(DONT_USE_CELLS)

eco_figures before
eco_clock_figures before core_clk

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

remove_fillers
source $::env(RSJ_SCRIPTS)/route_layers.tcl

set before [eco_signatures $block]

# The second pass repairs what the first pass's merged nets read on their
# extraction, and changes neither the skid clocks nor the hold buffers
# otherwise (R12: the session read hold +1.0 ps on the global routes of the
# merged nets, the extraction -24.8 ps on 43 parent store data pins).
set swapped {}
if {$pass eq "first"} {
    set swapped [eco_skid_delay core_clk $skid_lead]
}
puts "eco: [llength $swapped] skid clock cells swapped to a slower threshold voltage"

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. The swaps move the mean,
# so they are read again, as sign-off reads them on the result. (R10 kept
# the budgets picked on R09's arrivals: the stage ended at +1.0 ps, and
# sign-off read -0.8 ps from hw1_ready, whose budget counts from such a
# register.)
source $::env(RSJ_SDC)
eco_figures swapped

# Buffers are removed before the incremental global route starts: with it
# running, remove_buffers stopped at the third buffer with GRT-0703 (no
# route segment at the new pins of the merged net). The merged nets lose
# their wires and are reconnected once the route has started, so that it
# routes them again, and the repairs below read their global routes.
set merged {}
if {$pass eq "first"} {
    set merged [eco_recover_hold_buffers $hold_recover $hold_keep]
}
eco_destroy_wires $block $merged
log_cmd global_route -start_incremental
eco_touch_nets $merged
eco_figures recovered

log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

# Setup is repaired in the functional mode, which sign-off judges. The flow
# constraints leave scan_en free, which puts the scan enable tree on the
# functional period.
set scan_controls [get_ports {scan_en scan_mode}]
set_case_analysis 0 $scan_controls
log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -verbose
unset_case_analysis $scan_controls

# Hold is repaired with scan free, so shift paths are covered too. It is
# given the setup margin as well, so that its buffers keep setup above it.
log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
eco_figures repaired

# --------------------------------------------------------------------------
# Legalisation
# --------------------------------------------------------------------------

# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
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

write_db $results_dir/6_1_fill.odb
file copy -force $source_dir/6_final.sdc $results_dir/6_1_fill.sdc
file copy -force $source_dir/6_final.sdc $results_dir/6_final.sdc

# --------------------------------------------------------------------------
# Figures on the extracted result
# --------------------------------------------------------------------------

set spef $::env(OBJECTS_DIR)/6_eco.spef
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
eco_figures after
eco_clock_figures after core_clk
report_design_area

set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
puts [format "eco: done in %.1f min, peak memory %.1f GB" [expr {([clock seconds] - $started) / 60.0}] [expr {$peak / 1048576.0}]]
