# ==============================================================================
# top_pdn.tcl  Top power grid
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Spine
# ------------------------------------------------------------------------------

# TopMetal2 crosses the whole die and is the block's supply pin layer
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
# TopMetal1 pairs on the lanes' 75.6 um grid, so that the arms' via stacks
# stand in the same columns as the lanes' and clear of their pins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0  -pitch 75.6 -offset 44.8 -spacing 6.0
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0  -pitch 75.6 -offset 13.6 -spacing 10.0

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

# Each lane's TopMetal1 straps are its supply pins, joined here to TopMetal2
define_pdn_grid -name lane_grid -macro -cells $::env(LANE_NAME) -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid lane_grid -layers {TopMetal1 TopMetal2}
