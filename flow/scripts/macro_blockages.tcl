# ==============================================================================
# macro_blockages.tcl  No signal wire over the SRAMs below Metal5
# ==============================================================================

# The SRAMs leave parts of Metal4 open over their arrays, and the routers
# ran nets across banks 1 and 2 there, shorting them to the arrays and their
# upright supply pins (1,100 of the 2,483 markers after five passes of run
# lane-route-1). Each macro gets a routing blockage on Metal2 to Metal4, all
# but a strip along its pin edge.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set strip [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {$mean < ($y0 + $y1) / 2} {
    set y0 [expr {$y0 + $strip}]
  } else {
    set y1 [expr {$y1 - $strip}]
  }
  foreach layer {Metal2 Metal3 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] $y0 [$box xMax] $y1
    incr count
  }
}
utl::info FLW 85 "$count routing blockages over the macros"
