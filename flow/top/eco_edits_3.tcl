# ==============================================================================
# eco_edits_3.tcl  Named edits on the routed top of record (top-run-32)
# ==============================================================================
#
# Sourced by the top's repair stage (flow/scripts/top_eco.tcl) in its setup
# session when ECO_EDIT_TCL names it and ECO_REPAIR_STEPS holds "edits". A
# cell, pin or net that the database lacks stops the stage (FLW-0150,
# flow/scripts/eco_edit_procs.tcl).

source [file join [file dirname [info script]] .. scripts eco_edit_procs.tcl]

# ------------------------------------------------------------------------------
# Strict antenna deck (make antenna-strict, 165 gates on top-run-32)
# ------------------------------------------------------------------------------

# The strict deck counts a diode only on a gate's own net below the wire
# that breaks the ratio. 157 of its gates lie at the top: inputs of lanes
# reached from the top, and top cells on long nets, whose diodes stand
# beside the nets' drivers or other pins. flow/top/eco_diodes_3.txt, written
# by scripts/strict_antenna_pins.py, names each such pin with no diode
# within 10 um, and each gets one beside it. A pin whose net is not the one
# listed stops the stage.
set ::eco_channel [open [file join [file dirname [info script]] eco_diodes_3.txt]]
set ::eco_diode_count 0
foreach line [split [string trim [read $::eco_channel]] \n] {
  if {[string match #* $line]} continue
  # Tcl's list reading drops the database's escapes, so both names lose them
  lassign $line ::eco_pin ::eco_net
  set ::eco_is [string map {\\ {}} [[::eco_edit_net $::eco_pin] getName]]
  if {$::eco_is ne $::eco_net} {
    utl::error FLW 166 "edit: $::eco_pin is on $::eco_is, not $::eco_net as eco_diodes_3.txt lists"
  }
  ::eco_edit_diode $::eco_pin $::env(ECO_DIODE)
  incr ::eco_diode_count
}
close $::eco_channel
utl::info FLW 167 "edit: $::eco_diode_count diodes of eco_diodes_3.txt placed"
