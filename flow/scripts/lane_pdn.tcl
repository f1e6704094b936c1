# ==============================================================================
# lane_pdn.tcl  Lane power grid
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard cells
# ------------------------------------------------------------------------------

# TopMetal1 straps are the lane's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
# The pairs keep clear of the east edge, where the seam pins enter on Metal3
# and Metal5 (lane_pins.tcl)
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(LANE_STRAP_WIDTH) \
  -pitch $::env(LANE_STRAP_PITCH) -offset $::env(LANE_STRAP_OFFSET) -spacing $::env(LANE_STRAP_SPACING)

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

# The macros' supply pins stand upright on Metal4, both in the periphery
# (VDD!, 39 um high) and over the array (VDDARRAY!). Metal5 pairs every 15 um
# cross both.
define_pdn_grid -name sram_grid -macro -cells $::env(SRAM_NAME) -voltage_domains CORE \
  -grid_over_boundary -halo {1.0 1.0}

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 15.0 -offset 2.0 -spacing 2.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
