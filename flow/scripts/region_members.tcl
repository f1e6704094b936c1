# ==============================================================================
# region_members.tcl  Loose cells join their fence or leave the lanes
# ==============================================================================

# ------------------------------------------------------------------------------
# Cells over the lanes
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

# Repair buffers a long net along its straight line, over the lanes, where
# no row lies within the legaliser's reach. Each is moved to the nearest
# edge of the block it stands on.
set moved 0
set blocks [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  foreach box $blocks {
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
    set edges [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - [[$inst getMaster] getWidth]}] $y] \
      [list [expr {[$box xMax] - $x}] [$box xMax] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - [[$inst getMaster] getHeight]}]] \
      [list [expr {[$box yMax] - $y}] $x [$box yMax]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance new_x new_y
    $inst setLocation $new_x $new_y
    incr moved
    break
  }
}
utl::info FLW 68 "$moved cells moved off the lanes to their nearest edge"

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# Repair and clock buffers join no group, and the legaliser would push those
# that the resizer dropped inside a fence out past its edge. Each joins the
# group of the fence it stands in instead.
set joined 0

foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
}
utl::info FLW 67 "$joined loose cells joined the fence they stand in"
