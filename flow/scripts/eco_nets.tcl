# ==============================================================================
# eco_nets.tcl  Bookkeeping of the nets that an edit touched
# ==============================================================================

# A net's pins as names, masters and places, to find the nets that an edit
# touched
proc ::eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  lsort $pins
}

proc ::eco_snapshot {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] [::eco_net_pins $net]
  }
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  list $nets $insts
}
