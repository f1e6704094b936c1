# ==============================================================================
# handoff_spef.tcl  Parasitics of a final database for hand-off
# ==============================================================================

# Runs as 'openroad -no_init -exit' with HANDOFF_ODB, HANDOFF_RCX_RULES and
# HANDOFF_SPEF. The kit's rules hold a single process corner, so one
# extraction serves the slow, typical and fast views alike.

read_db $::env(HANDOFF_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)

write_spef $::env(HANDOFF_SPEF)
