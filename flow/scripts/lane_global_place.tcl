# ==============================================================================
# lane_global_place.tcl  Channel members, then the scan chains, after placement
# ==============================================================================

# Loose cells in the macro column take their channel, or leave the column if
# they join two, before the placed repair buffers their nets and before the
# chains are stitched by location
source $::env(FENCE_MEMBERS_TCL)
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
