# ==============================================================================
# top_pins.tcl  Top pins by edge, at the mouths of the spine
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Arms of the spine, in um from the die origin
set arm_south [expr {double($::env(LANE_HEIGHT))}]
set arm_north [expr {$arm_south + $::env(ARM_WEST_EAST)}]
set arm_west  [expr {double($::env(LANE_WIDTH))}]
set arm_east  [expr {$arm_west + $::env(ARM_SOUTH_NORTH)}]

set edges [list \
  left   $arm_south $arm_north {clk rst_n fs_* sen_*} \
  right  $arm_south $arm_north {cmp_*} \
  bottom $arm_west  $arm_east  {cfg_*} \
  top    $arm_west  $arm_east  {scan_* test_mode}]

set placed {}
foreach {edge low high patterns} $edges {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        dict set placed [$bterm getName] 1
      }
    }
  }
  set_io_pin_constraint -region $edge:$low-$high -pin_names [lsort -dictionary $names]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
    utl::error FLW 62 "Pin [$bterm getName] has no edge"
  }
}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -min_distance 1 -min_distance_in_tracks
