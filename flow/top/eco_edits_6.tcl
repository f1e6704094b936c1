# ==============================================================================
# eco_edits_6.tcl  Named edits on the routed top (top-run-49)
# ==============================================================================
#
# Sourced by the top's repair stage (flow/scripts/top_eco.tcl) in its setup
# session when ECO_EDIT_TCL names it and ECO_REPAIR_STEPS holds "edits"
# (make top-round). A cell that the database lacks stops the stage
# (flow/scripts/eco_edit_procs.tcl).

source [file join [file dirname [info script]] .. scripts eco_edit_procs.tcl]

# ------------------------------------------------------------------------------
# Slew (sign-off's electrical check at the slow corner, top-run-49)
# ------------------------------------------------------------------------------

# ref_data[47] runs from the long-net buffer beside u_fs_rx to lanes 0 and 3
# with twelve diodes of the antenna rounds, and three of them stood at
# 2.515 ns against 2.507 ns in both modes
::eco_edit_resize u_fs_rx/eco_long_337248 sg13g2_buf_8
