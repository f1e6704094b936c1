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
# One shared by two channels is cut in name order, which keeps most of its
# entries together.
set letters {A B C D E F}
foreach entry [expr {[info exists ::env(CHANNEL_MODULES)] ? $::env(CHANNEL_MODULES) : ""}] {
  lassign [split $entry :] module homes
  set homes [split $homes ,]
  set names [lsort [lmap inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $module/* $name] || [dict exists $members $name]} continue
    set name
  }]]
  set areas [lmap name $names {
    set master [[$block findInst $name] getMaster]
    expr {double([$master getWidth]) * [$master getHeight]}
  }]
  set share [expr {[tcl::mathop::+ 0.0 {*}$areas] / [llength $homes]}]
  set sum 0.0
  foreach name $names area $areas {
    set letter [lindex $homes [expr {min(int($sum / $share), [llength $homes] - 1)}]]
    set channel [lindex $channels [lsearch $letters $letter]]
    if {$channel eq ""} {
      utl::error FLW 12 "Channel $letter for $module does not exist"
    }
    dict set members $name [list [$block findInst $name] $channel]
    set sum [expr {$sum + $area}]
  }
  utl::info FLW 13 "$module: [llength $names] cells over channels [join $homes ,]"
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
