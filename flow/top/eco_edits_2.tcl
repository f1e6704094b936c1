# ==============================================================================
# eco_edits_2.tcl  Named edits on the routed top of record (top-run-31)
# ==============================================================================
#
# Sourced by the top's repair stage (flow/scripts/top_eco.tcl) in its setup
# session when ECO_EDIT_TCL names it and ECO_REPAIR_STEPS holds "edits". Each
# edit names the cells, pins and nets of top-run-31's final database, read on
# sign-off's parasitics with lane-run-26 as the lane, and the miss that it
# mends. A cell, pin or net that the database lacks stops the stage
# (FLW-0150, flow/scripts/eco_edit_procs.tcl).

source [file join [file dirname [info script]] .. scripts eco_edit_procs.tcl]

# ------------------------------------------------------------------------------
# Antenna (sign-off's antenna check, 15 nets and 17 pins on top-run-31)
# ------------------------------------------------------------------------------

# Each pin over the ratio gets a diode beside it. The repair rounds' diodes
# on the nine nets at lane inputs stand beside the nets' drivers or other
# pins, up to 330 um from the pin over the ratio, and the check does not
# count them for the wire into that pin. Beside a lane pin the diode stands
# just outside the lane's edge.
foreach pin {
  u_lane0/nbr_ret_data[163]
  u_lane1/nbr_ret_data[118]
  u_lane2/nbr_ret_data[100]
  u_lane2/nbr_ret_data[171]
  u_lane2/nbr_ret_data[187]
  u_lane3/ref_data[48]
  u_lane0/nbr_ret_data[18]
  u_lane0/nbr_ret_data[154]
  u_lane1/par_ty[5]
  u_lane3/par_ty[5]
  _2050_/B
  fanout6975/A
  _1759_/B
  fanout6988/A
  u_regs/_1257_/A2
  _1405_/B
  u_regs/_1494_/A1
} {
  ::eco_edit_diode $pin $::env(ECO_DIODE)
}

# ------------------------------------------------------------------------------
# Flat setup (make flat-timing, -0.540 ns on 42 endpoints at the slow corner)
# ------------------------------------------------------------------------------

# The top reads each lane input from the lane's timing view at one slew.
# Flat, the seam return into lanes 1 and 2 misses setup: each select
# (u_seam12 and u_seam23, left_ret_valid) reaches its 512 gates through
# chains of sg13g2_buf_1 (about 5 ns from the clock), and the gates' slow
# edges make the lanes' input hold buffers slow (1.3 ns). flow/top/
# eco_resize_2.txt, written by scripts/flat_resize.tcl, names the weak
# buffers repeated from both selects and those of the top on flat paths
# within 0.15 ns of a miss; each becomes sg13g2_buf_4 (in the timer, with
# the wires kept, flat setup then read +0.123 ns, the lane's own worst). A
# cell whose master is not the one listed stops the stage.
set ::eco_resize_file [file join [file dirname [info script]] eco_resize_2.txt]
set ::eco_resize_count 0
foreach line [split [string trim [read [set ::eco_channel [open $::eco_resize_file]]]] \n] {
  if {[string match #* $line]} continue
  lassign $line ::eco_cell ::eco_was
  set ::eco_is [[[::eco_edit_inst $::eco_cell] getMaster] getName]
  if {$::eco_is ne $::eco_was} {
    utl::error FLW 164 "edit: $::eco_cell is $::eco_is, not $::eco_was as eco_resize_2.txt lists"
  }
  ::eco_edit_resize $::eco_cell sg13g2_buf_4
  incr ::eco_resize_count
}
close $::eco_channel
utl::info FLW 165 "edit: $::eco_resize_count buffers of eco_resize_2.txt made sg13g2_buf_4"
