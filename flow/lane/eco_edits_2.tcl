# ==============================================================================
# eco_edits_2.tcl  Named edits on the routed lane lane-run-21
# ==============================================================================
#
# The second list of named edits (the first, flow/lane/eco_edits.tcl, made
# lane-run-21 from lane-run-18), sourced by the lane's repair stage
# (flow/scripts/lane_eco.tcl) when ECO_EDIT_TCL names it and ECO_REPAIR_STEPS
# holds "edits". Each edit names the cells and nets of lane-run-21's final
# database, read on sign-off's parasitics, and the miss that it mends.

source [file join [file dirname [info script]] .. scripts eco_edit_procs.tcl]

# ------------------------------------------------------------------------------
# Port-register skew (sign-off's clocks check at the slow corner)
# ------------------------------------------------------------------------------

# lane-run-21 left two port registers over: u_control/wr_data[32] and [11]
# at 3.50 ns against a mean of 2.91 ns (0.598 ns against 0.5 ns). They hang
# at the end of the chain that the first list moved to wire17383's net
# through max_length17400. wire17399, the next buffer, now takes that net
# itself, as a trial of the first list did, which skips one buffer stage
# (0.19 ns at the slow corner on that trial).
::eco_edit_reparent wire17399/A wire17383/X
# wr_data[7], [18], [29], [2], [45] and [31] came to 3.50 ns (lane-run-21's
# trial had read 3.30), since the wire from wire17383's net to wire17403 runs
# 450 um: wire17402, the chain's last buffer before its leaves, takes that
# net itself
::eco_edit_reparent wire17402/A wire17383/X

# ------------------------------------------------------------------------------
# Hold in the shift mode (the fast corner)
# ------------------------------------------------------------------------------

# The registers moved earlier launch scan links whose hold at the fast corner
# fell to -0.017 ns (ref_ready to ref_square_3[15]) on a trial on sign-off's
# parasitics: a delay cell ahead of each scan data pin that these registers
# drive
foreach pin {
  {u_correlator/ref_square_3[15]$_DFFE_PN0P_/SCD}
  {u_correlator/engine_g[1].u_engine/hold_tr[12]$_DFFE_PN0P_/SCD}
} {
  ::eco_edit_delay $pin sg13g2_dlygate4sd1_1
}
