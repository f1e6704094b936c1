# ==============================================================================
# lane_pins.tcl  Lane pins by data flow over both inner edges
# ==============================================================================

# The pins are placed ahead of the first global placement, which then keeps
# to them. The flow places them again later with PLACE_PINS_ARGS, which this
# script sets, under the same constraints.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_east  [expr {[$die xMax] / double($dbu)}]
set core_west [expr {[$core xMin] / double($dbu)}]

# ------------------------------------------------------------------------------
# Via stacks of the grid
# ------------------------------------------------------------------------------

# Each TopMetal1 pair joins the Metal1 rails through a stack of vias on every
# layer below, row by row, so a south pin under a pair has no way in. The
# pairs' columns, read from the grid, and 2.5 um on each side hold no pin.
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
if {[llength $stacks] == 0} {
  utl::error FLW 42 "No TopMetal1 straps to keep the pins clear of"
}
# A pair's two straps make one column
set columns {}
foreach stack [lsort -real -index 0 $stacks] {
  lassign $stack low high
  if {[llength $columns] && $low - [lindex $columns end 1] < 8.0} {
    lset columns end 1 [expr {max($high, [lindex $columns end 1])}]
  } else {
    lappend columns [list $low $high]
  }
}
set stacks $columns

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

# The seam exchange takes the south end of the east edge, which lands beside
# the crossing in every orientation. The south edge faces the west-to-east
# arm: stores' inputs to the west by the macro column, control in the middle
# where the clock enters, and the solver's buses at the corner.
set east_groups {
  {nbr_srv_* nbr_rsp_*}
  {nbr_req_* nbr_ret_*}
}
set south_groups {
  {ref_*}
  {live_*}
  {pix_*}
  {par_*}
  {clk rst_n scan_en test_mode scan_in* scan_out* lane_index* en_*}
  {peak_*}
  {sum_*}
}

set signals [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bterm
}]

set placed {}
proc ::pins_of {signals patterns placed_var} {
  upvar $placed_var placed
  set names {}
  foreach bterm $signals {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && ![dict exists $placed $name]} {
        lappend names $name
        dict set placed $name 1
      }
    }
  }
  lsort -dictionary $names
}

set east_pins  [lmap patterns $east_groups  {::pins_of $signals $patterns placed}]
set south_pins [lmap patterns $south_groups {::pins_of $signals $patterns placed}]

set loose [expr {[llength $signals] - [dict size $placed]}]
if {$loose} {
  utl::error FLW 40 "$loose lane pins belong to no interface"
}

# ------------------------------------------------------------------------------
# East edge
# ------------------------------------------------------------------------------

# Each half of the exchange takes its own stretch from the south end, since
# the placer otherwise packs a group at the far end of a shared span. At two
# tracks a pin on Metal3 and Metal5 a group of 284 pins needs about 120 um.
set start $::env(EAST_PIN_START)
set share [expr {($::env(EAST_PIN_END) - $start) / double([llength $east_pins])}]
foreach names $east_pins {
  set end [expr {$start + $share}]
  set_io_pin_constraint -region right:[format %.2f $start]-[format %.2f $end] -pin_names $names
  set start $end
}

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------

# Free stretches of the span between the via stacks
set span_start $::env(SOUTH_PIN_START)
set span_end   [expr {$die_east - 10.0}]
set free {}
set cursor $span_start
foreach stack $stacks {
  lassign $stack low high
  if {$high <= $cursor || $low >= $span_end} continue
  if {$low > $cursor} {
    lappend free [list $cursor $low]
  }
  set cursor [expr {max($cursor, $high)}]
}
if {$cursor < $span_end} {
  lappend free [list $cursor $span_end]
}
set free_length 0.0
foreach stretch $free {
  set free_length [expr {$free_length + [lindex $stretch 1] - [lindex $stretch 0]}]
}

# The point on the edge that lies a given free length into the span
proc ::edge_point {free length} {
  foreach stretch $free {
    lassign $stretch low high
    if {$length <= $high - $low} {
      return [expr {$low + $length}]
    }
    set length [expr {$length - ($high - $low)}]
  }
  return [lindex $free end 1]
}

# Each group takes a share of the free length by its pin count
set total [llength [concat {*}$south_pins]]
set used 0.0
foreach names $south_pins {
  set low  [::edge_point $free $used]
  set used [expr {$used + [llength $names] * $free_length / $total}]
  set high [::edge_point $free $used]
  set_io_pin_constraint -region bottom:[format %.2f $low]-[format %.2f $high] -pin_names $names
}
utl::info FLW 41 [format "South pins: %d in %.0f um free of %.0f um" $total $free_length \
  [expr {$span_end - $span_start}]]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set excludes {}
foreach stack $stacks {
  lassign $stack low high
  if {$high <= $span_start - 50.0 || $low >= $die_east} continue
  lappend excludes -exclude bottom:[format %.2f [expr {max($low, 0.0)}]]-[format %.2f [expr {min($high, $die_east)}]]
}
set ::env(PLACE_PINS_ARGS) [concat -min_distance 2 -min_distance_in_tracks $excludes]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}$::env(PLACE_PINS_ARGS)
