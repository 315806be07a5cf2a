# ==========================================================================
# grt_recover.tcl: power, area and timing repair at global route
# ==========================================================================

# Runs as POST_GLOBAL_ROUTE_TCL, after the flow's global route and before
# its one detailed route (the flow's own repairs at this stage are off:
# SKIP_INCREMENTAL_REPAIR). Every change that moves a footprint or adds a
# cell is made here, on global-route parasitics, so that the detailed
# route lays out the final cells once; after it, the ECO pass (eco.tcl)
# changes threshold voltages only and reroutes nothing. Release 1.1
# made these changes in two ECO passes on the routed layout, each a
# detailed route of about 80 minutes (record R13), and release 1.2's first
# attempts at one such pass rerouted as much as a full route (record R14,
# sections 4 and 7). route_gate.tcl judges the result before the route.
source $::env(RSJ_SCRIPTS)/eco_procs.tcl

set ::recover_started [clock seconds]
set block [ord::get_db_block]

# Wall time of each step, for the stage's time budget
proc recover_mark {label} {
    puts [format "recover: %s done at %.1f min" $label [expr {([clock seconds] - $::recover_started) / 60.0}]]
}

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# Margins in ps and percent of the Liberty limits. Global-route parasitics
# read hold about 6 ps better and setup about 5 ps worse than the
# extraction of the routed block (R09: hold +2.1 ps here against -3.8 ps in
# sign-off, setup -8.7 ps here against -3.5 ps), so hold gets 8 ps here;
# what the extraction still reads short is mended by the ECO pass with
# threshold voltages alone.
set setup_margin     15
set hold_margin       8
set slew_margin      10
set cap_margin       10

# Loads above which the design-rule repair buffers a signal net. Sign-off
# sets no fanout limit, but global-route parasitics route a wide net as a
# tree over its pins, where the detailed router may wire it pin to pin on
# M2 and M3: on R16 a BUFx10 with 111 loads in a box of 24 by 7 um read
# within the slew limit here and 352 ps at FF on the extraction, against
# 320 ps (record R16, section 6.2). 117 signal nets had more than 64 loads.
set max_fanout       64

# Skid registers may lead the mean clock arrival by this much at SS (ps);
# see eco_skid_delay. Sign-off's clocks check allows registers on port
# paths 5% of the period (55.6 ps) from the mean.
set skid_lead        40

# A logic cell is swapped to its smaller twin where the setup slack
# through its output stays above this many ps at SS in the functional
# mode (eco_downsize).
set downsize_slack   40

# Hold is repaired with the delay cells that the platform bars with every
# *xp* cell: their RVT ones give 15 to 52 ps at FF in 0.058 to 0.102 um2,
# against about 15 ps in 0.073 um2 for BUFx2 (record R14, section 3). The
# tree stage's hold buffers (BUFx2) that global-route parasitics read as
# spare, with spare_keep ps of hold left without them, are removed; the
# others become HB1xp67 cells, which give the same delay in less area.
set hold_cells       {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set spare_keep        8

# Rounds of repair, each closed by a legalization and an incremental
# global route, after which the parasitics are estimated again from the
# global route of every net
set repair_rounds     2

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(RSJ_SDC)
set_dont_use $::env(DONT_USE_CELLS)
foreach cell $hold_cells {
    unset_dont_use $cell
}
log_cmd estimate_parasitics -global_routing

eco_figures grt
eco_clock_figures grt core_clk

# --------------------------------------------------------------------------
# Threshold voltages and smaller cells
# --------------------------------------------------------------------------

# Leaf clock buffers from SLVT to LVT (R13: insertion 326 ps and skew 76 ps
# at SS with LVT leaves, against 350 and 80 in check_clock_tree.tcl), then
# the skid clocks made later where they lead the mean, then registers with
# setup slack from LVT to RVT, then smaller logic cells where setup has
# room.
set leaves [eco_clock_leaf_vt SL L]
puts "recover: [llength $leaves] leaf clock buffers swapped from SLVT to LVT"

# Global-route parasitics read the skid clocks earlier against the mean
# than the extraction does (R09's tree: 80 ps of lead here, 60 ps on the
# extraction), so a skid may keep a lead with every step taken here; it
# is left so, and the ECO pass reads the lead again on the extraction.
# The hold repair below then pads the input port paths that these
# registers capture for a later clock than the extraction will read, which
# errs on the safe side.
set swapped [eco_skid_delay core_clk $skid_lead 0]
puts "recover: [llength $swapped] skid clock cells swapped to a slower threshold voltage"

set registers [eco_register_vt $setup_margin]
puts "recover: [llength $registers] registers swapped from LVT to RVT"

set downsized [eco_downsize $downsize_slack]
puts "recover: [llength $downsized] logic cells swapped to a smaller drive strength"

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read; the swaps move the mean.
source $::env(RSJ_SDC)
eco_figures swapped
eco_clock_figures swapped core_clk
recover_mark swaps

# --------------------------------------------------------------------------
# Hold buffers, design rules, setup and hold
# --------------------------------------------------------------------------

# The spare hold buffers are picked on global-route parasitics, and
# removed with placement as the resizer's estimate source: with global
# routing as the source, remove_buffers stopped with EST-0104
# (inconsistent parasitics state), and in an ECO session with the
# incremental global route running, it stopped with GRT-0703 (no route
# segment at the new pins of the merged net). The merged nets are then
# reconnected with the incremental global route running, so that it routes
# them, the remaining hold buffers are swapped, and every net is estimated
# from its global route again. Removing every hold buffer (run R14b) left
# 4,003 endpoints for the hold repair below, which took 45 minutes; with
# spare_keep at 8 ps, 2,922 of the 5,776 went, 2,313 endpoints were short
# and the repair took 17 minutes, for 21 um2 more cell area (record R14,
# section 4.6.3, a trial that was not routed).
set spare [eco_spare_hold_buffers $spare_keep]
log_cmd estimate_parasitics -placement
set merged [eco_remove_hold_buffers $spare]
log_cmd global_route -start_incremental
eco_touch_nets $merged
eco_swap_hold_buffers HB1xp67_ASAP7_75t_R
log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_recover_0.rpt
log_cmd estimate_parasitics -global_routing
eco_figures removed
recover_mark "hold buffer removal"

set scan_controls [get_ports {scan_en scan_mode}]
set_max_fanout $max_fanout [current_design]
for {set round 1} {$round <= $repair_rounds} {incr round} {
    log_cmd global_route -start_incremental

    log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

    # Setup is repaired in the functional mode, which sign-off judges; the
    # flow constraints leave scan_en free, which puts the scan enable tree
    # on the functional period.
    set_case_analysis 0 $scan_controls
    log_cmd repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -verbose
    unset_case_analysis $scan_controls
    recover_mark "round $round setup repair"

    # Hold with scan free, so that shift paths are covered too. The first
    # round keeps the setup margin. The last may spend it down to 0 ps: in
    # the first trial of this stage the register file data pins (50 ps of
    # hold time) stayed 14.5 ps short of hold with a 15 ps setup margin,
    # and after the detailed route only threshold voltages change, which
    # can win setup back (eco_vt_repair) but cannot add the delay that
    # such a pin lacks.
    set hold_setup_margin [expr {$round < $repair_rounds ? $setup_margin : 0}]
    log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -verbose
    recover_mark "round $round hold repair"
    log_cmd repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose

    log_cmd detailed_placement
    log_cmd global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_recover_$round.rpt
    log_cmd estimate_parasitics -global_routing
    eco_figures round$round
    recover_mark "round $round"
}
check_placement
report_check_types -max_slew -max_capacitance -violators
eco_clock_figures repaired core_clk
report_design_area

# The supply pins of the cells that the tree stage and this one added
global_connect

set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
puts [format "recover: done in %.1f min, peak memory %.1f GB" \
    [expr {([clock seconds] - $::recover_started) / 60.0}] [expr {$peak / 1048576.0}]]

source $::env(RSJ_SCRIPTS)/route_gate.tcl
