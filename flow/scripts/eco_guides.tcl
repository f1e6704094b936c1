# ==============================================================================
# eco_guides.tcl  Kept guides, and the nets that a global route takes again
# ==============================================================================

# A repair round that keeps the global route's guides may route a net on them
# only if they still reach its pins. A resized cell keeps its pins, a few
# microns away, inside the same guides; a buffer that splits a net leaves the
# old net with its old guides and a new pin that they may not reach. In run
# top-run-21 sixty such nets were routed on their old guides and left open.
# Returns 1 if the net has guides and the centre of each of its pins lies in
# one of them (on any layer), or within reach (database units) of one.
proc ::eco_guides_cover {net {reach 0}} {
  set boxes [lmap guide [$net getGuides] {$guide getBox}]
  if {[llength $boxes] == 0} {
    return 0
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  foreach pin $pins {
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set inside 0
    foreach box $boxes {
      if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
          && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
  }
  return 1
}

# A net's members, without places: instance and pin names, and ports. A net
# whose members the edit left as they were (its cells resized or moved a
# few microns) may keep guides that its pins have just left, since the
# detailed router reaches a pin beside its guide; a net that the edit split
# or joined may not.
proc ::eco_net_members {pins} {
  lsort [lmap pin $pins {list [lindex $pin 0] [lindex $pin 2]}]
}

# Marks a net for the incremental global route that is open, by connecting
# one of its pins again. Returns 1, or 0 for a net without instance pins.
proc ::eco_mark_net {net} {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} {
    return 0
  }
  $iterm disconnect
  $iterm connect $net
  return 1
}

# An incremental global route in a session that has run no global route of
# its own routes only the nets that edits made after its start touch: nets
# marked by connecting a pin again, or by moving a cell in place, are not
# routed ("rerouting 0 nets"), and a net without guides then stays without
# wires (60 open nets in runs top-run-21 and top-run-22). So the whole block
# is routed globally afresh, and the nets named then take back the guides
# that they had. Returns how many nets took their guides back.
proc ::eco_global_route_keeping {block keep args} {
  set saved {}
  foreach net $keep {
    dict set saved $net [lmap guide [$net getGuides] {
      list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]
    }]
  }
  # A stage may have renamed the command to wrap it
  set command [expr {[info commands ::global_route_strict] ne "" ? "global_route_strict" : "global_route"}]
  log_cmd $command {*}$args
  dict for {net guides} $saved {
    $net clearGuides
    foreach item $guides {
      lassign $item layer via box congested jumper term
      set guide [odb::dbGuide_create $net $layer $via $box $congested]
      if {$jumper} { $guide setIsJumper 1 }
      if {$term} { $guide setIsConnectedToTerm 1 }
    }
  }
  return [dict size $saved]
}
