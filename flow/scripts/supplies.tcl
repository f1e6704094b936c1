# ==============================================================================
# supplies.tcl  Supply pins of cells added since the grid
# ==============================================================================

# Port and repair buffers come without supply connections
global_connect
