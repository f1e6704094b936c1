# ==============================================================================
# place_repair.tcl  Reset tree sizing and setup repair after placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Reset tree
# ------------------------------------------------------------------------------

# repair_timing leaves recovery checks alone, and repair_design builds the
# reset's fanout tree from the smallest buffer. Size the tree here, strong
# where a buffer drives buffers and medium at the leaves.
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaf_master  [[ord::get_db] findMaster sg13g2_buf_4]

proc buffer_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set inst
  }
}

set ports [expr {[info exists ::env(RESET_TREE_PORTS)] ? $::env(RESET_TREE_PORTS) : ""}]
set resized 0
foreach port $ports {
  set front [buffer_loads [[$block findBTerm $port] getNet]]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      set loads [buffer_loads [[$inst findITerm X] getNet]]
      set master [expr {[llength $loads] ? $trunk_master : $leaf_master}]
      if {[[$inst getMaster] getName] ne [$master getName]} {
        $inst swapMaster $master
        incr resized
      }
      lappend next {*}$loads
    }
    set front $next
  }
}
utl::info FLW 70 "$resized buffers resized on the trees of [join $ports ,]"

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
