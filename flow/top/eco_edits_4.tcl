# ==============================================================================
# eco_edits_4.tcl  Named edits on the routed top (top-run-34)
# ==============================================================================
#
# Sourced by the top's repair stage (flow/scripts/top_eco.tcl) in its setup
# session when ECO_EDIT_TCL names it and ECO_REPAIR_STEPS holds "edits". A
# cell that the database lacks stops the stage (FLW-0150,
# flow/scripts/eco_edit_procs.tcl).

source [file join [file dirname [info script]] .. scripts eco_edit_procs.tcl]

# ------------------------------------------------------------------------------
# Capacitance (sign-off's electrical check at the slow corner)
# ------------------------------------------------------------------------------

# Two drivers 5% over their 300 fF once the third list's diodes joined their
# nets and the nets were routed again
::eco_edit_resize fanout7153 sg13g2_buf_4
::eco_edit_resize {u_seam01/ret_data[191]$_DFF_PN0_} sg13g2_sdfrbpq_2
