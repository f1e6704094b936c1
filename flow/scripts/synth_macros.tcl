# ==============================================================================
# synth_macros.tcl  Macro check and kept instances at synthesis
# ==============================================================================

source $::env(FLOW_SCRIPTS)/macro_list.tcl

# A level above the lanes also takes their hardened blocks
set allowed [allowed_macros]
if {[info exists ::env(HARD_BLOCKS)]} {
  lappend allowed {*}$::env(HARD_BLOCKS)
}
set used [tee -q -s result.string select -list-mod =*/c:* %M =A:blackbox %i]

foreach module [split [string trim $used] "\n"] {
  if {[string match sg13g2_* $module]} continue
  if {$module ni $allowed} {
    error "$module is not on the macro list: kit SRAMs less [withdrawn_macros]"
  }
  puts "Macro $module is on the list"
}

# Keep the SRAMs and the explicit clock gates through optimization
setattr -set keep 1 */t:RM_IHPSG13_* */t:sg13g2_slgcp_1
