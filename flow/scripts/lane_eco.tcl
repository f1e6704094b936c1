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
#   1. repair_design, then setup and hold repair, at both corners
#   2. legalisation of the new and resized cells only, the rest held
#   3. the wires of every net whose pins changed are removed and the nets
#      routed again, globally and in detail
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
if {[env_var_exists_and_non_empty ECO_SPEF]} {
  set spef $::env(ECO_SPEF)
} else {
  set spef $::env(OBJECTS_DIR)/6_0_eco.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $spef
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

# Cells that kept their master stay where they are; new and resized cells
# are legalised around them, each joining its fence first
proc ::eco_legalise {block insts} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $insts $name]} continue
    lassign [dict get $insts $name] master status
    if {$master ne [[$inst getMaster] getName] || $status ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  source $::env(FENCE_MEMBERS_TCL)
  detailed_placement_unfenced
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Wires of every net whose pins changed are removed, so that the routers
# connect them again; nets are counted as they go
proc ::eco_reroute {block nets} {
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
  utl::info FLW 91 "$touched nets touched by the edit are routed again"
  return $touched
}

proc ::eco_route {} {
  global_route_strict -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  set args [list -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  log_cmd detailed_route {*}$args
}

# ------------------------------------------------------------------------------
# 1 to 3: repair, legalise, route again
# ------------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
if {[info commands ::global_route_strict] eq ""} {
  rename ::global_route ::global_route_strict
}
if {[info commands ::detailed_placement_unfenced] eq ""} {
  rename ::detailed_placement ::detailed_placement_unfenced
}

if {!$resume} {
  ::eco_report "before repair"
  remove_fillers
  lassign [::eco_snapshot $block] nets insts
  global_route_strict -start_incremental

  repair_design_helper
  repair_timing_helper -setup
  repair_timing_helper -hold
  ::eco_report "after repair, on the old parasitics"

  ::eco_legalise $block $insts
  ::eco_reroute $block $nets
  ::eco_route
  orfs_write_db $routed
}

# ------------------------------------------------------------------------------
# 4: antenna diodes
# ------------------------------------------------------------------------------

set diode [[ord::get_db] findMaster $::env(ECO_DIODE)]
if {$diode eq "NULL"} {
  utl::error FLW 92 "diode master $::env(ECO_DIODE) not found"
}
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set report $::env(REPORTS_DIR)/eco_antennas_$round.log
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
  utl::info FLW 93 "antenna round $round: [llength $over] nets over the ratio"
  if {[llength $over] == 0} break

  lassign [::eco_snapshot $block] nets insts
  global_route_strict -start_incremental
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
      set inst [odb::dbInst_create $block $diode "eco_diode_${round}_[incr added]"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
    }
  }
  utl::info FLW 95 "antenna round $round: $added diodes beside the gates"
  global_connect
  ::eco_legalise $block $insts
  ::eco_reroute $block $nets
  ::eco_route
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
