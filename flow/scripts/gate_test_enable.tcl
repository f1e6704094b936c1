# ==============================================================================
# gate_test_enable.tcl  Clock gates' test enable near its port
# ==============================================================================

# Sourced by the lane's repair stage (flow/scripts/lane_eco.tcl) in its first
# round. The design repair buffers scan_en as a fanout tree, and a clock gate
# at the clock pin can hang at the end of a chain of eight buffers within
# 60 um of the port, whose delay the gate's setup check against its own early
# clock does not allow (-0.25 ns at sign-off, lane-run-29). Each gate's test
# enable takes the chain's highest net that has room for one more load. The
# port's own net is left to its port buffer.

source [file join [file dirname [info script]] eco_edit_procs.tcl]

set gate_master [expr {[env_var_exists_and_non_empty CLOCK_GATE_MASTER] ? $::env(CLOCK_GATE_MASTER) : "sg13g2_slgcp_1"}]
set gate_fanout 8
set gate_moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $gate_master} continue
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq "NULL"} continue

  # The buffer chain from the port down to the gate
  set chain [list $net]
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver NULL
    foreach iterm [[lindex $chain 0] getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set input [[[$driver getInst] findITerm A] getNet]
    if {$input eq "NULL"} break
    set chain [linsert $chain 0 $input]
  }
  if {[llength [[lindex $chain 0] getBTerms]] == 0} {
    utl::info FLW 175 "[$inst getName]: test enable is not repeated from a port, kept"
    continue
  }

  foreach candidate [lrange $chain 1 end] {
    if {$candidate eq $net} break
    if {[llength [$candidate getITerms]] - 1 < $gate_fanout} {
      $enable disconnect
      $enable connect $candidate
      incr gate_moved
      utl::info FLW 176 "[$inst getName]: test enable moves from [$net getName] to [$candidate getName], [expr {[llength $chain] - 1 - [lsearch $chain $candidate]}] buffers earlier"

      # Buffers of the chain left driving nothing
      while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        if {![$driver isOutputSignal] || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set next [[[$driver getInst] findITerm A] getNet]
        ::eco_edit_remove [[$driver getInst] getName]
        set net $next
      }
      break
    }
  }
}
utl::info FLW 177 "$gate_moved clock gate test enables moved nearer their port"
