# ==============================================================================
# port_skew.tcl  Late clock sinks moved onto earlier tree nets
# ==============================================================================

# Sourced by the lane's repair stage (flow/scripts/lane_eco.tcl) in its first
# round, on the stage's extraction, before the clock network is held. Sign-off
# wants every register on a port path clocked within 0.5 ns of the mean
# arrival at the slow corner. The tree builder ends each gated tree in chains
# of wire buffers that climb from the tree's south half to registers over a
# millimetre north, and their ends came 0.86 ns after the mean (lane-run-28).
# For the latest register left, a buffer on its clock path takes as input a
# net of the same gated tree whose pins pass nearer the root, so that the
# whole branch below it is clocked earlier. The move chosen brings the most
# late registers under the target and keeps the branch's earliest register
# above the mean less the target. The arrivals after a move are estimated
# from the new net's pin arrivals and the distance, and the routed round
# decides. Hold repair in the same round takes the paths that the moved
# registers launch.

source [file join [file dirname [info script]] eco_edit_procs.tcl]

set skew_target  $::env(ECO_PORT_SKEW)
set skew_reach   [expr {[env_var_exists_and_non_empty ECO_PORT_SKEW_REACH] ? $::env(ECO_PORT_SKEW_REACH) : 300}]
set skew_moves   [expr {[env_var_exists_and_non_empty ECO_PORT_SKEW_MOVES] ? $::env(ECO_PORT_SKEW_MOVES) : 40}]
set skew_fanout  8
set skew_guard   0.05
# Clock wire at the slow corner, with the added load on the new net's driver:
# about two and a half times the 0.2 ps per um that the tree's wire buffers
# show, so that an estimate errs late
set skew_wire    0.0005
set skew_load    0.03
set skew_dbu     [[ord::get_db_block] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Tree walks
# ------------------------------------------------------------------------------

proc ::skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc ::skew_is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc ::skew_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list [expr {$x / double($::skew_dbu)}] [expr {$y / double($::skew_dbu)}]
}

proc ::skew_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Nets below a buffer's output, through buffers
proc ::skew_subtree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![::skew_is_buffer $inst]} continue
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} { lappend nets $out }
    }
  }
  return $nets
}

# Estimated arrival at a pin: the timer's before any move, less the shifts
# of the moves made. The timer's own figures after a move would count it
# twice, so every clock pin is read once, before the first.
proc ::skew_arrival {iterm} {
  if {[dict exists $::skew_moved_pin $iterm]} {
    return [dict get $::skew_moved_pin $iterm]
  }
  set arrival [dict get $::skew_timed $iterm]
  set net [[$iterm getNet] getName]
  if {[dict exists $::skew_shift $net]} {
    set arrival [expr {$arrival - [dict get $::skew_shift $net]}]
  }
  return $arrival
}

# ------------------------------------------------------------------------------
# Clock pins, registers and the mean
# ------------------------------------------------------------------------------

# The timer's graph must stand before a pin's arrival is read, or OpenROAD
# stops (a segmentation fault in Graph::pinVertices)
report_worst_slack -max
set skew_shift     [dict create]
set skew_moved_pin [dict create]
set skew_timed     [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sta_net [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
  foreach pin [get_pins -of_objects $sta_net] {
    if {[get_property $pin is_hierarchical]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} { dict set skew_timed $iterm $arrival }
  }
}

set skew_sum 0.0
set skew_sinks {}
set skew_sink_set [dict create]
foreach pin [all_registers -clock_pins] {
  if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![dict exists $skew_timed $iterm]} continue
  lappend skew_sinks $iterm
  dict set skew_sink_set $iterm 1
  set skew_sum [expr {$skew_sum + [dict get $skew_timed $iterm]}]
}
set skew_mean [expr {$skew_sum / [llength $skew_sinks]}]
set skew_high [expr {$skew_mean + $skew_target}]
set skew_low  [expr {$skew_mean - $skew_target}]

proc ::skew_late {} {
  set late {}
  foreach iterm $::skew_sinks {
    set arrival [::skew_arrival $iterm]
    if {$arrival > $::skew_high} { lappend late [list $iterm $arrival] }
  }
  lsort -real -decreasing -index 1 $late
}

set late [::skew_late]
utl::info FLW 170 [format "port skew: %d registers, mean %.3f ns, %d later than %.3f ns" \
  [llength $skew_sinks] $skew_mean [llength $late] $skew_high]

# ------------------------------------------------------------------------------
# Moves
# ------------------------------------------------------------------------------

set skew_tried {}
set skew_made 0
while {[llength $late] && $skew_made < $skew_moves} {
  set worst ""
  foreach entry $late {
    if {[lindex $entry 0] ni $skew_tried} { set worst [lindex $entry 0]; break }
  }
  if {$worst eq ""} break
  lappend skew_tried $worst
  set late_names {}
  foreach entry $late { dict set late_names [lindex $entry 0] 1 }

  # The buffers on the register's clock path, from its leaf upwards
  set path {}
  set net [$worst getNet]
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [::skew_driver $net]
    if {$driver eq "NULL" || ![::skew_is_buffer [$driver getInst]]} break
    lappend path [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {![llength $path]} continue
  set root_net $net
  set tree [::skew_subtree $root_net]

  set best ""
  foreach buffer $path {
    set input [$buffer findITerm A]
    set old [$input getNet]
    set below [::skew_subtree [[$buffer findITerm X] getNet]]
    if {![dict exists $skew_timed $input] && ![dict exists $skew_moved_pin $input]} continue
    set t_old [::skew_arrival $input]
    lassign [::skew_location $input] bx by

    # The branch's registers: latest, earliest and how many are late
    set latest -1e9
    set earliest 1e9
    set branch_late {}
    foreach below_net $below {
      foreach iterm [$below_net getITerms] {
        if {![dict exists $::skew_sink_set $iterm]} continue
        set arrival [::skew_arrival $iterm]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
        if {[dict exists $late_names $iterm]} { lappend branch_late $arrival }
      }
    }
    if {$latest < -1e8} continue

    foreach candidate $tree {
      if {$candidate eq $old || $candidate in $below} continue
      set loads [expr {[llength [$candidate getITerms]] - 1}]
      if {$loads >= $skew_fanout} continue
      set t_new 1e9
      set distance 1e9
      foreach iterm [$candidate getITerms] {
        lassign [::skew_location $iterm] x y
        set d [expr {abs($x - $bx) + abs($y - $by)}]
        if {$d > $skew_reach} continue
        if {![dict exists $skew_timed $iterm] && ![dict exists $skew_moved_pin $iterm]} continue
        set t [expr {[::skew_arrival $iterm] + $skew_wire * $d + $skew_load}]
        if {$t < $t_new} { set t_new $t; set distance $d }
      }
      if {$t_new > 1e8} continue
      set gain [expr {$t_old - $t_new}]
      if {$gain <= 0} continue
      if {$earliest - $gain < $skew_low + $skew_guard} continue
      set fixed 0
      foreach arrival $branch_late {
        if {$arrival - $gain <= $skew_high - $skew_guard} { incr fixed }
      }
      if {$fixed == 0} continue
      set score [list $fixed [expr {-$distance}]]
      if {$best eq "" || [lindex $best 0] < $fixed \
            || ([lindex $best 0] == $fixed && [lindex $best 1] < -$distance)} {
        set best [list $fixed [expr {-$distance}] $buffer $candidate $gain $old $below $t_new]
      }
    }
  }
  if {$best eq ""} {
    utl::info FLW 171 "port skew: no move found for [::skew_pin_name $worst]"
    continue
  }

  # The move, the shift of the branch, and the buffers left driving nothing
  lassign $best fixed distance buffer candidate gain old below t_new
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $candidate
  dict set skew_moved_pin $input $t_new
  foreach below_net $below {
    set name [$below_net getName]
    set shift [expr {[dict exists $skew_shift $name] ? [dict get $skew_shift $name] : 0.0}]
    dict set skew_shift $name [expr {$shift + $gain}]
  }
  incr skew_made
  utl::info FLW 172 [format "port skew: %s moves from %s to %s (%.0f um), %.3f ns earlier, %d late registers under it" \
    [$buffer getName] [$old getName] [$candidate getName] [expr {-$distance}] $gain $fixed]
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [::skew_driver $old]
    if {$driver eq "NULL" || ![::skew_is_buffer [$driver getInst]]} break
    set next [[[$driver getInst] findITerm A] getNet]
    ::eco_edit_remove [[$driver getInst] getName]
    set old $next
  }
  set late [::skew_late]
}

set late [::skew_late]
set worst_arrival [expr {[llength $late] ? [lindex $late 0 1] : $skew_high}]
utl::info FLW 173 [format "port skew: %d moves, %d registers still later than %.3f ns (estimated, latest %.3f ns)" \
  $skew_made [llength $late] $skew_high $worst_arrival]
