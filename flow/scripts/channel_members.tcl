# ==============================================================================
# channel_members.tcl  Loose cells in the macro column join a channel fence
# ==============================================================================

# Repair and clock buffers join no group, nor does logic that synthesis left
# outside the bank-side cones. Those put in a channel or over a macro cannot
# be legalized out of the column, since the east edge of the fences is too
# far, so each joins the fence of the nearest channel instead.
#
# A loose cell whose neighbours stand in two channels is the exception. In
# the nearest channel, its net to the other one passes round the macros
# between them, since the banks leave no vertical layer free: in run
# lane-run-5 a write-data inverter in channel_A fed the mouth multiplexers of
# channels A and B over 2.0 mm of wire for 0.5 mm of bounding box, and the
# read path's nets so detoured reached 0.45 pF. Such a cell is moved to the
# logic region just east of the column, at its own height, where both of its
# nets run straight along their channels; the legaliser places it there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set fences {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fences [list [lindex [$region getGroups] 0] $box]
  }
}
set column_east [tcl::mathfunc::max -1 {*}[lmap fence $fences {[lindex $fence 1] xMax}]]

# Nets of more fanout than this are control and are not read as a crossing
set crossing_fanout 40

# Tentative channel of each loose cell in the column: the nearest. A cell
# whose neighbours stand in one channel joins that one instead.
set loose {}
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
  dict set loose [$inst getName] [list $inst [lindex $nearest 1]]
}

proc channel_name {inst loose} {
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [$group getName]
  }
  if {[dict exists $loose [$inst getName]]} {
    return [[lindex [dict get $loose [$inst getName]] 1] getName]
  }
  return ""
}

set joined 0
set moved 0
dict for {name item} $loose {
  lassign $item inst group
  # Clock cells stay with their tree
  set clocked 0
  set channels {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$net getSigType] eq "CLOCK"} { set clocked 1; break }
    if {[llength [$net getITerms]] > $crossing_fanout} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      set channel [channel_name [$other getInst] $loose]
      if {$channel ne ""} { dict set channels $channel 1 }
    }
  }
  if {!$clocked && [dict size $channels] > 1 && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$column_east + 2 * $dbu}] $y
    incr moved
    continue
  }
  # A cell whose neighbours stand in one channel joins that one
  if {[dict size $channels] == 1} {
    set group [$block findGroup [lindex [dict keys $channels] 0]]
  }
  $group addInst $inst
  incr joined
}
utl::info FLW 50 "$joined loose cells joined a channel fence, $moved between two channels moved east of the column"
