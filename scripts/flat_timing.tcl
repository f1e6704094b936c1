# ==============================================================================
# flat_timing.tcl  Flat timing of the top with its four lanes
# ==============================================================================

# Run from the project's root as 'sta -no_init -no_splash -exit' on this file.
# Each mode and corner is timed in a session of its own, since a second SDC or
# corner in one session mixes the clock latencies.

set modes            {func shift}
set corners          {slow fast}
set latency_limit_ns 5.1
set skew_limit_ns    0.7
set work             [expr {[info exists ::env(CHECK_WORK)] && $::env(CHECK_WORK) ne "" ? $::env(CHECK_WORK) : "build/checks/flat-timing"}]

# Latest valid time of the comparator outputs after the clk port edge, from
# the design review, comparator valid time. It is the clk period less its
# setup uncertainty and the comparator's 3.9 ns output budget.
set valid_limit_ns [expr {8.695 - 0.26 - 3.9}]

set kit_libs  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cell_lib(slow) $kit_libs/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $kit_libs/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_lib(slow) $sram_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set sram_lib(fast) $sram_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The file named in the environment, else the first candidate that exists,
# else the first candidate. The candidates are sign-off's export, then the
# flow's final netlist and extraction; the top's come from CHECK_TOP_SIGNOFF
# (build/signoff/top) and CHECK_TOP_WORK (build/top-final).
proc pick {variable candidates} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  foreach file $candidates {
    if {[file exists $file]} {
      return $file
    }
  }
  return [lindex $candidates 0]
}

proc need {file what} {
  if {![file exists $file]} {
    puts "FLAT FAIL: no $what: $file is missing"
    exit 1
  }
}

proc env_or {variable default} {
  expr {[info exists ::env($variable)] && $::env($variable) ne "" ? $::env($variable) : $default}
}
set signoff_dir(lane) build/signoff/lane
set signoff_dir(top)  [env_or CHECK_TOP_SIGNOFF build/signoff/top]
set flow_dir(lane)    build/lane/results/ihp-sg13g2/lane/base
set flow_dir(top)     [env_or CHECK_TOP_WORK build/top-final]/results/ihp-sg13g2/top/base
set netlist(lane) [pick CHECK_LANE_NETLIST [list $signoff_dir(lane)/layout/final.v $flow_dir(lane)/6_final.v]]
set netlist(top)  [pick CHECK_TOP_NETLIST  [list $signoff_dir(top)/layout/final.v $flow_dir(top)/6_final.v]]
foreach level {lane top} {
  need $netlist($level) "$level netlist (CHECK_[string toupper $level]_NETLIST may name a placed one)"
  foreach corner $corners {
    set variable CHECK_[string toupper $level]_SPEF_[string toupper $corner]
    set signoff_spef [lindex [glob -nocomplain $signoff_dir($level)/parasitics/${corner}_*.spef] 0]
    set spef($level,$corner) [pick $variable [list $signoff_spef $flow_dir($level)/6_final.spef]]
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
      need $spef($level,$corner) "$level parasitics at $corner"
    } elseif {![file exists $spef($level,$corner)]} {
      set spef($level,$corner) ""
    }
  }
}
foreach mode $modes {
  need constraints/top_$mode.sdc "SDC of mode $mode"
}

# ------------------------------------------------------------------------------
# One mode at one corner
# ------------------------------------------------------------------------------

if {[info exists ::env(FLAT_MODE)]} {
  set mode $::env(FLAT_MODE)
  set corner $::env(FLAT_CORNER)

  read_liberty $cell_lib($corner)
  read_liberty $sram_lib($corner)
  read_verilog $netlist(lane)
  read_verilog $netlist(top)
  link_design levee_dre

  set lanes [get_cells -filter {ref_name == levee_lane} *]
  if {[llength $lanes] != 4} {
    puts "FLAT FAIL: the top holds [llength $lanes] lanes, not 4"
    exit 1
  }
  if {$spef(top,$corner) ne ""} {
    read_spef $spef(top,$corner)
  }
  if {$spef(lane,$corner) ne ""} {
    foreach lane $lanes {
      read_spef -path [get_full_name $lane] $spef(lane,$corner)
    }
  }

  # The SDC measures its port budgets on the built tree
  set ::clock_tree_built 1
  read_sdc constraints/top_$mode.sdc
  # A mode's case analysis beside the flow's SDC, as sign-off reads it
  if {[file exists constraints/top_${mode}_mode.sdc]} {
    read_sdc constraints/top_${mode}_mode.sdc
  }
  set_propagated_clock [all_clocks]

  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "SLACK %s %s %.3f %.3f" $mode $corner $setup $hold]
  report_checks -path_delay max -digits 3 > $work/$mode-$corner-setup.rpt
  report_checks -path_delay min -digits 3 > $work/$mode-$corner-hold.rpt

  # Insertion delay of every sink of clk, flops and macros alike
  if {$mode eq "func"} {
    set latest 0.0
    set earliest 1e9
    foreach pin [all_registers -clock clk -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
      }
      if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
      }
    }
    puts [format "CLOCK %s %.3f %.3f %s %s" $corner $latest [expr {$latest - $earliest}] $latest_pin $earliest_pin]
  }

  # Comparator outputs, valid time from the clk port edge
  if {$mode eq "func"} {
    # The SDC counts the output delay from the mean clock arrival, which hides
    # a late tree from the slack. Take the data arrival of each port instead,
    # which starts at the port edge and leaves the output delay out.
    set ports [get_ports {cmp_valid cmp_sof cmp_data*}]
    if {[llength $ports] != 34} {
      puts "FLAT FAIL: the top has [llength $ports] comparator output ports, not 34"
      exit 1
    }
    set ends [find_timing_paths -from [get_clocks clk] -to $ports -path_delay max \
      -group_path_count 1000 -endpoint_path_count 1]
    set valid -1e9
    set timed {}
    foreach end $ends {
      set port [get_full_name [$end pin]]
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      lappend timed $port
      if {$arrival > $valid} {
        set valid $arrival
        set valid_port $port
      }
    }
    foreach port $ports {
      if {[get_full_name $port] ni $timed} {
        puts "FLAT FAIL: no path from clk times [get_full_name $port] at $corner"
        exit 1
      }
    }
    puts [format "VALID %s %.3f %d %s" $corner $valid [llength $timed] $valid_port]
    report_checks -from [get_clocks clk] -to [get_ports $valid_port] -path_delay max \
      -format full_clock_expanded -digits 3 > $work/$mode-$corner-cmp.rpt
  }
  exit 0
}

# ------------------------------------------------------------------------------
# Every mode and corner
# ------------------------------------------------------------------------------

file mkdir $work
puts "lane netlist  $netlist(lane)"
puts "top netlist   $netlist(top)"
foreach corner $corners {
  foreach level {lane top} {
    puts [format "%-4s %-4s   %s" $level $corner [expr {$spef($level,$corner) eq "" ? "no parasitics" : $spef($level,$corner)}]]
  }
}

set checks 0
set failures 0
set slack_lines {}
set clock_lines {}
set valid_lines {}
foreach mode $modes {
  foreach corner $corners {
    set log $work/$mode-$corner.log
    set ::env(FLAT_MODE) $mode
    set ::env(FLAT_CORNER) $corner
    catch {exec sta -no_init -no_splash -exit [info script] > $log 2>@1}
    set text [read [set handle [open $log]]]
    close $handle
    if {[regexp -line {^FLAT FAIL: .*$} $text message]} {
      puts $message
      exit 1
    }
    if {![regexp -line {^SLACK \S+ \S+ (\S+) (\S+)$} $text -> setup hold]} {
      puts "FLAT FAIL: the $mode session at $corner ended without slack, see $log"
      exit 1
    }
    incr checks
    set mark ""
    if {$setup < 0 || $hold < 0} {
      set mark "  FAIL"
      incr failures
    }
    lappend slack_lines [format "%-6s %-6s %9.3f %9.3f%s" $mode $corner $setup $hold $mark]
    if {[regexp -line {^CLOCK \S+ (\S+) (\S+) (\S+) (\S+)$} $text -> latency skew latest_pin earliest_pin]} {
      incr checks
      set mark ""
      if {$latency > $latency_limit_ns || $skew > $skew_limit_ns} {
        set mark "  FAIL"
        incr failures
      }
      lappend clock_lines [format "%-6s %9.3f %9.3f%s" $corner $latency $skew $mark]
      lappend clock_lines "       latest   $latest_pin" "       earliest $earliest_pin"
    }
    if {$mode eq "func"} {
      if {![regexp -line {^VALID \S+ (\S+) (\d+) (\S+)$} $text -> valid timed valid_port] || $timed == 0} {
        puts "FLAT FAIL: the func session at $corner ended without the comparator valid time, see $log"
        exit 1
      }
      incr checks
      set mark ""
      if {$valid > $valid_limit_ns} {
        set mark "  FAIL"
        incr failures
      }
      lappend valid_lines [format "%-6s %9.3f %9.3f   %s%s" $corner $valid $valid_limit_ns $valid_port $mark]
    }
  }
}

puts "\nmode   corner  setup ns   hold ns"
puts [join $slack_lines "\n"]
puts "\nclk sinks, limits $latency_limit_ns ns and $skew_limit_ns ns"
puts "corner  insertion    skew"
puts [join $clock_lines "\n"]
puts "\ncmp outputs, valid after the clk port edge"
puts "corner  valid ns  limit ns   worst port"
puts [join $valid_lines "\n"]
puts "\nflat timing: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
