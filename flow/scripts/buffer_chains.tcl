# ==============================================================================
# buffer_chains.tcl  Chains of single-load buffers on near-critical paths
# ==============================================================================

# Sourced by the repair stages (flow/scripts/lane_eco.tcl, top_eco.tcl). The flow's timing
# repair can leave a chain of buffers, each driving only the next, on a side
# path: in lane-run-28 a chain of 29 stood within 40 um of its driver in
# u_correlator/u_score and took 3.4 ns of the path to vr[14] (-0.075 ns at
# sign-off), and one of 3 behind the lane_index[1] port buffer held the path
# to u_interpolator/lane_term[18] at -0.118 ns. The stage's own sizing cannot
# mend either, since the chain's cells are all on the path.
#
# ::eco_buffer_chains finds each chain of ECO_BUFFER_CHAIN or more buffers in
# series (each one's output net has that one load, and no port) whose last
# output lies within ECO_BUFFER_CHAIN_MARGIN ns of a setup miss on the loaded
# parasitics, and removes all but the chain's last buffer, which then drives
# the chain's load from the first one's input net. A chain whose last buffer
# stands more than ECO_BUFFER_CHAIN_REACH um from the driver of its input net
# repeats a long wire and is kept. Buffers on a port's net, on a clock
# network or held by dont_touch are not chain members. It returns
# the number of buffers removed; the caller repairs timing and routes the
# joined nets again.

# The timer's pin of an instance's terminal; brackets in names are escaped,
# since the timer reads them as a pattern
proc ::eco_chain_pin {inst terminal} {
  get_pins -quiet [string map {[ \\[ ] \\]} [$inst getName]]/$terminal
}

proc ::eco_chain_buffer {inst} {
  if {[$inst isDoNotTouch]} { return 0 }
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]]} { return 0 }
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] eq "CLOCK"} { return 0 }
  # a buffer of a clock tree, or of the balance ahead of a clock gate
  set output [::eco_chain_pin $inst X]
  return [expr {$output ne "" && ![sta::is_clock $output]}]
}

proc ::eco_chain_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc ::eco_chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# The next buffer of a chain after inst, or NULL where the chain ends
proc ::eco_chain_next {inst} {
  set net [::eco_chain_output $inst]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [$net isDoNotTouch]} { return NULL }
  set loads [::eco_chain_loads $net]
  if {[llength $loads] != 1} { return NULL }
  set next [[lindex $loads 0] getInst]
  if {![::eco_chain_buffer $next] || [[lindex $loads 0] getMTerm] ne [[$next findITerm A] getMTerm]} {
    return NULL
  }
  return $next
}

proc ::eco_buffer_chains {block} {
  set least $::env(ECO_BUFFER_CHAIN)
  set margin $::env(ECO_BUFFER_CHAIN_MARGIN)
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_BUFFER_CHAIN_REACH) * $dbu}]
  # the timing graph is built before pins' slacks are read
  report_worst_slack -max
  set remove {}
  set chains 0
  foreach inst [$block getInsts] {
    if {![::eco_chain_buffer $inst]} continue
    set input [[$inst findITerm A] getNet]
    if {[llength [$input getBTerms]] || [$input isDoNotTouch]} continue
    set driver NULL
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} continue
    # a chain starts at a buffer that does not follow another chain member
    if {[::eco_chain_buffer $driver] && [::eco_chain_next $driver] eq $inst} continue
    set chain [list $inst]
    while {[set next [::eco_chain_next [lindex $chain end]]] ne "NULL"} {
      lappend chain $next
    }
    if {[llength $chain] < $least} continue
    set last [lindex $chain end]
    set slack [get_property [::eco_chain_pin $last X] slack_max]
    if {$slack eq "" || $slack > $margin} continue
    lassign [$driver getLocation] dx dy
    lassign [$last getLocation] lx ly
    set span [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$span > $reach} {
      utl::info FLW 185 [format "buffer chains: %d buffers from [$inst getName] kept, %.0f um from their driver" \
        [llength $chain] [expr {$span / double($dbu)}]]
      continue
    }
    incr chains
    utl::info FLW 186 [format "buffer chains: %d of %d buffers from [$inst getName] to [$last getName] removed (slack %.3f ns)" \
      [expr {[llength $chain] - 1}] [llength $chain] $slack]
    foreach member [lrange $chain 0 end-1] {
      lappend remove [$member getName]
    }
  }
  # remove_buffers with no argument removes every buffer
  if {[llength $remove] == 0} {
    utl::info FLW 187 "buffer chains: none within $margin ns of a miss"
    return 0
  }
  set before [llength [$block getInsts]]
  remove_buffers {*}$remove
  set removed [expr {$before - [llength [$block getInsts]]}]
  if {$removed != [llength $remove]} {
    utl::warn FLW 188 "buffer chains: $removed buffers removed of the [llength $remove] named"
  }
  utl::info FLW 189 "buffer chains: $removed buffers removed from $chains chains"
  return $removed
}
