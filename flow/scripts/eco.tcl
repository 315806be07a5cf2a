# ==========================================================================
# eco.tcl: timing repair by threshold voltage on the routed block
# ==========================================================================

# Runs through the ORFS 'run' target of the ECO variant, from the
# repository root, after the flow's one detailed route. RSJ_ECO_SOURCE is
# the results folder of the routed variant, whose 5_route.odb (filled) the
# pass reads with the extraction that eco_extract.tcl wrote before it.
# Every change that moves a footprint or adds a cell was made at global
# route (grt_recover.tcl); this pass changes threshold voltages only, which
# keep every footprint and pin, so nothing is rerouted and the extraction
# stays valid. It narrows the spread of core_clk's arrivals by the leaf
# buffers at both ends (eco_clock_vt_skew), then mends what the extraction
# reads short of the margins below: setup by faster threshold voltages along each short endpoint's
# worst path, slew by a faster driver, then hold by slower ones along its
# earliest path, and where
# that is not enough by the clock buffers at the path's two ends
# (eco_vt.tcl). It writes the variant's final database, DEF, netlist and
# extraction, and the ORFS GDS step follows. With RSJ_ECO_DRY set, it
# stops after the repairs and writes its database as 6_eco_dry.odb.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(RSJ_SCRIPTS)/eco_procs.tcl
source $::env(RSJ_SCRIPTS)/eco_vt.tcl

set source_dir  $::env(RSJ_ECO_SOURCE)
set dry         [expr {[info exists ::env(RSJ_ECO_DRY)] ? $::env(RSJ_ECO_DRY) : ""}]
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set started     [clock seconds]

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------

# Targets in ps on the extraction, against sign-off's bars of +1 ps of
# hold at FF (the release 1.2 goal) and 0 ps of setup at SS. A setup swap
# stays only where the cell's output keeps hold_keep ps of hold, a hold
# swap only where it keeps setup_keep ps of setup (eco_vt_repair).
set setup_target      3
set hold_target       2
set setup_keep        5
set hold_keep         3

# Skid registers may lead the mean clock arrival by this much at SS (ps),
# as at global route (grt_recover.tcl)
set skid_lead        40

# Spread of core_clk's arrivals at SS that the skew step aims under (ps),
# against the own clock-tree check's 80 ps
set skew_spread      74

# --------------------------------------------------------------------------
# Design, parasitics and constraints
# --------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# The routed layout's extraction (eco_extract.tcl, with the platform's
# rules, as sign-off extracts it) is read at every corner.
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

eco_figures before
eco_clock_figures before core_clk
set before [eco_signatures $block]

# --------------------------------------------------------------------------
# Skid clocks, setup and hold, by threshold voltage
# --------------------------------------------------------------------------

# The skid clocks were made later at global route on its parasitics; a
# skid that the extraction still reads more than skid_lead ps ahead of
# the mean at SS takes the next step here (eco_skid_delay). This may cost
# hold on the input port paths that it captures, which the hold step
# below mends.
set swapped [eco_skid_delay core_clk $skid_lead 0]
puts "eco: [llength $swapped] skid clock cells swapped to a slower threshold voltage"

# The own clock-tree check bounds the spread of core_clk's arrivals to
# 80 ps at every corner; on R15's layout it read 117.6 ps at SS, 110.2 at
# TT and 106.8 at FF, so the spread at SS is brought under skew_spread by
# the leaf buffers at both ends, with setup and hold kept through each
# (eco_clock_vt_skew).
eco_clock_vt_skew core_clk $skew_spread $setup_keep $hold_keep
eco_clock_figures skew core_clk
source $::env(RSJ_SDC)

# Setup in the functional mode, which sign-off judges, with hold kept
# through each faster cell; then hold with scan free, so that shift paths
# are covered too, with setup kept through each slower cell
set scan_controls [get_ports {scan_en scan_mode}]
set_case_analysis 0 $scan_controls
lassign [eco_vt_repair max $setup_target $hold_keep] setup_swaps setup_short
unset_case_analysis $scan_controls
eco_figures setup

# Slew over the limit, which sign-off's electrical check reads on the
# extraction: on R15's routed layout ten pins, all on nets of xp5 cells
# that recovery had made smaller at global route, by a faster driver
# where hold keeps hold_keep ps through it
lassign [eco_vt_slew $hold_keep] slew_swaps slew_left
eco_figures slew

lassign [eco_vt_repair min $hold_target $setup_keep] hold_swaps hold_short

# What the data paths cannot mend, a clock buffer at either end of the path may
# (eco_clock_vt_hold): on R14b's routed layout the step on the data paths
# swapped no cell for its 11 short endpoints (on the one path that was
# read, every cell was RVT already), and this step mended all of them
# (record R14, section 4.6.5).
if {[llength $hold_short]} {
    lassign [eco_clock_vt_hold [lmap entry $hold_short {lindex $entry 0}] $hold_target $setup_keep] \
        clock_swaps hold_short
}

# A swap made for a later endpoint can take back part of what the step
# gained for an earlier one whose launching registers share a branch (R17:
# a register file input read 0.86 ps when the step left it and 0.5 ps
# once the step had ended). The endpoints under the target are therefore
# found again and given a second round.
if {[llength $hold_short]} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_target \
        -group_path_count 100000 -endpoint_path_count 1]
    set again [lmap path_end $ends {get_full_name [$path_end pin]}]
    puts "eco: second clock round on [llength $again] endpoints under $hold_target ps of hold"
    lassign [eco_clock_vt_hold $again $hold_target $setup_keep] clock_swaps_again hold_short
    set clock_swaps [dict merge $clock_swaps_again $clock_swaps]
}
eco_figures hold

# Only threshold voltages may have changed: the same instances, places,
# orientations, connections and pin shapes
set changed [eco_changed_nets $block $before]
if {[llength $changed]} {
    error "eco: [llength $changed] nets changed by a pass that may change threshold voltages only"
}
if {[llength $setup_short] || [llength $hold_short]} {
    puts "eco: endpoints left under their target: [llength $setup_short] setup, [llength $hold_short] hold"
}
report_design_area

if {$dry ne ""} {
    write_db $results_dir/6_eco_dry.odb
    puts [format "eco: dry pass done in %.1f min" [expr {([clock seconds] - $started) / 60.0}]]
    exit
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

# The supply pins of every cell are connected, as the final report of the
# flow connects them.
global_connect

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
