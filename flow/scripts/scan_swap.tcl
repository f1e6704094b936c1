# ==============================================================================
# scan_swap.tcl  Flops swapped for their scan twins
# ==============================================================================

# Run ahead of the power grid, since scan_replace crashes on IHP once the grid
# is built. The scan pins are stitched after global placement.
scan_replace

set block [ord::get_db_block]
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
    incr plain_flops
    utl::warn FLW 20 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
utl::info FLW 21 "$scan_flops scan flops, $plain_flops registers left without scan"
