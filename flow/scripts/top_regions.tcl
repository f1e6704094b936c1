# ==============================================================================
# top_regions.tcl  Placement regions for the units at the centre of the spine
# ==============================================================================

# TOP_REGIONS holds groups of five: an instance, then the region's corners
# in um. Every cell below the instance is held inside its fence, and other
# cells stay out, except from the units that TOP_REGIONS_INCLUSIVE names.
# The solver would otherwise spread along both arms.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach {unit x0 y0 x1 y1} $::env(TOP_REGIONS) {
  set region [odb::dbRegion_create $block region_$unit]
  if {[info exists ::env(TOP_REGIONS_INCLUSIVE)] && $unit in $::env(TOP_REGIONS_INCLUSIVE)} {
    $region setRegionType INCLUSIVE
  } else {
    $region setRegionType EXCLUSIVE
  }
  odb::dbBox_create $region \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region group_$unit]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $unit/* [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 65 "no cells below $unit for its region"
  }
  utl::info FLW 66 "$members cells of $unit held in ($x0, $y0) to ($x1, $y1) um"
}
