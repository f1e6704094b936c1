# ==============================================================================
# lane_eco.tcl  Repair on the routed lane, as a stage of its own
# ==============================================================================

# The flow's repair after global routing was skipped on the lane (its reroute
# would not take the pin edge's overflow), so the routed lane keeps slew,
# capacitance, setup and hold misses, and the antenna repair after detailed
# routing was skipped too. This stage stands in place of the flow's fill
# stage. It reads the routed database with its extracted parasitics, repairs
# in place, and routes again only what changed:
#
#   1. repair_design, then setup and hold repair, at both corners, on
#      parasitics extracted from the routed database
#   2. legalisation of the new and resized cells only, the rest held
#   3. the wires of every net whose pins changed are removed and the nets
#      routed again, globally and in detail; steps 1 to 3 are repeated for
#      ECO_REPAIR_ROUNDS rounds
#   4. a diode beside each gate of every net over the antenna ratio, and
#      those nets routed again, for ECO_ANTENNA_ROUNDS rounds
#   5. fill, supply connections, 6_1_fill.odb and .sdc
#
# The flow's report and GDS stages then run as usual.

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(ECO_THREADS)

# Outputs of an earlier run are removed first, so that a failed run leaves none
file delete -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc

# The routed database, before fill, and its parasitics, extracted here unless
# ECO_SPEF names a file. With ECO_RESUME set, the repaired and routed
# database of an earlier run is read and only the antenna rounds run again.
set routed $::env(OBJECTS_DIR)/6_0_eco_route.odb
set resume [expr {[env_var_exists_and_non_empty ECO_RESUME] && $::env(ECO_RESUME)}]
set database [expr {$resume ? $routed : $::env(ECO_DATABASE)}]
if {![file exists $database]} {
  utl::error FLW 90 "ECO input $database is missing"
}

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}

# The level's own constraints, with the budgets taken on the built tree
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/spef_scale.tcl
source $::env(FLOW_SCRIPTS)/eco_guides.tcl
# extract_parasitics drops the router's minimum-area patches from every wire
# of the database it runs on (150,159 patches read, none left, in run
# lane-eco-2, whose sign-off then found 18,890 minimum-area markers), so each
# extraction runs in a session of its own on the database as written.
# ECO_SPEF, where set, stands in for the first round's extraction.
proc ::eco_parasitics {database round} {
  # The nets that repair adds have no parasitics and are timed by wire load
  # models (EST-0027). Estimating every net from placement first, as the
  # top's stage does, stopped repair_design here with EST-0104 (inconsistent
  # parasitics state, run lane-run-10), since this stage repairs inside an
  # incremental global route.
  # ECO_SPEF_SLOW and ECO_SPEF_FAST, where set, give each corner its own
  # file for the first round (sign-off's extractions, whose capacitance
  # scale differs by corner)
  if {$round == 1 && [env_var_exists_and_non_empty ECO_SPEF_SLOW]} {
    foreach corner $::env(CORNERS) {
      set name ECO_SPEF_[string toupper $corner]
      if {![env_var_exists_and_non_empty $name] || ![file exists $::env($name)]} {
        utl::error FLW 109 "$name names no file for corner $corner"
      }
      log_cmd read_spef -corner $corner $::env($name)
    }
    return
  }
  set own [expr {!($round == 1 && [env_var_exists_and_non_empty ECO_SPEF])}]
  if {!$own} {
    set spef $::env(ECO_SPEF)
  } else {
    set spef $::env(OBJECTS_DIR)/6_0_eco_$round.spef
    file delete -force $spef
    set script $::env(OBJECTS_DIR)/6_0_eco_extract.tcl
    set stream [open $script w]
    puts $stream "read_db [list $database]"
    puts $stream "define_process_corner -ext_model_index 0 X"
    puts $stream "extract_parasitics -ext_model_file [list $::env(RCX_RULES)]"
    puts $stream "write_spef [list $spef]"
    close $stream
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    if {[catch {exec $openroad -no_init -exit -threads $::env(ECO_THREADS) $script >@ stdout 2>@ stderr} message]} {
      utl::error FLW 96 "extraction session failed: $message"
    }
    if {![file exists $spef]} {
      utl::error FLW 97 "extraction session wrote no $spef"
    }
  }
  # An extraction of the stage's own is read at each corner's capacitance
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner [expr {$own ? [::spef_for_corner $spef $corner] : $spef}]
  }
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]

proc ::eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "  slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}

source $::env(FLOW_SCRIPTS)/eco_nets.tcl
source $::env(FLOW_SCRIPTS)/buffer_chains.tcl
source $::env(FLOW_SCRIPTS)/long_nets.tcl

# An output port whose net also feeds logic gets a buffer of its own, so that
# the port meets no logic (the scan_out ports share their last flop's net
# with its functional loads; sign-off's port_buffers check, run lane-eco-2).
# The buffer starts just inside the die beside its pin.
proc ::eco_port_buffers {block} {
  set master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
  if {$master eq "NULL"} {
    utl::error FLW 99 "port buffer master $::env(ECO_PORT_BUFFER) not found"
  }
  set die [$block getDieArea]
  set inset 5000
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} continue
    set stem [string map {[ _ ] _} [$bterm getName]]
    set port_net [odb::dbNet_create $block "${stem}_port"]
    $bterm disconnect
    $bterm connect $port_net
    set inst [odb::dbInst_create $block $master "${stem}_port_buffer"]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $port_net
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$die xMin] + $inset), [$die xMax] - $inset)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$die yMin] + $inset), [$die yMax] - $inset)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr added
  }
  global_connect
  utl::info FLW 100 "$added output ports given a buffer of their own"
}

# The flow buffers each output port with sg13g2_buf_1, which the lane's
# timing view then carries to the top, where a lane output can drive half a
# millimetre of wire: ref_ready of a north-east lane reached the link
# receiver with 2.98 ns of slew and missed setup by 1.66 ns at the top's
# global route (run top-run-16). Each port's own buffer takes
# ECO_OUTPUT_DRIVER.
set ::eco_output_drivers {}
proc ::eco_output_drivers {block} {
  set master [[ord::get_db] findMaster $::env(ECO_OUTPUT_DRIVER)]
  if {$master eq "NULL"} {
    utl::error FLW 107 "output driver master $::env(ECO_OUTPUT_DRIVER) not found"
  }
  set resized 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        $inst swapMaster $master
        lappend ::eco_output_drivers [$inst getName]
        incr resized
      }
    }
  }
  utl::info FLW 108 "$resized output port buffers take $::env(ECO_OUTPUT_DRIVER)"
}

# A net from one channel fence into another runs over the macro column,
# where no buffer can stand, and the resizer could not buffer it (RSZ-0075 on
# the write FIFO's read multiplexer, 4.27 ns on one nand3_1 driving 431 fF,
# run lane-eco-3). Such a net gets a buffer just outside its driver's fence
# and one just outside each fence of its loads, both in the logic region on
# the side that faces the core's centre, so that the long run between them is
# driven and routed in the open. Nets from a buffer outside every fence are
# not taken again, so a later round finds only what is new.
proc ::eco_fence_box {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return {}
  }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  return [list [$group getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc ::eco_fence_exit_point {box y} {
  set core [[ord::get_db_block] getCoreArea]
  set centre [expr {([$core xMin] + [$core xMax]) / 2}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $box name xmin ymin xmax ymax
  set x [expr {$centre > $xmax ? $xmax + 3 * $dbu : $xmin - 3 * $dbu}]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc ::eco_fence_exits {block} {
  set added 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]] > 0} continue
    set home [::eco_fence_box [$driver getInst]]
    if {$home eq {}} continue
    set away [dict create]
    foreach iterm $loads {
      set box [::eco_fence_box [$iterm getInst]]
      if {$box eq {} || [lindex $box 0] eq [lindex $home 0]} continue
      dict lappend away $box $iterm
    }
    if {[dict size $away] == 0} continue
    incr nets

    # Entry buffers first, so that the exit buffer then drives them
    dict for {box iterms} $away {
      set ys {}
      set pins {}
      foreach iterm $iterms {
        set pin [$iterm getBBox]
        lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      insert_buffer -buffer_cell $::env(ECO_FENCE_BUFFER) -load_pins $pins \
        -location [::eco_fence_exit_point $box $y] -buffer_name eco_entry_[incr added]
    }
    set pin [$driver getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set pins {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      set box [::eco_fence_box [$iterm getInst]]
      if {$box ne {} && [lindex $box 0] eq [lindex $home 0]} continue
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell $::env(ECO_FENCE_BUFFER) -load_pins $pins \
      -location [::eco_fence_exit_point $home $y] -buffer_name eco_exit_[incr added]
  }
  utl::info FLW 103 "$nets nets between channel fences given $added buffers outside them"
}

# Whether a cell lies wholly inside its fence, or has none
proc ::eco_in_fence {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return 1
  }
  set cell [$inst getBBox]
  foreach box [[$group getRegion] getBoundaries] {
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]
        && [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Resized cells take their old masters back: the output port buffers
# (which ports) or the cells in fences (which fences). Returns how many.
proc ::eco_revert {block insts which} {
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name]} continue
    if {$which eq "ports" ? $name ni $::eco_output_drivers : [$inst getGroup] eq "NULL"} continue
    set master [lindex [dict get $insts $name] 0]
    if {$master eq [[$inst getMaster] getName]} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr reverted
  }
  return $reverted
}

proc ::eco_restore {start} {
  foreach place $start {
    lassign $place inst x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
  }
}

# Cells that kept their master stay where they are; new and resized cells
# are legalised around them, each joining its fence first. A kept cell that
# the fence script has just put in a fence it overhangs is legalised too: held
# there, it stopped the legaliser (DPL-0017, a flop 4 um over channel_A's
# east edge, run lane-eco-3).
proc ::eco_legalise {block insts} {
  source $::env(FENCE_MEMBERS_TCL)
  set held {}
  set freed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name]} continue
    lassign [dict get $insts $name] master status
    if {$master ne [[$inst getMaster] getName] || $status ne "PLACED"} continue
    if {![::eco_in_fence $inst]} {
      incr freed
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  utl::info FLW 98 "[llength $held] cells held, $freed kept cells outside their fence legalised"
  # A full fence can leave no room for an upsized cell (DPL-0017 on a flop in
  # channel_A, run lane-eco-3), nor can the pin edge for every output port's
  # stronger buffer (DPL-0036 on six of them, run lane-run-6). The output
  # port buffers take their old masters back first; if legalisation still
  # fails, so do the resized cells in fences. Both at once undid the setup
  # repair's 250 resized cells for 13 port buffers (run lane-run-10).
  # A failed legalisation leaves the cells that it had placed where it put
  # them: in run lane-run-15, output port buffers retried from there stood up
  # to 420 um from their pins and the lane read -1.98 ns on them. Each retry
  # starts from the positions before the first try.
  set start {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    lappend start [list $inst {*}[$inst getLocation] [$inst getOrient]]
  }
  if {[catch {detailed_placement_unfenced} message]} {
    ::eco_restore $start
    set reverted [::eco_revert $block $insts ports]
    utl::warn FLW 101 "legalisation failed ($message); $reverted output port buffers take their old masters back"
    if {[catch {detailed_placement_unfenced} message]} {
      ::eco_restore $start
      set reverted [::eco_revert $block $insts fences]
      utl::warn FLW 110 "legalisation failed again ($message); $reverted resized cells in fences take their old masters back"
      detailed_placement_unfenced
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Wires of every net whose pins changed are removed, so that the routers
# connect them again; nets are counted as they go. ECO_REROUTE_NETS names
# nets that the detailed router cannot keep as they are, which are routed
# again as well.
proc ::eco_reroute {block nets} {
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $nets $name] && [dict get $nets $name] eq [::eco_net_pins $net]
        && !([info exists ::env(ECO_REROUTE_NETS)] && $name in $::env(ECO_REROUTE_NETS))} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  utl::info FLW 91 "$touched nets touched by the edit are routed again"
  return $touched
}

# The incremental route writes no congestion report: writing one stopped
# the second antenna round of run lane-run-6 (ODB-0269, a cell's name taken
# for the report's file)
proc ::eco_route {{incremental 1}} {
  if {$incremental} {
    global_route_strict -end_incremental -allow_congestion
  }
  set args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  # The router can stop on a net that it found broken at a pin once routed
  # (DRT-0206), though the edit had not touched it. That net's wires are
  # removed and the route is run again, up to ECO_ROUTE_RETRIES times. The
  # net's name is read from the run's log, where the router printed it.
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  for {set try 0} {1} {incr try} {
    if {![catch {log_cmd detailed_route {*}$args} message]} break
    if {$try >= $::env(ECO_ROUTE_RETRIES) || ![string match *DRT-0206* $message]} {
      utl::error FLW 103 "detailed routing failed: $message"
    }
    flush stdout
    after 5000
    set stream [open $log]
    set names [regexp -all -inline {checkConnectivity break, net (\S+)} [read $stream]]
    close $stream
    set broken {}
    foreach {match name} $names {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      lappend broken $name
    }
    if {[llength $broken] == 0} {
      utl::error FLW 104 "detailed routing failed ($message) and no broken net with wires was found in $log"
    }
    utl::warn FLW 105 "detailed routing found [join $broken {, }] broken; routed again without their wires"
  }
}

# The clock network stays as built and balanced. In run lane-eco-3 the
# detailed router found the clk net broken at its first buffer's pin after
# repair (DRT-0206), so no clock net or driver is repaired.
proc ::eco_hold_clock {block} {
  set ::eco_clock_held {}
  set cells {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    lappend ::eco_clock_held $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} { lappend cells $inst }
    }
  }
  set nets [llength $::eco_clock_held]
  lappend ::eco_clock_held {*}[lsort -unique $cells]
  foreach object $::eco_clock_held {
    $object setDoNotTouch 1
  }
  utl::info FLW 102 "$nets clock nets and [expr {[llength $::eco_clock_held] - $nets}] of their drivers kept out of repair"
}

proc ::eco_release_clock {} {
  foreach object $::eco_clock_held {
    $object setDoNotTouch 0
  }
  set ::eco_clock_held {}
}

# ------------------------------------------------------------------------------
# 1 to 3: repair, legalise, route again
# ------------------------------------------------------------------------------

# With ECO_KEEP_GUIDES set, a repair round keeps the global route's guides of
# the nets that it touches, and only the nets that it adds are routed
# globally. Inside an incremental global route, every net of a resized or
# moved cell was routed globally again around the routed lane's congestion:
# in run lane-run-10 the repair left -0.13 ns on the old parasitics (from
# -1.92 ns, 250 cells resized), and after 1,496 nets were so routed again
# the lane read -2.37 ns, with 104 slew misses for 31. A resized cell moves
# a few microns at most, so its nets' guides still hold its pins.
set ::eco_keep_guides [expr {[env_var_exists_and_non_empty ECO_KEEP_GUIDES] && $::env(ECO_KEEP_GUIDES)}]

# Nets with wires, and nets without whose guides reach their pins, keep their
# guides; the others (those that the repair added or split) take those of a
# fresh global route (flow/scripts/eco_guides.tcl). A net whose members are
# unchanged keeps guides within ECO_GUIDE_REACH um of its pins: of 1,496
# nets that the repair of run lane-run-13 touched, 1,185 had a pin outside
# its guides. eco_route then routes in detail.
proc ::eco_guide_new_nets {block nets} {
  set reach [expr {round($::env(ECO_GUIDE_REACH) * [$block getDbUnitsPerMicron])}]
  set kept {}
  set others 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set name [$net getName]
    set same [expr {[dict exists $nets $name]
      && [::eco_net_members [dict get $nets $name]] eq [::eco_net_members [::eco_net_pins $net]]}]
    if {[$net getWire] ne "NULL" || [::eco_guides_cover $net [expr {$same ? $reach : 0}]]} {
      lappend kept $net
    } else {
      incr others
    }
  }
  ::eco_global_route_keeping $block $kept -allow_congestion
  utl::info FLW 144 "[llength $kept] nets keep their guides, $others take a fresh global route's"
}

source $::env(FASTROUTE_TCL)
if {[info commands ::global_route_strict] eq ""} {
  rename ::global_route ::global_route_strict
}
if {[info commands ::detailed_placement_unfenced] eq ""} {
  rename ::detailed_placement ::detailed_placement_unfenced
}

# Each round repairs on the parasitics extracted from the last round's
# routed database, which is written after every round. One round left the
# write FIFO's read multiplexer 1.9 ns worse at sign-off than its estimate
# (run lane-eco-2), since the rerouted nets' detours were not yet extracted.
# The stage extracts one nominal corner, and its slack at the slow corner read
# 0.94 ns better than sign-off's on the same routing (-2.41 against -3.35 ns, runs
# lane-eco-2 and lane-eco-3), so setup is repaired with a margin of its own
if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
}

if {!$resume} {
  remove_fillers
  for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
    ::eco_parasitics $database $round
    ::eco_report "round $round, before repair"
    lassign [::eco_snapshot $block] nets insts
    if {!$::eco_keep_guides} {
      global_route_strict -start_incremental
    }
    if {$round == 1 && [env_var_exists_and_non_empty ECO_PORT_BUFFER]} {
      ::eco_port_buffers $block
    }
    # Weak buffers that the tree's repair left on clock nets, in a database
    # built before the tree stage strengthened them
    if {$round == 1} {
      source $::env(FLOW_SCRIPTS)/clock_buffers.tcl
    }
    if {$round == 1 && [env_var_exists_and_non_empty ECO_OUTPUT_DRIVER]} {
      ::eco_output_drivers $block
    }

    # Rules on the clock network, ahead of the named edits: late branches of
    # the gated trees onto earlier nets (ECO_PORT_SKEW, the target in ns
    # from the mean) and the gates' test enables nearer their port
    if {$round == 1 && [env_var_exists_and_non_empty ECO_PORT_SKEW]} {
      source $::env(FLOW_SCRIPTS)/port_skew.tcl
    }
    if {$round == 1 && [env_var_exists_and_non_empty ECO_GATE_TEST_ENABLE] && $::env(ECO_GATE_TEST_ENABLE)} {
      source $::env(FLOW_SCRIPTS)/gate_test_enable.tcl
    }

    # ECO_REPAIR_STEPS holding "edits" sources ECO_EDIT_TCL, a list of named
    # edits on the database (flow/lane/eco_edits.tcl), before the clock
    # network is held: some of its edits move clock buffers. The steps are
    # read here and below.
    set steps [expr {[env_var_exists_and_non_empty ECO_REPAIR_STEPS] ? $::env(ECO_REPAIR_STEPS) : {design setup hold}}]
    if {$round == 1 && "edits" in $steps} {
      if {![env_var_exists_and_non_empty ECO_EDIT_TCL] || ![file exists $::env(ECO_EDIT_TCL)]} {
        utl::error FLW 157 "ECO_REPAIR_STEPS holds edits, but ECO_EDIT_TCL names no file"
      }
      source $::env(ECO_EDIT_TCL)
    }
    # "strict" gives each gate input that ECO_STRICT_PINS names a diode beside
    # it (make lane-strict, flow/scripts/eco_edit_procs.tcl)
    if {$round == 1 && "strict" in $steps} {
      source $::env(FLOW_SCRIPTS)/eco_edit_procs.tcl
      ::eco_strict_diodes $::env(ECO_STRICT_PINS)
    }

    ::eco_hold_clock $block

    if {[env_var_exists_and_non_empty ECO_FENCE_BUFFER]} {
      ::eco_fence_exits $block
    }
    # ECO_REPAIR_STEPS can narrow a round to some of design, setup and hold
    if {"design" in $steps} {
      repair_design_helper
      if {[env_var_exists_and_non_empty ECO_LONG_NET_BUFFER]} {
        ::eco_long_nets $block
      }
    }
    # ECO_SETUP_SEQUENCE narrows the setup repair to the moves named (for
    # example sizeup,swap), so that it adds no buffer and reroutes only the
    # nets of the cells that it resizes
    if {"setup" in $steps} {
      # Chains of single-load buffers on near-critical paths go first
      # (flow/scripts/buffer_chains.tcl)
      if {[env_var_exists_and_non_empty ECO_BUFFER_CHAIN]} {
        ::eco_buffer_chains $block
      }
      if {[env_var_exists_and_non_empty ECO_SETUP_SEQUENCE]} {
        set ::env(SETUP_MOVE_SEQUENCE) $::env(ECO_SETUP_SEQUENCE)
      }
      repair_timing_helper -setup
      unset -nocomplain ::env(SETUP_MOVE_SEQUENCE)
    }
    if {"hold" in $steps} {
      repair_timing_helper -hold
    }

    ::eco_release_clock
    ::eco_report "round $round, after repair, on the old parasitics"

    ::eco_legalise $block $insts
    ::eco_reroute $block $nets
    if {$::eco_keep_guides} {
      ::eco_guide_new_nets $block $nets
    }
    ::eco_route [expr {!$::eco_keep_guides}]
    orfs_write_db $routed
    set database $routed
  }
  ::eco_parasitics $database final
  ::eco_report "after the last round, extracted"
}

# ------------------------------------------------------------------------------
# Cells against their row
# ------------------------------------------------------------------------------

# A fixed cell placed by a script keeps the orientation it came with, and in
# a row of the other orientation its supply pins meet the wrong rails, which
# left the clock gates and their drivers without VDD (PSM-0069, lane-run-5).
# Such a cell takes its row's orientation, and its nets are routed again.
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set flipped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set y [lindex [$inst getLocation] 1]
  if {![dict exists $row_orient $y]} continue
  set flip [dict get {R0 {MX MX R180 R180} MX {R0 R0 MY MY}} [dict get $row_orient $y]]
  if {[dict exists $flip [$inst getOrient]]} {
    lappend flipped [list $inst [dict get {R0 MX MX R0 MY R180 R180 MY} [$inst getOrient]]]
  }
}
if {[llength $flipped]} {
  global_route_strict -start_incremental
  foreach item $flipped {
    lassign $item inst orient
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_connect
  utl::info FLW 106 "[llength $flipped] cells take their row's orientation: [join [lmap item $flipped {[lindex $item 0] getName}] {, }]"
  ::eco_route
}

# ------------------------------------------------------------------------------
# 4: antenna diodes
# ------------------------------------------------------------------------------

set diode [[ord::get_db] findMaster $::env(ECO_DIODE)]
if {$diode eq "NULL"} {
  utl::error FLW 92 "diode master $::env(ECO_DIODE) not found"
}
# With ECO_INPUT_DIODES set, each input port whose net has no diode gets one
# beside its pin, so that the lane's LEF gives every input a diffusion area
# (scripts/handoff_antenna.py). The top's antenna check sees a lane input
# only through that LEF: without one, top wires of 150 um on Metal3 into a
# lane input broke the cumulative ratio at the lane's pin (16 nets of
# top-run-28, lane-run-21's views), where a diode of 2.0 um2 lifts the
# limit from 200 to over 3,200. Clock inputs keep no diode.
if {[env_var_exists_and_non_empty ECO_INPUT_DIODES] && $::env(ECO_INPUT_DIODES)} {
  lassign [::eco_snapshot $block] nets insts
  global_route_strict -start_incremental
  set core [$block getCoreArea]
  set inset [expr {2 * [$block getDbUnitsPerMicron]}]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set protected 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] eq $diode} { set protected 1 }
    }
    if {$protected} continue
    # Beside the pin, or with ECO_INPUT_DIODE_AT = load beside the net's
    # first load, away from the crowded pin edge
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[env_var_exists_and_non_empty ECO_INPUT_DIODE_AT] && $::env(ECO_INPUT_DIODE_AT) eq "load"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          break
        }
      }
    }
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    while {[$block findInst [set diode_name eco_input_diode_[incr ::eco_diode_serial]]] ne "NULL"} {}
    set inst [odb::dbInst_create $block $diode $diode_name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr added
  }
  utl::info FLW 162 "$added input ports without a diode take one beside their pin"
  global_connect
  ::eco_legalise $block $insts
  ::eco_reroute $block $nets
  ::eco_route
}

set ::eco_diode_serial 0
proc ::eco_antenna_rounds {block diode stem} {
  for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    set ::eco_diode_serial 0
    set report $::env(REPORTS_DIR)/${stem}_$round.log
    check_antennas -report_file $report
    set over {}
    set stream [open $report]
    while {[gets $stream line] >= 0} {
      if {[regexp {^Net:\s*(\S+)} $line -> name]} {
        lappend over [string map {\\ ""} $name]
      }
    }
    close $stream
    set over [lsort -unique $over]
    utl::info FLW 93 "$stem round $round: [llength $over] nets over the ratio"
    if {[llength $over] == 0} break

    lassign [::eco_snapshot $block] nets insts
    global_route_strict -start_incremental
    # With no repair round, the clock's weak buffers are swapped here
    if {$round == 1} {
      source $::env(FLOW_SCRIPTS)/clock_buffers.tcl
    }
    set added 0
    foreach name $over {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 94 "antenna report names net $name, which the block lacks"
      }
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        # A database that an earlier run of the stage repaired holds diodes of
        # these names already (dbInst_create then gives NULL, run lane-run-10)
        incr added
        while {[$block findInst [set diode_name eco_diode_${round}_[incr ::eco_diode_serial]]] ne "NULL"} {}
        set inst [odb::dbInst_create $block $diode $diode_name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
      }
    }
    utl::info FLW 95 "$stem round $round: $added diodes beside the gates"
    global_connect
    ::eco_legalise $block $insts
    ::eco_reroute $block $nets
    ::eco_route
  }
}

::eco_antenna_rounds $block $diode eco_antennas

# ------------------------------------------------------------------------------
# Final pass
# ------------------------------------------------------------------------------

# The antenna rounds' reroutes detour round the crowded east edge: in
# lane-run-30 they took an input buffer's net to 379 fF against 300, and the
# round's hold margin of 0.05 ns came to 0.002 ns at sign-off after its own
# reroute. With ECO_FINAL_PASS set, the final routing is extracted once more,
# its long nets get their buffers, setup is repaired by the round's moves and
# hold misses under the margin get delay cells, those nets are routed again,
# and the antenna rounds follow.
if {[env_var_exists_and_non_empty ECO_FINAL_PASS] && $::env(ECO_FINAL_PASS)} {
  set passed $::env(OBJECTS_DIR)/6_0_eco_antenna.odb
  orfs_write_db $passed
  ::eco_parasitics $passed pass
  ::eco_report "final pass, extracted"
  lassign [::eco_snapshot $block] nets insts
  if {!$::eco_keep_guides} {
    global_route_strict -start_incremental
  }
  ::eco_hold_clock $block
  if {[env_var_exists_and_non_empty ECO_LONG_NET_BUFFER]} {
    ::eco_long_nets $block
  }
  if {[env_var_exists_and_non_empty ECO_BUFFER_CHAIN]} {
    ::eco_buffer_chains $block
  }
  if {[env_var_exists_and_non_empty ECO_SETUP_SEQUENCE]} {
    set ::env(SETUP_MOVE_SEQUENCE) $::env(ECO_SETUP_SEQUENCE)
  }
  repair_timing_helper -setup
  unset -nocomplain ::env(SETUP_MOVE_SEQUENCE)
  # With ECO_SIZING_ROUNDS set, cells on near-critical paths are sized on the
  # pass's extraction with the wires' parasitics kept, which the resizer
  # drops for the nets it touches (flow/scripts/path_sizing.tcl)
  if {[env_var_exists_and_non_empty ECO_SIZING_ROUNDS] && $::env(ECO_SIZING_ROUNDS) > 0} {
    source $::env(FLOW_SCRIPTS)/path_sizing.tcl
    ::eco_path_sizing $block
  }
  repair_timing_helper -hold
  ::eco_release_clock
  ::eco_report "final pass, after repair, on the pass's parasitics"
  ::eco_legalise $block $insts
  ::eco_reroute $block $nets
  if {$::eco_keep_guides} {
    ::eco_guide_new_nets $block $nets
  }
  ::eco_route [expr {!$::eco_keep_guides}]
  ::eco_antenna_rounds $block $diode eco_antennas_pass
}

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# ------------------------------------------------------------------------------
# 5: fill and write
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

file mkdir $::env(RESULTS_DIR)
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
