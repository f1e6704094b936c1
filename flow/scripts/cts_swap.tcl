# ==============================================================================
# cts_swap.tcl  Strong clock repair buffers on an earlier run's tree stage
# ==============================================================================

# For a run that starts from a tree stage built before clock_buffers.tcl ran
# there: the swap is made on the tree-stage database ahead of global routing,
# so that the hold repair after global routing sees the final clock, and the
# cells are legalised as the tree stage legalises them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_SCRIPTS)/clock_buffers.tcl
source $::env(FENCE_MEMBERS_TCL)
detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
