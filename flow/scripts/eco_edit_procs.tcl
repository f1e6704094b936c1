# ==============================================================================
# eco_edit_procs.tcl  Named edits on a routed database, for an ECO list
# ==============================================================================
#
# Sourced by the edit lists of the lane and the top (flow/lane/eco_edits.tcl,
# flow/top/eco_edits.tcl), which the repair stages source when
# ECO_REPAIR_STEPS holds "edits". A cell, pin or net that an edit names and
# the database lacks stops the stage (FLW-0150), so that a list cannot be
# applied to another database by mistake. The stages find the nets whose
# pins changed and route them again.

proc ::eco_edit_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    # the database keeps a bus bit's brackets escaped in a register's name
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 150 "edit: no cell $name"
  }
  return $inst
}

proc ::eco_edit_iterm {name} {
  set inst [::eco_edit_inst [file dirname $name]]
  set iterm [$inst findITerm [file tail $name]]
  if {$iterm eq "NULL"} {
    utl::error FLW 150 "edit: no pin $name"
  }
  return $iterm
}

# The net that a pin stands on
proc ::eco_edit_net {pin} {
  set net [[::eco_edit_iterm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 150 "edit: pin $pin is on no net"
  }
  return $net
}

# The cell at the root of a clock net's buffer tree: the clock gate or port
# whose output the buffers repeat
proc ::eco_edit_root {net} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver "NULL"
    foreach member [$net getITerms] {
      if {[$member isOutputSignal]} { set driver [$member getInst] }
    }
    if {$driver eq "NULL"} { return "port:[$net getName]" }
    set master [[$driver getMaster] getName]
    set input [$driver findITerm A]
    if {![string match sg13g2_buf* $master] || $input eq "NULL" || [$input getNet] eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  utl::error FLW 151 "edit: no root within 60 buffers of [$net getName]"
}

# Moves a clock buffer's input to the net that another buffer drives. Both
# nets must be repeated from the same root (the same clock gate), so that the
# moved registers stay behind their gate.
proc ::eco_edit_reparent {pin driver} {
  set iterm [::eco_edit_iterm $pin]
  set net [::eco_edit_net $driver]
  set old [$iterm getNet]
  set root [::eco_edit_root $old]
  if {[::eco_edit_root $net] ne $root} {
    utl::error FLW 151 "edit: [$net getName] is repeated from [::eco_edit_root $net], $pin's clock from $root"
  }
  $iterm disconnect
  $iterm connect $net
  utl::info FLW 152 "edit: $pin moves from [$old getName] to [$net getName], both behind $root"
}

# Removes a buffer that drives nothing any more
proc ::eco_edit_remove {name} {
  set inst [::eco_edit_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      utl::error FLW 153 "edit: $name still drives [$net getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  utl::info FLW 154 "edit: $name removed"
}

proc ::eco_edit_resize {name master} {
  set inst [::eco_edit_inst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 150 "edit: no master $master"
  }
  set old [[$inst getMaster] getName]
  $inst swapMaster $cell
  utl::info FLW 155 "edit: $name from $old to $master"
}

# A buffer beside a net's driver, which then drives the net's loads
proc ::eco_edit_buffer {pin master} {
  set iterm [::eco_edit_iterm $pin]
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name [string map {/ _ [ _ ] _ \\ {}} $pin]
  insert_buffer -net [get_nets -of_objects [get_pins $pin]] -buffer_cell $master \
    -location [list $x $y] -buffer_name eco_$name -net_name eco_$name
  utl::info FLW 156 "edit: $master after $pin ([$net getName]) at $x $y um"
}

# A delay cell ahead of a register's scan data pin
proc ::eco_edit_delay {pin master} {
  set iterm [::eco_edit_iterm $pin]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # insert_buffer stops OpenROAD without names of its own (a segmentation
  # fault in dbBlock::makeNewName)
  set name eco_hold_[string map {/ _ [ _ ] _ $ _ \\ {}} $pin]
  insert_buffer -load_pins [get_pins $pin] -buffer_cell $master -location [list $x $y] \
    -buffer_name $name -net_name $name
  utl::info FLW 158 "edit: $master ahead of $pin at $x $y um"
}

# Moves the loads of a net whose cells stand inside a box (x0 y0 x1 y1, um)
# behind a new buffer at their centre
proc ::eco_edit_split {driver box master name} {
  set net [::eco_edit_net $driver]
  lassign $box x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pins {}
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  if {[llength $pins] == 0} {
    utl::error FLW 159 "edit: no load of [$net getName] stands in $box"
  }
  set n [llength $pins]
  insert_buffer -load_pins $pins -buffer_cell $master \
    -location [list [expr {$sx / $n}] [expr {$sy / $n}]] -buffer_name $name -net_name ${name}_net
  utl::info FLW 160 "edit: $master $name takes $n loads of [$net getName] in $box"
}

# An antenna diode beside a pin, on the pin's net. Beside a pin of a hardened
# block the diode stands just outside the block's edge nearest the pin, so
# that the router joins it to the pin on the lowest metal, below the wire
# that breaks the ratio. The stage legalises it with the other new cells.
proc ::eco_edit_diode {pin master {name ""}} {
  set iterm [::eco_edit_iterm $pin]
  set net [::eco_edit_net $pin]
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 150 "edit: no master $master"
  }
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    # In the gate's own row, centred on its pin, so that the legaliser takes
    # the free sites nearest the pin. With the pin's centre as its corner, a
    # diode went a row or two up (top-run-53), and the router joined three
    # such diodes to their gates only through Metal4, above the metal that
    # broke the ratio.
    set x [expr {$x - [$cell getWidth] / 2}]
    set y [lindex [$inst getLocation] 1]
  } else {
    set edge [$inst getBBox]
    set w [$cell getWidth]
    set h [$cell getHeight]
    set sides [list \
      [list [expr {$x - [$edge xMin]}] [expr {[$edge xMin] - $w}] [expr {$y - $h / 2}]] \
      [list [expr {[$edge xMax] - $x}] [$edge xMax] [expr {$y - $h / 2}]] \
      [list [expr {$y - [$edge yMin]}] [expr {$x - $w / 2}] [expr {[$edge yMin] - $h}]] \
      [list [expr {[$edge yMax] - $y}] [expr {$x - $w / 2}] [$edge yMax]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
  }
  if {$name eq ""} {
    set name [::eco_diode_name $pin]
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 162 "edit: a cell $name stands already"
  }
  set diode [odb::dbInst_create $block $cell $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 163 "edit: $master $name on [$net getName] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um"
}

proc ::eco_diode_name {pin} {
  return eco_diode_[string map {/ _ [ _ ] _ $ _ \\ {}} $pin]
}

# The strict antenna deck counts a diode against a metal only where that
# metal and those below join it to the gate. ECO_STRICT_PINS, written by
# scripts/strict_antenna_pins.py from the deck's report on this level (make
# lane-strict, make top-strict), names each gate input whose sub-net through
# the metal over the ratio holds no diffusion; each gets a diode beside it
# (just outside the edge of a lane or macro for its input). A diode that an
# earlier strict step gave the pin has failed it, so it is taken out, and
# the new one takes a name of its own, so that the stage legalises it and
# routes its net again. A pin whose net is not the one listed stops the stage.
proc ::eco_strict_diodes {list} {
  if {$list eq "" || ![file exists $list]} {
    utl::error FLW 204 "ECO_REPAIR_STEPS holds strict, but ECO_STRICT_PINS names no file ($list)"
  }
  set stream [open $list]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set block [ord::get_db_block]
  set placed 0
  set replaced 0
  foreach line $lines {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    # Tcl's list reading drops the database's escapes, so both names lose them
    lassign $line pin net
    set is [string map {\\ {}} [[::eco_edit_net $pin] getName]]
    if {$is ne $net} {
      utl::error FLW 205 "strict: $pin is on $is, not $net as the pin list gives"
    }
    # the new name is taken before the old diodes go, so that it names no
    # cell of the stage's snapshot, which would hold it where it is put
    set base [::eco_diode_name $pin]
    set serial 1
    while {[$block findInst [set name ${base}_s$serial]] ne "NULL"} {
      incr serial
    }
    foreach iterm [[::eco_edit_net $pin] getITerms] {
      set inst [$iterm getInst]
      if {[string match ${base}* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr replaced
      }
    }
    ::eco_edit_diode $pin $::env(ECO_DIODE) $name
    incr placed
  }
  utl::info FLW 206 "strict: $placed diodes placed, $replaced earlier diodes of those pins taken out"
}
