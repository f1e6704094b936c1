# ==============================================================================
# region_members.tcl  Loose cells inside a fence join its group
# ==============================================================================

# Repair and clock buffers join no group, and the legaliser would push those
# that the resizer dropped inside a fence out past its edge. Each joins the
# group of the fence it stands in instead.
set block  [ord::get_db_block]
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
