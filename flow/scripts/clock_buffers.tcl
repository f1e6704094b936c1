# ==============================================================================
# clock_buffers.tcl  Strong buffers on repaired clock nets
# ==============================================================================

# repair_clock_nets puts in buffers of its own choice, down to sg13g2_buf_2,
# and one of them drove 0.36 pF with 1.16 ns of slew, so that eight port
# registers were clocked 1.39 ns after the mean (run lane-run-5). Each takes
# the tree's buffer. The balance buffers are slow on purpose and stay.
if {[info exists ::env(CLOCK_REPAIR_BUFFER)] && $::env(CLOCK_REPAIR_BUFFER) ne ""} {
  set strong [[ord::get_db] findMaster $::env(CLOCK_REPAIR_BUFFER)]
  set resized 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match *balance_* [$inst getName]]} continue
      if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        $inst swapMaster $strong
        incr resized
      }
    }
  }
  utl::info FLW 71 "$resized clock repair buffers take $::env(CLOCK_REPAIR_BUFFER)"
}
