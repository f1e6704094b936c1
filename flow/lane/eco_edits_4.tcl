# ==============================================================================
# eco_edits_4.tcl  Named edits on the routed lane lane-run-24
# ==============================================================================
#
# The fourth list of named edits (after flow/lane/eco_edits.tcl to
# eco_edits_3.tcl), sourced by the lane's repair stage
# (flow/scripts/lane_eco.tcl) when ECO_EDIT_TCL names it and
# ECO_REPAIR_STEPS holds "edits". Each edit names the cells and nets of
# lane-run-24's final database and the miss that it mends. It made
# lane-run-25, which was not adopted with lane-run-23's input diodes; the
# lane of record, lane-run-26, does not use it.

source [file join [file dirname [info script]] .. scripts eco_edit_procs.tcl]

# ------------------------------------------------------------------------------
# Slew (the repair stage's extraction at the slow corner)
# ------------------------------------------------------------------------------

# u_ref_store/_07251_, a sg13g2_a22oi_1, drives rsp_data[7] to two loads 230
# and 350 um south-east of it, beside the south edge's pins, where the
# rerouted input nets of lane-run-23 lie; the stage read 2.85 ns at both
# against 2.51 ns. A buffer beside the driver takes the wire.
::eco_edit_buffer u_ref_store/_07251_/Y sg13g2_buf_4
