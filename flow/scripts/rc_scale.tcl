# ==============================================================================
# rc_scale.tcl  Wire capacitance of the flow's estimates, per corner
# ==============================================================================

# The platform's wire and layer RC (setRC.tcl, sourced when a stage loads its
# database) reads the lane's long nets low. On the lane of record (run
# lane-run-8), the 4,317 signal nets with over 50 fF of wire in sign-off's
# typical extraction had 1.25 times the wire capacitance of the placement
# estimate and 1.41 times that of a fresh global route's estimate, summed over
# those nets (make cap-calibrate); sign-off's slow corner reads every
# capacitance at 1.12 times the typical, its fast corner at 0.88. Repair ahead
# of routing therefore saw the binning's select nets, chains of sg13g2_buf_1
# that each drive 100 to 200 fF once routed, at about two thirds of their
# load (-0.05 ns at global route, -1.92 ns at sign-off). Short nets read the
# other way (a median of 0.67 against the global route), so the one factor
# overstates their wire, which is small beside their pins.

# ESTIMATE_CAP_SCALE holds pairs of a corner and a factor for the layer RC
# (global-route estimates), ESTIMATE_WIRE_CAP_SCALE the same for the wire RC
# (placement estimates). Each set_layer_rc and set_wire_rc of the platform's
# file is issued again for that corner with its capacitance so scaled; the
# resistance stays. Unset or empty, nothing changes.

proc ::rc_scale_apply {} {
  set layer_scale {}
  set wire_scale {}
  if {[info exists ::env(ESTIMATE_CAP_SCALE)]} {
    set layer_scale $::env(ESTIMATE_CAP_SCALE)
  }
  if {[info exists ::env(ESTIMATE_WIRE_CAP_SCALE)]} {
    set wire_scale $::env(ESTIMATE_WIRE_CAP_SCALE)
  }
  if {$layer_scale eq "" && $wire_scale eq ""} {
    return
  }
  set file $::env(PLATFORM_DIR)/setRC.tcl
  set f [open $file]
  set lines [split [read $f] \n]
  close $f
  set issued 0
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set command [lindex $line 0]
    if {$command ni {set_layer_rc set_wire_rc}} {
      utl::error FLW 150 "rc_scale: unexpected line in $file: $line"
    }
    set at [lsearch -exact $line -capacitance]
    if {$at < 0} continue
    set scales [expr {$command eq "set_layer_rc" ? $layer_scale : $wire_scale}]
    foreach {corner factor} $scales {
      set scaled [lreplace $line [expr {$at + 1}] [expr {$at + 1}] \
        [expr {[lindex $line [expr {$at + 1}]] * $factor}]]
      {*}$scaled -corner $corner
      incr issued
    }
  }
  if {$issued == 0} {
    utl::error FLW 151 "rc_scale: no capacitance scaled from $file"
  }
  utl::info FLW 152 "rc_scale: $issued RC settings scaled (layers: $layer_scale; wires: $wire_scale)"
}
::rc_scale_apply
