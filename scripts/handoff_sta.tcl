# ==============================================================================
# handoff_sta.tcl  Hand-off Liberty, SPEF and SDC read in OpenSTA
# ==============================================================================

# Runs as 'sta -no_init -exit', one corner and mode a session. HANDOFF_VIEW_LIB
# is the level's own Liberty view, HANDOFF_LIBS the libraries its netlist
# links against, HANDOFF_SDC the mode's files in reading order.

proc fail {message} {
  puts "READBACK FAIL sta: $message"
  exit 1
}

proc need {file} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}

set corner  $::env(HANDOFF_CORNER)
set mode    $::env(HANDOFF_MODE)
set design  $::env(HANDOFF_DESIGN)
set netlist $::env(HANDOFF_NETLIST)
set spef    $::env(HANDOFF_SPEF)
set report  $::env(HANDOFF_REPORT)

# ------------------------------------------------------------------------------
# Liberty view
# ------------------------------------------------------------------------------

set view_lib $::env(HANDOFF_VIEW_LIB)
need $view_lib
if {[catch {read_liberty $view_lib} message]} {
  fail "read_liberty $view_lib: $message"
}
set cell [get_lib_cells -quiet $design/$design]
if {[llength $cell] != 1} {
  fail "$view_lib holds no cell $design"
}
set pins [get_lib_pins -quiet $design/$design/*]
set arcs [llength [$cell timing_arc_sets]]
if {$arcs == 0} {
  fail "$view_lib has no timing arc for $design"
}
puts [format "READBACK LIBERTY  %s  %s, %d pins, %d arc sets" \
  [file tail $view_lib] $design [llength $pins] $arcs]

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------

# The netlist links against the cells, macros and lanes, not its own view
foreach lib $::env(HANDOFF_LIBS) {
  need $lib
  if {[catch {read_liberty $lib} message]} {
    fail "read_liberty $lib: $message"
  }
}
need $netlist
if {[catch {read_verilog $netlist} message]} {
  fail "read_verilog $netlist: $message"
}
if {[catch {link_design $design} message] || ![llength [get_cells -quiet *]]} {
  fail "link_design $design: $message"
}

need $spef
if {[catch {read_spef $spef} message]} {
  fail "read_spef $spef: $message"
}

# The SDC measures its port budgets on the built tree
set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_SDC) {
  need $sdc
  if {[catch {read_sdc $sdc} message]} {
    fail "read_sdc $sdc: $message"
  }
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Annotation and one path each way
# ------------------------------------------------------------------------------

# Drivers left without parasitics must be those whose nets have no load,
# such as the tree's dummy loads and unread inputs. A cut SPEF leaves others.
# Every load must also be joined to its driver by resistors. The report lists
# the partly annotated drivers after the others, each with its unreached
# loads indented below it.
report_parasitic_annotation -report_unannotated > $report.annotation
set unannotated 0
set loaded 0
set partial 0
set unreached 0
set section ""
set stream [open $report.annotation]
foreach line [split [read $stream] \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> part]} {
    set section [expr {$part eq "" ? "unannotated" : "partial"}]
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$section eq "partial"} {
    if {[string match "  *" $line]} {
      incr unreached
    } else {
      incr partial
    }
    continue
  }
  if {$section ne "unannotated"} {
    fail "unexpected line in $report.annotation: $line"
  }
  incr unannotated
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    incr loaded
  }
}
close $stream

set stream [open $spef]
set spef_nets [regexp -all -line {^\*D_NET } [read $stream]]
close $stream
set nets [llength [get_nets -hierarchical *]]

report_checks -path_delay max -digits 3 -format full_clock_expanded -fields {cap slew} > $report.setup
report_checks -path_delay min -digits 3 > $report.hold
set setup [worst_slack -max]
set hold  [worst_slack -min]

puts [format "READBACK SPEF  %s  %s, %d nets in the SPEF, %d in the netlist, %d drivers unannotated, %d of them with loads, %d loads unreached on %d nets" \
  [file tail $spef] $corner $spef_nets $nets $unannotated $loaded $unreached $partial]
puts [format "READBACK SDC  %s  %s at %s, %d clocks, setup %.3f ns, hold %.3f ns" \
  $mode [join [lmap sdc $::env(HANDOFF_SDC) {file tail $sdc}] " + "] $corner \
  [llength [all_clocks]] $setup $hold]

# Mean arrival at the registers that the SDC's port budgets count from
if {[info commands mean_clock_arrival] ne ""} {
  foreach clock [all_clocks] {
    puts [format "READBACK CLOCK  %s  %s at %s, mean register arrival %.3f ns" \
      $mode [get_name $clock] $corner [mean_clock_arrival [get_name $clock]]]
  }
}

if {$loaded > 0} {
  fail "$loaded drivers with loads are not annotated by $spef"
}
if {$partial > 0} {
  fail "$unreached loads of $partial drivers are not joined to their drivers in $spef"
}
exit 0
