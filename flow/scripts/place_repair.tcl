# ==============================================================================
# place_repair.tcl  Reset tree sizing and setup repair after placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Long wires
# ------------------------------------------------------------------------------

# The placed repair buffers by slew and capacitance only, so a long wire with
# a strong driver keeps its whole RC delay: in run lane-run-5 one hop of the
# reset tree took 1.02 ns over its wire, and recovery from rst_n missed by
# 0.55 ns. Wires longer than MAX_WIRE_LENGTH (um) get repeaters here, where
# set.
if {[info exists ::env(MAX_WIRE_LENGTH)] && $::env(MAX_WIRE_LENGTH) ne ""} {
  estimate_parasitics -placement
  repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) \
    -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}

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
