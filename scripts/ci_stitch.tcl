# ==========================================================================
# ci_stitch.tcl: scan-stitched database for CI without global placement
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_2_place_iop.odb 2_floorplan.sdc

# Netlist edits of global placement
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(GPL_TIMING_DRIVEN)} {
    remove_buffers
}
if {!$::env(DONT_BUFFER_PORTS)} {
    buffer_ports {*}[env_var_or_empty BUFFER_PORTS_ARGS]
}

# Port buffers are left on their pins at the die's edge, outside the rows.
# Each is moved to the nearest place inside the core, as placement would
# move it, so the tap rule judges it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$box getDX])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
    if {$x != [$box xMin] || $y != [$box yMin]} {
        $inst setLocation $x $y
    }
}

# Scan chains, ordered by the places of the placement without ports. The
# stitch hook writes its chain list into RESULTS_DIR, so that is pointed at
# CI's own folder to leave the flow's list alone.
file mkdir $::env(RSJ_CI_DIR)
set ::env(RESULTS_DIR) $::env(RSJ_CI_DIR)
source_step_tcl POST GLOBAL_PLACE

write_db $::env(RSJ_CI_DIR)/stitched.odb
