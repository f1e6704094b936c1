# ==============================================================================
# gate_drivers.tcl  A strong driver after each clock gate at the entry
# ==============================================================================

# A gate at the clock pin drives its branch's trunk, 1.2 to 1.8 mm of wire,
# and its own delay then rose to 0.8 to 1.1 ns (lane-cts-5). Each gate gets a
# strong buffer beside it once the tree is built, and long clock wires get
# repeaters.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $::env(CLOCK_GATE_MASTER)} continue
  lassign [$gate getLocation] x y
  set name [string map {/ _} [$gate getName]]
  insert_buffer -net [get_nets -of_objects [get_pins [$gate getName]/GCLK]] \
    -buffer_cell $::env(CLOCK_GATE_DRIVER) \
    -location [list [expr {double($x) / $dbu}] [expr {double($y + $row_height) / $dbu}]] \
    -buffer_name ${name}_driver -net_name ${name}_root
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set driver [$iterm getInst]
      lassign [$driver getLocation] driver_x driver_y
      foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $driver_y} {
          $driver setOrient [$row getOrient]
          $driver setLocation $driver_x $driver_y
        }
      }
      $driver setPlacementStatus FIRM
    }
  }
}

estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CTS_BUF_DISTANCE)
source $::env(FLOW_SCRIPTS)/clock_buffers.tcl
source $::env(FENCE_MEMBERS_TCL)
detailed_placement
