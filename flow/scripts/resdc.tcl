# ==============================================================================
# resdc.tcl  The tree stage's SDC written again from the committed constraints
# ==============================================================================

# For a run that starts from an earlier run's tree-stage database after a
# change of the constraints alone: the flow writes its SDC flattened, with
# the port budgets and bounds measured on the tree, so the stage's SDC is
# written again here as the tree stage writes it.
source $::env(SCRIPTS_DIR)/load.tcl
# The placed SDC, whose budgets name no reference pin yet, since OpenSTA
# cannot replace an input delay that has one
load_design 4_cts.odb 3_place.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
utl::info FLW 86 "4_cts.sdc written again from $::env(FLOW_SDC)"
