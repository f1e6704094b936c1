# ==============================================================================
# tree_balance.tcl  One insertion delay for every gated branch of the tree
# ==============================================================================

# The tree builder balances gated branches only coarsely, with chains of
# delay buffers. Those chains are taken out, each branch's mean sink arrival
# is measured at the slow corner, and buffers are put ahead of the early gates
# until every branch lies within BALANCE_TOLERANCE of the latest, which
# should be about half the delay of one buffer.
set block     [ord::get_db_block]
set gate_name $::env(CLOCK_GATE_MASTER)
set buffer    $::env(BALANCE_BUFFER)
set tolerance $::env(BALANCE_TOLERANCE)
set limit     40

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ::single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

proc ::single_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# A tree cell has one input and one output and belongs to the tree builder
proc ::is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

# The clock pins of the sinks below a gate, through the tree's buffers
proc ::branch_sinks {gate} {
  set sinks {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[::is_tree_cell $inst]} {
          set out [[::single_output $inst] getNet]
          if {$out ne "NULL"} {
            lappend next $out
          }
        } else {
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc ::branch_mean {sinks} {
  set sum 0.0
  foreach name $sinks {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  expr {$sum / [llength $sinks]}
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_name} {
    lappend gates $inst
  }
}

# ------------------------------------------------------------------------------
# Builder's delay buffers out
# ------------------------------------------------------------------------------

set removed 0
foreach inst [$block getInsts] {
  if {![string match *delaybuf_* [$inst getName]]} continue
  set in  [[::single_input $inst] getNet]
  set out [[::single_output $inst] getNet]
  if {[llength [$out getBTerms]] > 0} continue
  foreach load [$out getITerms] {
    if {[$load isOutputSignal]} continue
    $load disconnect
    $load connect $in
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
  incr removed
}
utl::info FLW 90 "$removed delay buffers of the tree builder removed"

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
estimate_parasitics -placement

set sinks {}
foreach gate $gates {
  dict set sinks [$gate getName] [::branch_sinks $gate]
}

# The target is the latest branch as built. A buffer is added only where the
# branch lies more than half a buffer short of it, so that no branch passes
# the target and drags the others after it.
set means {}
foreach gate $gates {
  dict set means [$gate getName] [::branch_mean [dict get $sinks [$gate getName]]]
}
set target [tcl::mathfunc::max {*}[dict values $means]]

for {set round 0} {$round < $limit} {incr round} {
  set early {}
  foreach gate $gates {
    if {$target - [dict get $means [$gate getName]] > $tolerance} {
      lappend early $gate
    }
  }
  if {[llength $early] == 0} break
  foreach gate $early {
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $buffer -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name balance_[string map {/ _} [$gate getName]]_$round \
      -net_name balance_net_[string map {/ _} [$gate getName]]_$round
  }
  estimate_parasitics -placement
  foreach gate $early {
    dict set means [$gate getName] [::branch_mean [dict get $sinks [$gate getName]]]
  }
  utl::info FLW 93 "round $round: [llength $early] branches short of [format %.3f $target] ns"
}

foreach gate $gates {
  set name [$gate getName]
  utl::info FLW 91 [format "%s: %d sinks, mean arrival %.3f ns" $name \
    [llength [dict get $sinks $name]] [dict get $means $name]]
}
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
if {$spread > $tolerance} {
  utl::warn FLW 92 [format "branches still %.3f ns apart after %d rounds" $spread $round]
}
