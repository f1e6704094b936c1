# ==============================================================================
# eco_edits_5.tcl  Named edits on the routed top (top-run-36)
# ==============================================================================
#
# Sourced by the top's repair stage (flow/scripts/top_eco.tcl) in its setup
# session when ECO_EDIT_TCL names it and ECO_REPAIR_STEPS holds "edits". A
# pin that the database lacks stops the stage (FLW-0150,
# flow/scripts/eco_edit_procs.tcl).

source [file join [file dirname [info script]] .. scripts eco_edit_procs.tcl]

# ------------------------------------------------------------------------------
# Antenna (the stage's check after top-run-35 and top-run-36)
# ------------------------------------------------------------------------------

# Routed again after its driver's neighbour was resized, this net broke the
# ratio at the lane's pin (459 on Metal3), and the repair's two diodes
# (top-run-36) left 275
::eco_edit_diode u_lane0/nbr_ret_data[190] $::env(ECO_DIODE)

# ------------------------------------------------------------------------------
# Capacitance (the stage's report at the slow corner)
# ------------------------------------------------------------------------------

# The same net's driver reaches its 300 fF with the repair's two diodes
::eco_edit_resize {u_seam01/ret_data[190]$_DFF_PN0_} sg13g2_sdfrbpq_2
