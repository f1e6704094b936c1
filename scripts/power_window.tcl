# ==============================================================================
# power_window.tcl  Standard-cell power over one activity window
# ==============================================================================

set kit_libs  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $kit_libs/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_libs/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

# Periods of the specification, section 8.1
create_clock -name clk -period 8.695 [get_ports clk]
foreach {port period} {sen_clk 16.0 cfg_clk 40.0} {
  if {[llength [get_ports -quiet $port]] > 0} {
    create_clock -name $port -period $period [get_ports $port]
  }
}

# ------------------------------------------------------------------------------
# Each instance of the netlist in the dump
# ------------------------------------------------------------------------------

# Macros are left out of the figure. Every pin must take its activity from
# the dump: a pin left to the timer's default activity makes the figure
# meaningless, so more than one in a thousand fails the window.
set max_unannotated 0.001
set sum 0.0
foreach scope $::env(POWER_SCOPES) {
  read_saif -scope $scope $::env(POWER_SAIF)
  report_activity_annotation > $::env(POWER_REPORT).annotation
  set handle [open $::env(POWER_REPORT).annotation]
  set annotation [read $handle]
  close $handle
  if {![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
    puts "no activity annotation report for $scope"
    exit 1
  }
  set share [expr {double($unannotated) / max(1, $annotated + $unannotated)}]
  puts [format "%-40s %d pins annotated, %d not (%.2f%%)" $scope $annotated $unannotated [expr {100 * $share}]]
  if {$share > $max_unannotated} {
    puts "FAIL: $unannotated pins of $scope have no activity from the dump"
    exit 1
  }
  set report $::env(POWER_REPORT).[string map {/ .} $scope]
  report_power -digits 6 > $report
  set groups {}
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(Total|Macro|Pad)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group watts]} {
      dict set groups $group $watts
    }
  }
  close $handle
  if {![dict exists $groups Total]} {
    puts "no power report for $scope"
    exit 1
  }
  set cells [expr {[dict get $groups Total] - [dict get $groups Macro] - [dict get $groups Pad]}]
  set sum [expr {$sum + $cells}]
  puts [format "%-40s standard cells %.6f W, macros %.6f W" $scope $cells [dict get $groups Macro]]
}
puts [format "standard-cell power %.6f W" $sum]
