# ==============================================================================
# gate_entry.tcl  Unit clock gates fixed at the clock pin
# ==============================================================================

# The trunk ahead of the gates toggles while the lane idles, so the gates
# stand in a row just inside the core beside the clk pin. The tree builder
# skips a net that a buffer drives, so the gates' drivers come after the
# tree (gate_drivers.tcl).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set clk_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clk_x [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}]

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_MASTER)} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 95 "No $::env(CLOCK_GATE_MASTER) to place at the clock pin"
}

# Gates and their drivers two rows up from the core's south edge, 12 um apart,
# centred on the pin
set pitch [expr {12 * $dbu}]
set x [expr {min(max($clk_x - ([llength $gates] * $pitch) / 2, [$core xMin]), [$core xMax] - [llength $gates] * $pitch)}]
set y [expr {[$core yMin] + 2 * $row_height}]

# The row's orientation, so that the supply pins meet their rails
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $y} {
    set orient [$row getOrient]
  }
}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set x [expr {$x - $x % $site_width}]
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM

  utl::info FLW 96 [format "%s at (%.2f, %.2f)" [$gate getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set x [expr {$x + $pitch}]
}
