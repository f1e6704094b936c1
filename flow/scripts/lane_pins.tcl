# ==============================================================================
# lane_pins.tcl  Lane pins by interface on the south edge
# ==============================================================================

# The pins are placed ahead of the first global placement, which then keeps
# to them. The flow places them again later under the same constraints.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# West to east, ending 10 um short of the south-east corner, which faces the
# spine. Each interface takes a share of the span by its pin count.
set span_end   [expr {[$die xMax] / double($dbu) - 10.0}]
set span_start [expr {$span_end - $::env(PIN_SPAN)}]

set interfaces {
  {nbr_srv_* nbr_rsp_*}
  {nbr_req_* nbr_ret_*}
  {pix_*}
  {peak_* sum_*}
  {par_*}
  {live_*}
  {ref_*}
  {clk rst_n scan_en test_mode scan_in* scan_out* lane_index* en_*}
}

set signals [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bterm
}]

set groups {}
set placed {}
foreach patterns $interfaces {
  set names {}
  foreach bterm $signals {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name] && ![dict exists $placed $name]} {
        lappend names $name
        dict set placed $name 1
      }
    }
  }
  lappend groups [lsort -dictionary $names]
}

set loose [expr {[llength $signals] - [dict size $placed]}]
if {$loose} {
  utl::error FLW 40 "$loose lane pins belong to no interface"
}

set pitch [expr {$::env(PIN_SPAN) / double([dict size $placed])}]
set start $span_start
foreach names $groups {
  set end [expr {$start + [llength $names] * $pitch}]
  set_io_pin_constraint -region bottom:[format %.2f $start]-[format %.2f $end] -pin_names $names
  set start $end
}

# Every track of both vertical layers is needed to fit the pins in the span
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -min_distance 1 -min_distance_in_tracks
