# ==============================================================================
# long_nets.tcl  Buffers beside the drivers of long nets
# ==============================================================================

# Sourced by the repair stages (flow/scripts/lane_eco.tcl, top_eco.tcl).
#
# A net that the design repair leaves near its slew limit or over its
# capacitance limit gets a buffer beside its driver, which then drives the
# long wire. The design repair matches footprints and buffers on estimated
# wires, and left three slew and two capacitance misses of 300 to 500 um nets
# behind single-drive gates (lane-run-29); a sg13g2_buf_4 beside each driver
# had mended the same class by name in lane-run-21. The stage's extraction
# reads those slews under the limit (lane-run-30), so any load pin over
# ECO_LONG_NET_SLEW counts.
proc ::eco_long_nets {block} {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    if {[get_property $pin slew_max] <= $::env(ECO_LONG_NET_SLEW)} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {![get_property $driver is_hierarchical]} { dict set drivers [get_full_name $driver] $net }
    }
  }
  # The drivers most loaded against their limit, violators or not; those
  # over the limit less ECO_LONG_NET_CAP_MARGIN (a fraction, 0 where unset)
  # count
  set margin [expr {[env_var_exists_and_non_empty ECO_LONG_NET_CAP_MARGIN] ? $::env(ECO_LONG_NET_CAP_MARGIN) : 0}]
  set report $::env(REPORTS_DIR)/eco_long_nets.rpt
  report_check_types -max_capacitance -max_count 2000 -digits 4 > $report
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+\S+\s+\((MET|VIOLATED)\)} $line -> name limit cap]} continue
    if {$cap <= $limit * (1.0 - $margin)} continue
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      if {[get_ports -quiet [string map {[ \\[ ] \\]} $name]] ne ""} {
        utl::warn FLW 181 "long nets: port $name is over its limit, left to the port buffer"
        continue
      }
      utl::error FLW 178 "long nets: $name from the report is no pin"
    }
    dict set drivers $name [get_nets -of_objects $pin]
  }
  close $stream

  set inserted 0
  set dbu [$block getDbUnitsPerMicron]
  dict for {driver net} $drivers {
    set iterm [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $driver]]]
    if {[[$iterm getNet] getSigType] eq "CLOCK" || [[$iterm getNet] isDoNotTouch]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    while {[$block findInst [set name eco_long_[incr ::eco_long_serial]]] ne "NULL"} {}
    insert_buffer -net $net -buffer_cell $::env(ECO_LONG_NET_BUFFER) -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    incr inserted
    utl::info FLW 179 "long nets: $::env(ECO_LONG_NET_BUFFER) $name after $driver at $x $y um"
  }
  utl::info FLW 180 "long nets: $inserted buffers beside drivers near their slew or over their capacitance limit"
}
set ::eco_long_serial 0
