# ==============================================================================
# path_sizing.tcl  Sizing on the routed wires' parasitics
# ==============================================================================

# Sourced by the repair stages. The resizer drops the extracted parasitics of
# each net that it touches and times it by wire-load models (EST-0027), so on
# a routed block its setup repair stops early: lane-run-32's final pass read
# +0.032 ns where sign-off read -0.128, and top-run-41's u_solver paths kept
# sg13g2_buf_1 fanout buffers driving 60 to 100 fF (-0.314 ns at sign-off).
# replace_cell keeps the wires' parasitics, so each change here is timed on
# the loaded extraction.
#
# ::eco_path_sizing takes the worst path to each endpoint within
# ECO_SIZING_MARGIN ns of a setup miss, up to ECO_SIZING_PATHS endpoints, and
# for each cell on it that drives a stage of more than ECO_SIZING_DELAY ns
# tries every stronger cell of the same function (the name's drive suffix)
# that the flow may use. A change stays where it improves the endpoint's
# slack by at least 1 ps and leaves the block's worst setup slack no worse;
# otherwise the cell is put back. Rounds follow until one keeps nothing or
# ECO_SIZING_ROUNDS have run. Sequential cells, macros, blocks, clock
# network cells and dont_touch cells are left alone. It returns the
# instances changed, for the caller to legalise and route again.

proc ::eco_sizing_variants {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> stem drive]} { return {} }
  set variants {}
  foreach cell [get_lib_cells -quiet ${stem}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $stem]_(\[0-9\]+)\$" $name -> size]} continue
    if {$size <= $drive || [get_property $cell dont_use]} continue
    lappend variants [list $size $name]
  }
  return [lmap item [lsort -integer -index 0 $variants] {lindex $item 1}]
}

proc ::eco_sizing_slack {pin} {
  set slack [get_property $pin slack_max]
  return [expr {$slack eq "" ? 1e9 : $slack}]
}

proc ::eco_path_sizing {block} {
  set margin $::env(ECO_SIZING_MARGIN)
  set most $::env(ECO_SIZING_PATHS)
  set stage $::env(ECO_SIZING_DELAY)
  set changed [dict create]
  for {set round 1} {$round <= $::env(ECO_SIZING_ROUNDS)} {incr round} {
    set worst [worst_slack -max]
    set tried [dict create]
    set kept 0
    # The paths are read before any change, since a change leaves the
    # timer's path ends stale; their pins and cells stay valid, since a
    # replaced cell keeps its instance and only combinational cells change
    set paths {}
    foreach end [find_timing_paths -path_delay max -group_path_count $most \
                   -endpoint_path_count 1 -slack_max $margin] {
      set stages {}
      set before ""
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$before ne "" && [get_property $pin direction] eq "output" && ![$pin is_top_level_port]
            && $arrival - $before >= $stage} {
          lappend stages [$pin instance]
        }
        set before $arrival
      }
      lappend paths [list [get_property $end endpoint] $stages]
    }
    foreach path $paths {
      lassign $path endpoint stages
      foreach inst $stages {
        set name [get_full_name $inst]
        set pin [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set dbinst [sta::sta_to_db_inst $inst]
        if {$dbinst eq "NULL" || [$dbinst isDoNotTouch]} continue
        set master [$dbinst getMaster]
        if {[$master isBlock] || [$master isPad] || [$master isSequential]} continue
        if {[sta::is_clock $pin]} continue
        set from [$master getName]
        set variants [::eco_sizing_variants $from]
        if {[llength $variants] == 0} continue
        set best $from
        set best_slack [::eco_sizing_slack $endpoint]
        foreach variant $variants {
          replace_cell $inst $variant
          set slack [::eco_sizing_slack $endpoint]
          if {$slack > $best_slack + 0.001 && [worst_slack -max] >= $worst - 1e-4} {
            set best $variant
            set best_slack $slack
          }
        }
        replace_cell $inst $best
        if {$best ne $from} {
          incr kept
          if {![dict exists $changed $name]} {
            dict set changed $name $from
          }
          set worst [worst_slack -max]
        }
      }
    }
    utl::info FLW 190 [format "path sizing round %d: %d cells stronger, worst setup slack %.3f ns" \
      $round $kept [worst_slack -max]]
    if {$kept == 0} break
  }
  set insts {}
  foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    utl::info FLW 191 "path sizing: $name [dict get $changed $name] to [[$inst getMaster] getName]"
    lappend insts $inst
  }
  return $insts
}
