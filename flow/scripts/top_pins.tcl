# ==============================================================================
# top_pins.tcl  Top pins by edge, at the mouths of the spine
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Arms of the spine, in um from the die origin
set arm_south [expr {$::env(LANE_SOUTH_Y) + $::env(LANE_HEIGHT)}]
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

# The arms' TopMetal1 pairs join the rails through via stacks on every layer
# below, so the north and south pins keep 2.5 um clear of each pair
set stacks {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      lappend stacks [list [expr {[$box xMin] / double($dbu) - 2.5}] [expr {[$box xMax] / double($dbu) + 2.5}]]
    }
  }
}
set excludes {}
foreach stack [lsort -unique $stacks] {
  lassign $stack low high
  if {$high <= $arm_west || $low >= $arm_east} continue
  foreach edge {top bottom} {
    lappend excludes -exclude $edge:[format %.2f [expr {max($low, $arm_west)}]]-[format %.2f [expr {min($high, $arm_east)}]]
  }
}
set ::env(PLACE_PINS_ARGS) [concat -min_distance 2 -min_distance_in_tracks $excludes]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}$::env(PLACE_PINS_ARGS)
