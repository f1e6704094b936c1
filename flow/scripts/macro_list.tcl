# ==============================================================================
# macro_list.tcl  SRAMs that the design may use
# ==============================================================================

# Withdrawn in the specification, section 3.2
proc withdrawn_macros {} {
  return {RM_IHPSG13_1P_1024x64_c2_bm_bist}
}

# Every SRAM of the installed kit, by its LEF, less the withdrawn ones
proc allowed_macros {} {
  set allowed {}
  foreach lef [lsort [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef]] {
    set name [file rootname [file tail $lef]]
    if {$name ni [withdrawn_macros]} {
      lappend allowed $name
    }
  }
  return $allowed
}
