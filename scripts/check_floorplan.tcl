# ==============================================================================
# check_floorplan.tcl  Placed lane against its floorplan and scan targets
# ==============================================================================

# Runs in the flow's environment (make lane-check). CHECK_ODB may name another
# placed database, whose floorplan database must lie beside it.

set placed_odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set floorplan_odb [file join [file dirname $placed_odb] 2_floorplan.odb]

# A miss whose key is a row of the pending list is shown as open and passes.
# Only the project's own rows count, which have no colon in their key.
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    set key [lindex [regexp -inline {^\s*([^#\s]\S*)} $line] 1]
    if {$key ne "" && [string first : $key] < 0} {
      dict set pending $key 1
    }
  }
  close $file
}

set misses 0
set open_rows 0
proc verdict {key name ok figure target} {
  global misses open_rows pending
  if {$ok} {
    set result ok
  } elseif {[dict exists $pending $key]} {
    set result "open ($key)"
    incr open_rows
  } else {
    set result "MISS ($key)"
    incr misses
  }
  puts [format "%-34s %-28s %-22s %s" $name $figure $target $result]
}

set dbu 1000.0
proc microns {value} {
  expr {$value / $::dbu}
}

proc area_of {inst} {
  set master [$inst getMaster]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

proc macros {block} {
  lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }
}

proc std_cells {block} {
  lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set inst
  }
}

proc box_of {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Area of a set of boxes {xmin ymin xmax ymax}, overlaps counted once
proc union_area {boxes} {
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set reach -1e12
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if {$y1 > $reach} {
        set covered [expr {$covered + $y1 - max($y0, $reach)}]
        set reach $y1
      }
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

# Macros bloated by their halos and clipped to the core
proc halo_boxes {block halo} {
  lassign [box_of [$block getCoreArea]] x0 y0 x1 y1
  lmap inst [macros $block] {
    lassign [box_of [$inst getBBox]] mx0 my0 mx1 my1
    list [expr {max($x0, $mx0 - $halo)}] [expr {max($y0, $my0 - $halo)}] \
      [expr {min($x1, $mx1 + $halo)}] [expr {min($y1, $my1 + $halo)}]
  }
}

# ------------------------------------------------------------------------------
# Targets of the specification, sections 8.3, 9.2 and 11
# ------------------------------------------------------------------------------

set target_outline     {1840 1620}
set target_utilisation 52.0
set utilisation_band   2.0
set target_density     65.0
set target_halo        10.0
set target_column      {u_ref_bank0 R0 u_ref_bank1 MX u_ref_bank2 R0 u_ref_bank3 MX u_live_bank R0}
set channel_after      {1 0 1 0 1}
set target_chains      8
set target_length      1200
set top_layer          Metal5
set supply_layer       TopMetal1

puts [format "%-34s %-28s %-22s %s" Check Figure Target Result]

# ------------------------------------------------------------------------------
# Settings of the flow
# ------------------------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
verdict macro_halo "halo setting" [expr {$halo_x == $target_halo && $halo_y == $target_halo}] "$halo_x x $halo_y um" "$target_halo um"
verdict routing_layer "top routing layer setting" [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] $::env(MAX_ROUTING_LAYER) $top_layer
verdict scan_chain_count "scan chains setting" [expr {[llength $::env(SCAN_CHAINS)] == $target_chains}] [llength $::env(SCAN_CHAINS)] $target_chains
verdict scan_chain_length "chain length setting" [expr {$::env(SCAN_MAX_LENGTH) <= $target_length}] $::env(SCAN_MAX_LENGTH) "<= $target_length"
verdict place_density "density setting" [expr {$::env(PLACE_DENSITY) * 100 <= $target_density}] $::env(PLACE_DENSITY) "<= [expr {$target_density / 100}]"

# ------------------------------------------------------------------------------
# Utilisation entering placement
# ------------------------------------------------------------------------------

# Standard cells after scan replacement, before any repair, over the core
# outside the macros and their halos
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_odb
set block [[$floorplan getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {$core_area - [union_area [halo_boxes $block $target_halo]]}]
set cell_area 0.0
foreach inst [std_cells $block] {
  set cell_area [expr {$cell_area + [area_of $inst]}]
}
set utilisation [expr {100.0 * $cell_area / $free_area}]
verdict utilisation "utilisation entering placement" [expr {abs($utilisation - $target_utilisation) <= $utilisation_band}] \
  [format "%.1f%%" $utilisation] "$target_utilisation +/- $utilisation_band%"
puts [format "  %d cells, %.0f um2 of cells, %.0f um2 free" [llength [std_cells $block]] $cell_area $free_area]

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

read_db $placed_odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set outline [list [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
set outline_ok [expr {abs([lindex $outline 0] - [lindex $target_outline 0]) < 0.01 && abs([lindex $outline 1] - [lindex $target_outline 1]) < 0.01}]
verdict outline "outline" $outline_ok [format "%.0f x %.0f um" {*}$outline] "[join $target_outline " x "] um"

set column [lsort -real -decreasing -index 0 [lmap inst [macros $block] {
  list [microns [[$inst getBBox] yMin]] $inst
}]]
set column_east [tcl::mathfunc::max {*}[lmap item $column {lindex [box_of [[lindex $item 1] getBBox]] 2}]]

# ------------------------------------------------------------------------------
# Macro column
# ------------------------------------------------------------------------------

set order [lmap item $column {
  set inst [lindex $item 1]
  regexp {(u_ref_bank[0-3]|u_live_bank)} [$inst getName] -> bank
  list $bank [$inst getOrient]
}]
verdict macro_column "column order and orientation" [expr {[concat {*}$order] eq $target_column}] \
  [join [lmap item $order {join $item :}] " "] "bank 0 to live, north first"

set flush 1
foreach item $column {
  if {abs([lindex [box_of [[lindex $item 1] getBBox]] 0] - $core_x0) > 0.01} {
    set flush 0
  }
}
verdict macro_column "column against the west edge" $flush [format "x = %.2f um" [lindex [box_of [[lindex $column 0 1] getBBox]] 0]] \
  [format "x = %.2f um" $core_x0]

set gaps {}
foreach upper [lrange $column 0 end-1] lower [lrange $column 1 end] {
  lappend gaps [expr {[lindex [box_of [[lindex $upper 1] getBBox]] 1] - [lindex [box_of [[lindex $lower 1] getBBox]] 3]}]
}
lappend gaps [expr {[lindex [box_of [[lindex $column end 1] getBBox]] 1] - $core_y0}]
set channels_ok 1
foreach gap $gaps after $channel_after {
  if {($gap > 2 * $target_halo) != $after} {
    set channels_ok 0
  }
}
verdict channels "channels A, B and C" $channels_ok [join [lmap gap $gaps {format %.1f $gap}] " "] "after banks 0, 2, live"

set intruders 0
set halos [halo_boxes $block $target_halo]
foreach inst [std_cells $block] {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  foreach halo $halos {
    lassign $halo hx0 hy0 hx1 hy1
    if {$x0 < $hx1 && $x1 > $hx0 && $y0 < $hy1 && $y1 > $hy0} {
      incr intruders
      break
    }
  }
}
verdict macro_halo "cells inside macro halos" [expr {$intruders == 0}] $intruders 0

# ------------------------------------------------------------------------------
# Logic region
# ------------------------------------------------------------------------------

# East of the column and its halo, cells of no channel fence
set region_x0 [expr {$column_east + $target_halo}]
set region_area [expr {($core_x1 - $region_x0) * ($core_y1 - $core_y0)}]
set bin 100.0
set bins {}
set logic_area 0.0
foreach inst [std_cells $block] {
  if {[$inst getGroup] ne "NULL"} continue
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  if {$x0 < $region_x0} continue
  set area [area_of $inst]
  set logic_area [expr {$logic_area + $area}]
  set key [expr {int(($x0 - $region_x0) / $bin)}],[expr {int(($y0 - $core_y0) / $bin)}]
  if {![dict exists $bins $key]} {
    dict set bins $key 0.0
  }
  dict set bins $key [expr {[dict get $bins $key] + $area}]
}
set density [expr {100.0 * $logic_area / $region_area}]
verdict logic_density "logic region density" [expr {$density <= $target_density}] [format "%.1f%%" $density] "<= $target_density%"
set peak [expr {100.0 * [tcl::mathfunc::max 0 {*}[dict values $bins]] / ($bin * $bin)}]
puts [format "  densest %.0f um bin %.1f%%, region %.0f x %.0f um" $bin $peak [expr {$core_x1 - $region_x0}] [expr {$core_y1 - $core_y0}]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set off_side 0
set off_span 0
set high 0
set layers {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pins $layer 1
        continue
      }
      dict set layers $layer 1
      lassign [box_of $box] x0 y0 x1 y1
      set on_east [expr {abs($x1 - $die_x1) <= 0.01}]
      set on_south [expr {abs($y0 - $die_y0) <= 0.01}]
      if {[string match nbr_* [$bterm getName]] ? !$on_east : !$on_south} {
        incr off_side
      }
      if {$x0 < $region_x0} {
        incr off_span
      }
      if {[[$box getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer $top_layer] getRoutingLevel]} {
        incr high
      }
    }
  }
}
verdict pin_edge "pins off their edge (seam east, others south)" [expr {$off_side == 0}] $off_side 0
verdict pin_edge "pins west of the logic region" [expr {$off_span == 0}] $off_span 0

# Pins beside the via stacks under the TopMetal1 supply pairs
set columns {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_layer} {
        lappend columns [lrange [box_of $box] 0 2]
      }
    }
  }
}
set crowded 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_of $box] x0 y0 x1 y1
      if {abs($y0 - $die_y0) > 0.01} continue
      foreach column $columns {
        lassign $column column_x0 - column_x1
        if {$x1 > $column_x0 - 2.0 && $x0 < $column_x1 + 2.0} {
          incr crowded
        }
      }
    }
  }
}
verdict pin_edge "south pins within 2 um of a supply pair" [expr {[llength $columns] > 0 && $crowded == 0}] $crowded 0
verdict pin_layer "pins above $top_layer" [expr {$high == 0}] "$high on [join [dict keys $layers] ,]" 0
verdict pin_layer "supply pin layer" [expr {[dict keys $supply_pins] eq $supply_layer}] [join [dict keys $supply_pins] ,] $supply_layer

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc clock_port {iterm} {
  for {set hops 0} {$hops < 64} {incr hops} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Follow a net through buffers and delay cells to the next scan input or the
# scan output port
proc next_stage {net port} {
  set front [list $net]
  for {set level 0} {$level < 16 && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return [list port ""]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [list flop [$iterm getInst]]
        }
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set front $next
  }
  return [list lost ""]
}

set scan_flops [llength [lmap inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set inst
}]]
set traced 0
set chains 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] bit clock
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set flops {}
  set domains {}
  set end lost
  while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
    lassign [next_stage $net "scan_out\[$bit\]"] end inst
    if {$end ne "flop"} break
    lappend flops $inst
    dict set domains [clock_port [$inst findITerm CLK]] 1
    set net [[$inst findITerm Q] getNet]
  }
  set length [llength $flops]
  set traced [expr {$traced + $length}]
  incr chains
  set last [expr {$length ? [[lindex $flops end] getName] : "-"}]
  verdict scan_chain_end "chain $bit ends on scan_out\[$bit\]" [expr {$end eq "port"}] $end port
  verdict scan_chain_length "chain $bit length" [expr {$length > 0 && $length <= $target_length}] $length "1 to $target_length"
  verdict scan_chain_domain "chain $bit clock domain" [expr {[dict keys $domains] eq $clock}] [join [dict keys $domains] ,] $clock
  verdict scan_chain_end "chain $bit last flop" [expr {![string match *sync_meta* $last]}] [file tail $last] "no sync_meta"
}
verdict scan_chain_count "chain count" [expr {$chains == $target_chains}] $chains $target_chains
verdict scan_chain_flops "scan flops on a chain" [expr {$traced == $scan_flops}] "$traced of $scan_flops" "every one"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "\n$misses misses, $open_rows open"
if {$misses} {
  exit 1
}
