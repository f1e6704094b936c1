# ==============================================================================
# check_die.tcl  Die aspect and channels between the lanes
# ==============================================================================

# Runs as 'openroad -exit' from the project's root, on the top's latest
# database. CHECK_ODB may name another.

set results build/top/results/ihp-sg13g2/top/base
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

# Widest stretch of low to high that no span covers
proc widest_plain {low high spans} {
  set widest 0.0
  set reach $low
  foreach span [lsort -real -index 0 $spans] {
    lassign $span start end
    set widest [expr {max($widest, min($start, $high) - $reach)}]
    set reach [expr {max($reach, $end)}]
  }
  expr {max($widest, $high - $reach)}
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
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
lassign $aspect_range aspect_low aspect_high
verdict die_aspect "die aspect" [expr {$aspect >= $aspect_low && $aspect <= $aspect_high}] \
  [format "%.3f (%.0f x %.0f um)" $aspect $die_width $die_height] "$aspect_low to $aspect_high"

# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes [list [$inst getName] [box_of [$inst getBBox]]]
  }
}
set lanes [lsort -index 0 $lanes]
verdict lane_count "$lane_master instances" [expr {[llength $lanes] == $target_lanes}] [llength $lanes] $target_lanes

# ------------------------------------------------------------------------------
# Channels between facing lanes
# ------------------------------------------------------------------------------

# Rows and placed logic cells, fill left out
set rows [lmap row [$block getRows] {box_of [$row getBBox]}]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  if {![string match CORE* [$master getType]] || [$master getType] eq "CORE_SPACER"} continue
  lappend cells [box_of [$inst getBBox]]
}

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
# Verdict
# ------------------------------------------------------------------------------

puts "\n[expr {$misses ? "FAIL" : "PASS"}]: $checks figures, $misses misses, $open_rows open"
if {$misses} {
  exit 1
}
