# ==========================================================================
# floorplan.tcl: macros, pin channels and scan flops of rsj
# ==========================================================================

# --------------------------------------------------------------------------
# Core size
# --------------------------------------------------------------------------

# The core, 249.48 x 124.74 um, is set in config.mk and derived in the
# design plan, section 4.1. Everything below scales with it.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set site_width 0.054
set row_height 0.270

# --------------------------------------------------------------------------
# Plan of the die
# --------------------------------------------------------------------------

# West column of control, then four lanes of equal width, plane 0 in the west.
set column_width 48.0
set lane_width   [expr {($core_x1 - $core_x0 - $column_width) / 4.0}]

# Macro size from its LEF
set master      [[ord::get_db] findMaster fakeregfile_128x64]
set macro_w     [expr {[$master getWidth]  / double($dbu)}]
set macro_h     [expr {[$master getHeight] / double($dbu)}]

# The parent store stands 12 um off the west edge, so that west pins can
# still escape beside it, and its shared pin channel is 14 um wide. In R08
# the 8.64 um strip held the descriptor port's skid registers and their hold
# buffers at 87 to 104% of its rows after the clock tree.
set edge_gap      12.0
set store_channel 14.04
set pair_gap      2.16
set pin_channel   10.0

# --------------------------------------------------------------------------
# Macro lookup
# --------------------------------------------------------------------------

# Index of a macro: the number that follows its unit's name in the hierarchy,
# or else the first number in the path.
proc macro_index {name unit} {
    set tail [string range $name [string first $unit $name] end]
    if {[regexp {^[A-Za-z_]+[\[_]?(\d+)} $tail -> index]} { return $index }
    set head [string range $name 0 [string first $unit $name]]
    if {[regexp {(\d+)\D*$} $head -> index]} { return $index }
    if {[regexp {(\d+)} $name -> index]} { return $index }
    error "floorplan: no index in macro name $name"
}

proc find_macros {block unit} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
        if {[string first $unit [$inst getName]] < 0} continue
        dict set found [macro_index [$inst getName] $unit] $inst
    }
    if {[lsort -integer [dict keys $found]] ne {0 1 2 3}} {
        error "floorplan: $unit macros found with indices [dict keys $found], expected 0 to 3"
    }
    return $found
}

set parent_store [find_macros $block u_parent_store]
set scoreboard   [find_macros $block u_scoreboard]

proc snap {value step} { expr {round($value / $step) * $step} }

# OpenROAD's place_macro moves the macro onto the routing grid: its M4 pins
# are 24 nm squares at a 48 nm step, and placed by row height alone (95.850
# and 60.210 um) their centres missed the M4 tracks by 6 to 18 nm. Detailed
# routing of R06 then found no path into 15 of them (DRT-0255) and stopped.
# The command keeps the origin in x and lifts it to the next M4 track in y
# (95.856 and 60.240 um); it refuses a macro that is already placed, so the
# status is cleared first.
proc put_macro {inst x y orient} {
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# --------------------------------------------------------------------------
# Parent store: two face-to-face pairs on one channel
# --------------------------------------------------------------------------

# Pins are on the west edge in R0, so MY turns them east. The west stack
# faces east and the east stack faces west, into a channel that opens north
# and south into the column's logic.
set west_x  [expr {$core_x0 + [snap $edge_gap $site_width]}]
set east_x  [expr {$west_x + [snap [expr {$macro_w + $store_channel}] $site_width]}]

# The stack is centred on the core, which puts it on the VSS bump at
# (26.90, 63.45) um with VDD bumps 50 um to the north and south. In the
# north-west corner its VSS current came from bumps 50 to 65 um away, and
# the spread through M8 and M9 set the block's worst VSS rise.
set pair_step [snap [expr {$macro_h + $pair_gap}] $row_height]
set stack_h   [expr {$pair_step + $macro_h}]
set lower_y   [expr {$core_y0 + [snap [expr {($core_y1 - $core_y0 - $stack_h) / 2.0}] $row_height]}]
set upper_y   [expr {$lower_y + $pair_step}]

put_macro [dict get $parent_store 0] $west_x $upper_y MY
put_macro [dict get $parent_store 1] $east_x $upper_y R0
put_macro [dict get $parent_store 2] $west_x $lower_y MY
put_macro [dict get $parent_store 3] $east_x $lower_y R0

# --------------------------------------------------------------------------
# Scoreboards: one at the north of each lane
# --------------------------------------------------------------------------

# Each scoreboard stands at the west side of its lane with its pins facing
# east, into the lane where its tag table and joiner are.
set north_y [expr {$core_y0 + floor(($core_y1 - $macro_h - $core_y0) / $row_height) * $row_height}]

for {set plane 0} {$plane < 4} {incr plane} {
    set lane_x0 [expr {$core_x0 + $column_width + $plane * $lane_width}]
    set x [expr {$core_x0 + [snap [expr {$lane_x0 - $core_x0 + 1.08}] $site_width]}]
    put_macro [dict get $scoreboard $plane] $x $north_y MY
}

# --------------------------------------------------------------------------
# Pin channels
# --------------------------------------------------------------------------

# Soft blockages keep global placement out of the pin channels but let the
# repair and hold buffers of the macro inputs in.
proc soft_blockage {block x0 y0 x1 y1} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

soft_blockage $block \
    [expr {$west_x + $macro_w}] $lower_y $east_x [expr {$upper_y + $macro_h}]

for {set plane 0} {$plane < 4} {incr plane} {
    set box [[dict get $scoreboard $plane] getBBox]
    set x1 [expr {[$box xMax] / double($dbu)}]
    soft_blockage $block $x1 $north_y [expr {$x1 + $pin_channel}] [expr {$north_y + $macro_h}]
}

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

source $::env(RSJ_SCRIPTS)/scan_swap.tcl
