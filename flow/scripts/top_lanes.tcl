# ==============================================================================
# top_lanes.tcl  Four lanes around the spine
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set east  [expr {round(($::env(LANE_WIDTH) + $::env(ARM_SOUTH_NORTH)) * $dbu)}]
set south [expr {round($::env(LANE_SOUTH_Y) * $dbu)}]
set north [expr {round(($::env(LANE_SOUTH_Y) + $::env(LANE_HEIGHT) + $::env(ARM_WEST_EAST)) * $dbu)}]

# Specification, section 9.1. Each lane's pins then face the centre and its
# macro column the die edge.
set quadrants [list \
  u_lane0 R0   [$die xMin] $north \
  u_lane1 MY   $east       $north \
  u_lane2 MX   [$die xMin] $south \
  u_lane3 R180 $east       $south]

foreach {name orient x y} $quadrants {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 60 "Lane $name is missing"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 61 "$name $orient at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
}

# The units that the architecture puts at the centre of the spine
if {[info exists ::env(TOP_REGIONS)]} {
  source $::env(FLOW_SCRIPTS)/top_regions.tcl
}
