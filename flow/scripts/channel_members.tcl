# ==============================================================================
# channel_members.tcl  Loose cells in the macro column join a channel fence
# ==============================================================================

# Repair and clock buffers join no group. Those put in a channel or over a
# macro cannot be legalized out of the column, since the east edge of the
# fences is too far, so each joins the fence of the nearest channel instead.
set block [ord::get_db_block]

set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [lindex [$region getGroups] 0] $box]
  }
}
set column_east [tcl::mathfunc::max -1 {*}[lmap fence $fences {[lindex $fence 1] xMax}]]

set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} continue
  lassign [$inst getLocation] x y
  if {$x >= $column_east} continue

  set nearest ""
  foreach fence $fences {
    lassign $fence group box
    set distance [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $group]
    }
  }
  [lindex $nearest 1] addInst $inst
  incr joined
}
utl::info FLW 50 "$joined loose cells joined a channel fence"
