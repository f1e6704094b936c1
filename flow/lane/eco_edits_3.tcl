# ==============================================================================
# eco_edits_3.tcl  Named edits on the routed lane lane-run-23
# ==============================================================================
#
# The third list of named edits (after flow/lane/eco_edits.tcl and
# flow/lane/eco_edits_2.tcl), sourced by the lane's repair stage
# (flow/scripts/lane_eco.tcl) when ECO_EDIT_TCL names it and
# ECO_REPAIR_STEPS holds "edits". Each edit names the cells and nets of
# lane-run-22's final database and the miss that it mends. It was made on
# lane-run-23 (lane-run-22 with a diode at every input port, which left
# every cell named here where it was), applied there as lane-run-24, and
# applied to lane-run-22 itself as lane-run-26 once lane-run-23's diodes
# were given up.

source [file join [file dirname [info script]] .. scripts eco_edit_procs.tcl]

# ------------------------------------------------------------------------------
# Port-register skew (sign-off's clocks check at the slow corner)
# ------------------------------------------------------------------------------

# lane-run-22 left u_control/wr_data[32] and [11] at 3.44 ns against a mean
# of 2.905 ns (0.534 ns against 0.5 ns). Their leaf buffer stands 30 um from
# wire17402, which the second list put on wire17383's net, and two stages
# (wire17399 and wire17398, 310 um of wire) later than it: the leaf takes
# wire17402's output net.
::eco_edit_reparent clkbuf_leaf_11_gclk_ctrl/A wire17402/X

# ------------------------------------------------------------------------------
# Hold at the fast corner (sign-off's slack check, both modes)
# ------------------------------------------------------------------------------

# The first two lists made u_gate_ctrl's tree carry more load on the branch
# that clocks u_control's seam return registers, and lane-run-22 missed hold
# at the fast corner by up to 2.5 ps on five of them, from their input ports
# through one sg13g2_buf_1 (nbr_ret_data[246], [212], [244], [222] and [251]).
# A delay cell ahead of the data pin of each of the thirteen that a trial on
# lane-run-21 read under 0.015 ns; their setup from the ports had over 1 ns.
foreach bit {246 212 244 222 251 252 243 235 233 254 234 221 232} {
  ::eco_edit_delay "u_control/ret_data\[$bit\]\$_DFF_P_/D" sg13g2_dlygate4sd1_1
}
# Those left under 0.021 ns on a trial of the lines above on lane-run-22's
# sign-off parasitics and constraints: the command register's variance
# floor, from its ports and along its scan links
foreach pin {
  {u_control/command_var_floor[16]$_DFF_P_/SCD}
  {u_control/command_var_floor[16]$_DFF_P_/D}
  {u_control/command_var_floor[1]$_DFF_P_/SCD}
  {u_control/command_var_floor[11]$_DFF_P_/D}
  {u_control/command_var_floor[29]$_DFF_P_/D}
  {u_control/command_var_floor[26]$_DFF_P_/D}
  {u_control/command_var_floor[10]$_DFF_P_/D}
} {
  ::eco_edit_delay $pin sg13g2_dlygate4sd1_1
}

# ------------------------------------------------------------------------------
# Setup (sign-off's slack check at the slow corner)
# ------------------------------------------------------------------------------

# lane-run-23's diodes at the inputs rerouted 424 nets, and the repair
# stage's extraction of it read -0.028 ns from u_control/pass_start to
# u_gradient/sum_0[37] and -0.005 ns into u_ref_store/write_line[3], both
# through fanout buffers of sg13g2_buf_1 and _2; on lane-run-22 the same
# paths had +0.03 to +0.10 ns. On a trial with the edits above, each
# register endpoint under 0.12 ns had its slowest such buffer made one size
# stronger, four times over; all then read over 0.10 ns.
foreach {cell master} {
  u_gradient/fanout8601 sg13g2_buf_2
  u_ref_store/fanout7300 sg13g2_buf_2
  rebuffer19484 sg13g2_buf_2
  fanout14711 sg13g2_buf_2
  u_gradient/fanout9509 sg13g2_buf_2
  u_ref_store/fanout7341 sg13g2_buf_2
  u_ref_store/fanout7301 sg13g2_buf_4
  u_ref_store/fanout9956 sg13g2_buf_2
  u_gradient/fanout9510 sg13g2_buf_4
  u_interpolator/u_filter/fanout10188 sg13g2_buf_2
  u_interpolator/u_filter/fanout10028 sg13g2_buf_2
  u_ref_store/wire15714 sg13g2_buf_8
  u_correlator/u_score/fanout10543 sg13g2_buf_8
  u_gradient/fanout9413 sg13g2_buf_2
  u_live_store/u_binning/fanout7873 sg13g2_buf_2
  fanout14726 sg13g2_buf_4
  fanout14712 sg13g2_buf_2
  fanout14714 sg13g2_buf_2
  u_live_store/u_binning/fanout7848 sg13g2_buf_4
  u_ref_store/u_write_queue/fanout10810 sg13g2_buf_2
  u_live_store/u_binning/fanout7874 sg13g2_buf_4
  fanout14713 sg13g2_buf_2
  u_live_store/u_binning/fanout7867 sg13g2_buf_2
  u_live_store/u_binning/fanout7366 sg13g2_buf_4
  u_ref_store/fanout9954 sg13g2_buf_2
} {
  ::eco_edit_resize $cell $master
}
