# ==============================================================================
# lane_diodes.tcl  Antenna diodes at the edges of the hardened lanes
# ==============================================================================

# The lane's abstract carries no antenna values, so a top net that ends on a
# lane input, or that a lane output drives into a top gate, can break the
# antenna rule in the merged GDS while the router's own check passes. Before
# global routing, one diode stands beside each lane input pin, just outside
# the lane, and one beside each top gate that a lane drives. The legaliser
# then places them; those that fall in a fence join it there.

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
if {$master eq "NULL"} {
  utl::error FLW 80 "sg13g2_antennanp not found"
}
set diode_width  [$master getWidth]
set diode_height [$master getHeight]

proc ::lane_diode {block master net x y} {
  set name "lane_diode_[incr ::lane_diode_count]"
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
set ::lane_diode_count 0

foreach lane [$block getInsts] {
  if {![[$lane getMaster] isBlock]} continue
  set box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      # Beside the pin, on the side of the lane edge that it lies on
      set pin [$iterm getBBox]
      set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set edges [list \
        [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $diode_width}] $py] \
        [list [expr {[$box xMax] - $px}] [$box xMax] $py] \
        [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $diode_height}]] \
        [list [expr {[$box yMax] - $py}] $px [$box yMax]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
      ::lane_diode $block $master $net $x $y
    } elseif {$direction eq "OUTPUT"} {
      # Beside each top gate on the net
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[[$load getMTerm] getIoType] ne "INPUT"} continue
        lassign [$inst getLocation] x y
        ::lane_diode $block $master $net $x $y
      }
    }
  }
}
utl::info FLW 81 "$::lane_diode_count antenna diodes placed at the lanes' edges and loads"

global_connect
detailed_placement
check_placement
