# ==============================================================================
# cut_rows.tcl  Rows cut around the macros and their halos
# ==============================================================================

# CUT_ROWS_HALO, where set, replaces the macro placer's halo here
if {[info exists ::env(CUT_ROWS_HALO)] && $::env(CUT_ROWS_HALO) ne ""} {
  lassign $::env(CUT_ROWS_HALO) halo_x halo_y
} else {
  lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
}
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
