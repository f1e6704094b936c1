# ==============================================================================
# top_flow.sdc  LEVEE-DRE top constraints for the physical flow
# ==============================================================================

# The functional constraints, read from the working directory of the flow
source constraints/top_func.sdc

# test_mode is static: sign-off holds it at 0 in functional mode and at 1 in
# shift mode. Left free here, it launched from its input budget, which counts
# from the clock tree's mean arrival (5.45 ns), into the reset synchronisers'
# bypass and on into the sen_clk and cfg_clk domains under their 8 ns
# crossing limits, which no repair can meet (-4.05 ns into the sensor's copy
# of the core reset at global route, run top-run-15). Held at 0 here as in
# functional mode.
set_case_analysis 0 [get_ports test_mode]

# scan_en is static too, but stays free here, so that the shift paths still
# get hold repair. Its setup into the sen_clk and cfg_clk domains counts from
# the same budget under the same 8 ns limits and cannot be met either
# (-4.10 ns into the sensor's capture registers at global route, run
# top-run-16), so it is left out of setup repair. Sign-off holds scan_en at 0
# in functional mode and times shift mode with every clock at 40 ns.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks {sen_clk cfg_clk}]
