# ==============================================================================
# flat_resize.tcl  Top buffers to strengthen, found by flat timing
# ==============================================================================

# Run from the project's root as 'sta -no_init -no_splash -exit' on this file,
# with the inputs that make flat-timing takes (CHECK_LANE_NETLIST,
# CHECK_TOP_NETLIST, CHECK_LANE_SPEF_SLOW, CHECK_TOP_SPEF_SLOW). It times the
# top with its four lanes at the slow corner in the functional mode and
# writes RESIZE_OUT (default build/checks/flat-resize/cells.txt), whose
# header names RESIZE_SOURCE (the runs) where it is set: a line
# "CELL MASTER" for each top buffer to be made sg13g2_buf_4. The top's
# repair stage runs it in a round whose steps hold "flat" and applies the
# list (flow/scripts/top_eco.tcl); the named edits of flow/top/
# eco_edits_2.tcl applied a list that it wrote for top-run-31.
#
# The top reads the lanes' timing views, which time a lane input from one
# slew; flat, the seam return into lanes 1 and 2 misses setup, since the
# lanes' input hold buffers are slow behind the top's slow edges. The
# candidates are the sg13g2_buf_1 and sg13g2_buf_2 cells repeated from the
# seam return selects (u_seam12 and u_seam23, left_ret_valid), then those of
# the top on any clk path within RESIZE_MARGIN ns of a miss, in rounds until
# a round adds none. Each is resized in the timer, with the wires' parasitics
# kept, so the slack that this prints is a what-if: the routed round decides.

set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set margin [expr {[info exists ::env(RESIZE_MARGIN)] ? $::env(RESIZE_MARGIN) : 0.15}]
set out [expr {[info exists ::env(RESIZE_OUT)] ? $::env(RESIZE_OUT) : "build/checks/flat-resize/cells.txt"}]
set seams {u_seam12 u_seam23}
set weak {sg13g2_buf_1 sg13g2_buf_2}
set strong sg13g2_buf_4

foreach variable {CHECK_LANE_NETLIST CHECK_TOP_NETLIST CHECK_LANE_SPEF_SLOW CHECK_TOP_SPEF_SLOW} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "RESIZE FAIL: $variable names no file"
    exit 1
  }
}

read_liberty $cell_lib
read_liberty $sram_lib
read_verilog $::env(CHECK_LANE_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design levee_dre
set lanes [get_cells -filter {ref_name == levee_lane} *]
if {[llength $lanes] != 4} {
  puts "RESIZE FAIL: the top holds [llength $lanes] lanes, not 4"
  exit 1
}
read_spef $::env(CHECK_TOP_SPEF_SLOW)
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(CHECK_LANE_SPEF_SLOW)
}
set ::clock_tree_built 1
read_sdc constraints/top_func.sdc
if {[file exists constraints/top_func_mode.sdc]} {
  read_sdc constraints/top_func_mode.sdc
}
set_propagated_clock [all_clocks]

proc summary {label} {
  set ends [find_timing_paths -path_delay max -path_group clk -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max 0]
  puts [format "RESIZE %-24s setup %.3f ns, %d clk endpoints missed" $label [worst_slack -max] [llength $ends]]
}

# The buffers and inverters repeated from a driver pin
proc repeated {pin} {
  set cells {}
  set front [list $pin]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      set net [get_nets -of_objects [get_pins $driver]]
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $load]
        set ref [get_property $inst ref_name]
        if {[string match sg13g2_buf_* $ref] || [string match sg13g2_inv_* $ref]} {
          lappend cells [get_full_name $inst]
          lappend next [get_full_name [get_pins -of_objects $inst -filter "direction == output"]]
        }
      }
    }
    set front $next
  }
  return $cells
}

set resized [dict create]
proc strengthen {inst} {
  global resized weak strong
  set ref [get_property $inst ref_name]
  if {$ref ni $weak} { return 0 }
  dict set resized [get_full_name $inst] $ref
  replace_cell $inst $strong
  return 1
}

summary "as routed"
# A select whose buffers are all strong already adds none; a select register
# that the netlist lacks stops the run
foreach seam $seams {
  set select "$seam/left_ret_valid\$_DFF_PN0_/Q"
  if {[get_pins -quiet $select] eq ""} {
    puts "RESIZE FAIL: the netlist has no pin $select"
    exit 1
  }
  set count 0
  foreach name [repeated $select] {
    incr count [strengthen [get_cells $name]]
  }
  summary "$seam select, $count"
}
for {set round 1} {$round <= 10} {incr round} {
  set count 0
  foreach end [find_timing_paths -path_delay max -path_group clk -group_path_count 300 \
                 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [[$end path] pins] {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || [string match u_lane* [get_full_name $inst]]} continue
      incr count [strengthen $inst]
    }
  }
  summary "round $round, $count"
  if {$count == 0} break
}
puts [format "RESIZE hold at the slow corner %.3f ns" [worst_slack -min]]

file mkdir [file dirname $out]
set file [open $out w]
set source [expr {[info exists ::env(RESIZE_SOURCE)] ? $::env(RESIZE_SOURCE) : \
  "$::env(CHECK_TOP_NETLIST) and $::env(CHECK_LANE_NETLIST)"}]
puts $file "# Generated by scripts/flat_resize.tcl from $source,"
puts $file "# on sign-off's slow parasitics; do not edit."
puts $file "# CELL MASTER, for each top buffer to be made $strong"
foreach name [lsort [dict keys $resized]] {
  puts $file "$name [dict get $resized $name]"
}
close $file
puts "RESIZE [dict size $resized] cells written to $out"
