# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------

# Trace the clock pin back through clock gates and buffers to a port
proc clock_port {iterm} {
  for {set hops 0} {$hops < 32} {incr hops} {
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
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    utl::error FLW 30 "Clock of [$inst getName] reaches no port"
  }
  dict lappend domains $port $inst
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine through bands of 20 um, so that each hop stays short. The west
# half of a stripe runs north and the east half back south, so that the chain
# ends near where it starts, by the pins.
proc serpentine {insts band direction} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {$direction * ($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}
}

proc round_trip {stripe band} {
  set half [expr {[llength $stripe] / 2}]
  concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $stripe $half end] $band -1]
}

# A chain may not end on a synchronizer's first stage: move such a flop
# ahead of its neighbour.
proc safe_end {chain} {
  set last [lindex $chain end]
  if {[string match *sync_meta* [$last getName]] && [llength $chain] > 1} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

# A buffer just inside the core beside a scan port, between the port's net
# and the chain. Given an output net, the buffer drives it from the input
# net; otherwise it takes the input net and drives a new net, which it
# returns.
proc port_buffer {input name port {output ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  if {$output eq ""} {
    set output [odb::dbNet_create $block ${name}_buffered]
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

set chains_of {}
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] bit clock
  dict lappend chains_of $clock $bit
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set band [expr {20 * $dbu}]

dict for {clock flops} $domains {
  if {![dict exists $chains_of $clock]} {
    utl::error FLW 31 "No chain is planned for the [llength $flops] flops on $clock"
  }
  set bits [dict get $chains_of $clock]
  set count [llength $bits]
  if {[llength $flops] > $count * $::env(SCAN_MAX_LENGTH)} {
    utl::error FLW 32 "[llength $flops] flops on $clock exceed $count chains of $::env(SCAN_MAX_LENGTH)"
  }

  # Stripes from west to east, one a chain, with equal counts
  set by_x [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
  }}} $flops]
  set size [expr {([llength $flops] + $count - 1) / $count}]

  foreach bit $bits {
    set stripe [lrange $by_x 0 [expr {$size - 1}]]
    set by_x [lrange $by_x $size end]
    set chain [safe_end [round_trip $stripe $band]]

    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$bit"]
      $scan_in connect $previous
      set previous [port_buffer $previous scan_in_${bit} $scan_in]
    }

    foreach inst $chain {
      foreach {pin net} [list SCE $scan_enable SCD $previous] {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
      }
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $previous
      }
    }

    # The port was tied low in the RTL. The port buffer that placement put on
    # the tie now takes the last flop's output, so that the port never shares
    # a net with the flop's own loads; without one, a buffer is added.
    set tied [$scan_out getNet]
    set buffer ""
    if {$tied ne "NULL"} {
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
        }
      }
    }
    if {$buffer ne ""} {
      set input [$buffer findITerm A]
      set feed [$input getNet]
      $input disconnect
      $input connect $previous
      set tied $feed
    } else {
      $scan_out disconnect
      set net [odb::dbNet_create $block "scan_out_$bit"]
      $scan_out connect $net
      port_buffer $previous scan_out_${bit} $scan_out $net
    }
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      if {[string match *tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
      }
    }
    utl::info FLW 33 "scan_in\[$bit\] to scan_out\[$bit\]: [llength $chain] flops on $clock"
  }
}
