# ==============================================================================
# top_clock.tcl  Lane clock pins aligned to the top's sinks
# ==============================================================================

# The tree builder reaches the lanes' clock pins early by about their
# internal insertion delay, read from the lane's timing view, but not
# exactly. Buffers go ahead of each lane's pin until the pin leads the top's
# mean sink arrival by LANE_CLOCK_LATENCY, the lane's own mean insertion.
set block     [ord::get_db_block]
set latency   $::env(LANE_CLOCK_LATENCY)
set tolerance $::env(BALANCE_TOLERANCE)
set limit     20

set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_NAME)} {
    lappend lane_pins [get_pins [$inst getName]/$::env(CLOCK_PORT)]
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set top_sinks {}
foreach pin [all_registers -clock [get_clocks $::env(CLOCK_PORT)] -clock_pins] {
  if {[get_property [get_cells -of $pin] ref_name] ne $::env(LANE_NAME)} {
    lappend top_sinks $pin
  }
}
set sum 0.0
foreach pin $top_sinks {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set top_mean [expr {$sum / [llength $top_sinks]}]

# A buffer that would leave the pin further off than before is taken out
# again, so the pins end within half a buffer's delay of their target.
set added 0
foreach pin $lane_pins {
  set name [get_full_name $pin]
  for {set round 0} {$round < $limit} {incr round} {
    set gap [expr {$top_mean - [get_property $pin arrival_max_rise] - $latency}]
    if {$gap <= $tolerance} break
    set buffer_name align_[string map {/ _} $name]_$round
    insert_buffer -buffer_cell $::env(BALANCE_BUFFER) -load_pins $pin \
      -buffer_name $buffer_name -net_name align_net_[string map {/ _} $name]_$round
    estimate_parasitics -placement
    set after [expr {$top_mean - [get_property $pin arrival_max_rise] - $latency}]
    if {abs($after) > abs($gap)} {
      remove_buffers [get_cells -of [get_pins -of [get_nets -of $pin] -filter "direction == output"]]
      estimate_parasitics -placement
      break
    }
    incr added
  }
  set gap [expr {$top_mean - [get_property $pin arrival_max_rise] - $latency}]
  utl::info FLW 96 [format "%s at %.3f ns, %.3f ns ahead of the top's mean %.3f ns" $name \
    [get_property $pin arrival_max_rise] [expr {$top_mean - [get_property $pin arrival_max_rise]}] $top_mean]
  if {abs($gap) > 2 * $tolerance} {
    utl::warn FLW 97 [format "%s is %.3f ns off its target" $name $gap]
  }
}
utl::info FLW 98 "$added buffers put ahead of the lanes' clock pins"
