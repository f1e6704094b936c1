# ==============================================================================
# cap_calibrate.tcl  Wire capacitance of the flow's estimates against an extraction
# ==============================================================================

# Reads a routed database (CAL_DB) and, at the typical corner, writes each
# signal net's wire capacitance three times into CAL_OUT: the placement
# estimate, the global-route estimate (the whole database's wires removed
# and its nets routed globally afresh with the level's layer adjustments) and the extraction that CAL_SPEF names
# (sign-off's typical SPEF). scripts/cap_calibrate.py sums the ratios that
# flow/scripts/rc_scale.tcl takes. The platform's own RC is used, unscaled.

foreach name {CAL_DB CAL_SPEF CAL_OUT PDK_ROOT FLOW_HOME ROUTE_ADJUSTMENTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "cap_calibrate: $name is not set"
    exit 1
  }
}
foreach file [list $::env(CAL_DB) $::env(CAL_SPEF)] {
  if {![file readable $file]} {
    puts stderr "cap_calibrate: $file is missing"
    exit 1
  }
}
set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach view [glob -nocomplain $lib/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib] {
  read_liberty $view
}
read_db $::env(CAL_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_thread_count [expr {[info exists ::env(CAL_THREADS)] ? $::env(CAL_THREADS) : 2}]

set nets {}
foreach net [get_nets -hierarchical *] {
  set db [sta::sta_to_db_net $net]
  if {$db eq "NULL" || [$db getSigType] ne "SIGNAL" || [$db isSpecial]} continue
  lappend nets $net
}
if {[llength $nets] == 0} {
  puts stderr "cap_calibrate: no signal net in $::env(CAL_DB)"
  exit 1
}
file mkdir $::env(CAL_OUT)
proc dump {name} {
  set f [open $::env(CAL_OUT)/$name.txt w]
  set scene [sta::cmd_scene]
  foreach net $::nets {
    puts $f "[get_full_name $net] [$net wire_capacitance $scene max]"
  }
  close $f
}
estimate_parasitics -placement
dump placement
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file dirname [info script]]/../flow/scripts/fastroute.tcl
# The global router leaves every net with wires alone, so the wires go first
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "cap_calibrate: global route [time {global_route -allow_congestion -verbose}]"
estimate_parasitics -global_routing
dump global_route
read_spef $::env(CAL_SPEF)
dump extraction
puts "cap_calibrate: [llength $nets] signal nets written to $::env(CAL_OUT)"
