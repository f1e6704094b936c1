# ==============================================================================
# grt_trial.tcl  A global route alone on a tree-stage database, for trials
# ==============================================================================

# Run as a flow step (make ... run RUN_SCRIPT=flow/scripts/grt_trial.tcl) with
# OUT naming a folder for the congestion report, and ROUTE_ADJUSTMENTS and
# ROUTE_REGION_ADJUSTMENTS on the command line. It writes no database. It
# prints the slack on the global route's parasitics, before any repair, the
# slew and capacitance misses, and the nets routed over 500 um longer than
# half the perimeter of their pins' bounding box.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_SCRIPTS)/pre_route.tcl
set_thread_count $::env(NUM_CORES)
global_route -congestion_iterations 30 -critical_nets_percentage 10 -allow_congestion -verbose \
  -congestion_report_file $::env(OUT)/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators -format end
# Long detours: nets whose global route is 500 um beyond half the perimeter
# of their pins' bounding box. grt::route_layer_lengths gives a number for
# each technology layer, the length in database units on a routing layer and
# the via count on a cut layer; the counts add a few nanometres to the sum.
set block [ord::get_db_block]
set n 0; set total 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set bb [$net getTermBBox]
  set hp [expr {([$bb xMax]-[$bb xMin]+[$bb yMax]-[$bb yMin])/1000.0}]
  set r [grt::route_layer_lengths $net]
  set wl 0
  foreach v [concat {*}$r] { if {[string is double -strict $v]} { set wl [expr {$wl + $v}] } }
  set wl [expr {$wl/1000.0}]
  if {$wl - $hp > 500} { incr n; set total [expr {$total + $wl - $hp}] }
}
puts "detoured_500 $n total_um $total"
