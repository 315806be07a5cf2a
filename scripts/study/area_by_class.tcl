# ==========================================================================
# area_by_class.tcl: cell count and area of a database by cell class
# ==========================================================================

# One-off study (run record R14, section 4.6.3). Sums the master areas of
# every instance but fillers, by class (HB delay cells, taps, macros,
# buffers and inverters, registers and clock gates, other logic), and the
# total without macros and taps, which is how sign-off counts cell area.
# Run: ODB=... openroad -no_splash -exit scripts/study/area_by_class.tcl
read_db $::env(ODB)
set a {}
set n {}
foreach inst [[ord::get_db_block] getInsts] {
  set m [$inst getMaster]
  set name [$m getName]
  if {[$m isFiller]} continue
  set cls other
  if {[string match HB* $name]} {set cls hb} elseif {[string match TAP* $name]} {set cls tap} elseif {[string match fakeregfile* $name]} {set cls macro} elseif {[string match BUF* $name] || [string match INV* $name]} {set cls bufinv} elseif {[string match *DF* $name] || [string match ICG* $name]} {set cls seq} else {set cls logic}
  set area [expr {[$m getWidth]*[$m getHeight]/1e6}]
  dict incr n $cls
  dict set a $cls [expr {[dict exists $a $cls] ? [dict get $a $cls] + $area : $area}]
}
set tot 0
dict for {k v} $a { puts [format "%-8s %7d %10.1f" $k [dict get $n $k] $v]; if {$k ni {macro tap}} {set tot [expr {$tot+$v}]} }
puts [format "total less macros and taps %.1f" $tot]
