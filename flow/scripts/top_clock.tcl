# ==============================================================================
# top_clock.tcl  Lane clock pins on a trunk of their own, aligned to the top
# ==============================================================================

# The tree builder treats a lane's clock pin as one more sink, so the lane's
# registers would be clocked a whole lane insertion delay after the top's.
# The four pins are taken off the tree and fed by a buffered trunk from the
# clock port to the centre, and the trunk or the top's tree is then delayed
# until each lane pin leads the top's mean sink arrival by LANE_CLOCK_LATENCY.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set buffer    $::env(TRUNK_BUFFER)
set latency   $::env(LANE_CLOCK_LATENCY)
set tolerance $::env(BALANCE_TOLERANCE)
set limit     60

set port     [$block findBTerm $::env(CLOCK_PORT)]
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]

set lane_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_NAME)} {
    lappend lane_pins [$inst findITerm $::env(CLOCK_PORT)]
  }
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

set centre_x 0
set centre_y 0
foreach iterm $lane_pins {
  set box [$iterm getBBox]
  set centre_x [expr {$centre_x + ([$box xMin] + [$box xMax]) / 2 / [llength $lane_pins]}]
  set centre_y [expr {$centre_y + ([$box yMin] + [$box yMax]) / 2 / [llength $lane_pins]}]
  $iterm disconnect
  $iterm connect $port_net
}
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set length  [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set stages  [expr {max(1, int(ceil(double($length) / ($::env(TRUNK_SPACING) * $dbu))))}]

# The input pin of the buffer that now drives a load
proc ::driver_input {load} {
  set net [get_nets -of $load]
  foreach pin [get_pins -of $net] {
    if {[get_property $pin direction] eq "output"} {
      return [get_pins [get_full_name [get_cells -of $pin]]/A]
    }
  }
}

# Buffers are put from the centre back towards the port, each ahead of the last
set loads [lmap iterm $lane_pins {sta::db_pin_to_sta $iterm}]
for {set stage 0} {$stage < $stages} {incr stage} {
  set fraction [expr {1.0 - double($stage) / $stages}]
  set x [expr {($start_x + ($centre_x - $start_x) * $fraction) / double($dbu)}]
  set y [expr {($start_y + ($centre_y - $start_y) * $fraction) / double($dbu)}]
  insert_buffer -buffer_cell $buffer -load_pins $loads -location [list $x $y] \
    -buffer_name lane_trunk_$stage -net_name lane_trunk_net_$stage
  set loads [::driver_input [lindex $loads 0]]
}
set trunk_input $loads
utl::info FLW 95 "lane clock trunk of $stages buffers over [expr {$length / $dbu}] um"

# ------------------------------------------------------------------------------
# Alignment
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set lane_sta [lmap iterm $lane_pins {sta::db_pin_to_sta $iterm}]
set top_sinks {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  if {[get_property [get_cells -of $pin] ref_name] ne $::env(LANE_NAME)} {
    lappend top_sinks $pin
  }
}

proc ::mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# The top's tree hangs on the port net beside the trunk
set tree_root {}
foreach iterm [$port_net getITerms] {
  set pin [sta::db_pin_to_sta $iterm]
  if {[$iterm isOutputSignal] || $pin eq $trunk_input} continue
  lappend tree_root $pin
}

set top_mean [::mean_arrival $top_sinks]
set lane_mean [::mean_arrival $lane_sta]
for {set round 0} {$round < $limit} {incr round} {
  set gap [expr {$top_mean - $lane_mean - $latency}]
  if {abs($gap) <= $tolerance} break
  if {$gap > 0} {
    insert_buffer -buffer_cell $::env(BALANCE_BUFFER) -load_pins $trunk_input \
      -buffer_name clock_align_$round -net_name clock_align_net_$round
    set trunk_input [::driver_input $trunk_input]
  } else {
    insert_buffer -buffer_cell $::env(BALANCE_BUFFER) -load_pins $tree_root \
      -buffer_name clock_align_$round -net_name clock_align_net_$round
    set tree_root [::driver_input [lindex $tree_root 0]]
  }
  estimate_parasitics -placement
  set top_mean [::mean_arrival $top_sinks]
  set lane_mean [::mean_arrival $lane_sta]
}
utl::info FLW 96 [format "top sinks %.3f ns, lane pins %.3f ns, lane latency %.3f ns, %d buffers added" \
  $top_mean $lane_mean $latency $round]
