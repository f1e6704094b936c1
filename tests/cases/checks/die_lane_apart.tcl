# ==============================================================================
# die_lane_apart.tcl  Top database with u_lane1 moved 40 um east
# ==============================================================================

# openroad -exit with CASE_SOURCE and CASE_TARGET naming the databases. The
# moved lane leaves a 40 um strip without rows beside the south-north arm.

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set lane [$block findInst u_lane1]
set shift [expr {40 * [$block getDbUnitsPerMicron]}]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + $shift}] $y
$lane setPlacementStatus FIRM
write_db $::env(CASE_TARGET)
