# ==========================================================================
# pins.tcl: port placement by interface and edge
# ==========================================================================

# Lanes and the west column follow floorplan.tcl: a 48 um column, then four
# lanes of equal width. North and south pins go on M5 and M7, west pins on
# M4 and M6 (IO_PLACER_V and IO_PLACER_H).

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set column_width 48.0
set lane_width   [expr {($core_x1 - $core_x0 - $column_width) / 4.0}]

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} { error "pins: no port matches $pattern" }
        foreach port $found { lappend names [get_full_name $port] }
    }
    return $names
}

# --------------------------------------------------------------------------
# North: plane ports above their lanes
# --------------------------------------------------------------------------

for {set plane 0} {$plane < 4} {incr plane} {
    set x0 [expr {$core_x0 + $column_width + $plane * $lane_width + 1.0}]
    set x1 [expr {$x0 + $lane_width - 2.0}]
    set_io_pin_constraint -region top:$x0-$x1 -pin_names [ports "pl${plane}_*"]
}

# --------------------------------------------------------------------------
# South: host write ports below their lanes, clock at the west end
# --------------------------------------------------------------------------

for {set plane 0} {$plane < 4} {incr plane} {
    set x0 [expr {$core_x0 + $column_width + $plane * $lane_width + 1.0}]
    set x1 [expr {$x0 + $lane_width - 2.0}]
    set_io_pin_constraint -region bottom:$x0-$x1 -pin_names [ports "hw${plane}_*"]
}

set clock_x0 [expr {$core_x0 + 1.0}]
set clock_x1 [expr {$core_x0 + 4.0}]
set_io_pin_constraint -region bottom:$clock_x0-$clock_x1 -pin_names [ports core_clk]

# --------------------------------------------------------------------------
# West: control interfaces, south to north as the column's units
# --------------------------------------------------------------------------

# Heights above the core's south edge, in um. The last band ends 1 um
# below the core's north edge.
set west_top [expr {$core_y1 - $core_y0 - 1.0}]
set west_bands [list \
    {1    10   {core_rst_n fabric_rst_n fabric_clk scan_en scan_mode}} \
    {10   22   {scan_core_in* scan_core_out* scan_fabric_in* scan_fabric_out*}} \
    {22   40   {ahb_*}} \
    {40   50   {cpl_*}} \
    {50   53   {plane_down*}} \
    [list 53 $west_top {desc_*}]]
foreach band $west_bands {
    lassign $band low high patterns
    set y0 [expr {$core_y0 + $low}]
    set y1 [expr {$core_y0 + $high}]
    set_io_pin_constraint -region left:$y0-$y1 -pin_names [ports $patterns]
}
