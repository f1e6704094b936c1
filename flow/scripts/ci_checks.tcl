# ==============================================================================
# ci_checks.tcl  Checks that stop a landing, on the placed lane
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/macro_list.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Read the committed SDC afresh and count the patterns that match nothing
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages "\n"] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    fail "constraint matches nothing: $line"
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  if {[string match "Warning*" $line]} {
    fail [string trim [string range $line 8 end]]
  } elseif {[string trim $line] ne ""} {
    puts "  $line"
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set allowed [allowed_macros]
set boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$master getName] ni $allowed} {
    fail "[$inst getName] is a [$master getName], which is not on the macro list"
  }
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED PLACED}} {
    fail "[$inst getName] is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] leaves the core"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "[llength $boxes] macros"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$floating > 10} {
  fail "[expr {$floating - 10}] more supply pins have no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net: $message"
  }
}

puts "$failures failures"
if {$failures} {
  exit 1
}
