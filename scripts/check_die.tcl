# ==============================================================================
# check_die.tcl  Die aspect, channels and arms between the lanes
# ==============================================================================

# Runs as 'openroad -exit' from the project's root, on the top's latest
# database in CHECK_TOP_WORK (build/top-final). CHECK_ODB may name another.

set top_work [expr {[info exists ::env(CHECK_TOP_WORK)] && $::env(CHECK_TOP_WORK) ne "" ? $::env(CHECK_TOP_WORK) : "build/top-final"}]
set results $top_work/results/ihp-sg13g2/top/base
set lane_master [expr {[info exists ::env(LANE_NAME)] && $::env(LANE_NAME) ne "" ? $::env(LANE_NAME) : "levee_lane"}]

if {[info exists ::env(CHECK_ODB)] && $::env(CHECK_ODB) ne ""} {
  set odb_file $::env(CHECK_ODB)
} else {
  set odb_file ""
  foreach stem {6_final 5_route 4_cts 3_place 2_floorplan} {
    if {[file exists $results/$stem.odb]} {
      set odb_file $results/$stem.odb
      break
    }
  }
}
if {$odb_file eq "" || ![file exists $odb_file]} {
  puts "FAIL: no top database ([expr {$odb_file eq "" ? "none under $results" : $odb_file}])"
  exit 1
}

# A miss whose key is a row of the pending list is shown as open and passes.
# Only the project's own rows count, which have no colon in their key.
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    set key [lindex [regexp -inline {^\s*([^#\s]\S*)} $line] 1]
    if {$key ne "" && [string first : $key] < 0} {
      dict set pending $key 1
    }
  }
  close $file
}

set checks 0
set misses 0
set open_rows 0
proc verdict {key name ok figure target} {
  global checks misses open_rows pending
  incr checks
  if {$ok} {
    set result ok
  } elseif {[dict exists $pending $key]} {
    set result "open ($key)"
    incr open_rows
  } else {
    set result "MISS ($key)"
    incr misses
  }
  puts [format "%-34s %-30s %-16s %s" $name $figure $target $result]
}

proc box_of {box} {
  list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}] \
    [expr {[$box xMax] / $::dbu}] [expr {[$box yMax] / $::dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}
}

# Stretches of low to high that no span covers
proc uncovered {low high spans} {
  set stretches {}
  set reach $low
  foreach span [lsort -real -index 0 $spans] {
    lassign $span start end
    if {$start > $reach && $reach < $high} {
      lappend stretches [list $reach [expr {min($start, $high)}]]
    }
    set reach [expr {max($reach, $end)}]
  }
  if {$reach < $high} {
    lappend stretches [list $reach $high]
  }
  return $stretches
}

proc longest {stretches} {
  set longest 0.0
  foreach stretch $stretches {
    lassign $stretch start end
    set longest [expr {max($longest, $end - $start)}]
  }
  return $longest
}

proc widest_plain {low high spans} {
  longest [uncovered $low $high $spans]
}

# ------------------------------------------------------------------------------
# Targets of the specification, section 9.1
# ------------------------------------------------------------------------------

set aspect_range  {1.0 1.2}
set target_lanes  4
set plain_limit   30.0

read_db $odb_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

puts "database  $odb_file\n"
puts [format "%-34s %-30s %-16s %s" Check Figure Target Result]

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------

# The aspect is the longer side over the shorter, whichever way the die lies
lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
if {$die_width <= 0 || $die_height <= 0} {
  puts "FAIL: $odb_file has no die outline"
  exit 1
}
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
lassign $aspect_range aspect_low aspect_high
verdict die_aspect "die aspect" [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
  [format "%.3f (%.0f x %.0f um)" $aspect $die_width $die_height] "$aspect_low to $aspect_high"

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master && [$inst isPlaced]} {
    lappend lanes [list [$inst getName] [box_of [$inst getBBox]]]
  }
}
set lanes [lsort -index 0 $lanes]
verdict lane_count "$lane_master instances" [expr {[llength $lanes] == $target_lanes}] [llength $lanes] $target_lanes

# Channels and arms are taken from the lanes' outlines, so nothing further can
# be measured without them.
if {![llength $lanes]} {
  puts "\nFAIL: no placed $lane_master instance in $odb_file, so there are no channels or arms to measure"
  exit 1
}

# ------------------------------------------------------------------------------
# Rows and cells
# ------------------------------------------------------------------------------

# Placed cells, fill left out. The arms' logic leaves out every other
# physical-only class too (decap is a spacer in this kit) and marks buffers,
# inverters and delay cells as repeaters.
set rows [lmap row [$block getRows] {box_of [$row getBBox]}]
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP CORE_FEEDTHRU}
set repeater_pattern {^sg13g2_(buf|inv|dlygate4sd[123])_[0-9]+$}
set cells {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set type [$master getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
  set box [box_of [$inst getBBox]]
  lappend cells $box
  if {$type ni $physical_types} {
    lappend logic [list $box [regexp $repeater_pattern [$master getName]]]
  }
}

# ------------------------------------------------------------------------------
# Channels between facing lanes
# ------------------------------------------------------------------------------

# Two lanes face each other where their outlines share a span along one axis
# and no third lane stands between them. The channel's width is taken across
# that axis. A strip of it is plain where no row reaches into it; cells are
# only counted, since before legalisation some lie off the rows.
set channels 0
for {set first 0} {$first < [llength $lanes]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $lanes]} {incr second} {
    lassign [lindex $lanes $first] first_name first_box
    lassign [lindex $lanes $second] second_name second_box
    set pair "$first_name, $second_name"
    if {[overlaps $first_box $second_box]} {
      verdict lane_overlap "$pair overlap" 0 overlap none
      continue
    }

    set facing ""
    foreach across {0 1} along {1 0} {
      set shared_low  [expr {max([lindex $first_box $along], [lindex $second_box $along])}]
      set shared_high [expr {min([lindex $first_box $along+2], [lindex $second_box $along+2])}]
      if {$shared_high > $shared_low} {
        set facing $across
        break
      }
    }
    if {$facing eq ""} continue

    set gap_low  [expr {min([lindex $first_box $across+2], [lindex $second_box $across+2])}]
    set gap_high [expr {max([lindex $first_box $across], [lindex $second_box $across])}]
    if {$across == 0} {
      set channel [list $gap_low $shared_low $gap_high $shared_high]
    } else {
      set channel [list $shared_low $gap_low $shared_high $gap_high]
    }
    set between 0
    foreach other $lanes {
      if {[lindex $other 0] ni [list $first_name $second_name] && [overlaps [lindex $other 1] $channel]} {
        set between 1
      }
    }
    if {$between} continue
    incr channels

    set spans {}
    set row_count 0
    set cell_count 0
    foreach row $rows {
      if {[overlaps $row $channel]} {
        incr row_count
        lappend spans [list [lindex $row $across] [lindex $row $across+2]]
      }
    }
    foreach cell $cells {
      if {[overlaps $cell $channel]} {
        incr cell_count
      }
    }
    set width [expr {$gap_high - $gap_low}]
    set plain [widest_plain $gap_low $gap_high $spans]
    verdict plain_channel "channel $pair" [expr {$plain <= $plain_limit}] \
      [format "%.2f um, plain %.2f um" $width $plain] "plain <= $plain_limit um"
    puts [format "  %s %.2f to %.2f um, %.2f um long: %d rows, %d cells" [lindex {x y} $across] $gap_low $gap_high \
      [expr {$shared_high - $shared_low}] $row_count $cell_count]
  }
}
puts "  $channels channels between facing lanes"

# ------------------------------------------------------------------------------
# Arms
# ------------------------------------------------------------------------------

# Spans of one axis that no lane covers, between the first lane and the last
proc lane_gaps {axis} {
  set gaps {}
  set reach ""
  foreach box [lsort -real -index $axis [lmap lane $::lanes {lindex $lane 1}]] {
    set low  [lindex $box $axis]
    set high [lindex $box $axis+2]
    if {$reach ne "" && $low > $reach} {
      lappend gaps [list $reach $low]
    }
    set reach [expr {$reach eq "" ? $high : max($reach, $high)}]
  }
  return $gaps
}

# Positions run from the arm's south or west end
proc list_stretches {label stretches limit start end_name} {
  set over 0
  set total 0.0
  foreach stretch $stretches {
    lassign $stretch low high
    set total [expr {$total + $high - $low}]
    if {$high - $low > $limit} {
      incr over
      puts [format "  %-15s %8.2f to %8.2f um from the %s end, %7.2f um" $label \
        [expr {$low - $start}] [expr {$high - $start}] $end_name [expr {$high - $low}]]
    }
  }
  puts [format "  %-15s %d stretches, %d over %.0f um, %.2f um in all" $label [llength $stretches] $over $limit $total]
}

# An arm runs the die's whole length through a gap between the lanes, so the
# crossing square belongs to both arms. A stretch of an arm is plain where no
# logic cell stands anywhere across its width. Repeaters count as logic, and
# the stretches that hold repeaters or nothing are given as a figure only.
set die [list $die_x0 $die_y0 $die_x1 $die_y1]
set listed_length 10.0
set arms 0
foreach across {0 1} along {1 0} direction {south-to-north west-to-east} origin {south west} {
  foreach gap [lane_gaps $across] {
    lassign $gap gap_low gap_high
    set start [lindex $die $along]
    set end   [lindex $die $along+2]
    if {$across == 0} {
      set arm [list $gap_low $start $gap_high $end]
    } else {
      set arm [list $start $gap_low $end $gap_high]
    }
    incr arms

    set logic_spans {}
    set other_spans {}
    foreach cell $logic {
      lassign $cell box repeater
      if {![overlaps $box $arm]} continue
      set span [list [lindex $box $along] [lindex $box $along+2]]
      lappend logic_spans $span
      if {!$repeater} {
        lappend other_spans $span
      }
    }
    set plain [uncovered $start $end $logic_spans]
    set repeater_only [uncovered $start $end $other_spans]

    set length [expr {$end - $start}]
    set longest_plain [longest $plain]
    verdict arm_plain_stretch "$direction arm" [expr {$longest_plain <= $plain_limit}] \
      [format "plain %.2f of %.2f um" $longest_plain $length] "plain <= $plain_limit um"
    puts [format "  %s %.2f to %.2f um, %.2f um wide: %d logic cells, %d of them repeaters" [lindex {x y} $across] \
      $gap_low $gap_high [expr {$gap_high - $gap_low}] [llength $logic_spans] \
      [expr {[llength $logic_spans] - [llength $other_spans]}]]

    list_stretches plain $plain $listed_length $start $origin
    list_stretches "repeaters only" $repeater_only $plain_limit $start $origin
  }
}
if {!$arms} {
  verdict arm_plain_stretch "arms" 0 "no gap between the lanes" "2 arms"
}
puts "  $arms arms"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

puts "\n[expr {$misses ? "FAIL" : "PASS"}]: $checks figures, $misses misses, $open_rows open"
if {$misses} {
  exit 1
}
