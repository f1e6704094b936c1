# ==============================================================================
# top_eco.tcl  Repair rounds on the routed top
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(ECO_THREADS)
set ::eco_script [file normalize [info script]]
source [file join [file dirname $::eco_script] spef_scale.tcl]
source [file join [file dirname $::eco_script] eco_guides.tcl]

# ------------------------------------------------------------------------------
# Rounds, one session a step
# ------------------------------------------------------------------------------

# Every step runs in an openroad session of its own with one corner loaded,
# as sign-off times them. With both corners in one session the generated
# clocks take latency from both, and hold repair then chases misses that
# sign-off does not see. With ECO_RESUME set, a step whose output an earlier
# run has written is skipped, so that a stopped run starts again there.
set ::eco_resume [expr {[env_var_exists_and_non_empty ECO_RESUME] && $::env(ECO_RESUME)}]

proc ::eco_session {step corner input output {parasitics ""}} {
  if {$::eco_resume && [file exists $output]} {
    utl::info FLW 109 "ECO step $step at $corner kept from an earlier run ($output)"
    return
  }
  set ::env(ECO_STEP)       $step
  set ::env(CORNERS)        $corner
  set ::env(ECO_INPUT)      $input
  set ::env(ECO_OUTPUT)     $output
  set ::env(ECO_RETRY)      [file rootname $output]_retry.odb
  set ::env(ECO_PARASITICS) $parasitics
  file delete -force $::env(ECO_RETRY)
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set start [clock seconds]
  if {[catch {exec $openroad -no_init -no_splash -exit -threads $::env(ECO_THREADS) \
                $::eco_script >@ stdout 2>@ stderr} message]} {
    utl::error FLW 110 "ECO step $step at $corner failed: $message"
  }
  if {![file exists $output] && ![file exists $::env(ECO_RETRY)]} {
    utl::error FLW 111 "ECO step $step at $corner wrote no $output"
  }
  utl::info FLW 112 "ECO step $step at $corner took [expr {[clock seconds] - $start}] s"
}

# The lanes' timing views give each lane input's setup at one slew, so the
# top's own timing reads a seam return into a lane as met where, timed flat,
# the top's slow edges make the lane's input hold buffers slow: top-run-49
# read +0.205 ns alone and -0.412 ns flat (u_seam12/left_ret_valid into
# u_lane1/u_control/ret_data[14]). scripts/flat_resize.tcl times the top
# with its four lanes, the lane as ECO_FLAT_LANE_NETLIST with
# ECO_FLAT_LANE_SPEF read at the slow corner's capacitance, and lists the
# weak buffers repeated from the seam return selects and those of the top
# on flat paths within its margin, each to be made sg13g2_buf_4. Returns
# the list's file; a run that writes none stops the stage.
proc ::eco_flat_list {netlist spef list} {
  foreach name {ECO_FLAT_LANE_NETLIST ECO_FLAT_LANE_SPEF ECO_FLAT_SCRIPT} {
    if {![env_var_exists_and_non_empty $name] || ![file exists $::env($name)]} {
      utl::error FLW 196 "the flat step needs $name, which names no file"
    }
  }
  set lane_spef [::spef_for_corner $::env(ECO_FLAT_LANE_SPEF) slow \
    $::env(OBJECTS_DIR)/[file rootname [file tail $::env(ECO_FLAT_LANE_SPEF)]]_lane_slow.spef]
  file delete -force $list
  set ::env(CHECK_LANE_NETLIST)   $::env(ECO_FLAT_LANE_NETLIST)
  set ::env(CHECK_LANE_SPEF_SLOW) $lane_spef
  set ::env(CHECK_TOP_NETLIST)    $netlist
  set ::env(CHECK_TOP_SPEF_SLOW)  $spef
  set ::env(RESIZE_OUT)           $list
  set ::env(RESIZE_SOURCE)        "[file tail $netlist] and $::env(ECO_FLAT_LANE_NETLIST)"
  set sta [expr {[info exists ::env(OPENSTA_EXE)] ? $::env(OPENSTA_EXE) : "sta"}]
  set start [clock seconds]
  if {[catch {exec $sta -no_init -no_splash -exit $::env(ECO_FLAT_SCRIPT) >@ stdout 2>@ stderr} message]} {
    utl::error FLW 197 "flat timing failed: $message"
  }
  if {![file exists $list]} {
    utl::error FLW 198 "flat timing wrote no $list"
  }
  utl::info FLW 199 "flat timing took [expr {[clock seconds] - $start}] s"
  return $list
}

if {![env_var_exists_and_non_empty ECO_STEP]} {
  file delete -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc
  set database $::env(ECO_DATABASE)
  if {![file exists $database]} {
    utl::error FLW 113 "ECO input $database is missing"
  }
  set stem $::env(OBJECTS_DIR)/6_0_eco
  if {!$::eco_resume} {
    file delete -force {*}[glob -nocomplain ${stem}_*]
  }

  # Rounds after the first start from the stage's own route, so they keep
  # its guides and route again only the nets that they touch. The names of
  # ECO_REROUTE_NETS belong to ECO_DATABASE.
  set rounds $::env(ECO_ROUNDS)
  set antenna_rounds 0
  set antenna_rounds_most [expr {[env_var_exists_and_non_empty ECO_ANTENNA_ROUNDS] ? $::env(ECO_ANTENNA_ROUNDS) : 0}]
  # With ECO_SIZING_ROUNDS set, a sizing round follows the antenna rounds
  set sizing [expr {[env_var_exists_and_non_empty ECO_SIZING_ROUNDS] && $::env(ECO_SIZING_ROUNDS) > 0}]
  set sizing_round 0
  # With ECO_LONG_ROUND set, a round of buffers beside long nets' drivers and
  # hold follows the sizing round and its antenna rounds
  set long [expr {[env_var_exists_and_non_empty ECO_LONG_ROUND] && $::env(ECO_LONG_ROUND)}]
  set long_round 0
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
      set ::env(ECO_ROUTE_WHOLE)       0
      set ::env(ECO_ROUTE_KEEP_GUIDES) 1
      set ::env(ECO_REROUTE_NETS)      ""
      # A stop costs only the broken nets their wires. After a stop on one
      # net (DRT-0206 on u_fs_rx/net7135), the first round's default would
      # have routed the whole top afresh and lost the routing kept so far.
      set ::env(ECO_ROUTE_FULL_AFTER)  [expr {$::env(ECO_ROUTE_RETRIES) + 1}]
    }
    if {$round > $::env(ECO_ROUNDS)} {
      if {$round == $sizing_round} {
        set ::env(ECO_REPAIR_STEPS) "hold long size flat align antenna"
      } elseif {$round == $long_round} {
        set ::env(ECO_REPAIR_STEPS) "hold long antenna"
      } else {
        set ::env(ECO_REPAIR_STEPS) "hold antenna"
      }
    }
    utl::info FLW 182 "ECO round $round of $rounds: $::env(ECO_REPAIR_STEPS)"

    # Sign-off's parasitics serve the first round only if they were
    # extracted from ECO_DATABASE itself
    set slow_spef ${stem}_${round}.spef
    set fast_spef $slow_spef
    if {$round == 1 && [file exists $::env(ECO_SPEF_SLOW)] && [file exists $::env(ECO_SPEF_FAST)]} {
      set slow_spef $::env(ECO_SPEF_SLOW)
      set fast_spef $::env(ECO_SPEF_FAST)
    } else {
      ::eco_session extract slow $database $slow_spef
      set fast_spef [::spef_for_corner $slow_spef fast]
      set slow_spef [::spef_for_corner $slow_spef slow]
    }

    # With "flat" among the round's steps, the top and its four lanes are
    # timed flat at the slow corner on this extraction and the lane's final
    # netlist and extraction, and the setup session makes the buffers that
    # the timing names stronger (::eco_flat_list)
    set ::env(ECO_FLAT_LIST) ""
    if {"flat" in $::env(ECO_REPAIR_STEPS)} {
      ::eco_session netlist slow $database ${stem}_${round}.v
      set ::env(ECO_FLAT_LIST) [::eco_flat_list ${stem}_${round}.v $slow_spef ${stem}_${round}_flat.txt]
    }

    ::eco_session hold    fast $database ${stem}_${round}_hold.odb $fast_spef
    ::eco_session setup   slow ${stem}_${round}_hold.odb ${stem}_${round}_setup.odb $slow_spef
    ::eco_session antenna slow ${stem}_${round}_setup.odb ${stem}_${round}_antenna.odb

    # A route that stops on a pin leaves a database with that pin's net
    # unwired, and is run again from it in a fresh session
    set routed ${stem}_${round}_route.odb
    set input ${stem}_${round}_antenna.odb
    for {set try 0} {![file exists $routed]} {incr try} {
      if {$try > $::env(ECO_ROUTE_RETRIES)} {
        utl::error FLW 108 "detailed routing stopped $try times in round $round"
      }
      set ::env(ECO_TRY) $try
      ::eco_session route slow $input $routed
      if {![file exists $routed]} {
        file rename -force ${stem}_${round}_route_retry.odb ${stem}_${round}_try_$try.odb
        set input ${stem}_${round}_try_$try.odb
      }
    }
    set database $routed

    # Nets that the last route left over the antenna ratio take a further
    # round of diodes and hold buffers alone, up to ECO_ANTENNA_ROUNDS of
    # them. Its route keeps the guides of every other net and routes in
    # detail only the nets that it touched, which needs no cell to move but
    # the new ones: after a round whose setup repair also resized cells, the
    # detailed router stopped on an untouched pin (DRT-1231,
    # u_regs/_1382_/A1 on top-run-38).
    if {$round == $rounds && $antenna_rounds < $antenna_rounds_most} {
      set stream [open [file rootname $routed].antennas]
      set left [string trim [read $stream]]
      close $stream
      if {$left > 0} {
        incr rounds
        incr antenna_rounds
        utl::info FLW 183 "$left nets over the antenna ratio after round $round; antenna round $antenna_rounds follows"
      }
    }

    # The first round's whole route moves wires that its repair timed: on
    # top-run-41 the u_solver paths came to -0.314 ns behind sg13g2_buf_1
    # fanout buffers that drive 60 to 100 fF. After the last antenna round,
    # one round sizes cells on the final routing's extraction
    # (flow/scripts/path_sizing.tcl) after buffers beside the drivers of
    # long nets, with hold and diodes as in an antenna round and a route of
    # the touched nets on the kept guides. Antenna
    # rounds can follow it again.
    if {$round == $rounds && $sizing && $sizing_round == 0} {
      incr rounds
      set sizing_round $rounds
      set antenna_rounds 0
      utl::info FLW 192 "sizing round $rounds follows round $round"
    } elseif {$round == $rounds && $long && ($sizing_round > 0 || !$sizing) && $long_round == 0} {
      # The sizing round's route moves some wires again: on top-run-45 two
      # seam return registers that the round had read at 254 fF came to 325
      # and 330 fF against 300 after it. One more round judges the final
      # wires; so it does after a round without sizing (make top-strict),
      # whose stronger buffers and diodes took u_seam12/ret_data[51] to
      # 310 fF on top-run-52.
      incr rounds
      set long_round $rounds
      set antenna_rounds 0
      utl::info FLW 195 "round $rounds buffers long nets and repairs hold on the final wires"
    }
  }

  ::eco_session extract slow $database ${stem}_final.spef
  ::eco_session report  slow $database $::env(REPORTS_DIR)/6_0_eco_slow.rpt [::spef_for_corner ${stem}_final.spef slow]
  ::eco_session report  fast $database $::env(REPORTS_DIR)/6_0_eco_fast.rpt [::spef_for_corner ${stem}_final.spef fast]
  ::eco_session fill    slow $database $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# extract_parasitics drops the router's minimum-area patches from the
# database it runs on, so it only ever runs in this session, which writes no
# database
set step $::env(ECO_STEP)
if {$step eq "extract"} {
  log_cmd read_db $::env(ECO_INPUT)
  define_process_corner -ext_model_index 0 X
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $::env(ECO_OUTPUT)
  exit
}
# The netlist that the flat step times, without the physical cells
if {$step eq "netlist"} {
  log_cmd read_db $::env(ECO_INPUT)
  log_cmd write_verilog $::env(ECO_OUTPUT)
  exit
}

# ------------------------------------------------------------------------------
# Design, constraints and parasitics
# ------------------------------------------------------------------------------

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
log_cmd read_db $::env(ECO_INPUT)
# Fill cells leave before the parasitics are read: removed after them, on a
# filled database, they left the estimate and the extraction apart, and the
# hold repair of a second round on top-run-19's final database stopped on
# EST-0104 (inconsistent parasitics state)
if {$step in {hold setup}} {
  remove_fillers
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}

# The port budgets count from the built tree. Sessions that judge setup add
# the functional mode's case analysis, since the free scan enable otherwise
# times reset and test paths that sign-off holds constant.
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC)
if {$step in {setup report} && $corner eq "slow"} {
  foreach sdc $::env(ECO_SETUP_SDC) {
    log_cmd read_sdc $sdc
  }
}
# Nets are estimated first and the extraction is then annotated over them,
# so that new and changed nets keep an estimate. With the extraction alone
# the resizer fell back on wire load models for them (EST-0027).
set_propagated_clock [all_clocks]
if {$::env(ECO_PARASITICS) ne ""} {
  log_cmd estimate_parasitics -placement
  log_cmd read_spef -corner $corner $::env(ECO_PARASITICS)
}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]
set round_label "[file rootname [file tail $::env(ECO_INPUT)]], $step at $corner"

proc ::eco_report {label} {
  puts "ECO $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "  setup endpoints failing [sta::endpoint_violation_count max],\
    hold endpoints failing [sta::endpoint_violation_count min]"
  puts "  slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

if {$step eq "report"} {
  ::eco_report "$round_label, routed and extracted"
  report_checks -path_delay min_max -format full_clock_expanded > $::env(ECO_OUTPUT)
  report_check_types -max_slew -max_capacitance -violators >> $::env(ECO_OUTPUT)
  exit
}

# ------------------------------------------------------------------------------
# Edit bookkeeping
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/eco_nets.tcl

# Cells that kept their master are locked, so that legalisation moves only
# new and resized cells. The locked cells are returned to be released.
proc ::eco_hold {block insts} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name]} continue
    lassign [dict get $insts $name] master status
    if {$master ne [[$inst getMaster] getName] || $status ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  utl::info FLW 114 "[llength $held] unchanged cells locked"
  return $held
}

proc ::eco_release {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# New cells join their fence before legalisation (FENCE_MEMBERS_TCL). A
# resized cell can find no room in a full fence (DPL-0017 in the lane's
# channels), so on failure the resized cells in fences take their old
# masters back and the rest is legalised again.
proc ::eco_legalise {block insts} {
  set held [::eco_hold $block $insts]
  source $::env(FENCE_MEMBERS_TCL)
  if {[catch {log_cmd detailed_placement} message]} {
    set reverted 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $insts $name] || [$inst getGroup] eq "NULL"} continue
      set master [lindex [dict get $insts $name] 0]
      if {$master eq [[$inst getMaster] getName]} continue
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr reverted
    }
    utl::warn FLW 115 "legalisation failed ($message); $reverted resized cells in fences take their old masters back"
    log_cmd detailed_placement
  }
  ::eco_release $held
  global_connect
  check_placement
}

# Wires of every net whose pins changed are removed, so that the routers
# connect them again
proc ::eco_unwire {block nets} {
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $nets $name] && [dict get $nets $name] eq [::eco_net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  utl::info FLW 116 "$touched nets touched by the edit lose their wires"
}

# Cells that the size step makes stronger grow, and legalisation moves them
# beside wires that the route keeps. On top-run-42 the route after the size
# step stopped on a pin without an access point (DRT-1231) once a try, each
# time on another pin of a resized cell or of a neighbour within 1 um,
# whose nets had kept their wires. The nets of every cell within
# ECO_SIZING_REACH um of a resized or new cell lose their wires as well,
# clock nets aside, so that the router places their pins' access afresh.
proc ::eco_unwire_neighbours {block insts} {
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(ECO_SIZING_REACH) * $dbu)}]
  # The areas around resized and new cells, filed in a grid of 20 um
  set grid [expr {20 * $dbu}]
  set areas [dict create]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts $name] && [lindex [dict get $insts $name] 0] eq [[$inst getMaster] getName]} continue
    if {[[$inst getMaster] getName] eq $::env(ECO_DIODE) || [[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                   [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    lassign $area x0 y0 x1 y1
    for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
      for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
        dict lappend areas "$gx $gy" $area
      }
    }
    incr count
  }
  if {$count == 0} { return }
  set cleared 0
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near 0
    for {set gx [expr {[$box xMin] / $grid}]} {!$near && $gx <= [$box xMax] / $grid} {incr gx} {
      for {set gy [expr {[$box yMin] / $grid}]} {!$near && $gy <= [$box yMax] / $grid} {incr gy} {
        if {![dict exists $areas "$gx $gy"]} continue
        foreach area [dict get $areas "$gx $gy"] {
          lassign $area x0 y0 x1 y1
          if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            set near 1
            break
          }
        }
      }
    }
    if {!$near} continue
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 193 "$cleared nets of $cells cells within $::env(ECO_SIZING_REACH) um of $count resized or new cells lose their wires"
}

# The clock network stays as built and balanced. In the lane's repair the
# detailed router found clk broken at its first buffer after the tree had
# been repaired (DRT-0206), so no clock net or driver is repaired here. The
# nets and cells marked are returned to be released.
proc ::eco_keep_clocks {block} {
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    lappend kept $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![$inst isDoNotTouch]} {
        lappend kept $inst
      }
    }
  }
  set kept [lsort -unique $kept]
  foreach object $kept {
    $object setDoNotTouch 1
  }
  utl::info FLW 117 "[llength $kept] clock nets and drivers kept out of repair"
  return $kept
}

# Whether a master is a buffer in the loaded Liberty
proc ::eco_is_buffer {master} {
  set cells [get_lib_cells -quiet */[$master getName]]
  expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]}
}

# A port of ECO_PORT_BUFFER_PORTS whose net meets logic gets a buffer of its
# own. buffer_ports is of no use here, since it skips inputs under case
# analysis. Lanes count as no logic, as their ports are buffered inside.
proc ::eco_port_buffers {block {patterns ""}} {
  if {$patterns eq ""} {
    set patterns $::env(ECO_PORT_BUFFER_PORTS)
  }
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set inset [expr {5 * $dbu}]
  set added 0
  foreach bterm [$block getBTerms] {
    set listed 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { set listed 1 }
    }
    set net [$bterm getNet]
    if {!$listed || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set logic 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      # An antenna diode of an earlier round is no logic either: counted as
      # logic, every scan input of a final database was buffered again
      # (run top-run-20)
      if {[$master getName] eq $::env(ECO_DIODE)} continue
      if {![$master isBlock] && ![::eco_is_buffer $master]} { incr logic }
    }
    if {$logic == 0} continue

    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$die xMin] + $inset), [$die xMax] - $inset)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$die yMin] + $inset), [$die yMax] - $inset)}]
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set stem eco_port_[string map {[ _ ] ""} [$bterm getName]]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -net [$net getName] -buffer_cell $::env(ECO_PORT_BUFFER) \
        -location $location -buffer_name $stem -net_name ${stem}_net
    } else {
      insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $::env(ECO_PORT_BUFFER) \
        -location $location -buffer_name $stem -net_name ${stem}_net
    }
    utl::info FLW 118 "[$bterm getName] meets logic and is given a buffer"
    incr added
  }
  utl::info FLW 119 "$added ports given a buffer of their own"
}

# An input port drives its net with no cell that repair_design can size or
# buffer, so the input ports whose nets break the slew or capacitance limit
# are returned, to be given a buffer (test_mode, 1.2 pF across the die, left
# 22 pins at 2.95 ns on top-run-38)
proc ::eco_overloaded_ports {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators -net [get_nets [$net getName]]
    if {[string match *VIOLATED* [sta::redirect_string_end]]} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

# ------------------------------------------------------------------------------
# Hold at the fast corner, slew, capacitance, ports and setup at the slow
# ------------------------------------------------------------------------------

# ECO_REPAIR_STEPS names the steps of a round that edit the top, of edits,
# flat, strict, align, hold, setup, design, long, size and antenna; a round with none of them (route) only
# routes again what it is told to, such as the nets of ECO_REROUTE_NETS
set ::eco_steps [expr {[env_var_exists_and_non_empty ECO_REPAIR_STEPS] ? $::env(ECO_REPAIR_STEPS) : {hold setup antenna}}]

# Each cell of the flat step's list becomes sg13g2_buf_4; a cell that the
# database lacks, or whose master is not the one listed, stops the stage
proc ::eco_flat_resize {list} {
  if {$list eq "" || ![file exists $list]} {
    utl::error FLW 200 "ECO_REPAIR_STEPS holds flat, but no flat list was written ($list)"
  }
  set stream [open $list]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_4]
  set count 0
  foreach line $lines {
    if {[string match #* $line]} continue
    lassign $line name was
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 201 "flat: the database has no cell $name"
    }
    set is [[$inst getMaster] getName]
    if {$is ne $was} {
      utl::error FLW 202 "flat: $name is $is, not $was as the flat list gives"
    }
    $inst swapMaster $strong
    incr count
  }
  utl::info FLW 203 "flat: $count buffers made sg13g2_buf_4"
}

# The lanes' clock pins lead the top's mean register arrival by
# LANE_CLOCK_LATENCY after the tree (flow/scripts/top_clock.tcl), each behind
# a chain of align buffers. The latest register through both levels then
# stands a lane's own latest sink (3.62 ns) behind the latest lane pin:
# 5.727 ns on top-run-49 and top-run-50 (lane 0 at 1.995 ns, lanes 1 to 3
# at 2.097 to 2.104 ns, the top's mean 5.098 ns), against 5.1 ns. With
# ECO_LANE_CLOCK_LEAD set, the step takes out the align buffer at each
# lane's pin while the pin leads the top's mean by less than that lead,
# and stops where one more would leave the pin earlier than the lead by
# over BALANCE_TOLERANCE. Flat timing of top-run-50 with the lanes 0.1 to
# 0.2 ns earlier read the same worst setup (+0.119 ns, inside a lane) and
# hold (+0.004 ns at the fast corner, inside the top), with insertion 5.509
# ns and skew 0.960 ns at the slow corner. Returns the buffers taken out.
proc ::eco_align_lanes {block} {
  set lead $::env(ECO_LANE_CLOCK_LEAD)
  set tolerance $::env(BALANCE_TOLERANCE)
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(LANE_NAME)} {
      lappend pins [get_pins [$inst getName]/$::env(CLOCK_PORT)]
    }
  }
  if {[llength $pins] != 4} {
    utl::error FLW 207 "align: the top holds [llength $pins] lanes, not 4"
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $::env(CLOCK_PORT)] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::env(LANE_NAME)} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set target [expr {$sum / $count - $lead}]
  set removed 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set before [get_property $pin arrival_max_rise]
    for {set round 0} {$round < 10} {incr round} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival <= $target + $tolerance} break
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} break
      set buffer [get_cells -of_objects $driver]
      if {![string match align_* [get_full_name $buffer]]} break
      set input [get_pins -of_objects $buffer -filter "direction == input"]
      set delay [expr {$arrival - [get_property $input arrival_max_rise]}]
      if {$arrival - $delay < $target - $tolerance} break
      # remove_buffers strips every buffer when its argument matches none,
      # so it is given this one cell alone
      set buffer_name [get_full_name $buffer]
      remove_buffers $buffer
      if {[$block findInst $buffer_name] ne "NULL"} {
        utl::error FLW 210 "align: remove_buffers left $buffer_name in place"
      }
      incr removed
    }
    utl::info FLW 208 [format "align: %s from %.3f to %.3f ns, target %.3f ns" $name $before \
      [get_property $pin arrival_max_rise] $target]
  }
  utl::info FLW 209 "align: $removed align buffers taken out"
  return $removed
}

if {$step in {hold setup}} {
  # ECO_SETUP_MARGIN and ECO_SETUP_MOVES, where set, are the setup repair's
  # margin and move sequence
  if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
    set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
  }
  if {[env_var_exists_and_non_empty ECO_SETUP_MOVES]} {
    set ::env(SETUP_MOVE_SEQUENCE) $::env(ECO_SETUP_MOVES)
  }
  lassign [::eco_snapshot $block] nets insts
  ::eco_report "$round_label, before repair"

  # The align step comes first: remove_buffers stops on the parasitics'
  # state once diodes have been placed (EST-0104, in top-run-52's first try)
  if {$step eq "setup" && "align" in $::eco_steps} {
    ::eco_align_lanes $block
  }
  # With "edits" in ECO_REPAIR_STEPS the setup session first sources
  # ECO_EDIT_TCL, a list of named edits (flow/top/eco_edits.tcl), before the
  # clock network is held: one of its edits moves a clock pin
  if {$step eq "setup" && "edits" in $::eco_steps} {
    if {![env_var_exists_and_non_empty ECO_EDIT_TCL] || ![file exists $::env(ECO_EDIT_TCL)]} {
      utl::error FLW 157 "ECO_REPAIR_STEPS holds edits, but ECO_EDIT_TCL names no file"
    }
    source $::env(ECO_EDIT_TCL)
  }
  if {$step eq "setup" && "flat" in $::eco_steps} {
    ::eco_flat_resize $::env(ECO_FLAT_LIST)
  }
  if {$step eq "setup" && "strict" in $::eco_steps} {
    source $::env(FLOW_SCRIPTS)/eco_edit_procs.tcl
    ::eco_strict_diodes $::env(ECO_STRICT_PINS)
  }
  set kept [::eco_keep_clocks $block]
  if {$step eq "hold" && "hold" in $::eco_steps} {
    repair_timing_helper -hold
  } elseif {$step eq "setup" && "setup" in $::eco_steps} {
    if {$::env(ECO_PORT_BUFFER) ne ""} {
      ::eco_port_buffers $block
    }
    repair_design_helper
    # Chains of single-load buffers on near-critical paths go first, as in
    # the lane's stage (flow/scripts/buffer_chains.tcl). Chains that this
    # repair makes go ahead of the size step: on top-run-47 the first
    # round's setup repair left chains of 23 to 35 in u_solver, one of which
    # held u_solver/c11[11] at -0.674 ns, and sizing cannot shorten one.
    if {[env_var_exists_and_non_empty ECO_BUFFER_CHAIN]} {
      source $::env(FLOW_SCRIPTS)/buffer_chains.tcl
      ::eco_buffer_chains $block
    }
    repair_timing_helper -setup
  } elseif {$step eq "hold" || "design" ni $::eco_steps} {
    utl::info FLW 134 "ECO step $step makes no edit (ECO_REPAIR_STEPS: $::eco_steps)"
  }

  # The design step repairs slew, capacitance and fanout once more after the
  # timing moves. On top-run-38 the setup repair's resizing left 6 slew and 9
  # capacitance misses, and its split move two buffers with 24 and 15 loads
  # against the limit of 8 (u_seam23).
  if {$step eq "setup" && "design" in $::eco_steps} {
    set ports [::eco_overloaded_ports $block]
    if {[llength $ports] > 0 && $::env(ECO_PORT_BUFFER) ne ""} {
      ::eco_port_buffers $block [lmap port $ports {string map {[ \\[ ] \\]} $port}]
    }
    if {[env_var_exists_and_non_empty ECO_DESIGN_MARGIN]} {
      set ::env(SLEW_MARGIN) $::env(ECO_DESIGN_MARGIN)
      set ::env(CAP_MARGIN)  $::env(ECO_DESIGN_MARGIN)
    }

    # repair_design passes over a net that case analysis holds constant, but
    # sign-off judges slew in each mode. The tree behind test_mode's new
    # buffer stayed at 8.4 ns until its port was freed for the repair. The
    # case values are set again afterwards.
    set cases {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      set port [get_ports [$bterm getName]]
      set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
      if {$value in {0 1}} {
        unset_case_analysis $port
        lappend cases $value $port
      }
    }

    # A net into a cell kept out of repair takes no buffer before that load,
    # and repair_design stops on it (RSZ-3006 on en_solve, the enable of
    # u_gate_solve), so such nets are held as well while it runs
    set held {}
    foreach inst [$block getInsts] {
      if {![$inst isDoNotTouch]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} continue
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    repair_design_helper
    foreach net $held {
      $net setDoNotTouch 0
    }
    foreach {value port} $cases {
      set_case_analysis $value $port
    }
  }
  # The long step puts a buffer beside the driver of each net with a load
  # over ECO_LONG_NET_SLEW or a driver over its capacitance limit
  # (flow/scripts/long_nets.tcl). top-run-41's whole reroute left four
  # diodes on one net at 2.91 ns and six drivers over their limit (flop
  # outputs of u_fs_rx and the seams, a port buffer), which the first
  # round's design step had left inside its margin on the old wires.
  if {$step eq "setup" && "long" in $::eco_steps} {
    source $::env(FLOW_SCRIPTS)/long_nets.tcl
    ::eco_long_nets $block
  }
  # The size step strengthens cells on near-critical paths, timed on the
  # extraction with the wires' parasitics kept (flow/scripts/path_sizing.tcl)
  if {$step eq "setup" && "size" in $::eco_steps} {
    source $::env(FLOW_SCRIPTS)/path_sizing.tcl
    # and so do chains that the first round's setup repair made
    if {[env_var_exists_and_non_empty ECO_BUFFER_CHAIN]} {
      source $::env(FLOW_SCRIPTS)/buffer_chains.tcl
      ::eco_buffer_chains $block
    }
    ::eco_report "$round_label, before sizing"
    ::eco_path_sizing $block
    # Stronger loads raise their drivers' capacitance: on top-run-43 three
    # seam return registers came to 326 to 331 fF against 300 after the
    # size step, so the long step looks once more
    if {"long" in $::eco_steps} {
      ::eco_long_nets $block
    }
  }
  foreach object $kept {
    $object setDoNotTouch 0
  }
  ::eco_report "$round_label, after repair, on the old parasitics"

  ::eco_legalise $block $insts
  ::eco_unwire $block $nets
  if {$step eq "setup" && ("size" in $::eco_steps || "flat" in $::eco_steps) && [env_var_exists_and_non_empty ECO_SIZING_REACH]} {
    ::eco_unwire_neighbours $block $insts
  }
  orfs_write_db $::env(ECO_OUTPUT)
  exit
}

# ------------------------------------------------------------------------------
# Antenna diodes, global and detailed route
# ------------------------------------------------------------------------------

proc ::eco_antenna_count {report} {
  check_antennas -report_file $report
  return [ant::antenna_violation_count]
}

# repair_antennas legalises its diodes itself, without the fence script, and
# so cannot place the diodes of the solver's flops at the fence's lane edges
# (DPL-0036 on six of the 385 it moved). It then stops, and its diodes are
# placed here once they have joined their fence. Returns the diodes added.
proc ::eco_diodes {block insts} {
  set held [::eco_hold $block $insts]
  set margin {}
  if {[env_var_exists_and_non_empty ECO_ANTENNA_MARGIN]} {
    set margin [list -ratio_margin $::env(ECO_ANTENNA_MARGIN)]
  }
  if {[catch {repair_antennas $::env(ECO_DIODE) -diode_only -iterations $::env(ECO_ANTENNA_ITERATIONS) {*}$margin} message]} {
    utl::warn FLW 121 "repair_antennas could not place its diodes ($message); they are legalised again"
  }
  ::eco_release $held
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $insts [$inst getName]] || [[$inst getMaster] getName] ne $::env(ECO_DIODE)} continue
    $inst setPlacementStatus PLACED
    incr added
  }
  ::eco_legalise $block $insts
  return $added
}

# The pins of a lane over the antenna ratio in a check_antennas report
proc ::eco_lane_pins {block report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set pins {}
  foreach chunk [split [string map {"\nNet: " "\x01"} "\n$text"] \x01] {
    foreach piece [lrange [split [string map {"\n  Pin: " "\x02"} $chunk] \x02] 1 end] {
      if {![string match *VIOLATED* $piece]} continue
      set pin [lindex [split [string trim $piece] " \n"] 0]
      set inst [$block findInst [file dirname $pin]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

if {$step eq "antenna"} {
  lassign [::eco_snapshot $block] nets insts
  set report $::env(REPORTS_DIR)/[file tail [file rootname $::env(ECO_OUTPUT)]]_before.log
  set before [::eco_antenna_count $report]
  utl::info FLW 120 "$before nets over the antenna ratio before repair"

  if {"antenna" in $::eco_steps} {
    # repair_antennas gives each net without wires the wires of its global
    # route to judge, and leaves them there: after top-run-43's size step
    # 1,269 nets had no wires and 204 came out of this step without, so the
    # detailed router kept the others' global wires and stopped on pins
    # without an access point beside them. Those nets lose the wires again.
    set unwired {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
        lappend unwired $net
      }
    }
    utl::info FLW 122 "[::eco_diodes $block $insts] diodes added"
    set rewired 0
    foreach net $unwired {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
      }
    }
    utl::info FLW 194 "$rewired of [llength $unwired] nets without wires lose the global wires that the antenna repair gave them"

    # The repair's diodes guard no lane input, whose gates stand inside the
    # lane: after three rounds of them on top-run-38, all 18 nets left over
    # the ratio ended at lane inputs. In a round that keeps its routing, each
    # lane input over the ratio takes a diode just outside the lane's edge
    # nearest the pin, as the named edits of top-run-32 placed them
    # (eco_edit_diode), once.
    set whole [expr {[env_var_exists_and_non_empty ECO_ROUTE_WHOLE] && $::env(ECO_ROUTE_WHOLE)}]
    if {!$whole} {
      source $::env(FLOW_SCRIPTS)/eco_edit_procs.tcl
      set placed 0
      foreach pin [::eco_lane_pins $block $report] {
        if {[$block findInst eco_diode_[string map {/ _ [ _ ] _ $ _ \\ {}} $pin]] ne "NULL"} continue
        ::eco_edit_diode $pin $::env(ECO_DIODE)
        incr placed
      }
      if {$placed > 0} {
        ::eco_legalise $block $insts
      }
      utl::info FLW 184 "$placed diodes beside lane inputs over the ratio"
    }
  }
  ::eco_unwire $block $nets

  # Nets of ECO_REROUTE_NETS lose their wires and their guides as well, so
  # that they take a fresh global route's. Eight nets of top-run-24 were
  # left open with no router marker, each with a pin that its wires did not
  # reach.
  if {[env_var_exists_and_non_empty ECO_REROUTE_NETS]} {
    foreach name $::env(ECO_REROUTE_NETS) {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL"} {
        utl::warn FLW 107 "ECO_REROUTE_NETS names $name, which the block lacks"
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
    }
  }
  orfs_write_db $::env(ECO_OUTPUT)
  exit
}

# Every signal net loses its wires; returns how many had any
proc ::eco_unwire_all {block} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  return $cleared
}

if {$step eq "route"} {
  source $::env(FASTROUTE_TCL)

  # With ECO_ROUTE_WHOLE set, the first try routes the whole top from a fresh
  # global route. The incremental route stopped on an untouched pin
  # (DRT-1231) in top-run-13, top-run-17 and top-run-18, and each time the
  # whole top was routed again after six to ten minutes lost.
  if {$::env(ECO_TRY) == 0 && [env_var_exists_and_non_empty ECO_ROUTE_WHOLE] && $::env(ECO_ROUTE_WHOLE)} {
    set cleared [::eco_unwire_all $block]
    utl::info FLW 131 "$cleared nets lose their wires, so that the whole top is routed from a fresh global route"
  }

  # The repairs of the earlier sessions are unknown to the global router, so
  # every net without wires is reconnected once inside the incremental
  # route, which marks it for routing
  set signal 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  # With ECO_ROUTE_KEEP_GUIDES set, nets whose guides still reach their pins
  # keep them, whether their wires were removed for the edit or for a try
  # after a stopped route, and only the other nets are routed globally
  # (flow/scripts/eco_guides.tcl). In top-run-20 the second round's repair
  # read -0.31 ns before routing, but three incremental routes stopped on
  # untouched pins (DRT-1231), and the whole top was routed again from a
  # fresh global route, which read -0.58 ns on the same scaled extraction.
  # On kept guides (top-run-21 and top-run-22) it read -0.21 ns, with 60
  # nets that had no guides left open.
  set keep [expr {[env_var_exists_and_non_empty ECO_ROUTE_KEEP_GUIDES] && $::env(ECO_ROUTE_KEEP_GUIDES)}]

  # Once every net has lost its wires, the whole top is routed globally
  # afresh: the incremental pass left 257 of 39,955 such nets without a
  # guide, and so without wires (run top-run-17)
  if {$unrouted > $signal / 2 && !$keep} {
    utl::info FLW 124 "$unrouted of $signal nets without wires: the whole top is routed again"
    log_cmd global_route -allow_congestion \
      -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS)

    # With ECO_ROUTE_ANTENNA set, the antennas of the new global route are
    # repaired before detailed routing. The antenna step's diodes were placed
    # for the old wires, and after the whole route of top-run-18 256 nets
    # were over the ratio again.
    if {[env_var_exists_and_non_empty ECO_ROUTE_ANTENNA] && $::env(ECO_ROUTE_ANTENNA)} {
      lassign [::eco_snapshot $block] nets insts
      utl::info FLW 132 "[::eco_diodes $block $insts] diodes added on the fresh global route"

      # The nets whose pins changed or moved are routed globally again
      log_cmd global_route -start_incremental -allow_congestion \
        -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS)
      set touched 0
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $nets $name] && [dict get $nets $name] eq [::eco_net_pins $net]} continue
        incr touched [::eco_mark_net $net]
      }
      utl::info FLW 133 "$touched nets with new or moved diodes are routed globally again"
      log_cmd global_route -end_incremental -allow_congestion \
        -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS)
    }
  } elseif {$keep} {
    # Nets with wires keep their guides; the others take those of a fresh
    # global route. Where nets without wires kept guides that reached their
    # pins, eight nets in top-run-24 and six in top-run-25 were left open
    # with no router marker, most at a buffer that the repair had added; the
    # eight, routed again on a fresh global route's guides, closed.
    set kept {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} {
        lappend kept $net
      }
    }
    set kept [::eco_global_route_keeping $block $kept -allow_congestion \
      -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS)]
    utl::info FLW 124 "$unrouted nets without wires are routed again; $kept nets keep their guides, [expr {$signal - $kept}] take a fresh global route's"
  } else {
    # The reconnection marks no net in this session (the incremental route
    # reroutes none, flow/scripts/eco_guides.tcl), so these nets are routed
    # in detail on the guides that they have
    log_cmd global_route -start_incremental -allow_congestion \
      -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS)
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
      ::eco_mark_net $net
    }
    utl::info FLW 124 "$unrouted nets without wires are routed again"
    log_cmd global_route -end_incremental -allow_congestion \
      -congestion_iterations $::env(ECO_CONGESTION_ITERATIONS)
  }

  set report $::env(REPORTS_DIR)/[file tail [file rootname $::env(ECO_OUTPUT)]]_drc.rpt
  set args [list -output_drc $report -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

  # The router can stop on a net it found broken at a pin once routed
  # (DRT-0206), or on a pin it finds no access point for (DRT-1231, on
  # u_solver/place11656/X, which the edit had not touched). The router keeps
  # its state between calls in one session, so that net loses its wires and
  # the database is written for a fresh session to route again. The names
  # are read from the session's output, which is tee'd into the log.
  if {[catch {log_cmd detailed_route {*}$args} message]} {
    if {![regexp {DRT-0206|DRT-1231} $message]} {
      utl::error FLW 125 "detailed routing failed: $message"
    }
    flush stdout
    after 5000
    set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    set stream [open $log]
    set text [read $stream]
    close $stream
    set names [regexp -all -inline {checkConnectivity break, net (\S+)} $text]
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $pin]]
      }
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend names $match [[$iterm getNet] getName]
      }
    }
    set broken {}
    foreach {match name} $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      }
      if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      lappend broken $name
    }
    if {[llength $broken] == 0} {
      utl::error FLW 126 "detailed routing failed ($message) and no net with wires was found for it in $log"
    }
    utl::warn FLW 127 "detailed routing stopped on [join $broken {, }]; they lose their wires for another try"
    # On top-run-13 every try stopped on another untouched net, ten times.
    # From try ECO_ROUTE_FULL_AFTER on, every signal net loses its wires, and
    # the next session routes the whole top again from the global route.
    if {[env_var_exists_and_non_empty ECO_ROUTE_FULL_AFTER] && $::env(ECO_TRY) + 1 >= $::env(ECO_ROUTE_FULL_AFTER)} {
      set cleared [::eco_unwire_all $block]
      utl::warn FLW 130 "$cleared nets lose their wires, so that the next try routes the whole top"
    }
    orfs_write_db $::env(ECO_RETRY)
    exit
  }

  set stream [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  utl::info FLW 128 "$markers router markers after the route"
  orfs_write_db $::env(ECO_OUTPUT)
  set after [::eco_antenna_count $::env(REPORTS_DIR)/[file tail [file rootname $::env(ECO_OUTPUT)]]_antennas.log]
  utl::info FLW 129 "$after nets over the antenna ratio after the route"
  set stream [open [file rootname $::env(ECO_OUTPUT)].antennas w]
  puts $stream $after
  close $stream
  exit
}

# ------------------------------------------------------------------------------
# Fill and write
# ------------------------------------------------------------------------------

if {$step eq "fill"} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  file mkdir $::env(RESULTS_DIR)
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
