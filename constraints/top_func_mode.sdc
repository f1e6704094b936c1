# ==============================================================================
# top_func_mode.sdc  Functional mode's case analysis, read after top_func.sdc
# ==============================================================================

# The flow's SDC leaves scan_en and test_mode free, so that the shift paths
# get hold repair. In functional mode both are 0: test_mode then selects
# the synchronised resets, and scan_en the functional data of every scan
# flop. Without this file sign-off timed test_mode into the reset pins and
# the reset synchronisers' first stages as functional paths (recovery
# -2.51 ns and setup -1.91 ns, run top-run-12).
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
