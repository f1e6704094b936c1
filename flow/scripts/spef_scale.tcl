# ==============================================================================
# spef_scale.tcl  A corner's copy of a nominal extraction
# ==============================================================================

# Sign-off times the slow corner at maximum and the fast corner at minimum
# RC: the nominal extraction of the same rules, with every capacitance scaled
# (its SPEF's C_UNIT is 1.12 pF at the slow and 0.88 pF at the fast corner;
# resistance and via resistance as extracted). ECO_CAP_SCALE gives that
# scale for each corner, as a list of corner and factor, and the repair
# stages read a copy of their own extraction with the C_UNIT line changed,
# so that they see the capacitance that sign-off sees. With the nominal
# file, the top's repair stage read -0.17 ns where sign-off read -0.71 ns on
# the same routing (run top-run-19).
#
# Returns the file to read for the corner: the copy (beside the file, or
# where copy names), or the file itself if no scale is given for the corner.
proc ::spef_for_corner {spef corner {copy ""}} {
  if {![info exists ::env(ECO_CAP_SCALE)] || ![dict exists $::env(ECO_CAP_SCALE) $corner]} {
    return $spef
  }
  set scale [dict get $::env(ECO_CAP_SCALE) $corner]
  if {![string is double -strict $scale] || $scale <= 0} {
    utl::error FLW 140 "ECO_CAP_SCALE gives $corner the factor '$scale'"
  }
  if {$copy eq ""} {
    set copy [file rootname $spef]_$corner.spef
  }
  set in [open $spef]
  set out [open $copy w]
  set done 0
  # The header ends before the name map; only its C_UNIT line changes
  while {[gets $in line] >= 0} {
    if {!$done && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      if {$value != 1 || $unit ne "PF"} {
        utl::error FLW 141 "$spef has C_UNIT $value $unit, not the nominal 1 PF"
      }
      set line "*C_UNIT $scale PF"
      set done 1
    }
    puts $out $line
    if {$done} break
  }
  if {!$done} {
    close $in
    close $out
    utl::error FLW 142 "$spef has no C_UNIT line"
  }
  fconfigure $in -translation binary
  fconfigure $out -translation binary
  fcopy $in $out
  close $in
  close $out
  utl::info FLW 143 "$corner corner reads $copy, capacitance scaled by $scale"
  return $copy
}
