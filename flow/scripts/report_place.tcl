# ==============================================================================
# report_place.tcl  Slack and cell counts of the placed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$inst findITerm SCD] ne "NULL"} {
    dict incr counts "scan flops"
  } elseif {[$inst findITerm GCLK] ne "NULL"} {
    dict incr counts "clock gates"
  } else {
    dict incr counts "other cells"
  }
}
dict for {kind count} $counts {
  puts [format "%-12s %d" $kind $count]
}
report_design_area

foreach corner $::env(CORNERS) {
  puts "\nCorner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns -max
report_worst_slack -max
report_worst_slack -min

puts "\nWorst setup path, slow corner"
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3

puts "\nWorst setup endpoints, slow corner"
report_checks -path_delay max -scenes slow -group_path_count 20 -format end
