# ==============================================================================
# lane_channels.tcl  Channel fences for the bank-side logic
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -command {apply {{a b} {
  expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}
}}} $macros]
set column_east [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]

# ------------------------------------------------------------------------------
# Channels between the macros
# ------------------------------------------------------------------------------

# A channel is every gap in the column wider than two halos, the one below
# the lowest macro included, named from north to south. Each holds the logic
# of the banks whose pins face it.
set channels {}
set floor [$core yMin]
foreach inst [lreverse $macros] {
  set box [$inst getBBox]
  if {[$box yMin] - $floor > 2 * $halo} {
    set channels [linsert $channels 0 [list $floor [$box yMin]]]
  }
  set floor [$box yMax]
}

proc channel_of {inst channels} {
  set box [$inst getBBox]
  set pin_y {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin_box [$iterm getBBox]
    lappend pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
  set edge [expr {$mean < $middle ? [$box yMin] : [$box yMax]}]
  foreach channel $channels {
    lassign $channel bottom top
    if {$edge == $bottom || $edge == $top} {
      return $channel
    }
  }
  utl::error FLW 10 "[$inst getName] has its pins on no channel"
}

# ------------------------------------------------------------------------------
# Bank-side logic
# ------------------------------------------------------------------------------

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL"}
}

# Cells between a macro's signal pins and the first registers, which end the
# walk. Clock pins and other macros are left out.
proc bank_side {macro depth} {
  set found {}
  set front {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [string match *CLK* [[$iterm getMTerm] getName]]} continue
    if {[$iterm getNet] ne "NULL"} {
      lappend front [list [$iterm getNet] [$iterm isOutputSignal]]
    }
  }
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach item $front {
      lassign $item net forward
      foreach iterm [$net getITerms] {
        if {$forward == [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [dict exists $found [$inst getName]]} continue
        dict set found [$inst getName] $inst
        if {[is_register $inst]} continue
        foreach other [$inst getITerms] {
          if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
          if {$forward == [$other isOutputSignal]} {
            lappend next [list [$other getNet] $forward]
          }
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}

set members {}
foreach macro $macros {
  set channel [channel_of $macro $channels]
  foreach inst [bank_side $macro 4] {
    if {![dict exists $members [$inst getName]]} {
      dict set members [$inst getName] [list $inst $channel]
    }
  }
}

# ------------------------------------------------------------------------------
# Write FIFOs
# ------------------------------------------------------------------------------

# Without them the logic region exceeds its 65% limit once placement repair
# has added its buffers. Each FIFO joins the channels of the banks it feeds.
# One shared by two channels is cut by bit: a register name[k][b] goes to the
# channel of its bit b, and every other cell to the channel that most of its
# neighbours in the FIFO went to. A cut by entry left each read multiplexer
# with inputs in both channels, and 1,763 nets then had to pass round the
# banks between them, which have no vertical layer free (run lane-grt-1).
set letters {A B C D E F}

proc last_index {name} {
  if {[regexp {(\d+)\\?\]\$} $name -> index]} {
    return $index
  }
  return ""
}

proc fifo_neighbours {inst module} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 64} continue
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {[string match $module $name]} {
        lappend found $name
      }
    }
  }
  return $found
}

# An entry names a module instance or, with a wildcard, a group of registers
foreach entry [expr {[info exists ::env(CHANNEL_MODULES)] ? $::env(CHANNEL_MODULES) : ""}] {
  lassign [split $entry :] module homes
  set homes [split $homes ,]
  set pattern [expr {[string match {*\**} $module] ? $module : "$module/*"}]
  set cells [lmap inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [dict exists $members [$inst getName]]} continue
    set inst
  }]
  if {[llength $cells] == 0} {
    utl::error FLW 14 "No cell matches $pattern of CHANNEL_MODULES"
  }
  foreach letter $homes {
    if {[lsearch $letters $letter] >= [llength $channels]} {
      utl::error FLW 12 "Channel $letter for $module does not exist"
    }
  }

  # Registers by bit
  set widest 0
  foreach inst $cells {
    if {[[$inst getMaster] isSequential]} {
      set index [last_index [$inst getName]]
      if {$index ne "" && $index > $widest} {
        set widest $index
      }
    }
  }
  set home {}
  set rest {}
  foreach inst $cells {
    set index [last_index [$inst getName]]
    if {[[$inst getMaster] isSequential] && $index ne ""} {
      dict set home [$inst getName] [lindex $homes [expr {$index * [llength $homes] / ($widest + 1)}]]
    } else {
      lappend rest $inst
    }
  }

  # Other cells follow their neighbours
  for {set pass 0} {$pass < 8 && [llength $rest]} {incr pass} {
    set left {}
    foreach inst $rest {
      set votes {}
      foreach name [fifo_neighbours $inst $pattern] {
        if {[dict exists $home $name]} {
          dict incr votes [dict get $home $name]
        }
      }
      if {[dict size $votes] == 0} {
        lappend left $inst
        continue
      }
      set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
      dict set home [$inst getName] $best
    }
    set rest $left
  }
  foreach inst $rest {
    dict set home [$inst getName] [lindex $homes 0]
  }

  dict for {name letter} $home {
    set channel [lindex $channels [lsearch $letters $letter]]
    dict set members $name [list [$block findInst $name] $channel]
  }
  utl::info FLW 13 "$module: [dict size $home] cells over channels [join $homes ,], cut by bit"
}

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

foreach channel $channels letter {A B C D E F} {
  if {$channel eq ""} break
  lassign $channel bottom top
  set region [odb::dbRegion_create $block channel_$letter]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] [expr {$bottom + ($bottom == [$core yMin] ? 0 : $halo)}] \
    [expr {$column_east + $halo}] [expr {$top - $halo}]
  set group [odb::dbGroup_create $region channel_$letter]
  set count 0
  set area 0.0
  dict for {name item} $members {
    lassign $item inst home
    if {$home ne $channel} continue
    $group addInst $inst
    incr count
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  utl::info FLW 11 "channel_$letter: $count cells, [format %.0f $area] um2 of bank-side logic"
}
