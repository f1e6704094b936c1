# ==============================================================================
# lane_macros.tcl  Lane macro column against the west edge
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# North to south, as the specification, section 9.2, gives. A channel follows
# bank 0, bank 2 and the live bank.
set column {
  u_ref_bank0 R0 1
  u_ref_bank1 MX 0
  u_ref_bank2 R0 1
  u_ref_bank3 MX 0
  u_live_bank R0 1
}

# Find each bank's macro by its instance path
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {(?:^|/)(u_ref_bank[0-3]|u_live_bank)(?:/|$)} [$inst getName] -> bank]} {
    utl::error FLW 1 "Macro [$inst getName] belongs to no bank of the column"
  }
  dict set banks $bank $inst
}
if {[dict size $banks] != 5} {
  utl::error FLW 2 "Found [dict size $banks] of the five bank macros"
}

# Three equal channels share the height that the macros leave
set macro_height [[[dict get $banks u_ref_bank0] getMaster] getHeight]
set free_height [expr {[$core dy] - 5 * $macro_height}]
set channel_rows [expr {$free_height / 3 / $row_height}]
set channel_height [expr {$channel_rows * $row_height}]
utl::info FLW 3 "Channel height [format %.2f [expr {double($channel_height) / $dbu}]] um"

# Bank 0 is flush with the north edge. Paired banks abut, and each channel
# ends on the row grid.
set top [expr {[$core yMin] + ([$core dy] / $row_height) * $row_height}]
foreach {bank orient channel_after} $column {
  set inst [dict get $banks $bank]
  set y [expr {$top - $macro_height}]
  if {$channel_after} {
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  }
  set x [$core xMin]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 4 "[$inst getName] $orient at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
  set top [expr {$y - $channel_after * $channel_height}]
}
