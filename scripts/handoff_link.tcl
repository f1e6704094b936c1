# ==============================================================================
# handoff_link.tcl  Hand-off LEF and netlist linked in OpenROAD
# ==============================================================================

# Runs as 'openroad -no_init -exit'. HANDOFF_LEFS lists the LEFs in reading
# order, the view last, then HANDOFF_NETLIST and HANDOFF_DESIGN.

proc fail {message} {
  puts "READBACK FAIL link: $message"
  exit 1
}

proc count_missing {names others} {
  set known {}
  foreach name $others {
    dict set known $name 1
  }
  set count 0
  foreach name $names {
    if {![dict exists $known $name]} {
      incr count
    }
  }
  return $count
}

suppress_message ORD 2011

set lefs    $::env(HANDOFF_LEFS)
set netlist $::env(HANDOFF_NETLIST)
set design  $::env(HANDOFF_DESIGN)
set view    [lindex $lefs end]

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

foreach lef $lefs {
  if {![file exists $lef]} {
    fail "$lef is missing"
  }
  set libraries [llength [[ord::get_db] getLibs]]
  if {[catch {read_lef $lef} message]} {
    fail "read_lef $lef: $message"
  }
  if {[llength [[ord::get_db] getLibs]] == $libraries && $lef ne [lindex $lefs 0]} {
    fail "read_lef $lef added no library"
  }
}

# The view's macro must be complete, with its outline and every pin shaped
set view_library [lindex [[ord::get_db] getLibs] end]
set masters [$view_library getMasters]
if {[llength $masters] != 1} {
  fail "$view holds [llength $masters] macros, not one"
}
set macro [lindex $masters 0]
if {[$macro getName] ne $design} {
  fail "$view holds [$macro getName], not $design"
}
set unshaped 0
set antenna 0
foreach mterm [$macro getMTerms] {
  if {[llength [$mterm getMPins]] == 0} {
    incr unshaped
  }
  if {[$mterm hasDefaultAntennaModel]} {
    incr antenna
  }
}
if {$unshaped > 0} {
  fail "$unshaped pins of $design have no shape in $view"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "READBACK LEF  %s  %s %.3f x %.3f um, %d pins, %d with an antenna model" \
  [file tail $view] $design [expr {double([$macro getWidth]) / $units}] \
  [expr {double([$macro getHeight]) / $units}] [llength [$macro getMTerms]] $antenna]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

if {![file exists $netlist]} {
  fail "$netlist is missing"
}
if {[catch {read_verilog $netlist} message]} {
  fail "read_verilog $netlist: $message"
}
if {[catch {link_design $design} message]} {
  fail "link_design $design: $message"
}

set block [ord::get_db_block]
set instances [llength [$block getInsts]]
if {$instances == 0} {
  fail "$design links with no instance"
}

# Every port of the netlist must be a pin of the view, and the reverse
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set pins {}
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend pins [$mterm getName]
  }
}
set only_netlist [count_missing $ports $pins]
set only_view    [count_missing $pins $ports]
if {$only_netlist > 0 || $only_view > 0} {
  fail "$only_netlist ports only in the netlist, $only_view signal pins only in $view"
}

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
puts [format "READBACK NETLIST  %s  %s linked, %d instances (%d macros), %d ports" \
  [file tail $netlist] $design $instances $macros [llength $ports]]
exit 0
