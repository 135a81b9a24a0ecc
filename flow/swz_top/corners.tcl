# ============================================================================
# corners.tcl    Top stage sessions at SS and FF with tile views
# ============================================================================

source flow/scripts/backend.tcl

# Tracked misses, printed by every check
# The SDC bounds the reset ports into their synchronizers by set_max_delay
# alone, without an input delay, and check_setup counts those first stages
# as unconstrained.
set listed_misses {
  u_reset_ctrl.u_*.first_stage*/D    "reset ports without input delay"
}

# The tile enters each corner through its own Liberty view. The SDC is read
# once per session, after ::clock_tree_built is set, because OpenSTA can't
# replace port delays that hang on a reference pin.
proc open_top_stage {db_name {tree_built 1}} {
  global build dont_use_cells
  set tile_build $::env(TILE_BUILD)
  read_db $build/$db_name
  read_corner_views {slow fast}
  read_liberty -corner slow $tile_build/swz_tile_ss.lib
  read_liberty -corner fast $tile_build/swz_tile_ff.lib
  set ::clock_tree_built $tree_built
  read_checked_sdc $::env(SDC_FILE)
  set_parasitics
  set_dont_use $dont_use_cells
}

# Worst paths into the allocator's flops at SS, with the clock paths and
# every stage, for the breakdown of the one-cycle allocation path
proc report_allocator_paths {tag} {
  global build
  report_checks -path_delay max -scenes slow -path_group clk -sort_by_slack -to [get_pins u_allocator.*/D] \
    -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $build/reports/$tag.allocator.rpt
}

# Worst setup slack at SS of the three long path groups, side by side:
# the allocation path into the allocator's flops, the grant selects from
# them into the tiles, and the spine lanes into the tiles
proc report_closure_paths {tag} {
  global build
  set groups [list \
    allocation   [list -to [get_pins u_allocator.*/D]] \
    grant_select [list -from [get_pins {u_allocator.gnt_ok*/CLK u_allocator.gnt_sel_*/CLK}]] \
    spine_lanes  [list -to [get_pins -of_objects [get_cells g_tile*] -filter "name =~ bc_in_*"]]]
  puts "\n---- $tag: long paths at SS"
  foreach {group selection} $groups {
    set paths [find_timing_paths -path_delay max -scenes slow -sort_by_slack {*}$selection -group_path_count 1]
    if {![llength $paths]} { error "$tag: no $group path" }
    set path [lindex $paths 0]
    puts [format "  %-14s %8.1f ps  %s -> %s" $group [expr {[$path slack] * 1e12}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  report_checks -path_delay max -scenes slow -sort_by_slack \
    -from [get_pins {u_allocator.gnt_ok*/CLK u_allocator.gnt_sel_*/CLK}] \
    -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $build/reports/$tag.grant_select.rpt
}

# Length by layer of the request and grant nets in the global route, from
# the router's own segments. Vias are left out.
proc report_hop_layers {tag} {
  global build
  set file $build/reports/$tag.segments
  write_global_route_segments $file
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set classes {request_hop request grant_hop grant}
  foreach class $classes { set nets($class) 0 }
  set channel [open $file]
  set class ""
  while {[gets $channel line] >= 0} {
    if {[llength $line] == 1 && $line ne "(" && $line ne ")"} {
      set class ""
      foreach pattern {request_hop_* request_* grant_hop_* grant_*} name {request_hop request grant_hop grant} {
        if {[string match $pattern $line]} { set class $name; break }
      }
      if {$class ne ""} { incr nets($class) }
      continue
    }
    if {$class eq "" || [llength $line] != 6} continue
    lassign $line x0 y0 layer0 x1 y1 layer1
    if {$layer0 ne $layer1} continue
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {![info exists total($class,$layer0)]} { set total($class,$layer0) 0.0 }
    set total($class,$layer0) [expr {$total($class,$layer0) + $length}]
  }
  close $channel
  puts "\n---- $tag: request and grant nets by layer (um)"
  puts [format "  %-12s %5s %9s %9s %9s %9s %9s %9s  %s" class nets M2 M3 M4 M5 M6 M7 "M6 share"]
  foreach class $classes {
    set row {}
    set sum 0.0
    foreach layer {M2 M3 M4 M5 M6 M7} {
      set value [expr {[info exists total($class,$layer)] ? $total($class,$layer) : 0.0}]
      lappend row [format %.1f $value]
      set sum [expr {$sum + $value}]
    }
    set m6 [lindex $row 4]
    puts [format "  %-12s %5d %9s %9s %9s %9s %9s %9s  %5.1f%%" $class $nets($class) {*}$row \
      [expr {$sum > 0 ? 100.0 * $m6 / $sum : 0.0}]]
  }
}

# Horizontal spans of the request and grant hops onto M6, in the global
# router's segments. The router routes in cells of 0.57 um, in which M6 has
# eight tracks less those under the grid's M6 straps. A span moves to M6
# only where no cell on its way would then hold more M6 wires than its free
# tracks less two, in its own row or up to eight rows away, joined on M5;
# longer spans go first. A span that finds no room stays where the router
# put it.
proc move_hops_to_m6 {tag} {
  global build
  set source_file $build/reports/$tag.segments
  set moved_file  $build/reports/$tag.segments_m6
  write_global_route_segments $source_file
  set layers    {M1 M2 M3 M4 M5 M6 M7}
  set block     [ord::get_db_block]
  set pitch     [[[ord::get_db_tech] findLayer M6] getPitchY]
  set spare     2
  set max_shift 8

  # Rows taken by the grid's M6 straps
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  set straps [lsort -unique $straps]

  # Segments by net, and M6 use per routing cell
  set channel [open $source_file]
  set lines {}
  set step 0
  set net ""
  set spans {}
  set m6_spans {}
  array set use {}
  while {[gets $channel line] >= 0} {
    lappend lines $line
    if {[llength $line] == 1 && $line ne "(" && $line ne ")"} {
      set net $line
      continue
    }
    if {[llength $line] != 6} continue
    lassign $line x0 y0 layer0 x1 y1 layer1
    if {$layer0 ne $layer1 || $y0 != $y1 || $x0 == $x1} continue
    set length [expr {abs($x1 - $x0)}]
    if {$step == 0 || $length < $step} { set step $length }
    if {$layer0 eq "M6"} {
      lappend m6_spans [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] $y0]
    } elseif {$layer0 in {M2 M4} && [regexp {^(request|grant)_hop_} $net]} {
      lappend spans [list [expr {[llength $lines] - 1}] $length $x0 $x1 $y0 $layer0]
    }
  }
  close $channel
  if {$step == 0} { error "$tag: no horizontal segment in the global route" }
  foreach span $m6_spans {
    lassign $span low high y
    for {set x $low} {$x < $high} {incr x $step} { incr use($x,$y) }
  }

  # Moves, longest first
  set moved   0
  set shifted 0
  set kept    0
  foreach span [lsort -integer -decreasing -index 1 $spans] {
    lassign $span index length x0 x1 y0 layer
    set low  [expr {min($x0, $x1)}]
    set high [expr {max($x0, $x1)}]
    set found ""
    foreach shift [concat 0 {*}[lmap k [lrange {1 2 3 4 5 6 7 8} 0 [expr {$max_shift - 1}]] {list $k -$k}]] {
      set y [expr {$y0 + $shift * $step}]

      # Free M6 tracks of the row, less the spare ones
      if {![info exists capacity_of($y)]} {
        set taken 0
        foreach strap $straps {
          lassign $strap bottom top
          set overlap [expr {min($y + $step / 2, $top) - max($y - $step / 2, $bottom)}]
          if {$overlap > 0} { incr taken $overlap }
        }
        set capacity_of($y) [expr {max(0, ($step - $taken) / $pitch - $spare)}]
      }
      set capacity $capacity_of($y)
      set free [expr {$capacity > 0}]
      for {set x $low} {$free && $x < $high} {incr x $step} {
        if {[info exists use($x,$y)] && $use($x,$y) >= $capacity} { set free 0 }
      }
      if {$free} { set found $y; break }
    }
    if {$found eq ""} { incr kept; continue }
    for {set x $low} {$x < $high} {incr x $step} { incr use($x,$found) }

    # Via stacks from the span's layer up to M5, a jog on M5 where the row
    # moved, and the span on M6
    set bottom [lsearch $layers $layer]
    set new {}
    foreach x [list $x0 $x1] {
      for {set level $bottom} {$level < 4} {incr level} {
        lappend new "$x $y0 [lindex $layers $level] $x $y0 [lindex $layers [expr {$level + 1}]]"
      }
      if {$found != $y0} {
        lappend new "$x $y0 M5 $x $found M5"
      }
      lappend new "$x $found M5 $x $found M6"
    }
    lappend new "$x0 $found M6 $x1 $found M6"
    lset lines $index [join $new "\n"]
    incr moved
    if {$found != $y0} { incr shifted }
  }

  set channel [open $moved_file w]
  foreach line $lines { puts $channel $line }
  close $channel
  read_global_route_segments $moved_file
  puts "$tag: [llength $spans] horizontal hop spans, $moved moved to M6 ($shifted of them to another row), $kept kept for want of room"
}

# Long horizontal spans left on M2 onto M4, or else M6, in the global
# router's segments. The router's layer assignment counts vias, not
# resistance, and left the far spine lanes with spans of 76 to 91 um on M2
# (46 ohm/um) in run 18, while M4 (20 ohm/um) held under half of its tracks
# across the spine. Spans of at least min_span go, longest first, to the
# nearest row whose cells all have room: on M4 three quarters of the tracks
# less one, as the router's 25% adjustment leaves them, and on M6 the free
# tracks beside the straps less two. Via stacks join the span's ends, with a
# jog on the layer below where the row moved.
proc move_long_spans_up {tag {min_span 20.0}} {
  global build
  set source_file $build/reports/$tag.segments_up_in
  set moved_file  $build/reports/$tag.segments_up
  write_global_route_segments $source_file
  set layers {M1 M2 M3 M4 M5 M6 M7}
  set block  [ord::get_db_block]
  set tech   [ord::get_db_tech]
  set dbu    [$block getDbUnitsPerMicron]
  set shortest [expr {round($min_span * $dbu)}]

  # Rows taken by the grid's M6 straps
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
  set straps [lsort -unique $straps]

  # Segments by net, and M4 and M6 use per routing cell
  set channel [open $source_file]
  set lines {}
  set step  0
  set net   ""
  set spans {}
  set upper {}
  array set use {}
  while {[gets $channel line] >= 0} {
    lappend lines $line
    if {[llength $line] == 1 && $line ne "(" && $line ne ")"} {
      set net $line
      continue
    }
    if {[llength $line] != 6} continue
    lassign $line x0 y0 layer0 x1 y1 layer1
    if {$layer0 ne $layer1 || $y0 != $y1 || $x0 == $x1} continue
    set length [expr {abs($x1 - $x0)}]
    if {$step == 0 || $length < $step} { set step $length }
    if {$layer0 in {M4 M6}} {
      lappend upper [list $layer0 [expr {min($x0, $x1)}] [expr {max($x0, $x1)}] $y0]
    } elseif {$layer0 eq "M2" && $length >= $shortest} {
      lappend spans [list [expr {[llength $lines] - 1}] $length $x0 $x1 $y0]
    }
  }
  close $channel
  if {$step == 0} { error "$tag: no horizontal segment in the global route" }
  foreach span $upper {
    lassign $span layer low high y
    for {set x $low} {$x < $high} {incr x $step} { incr use($layer,$x,$y) }
  }
  set m4_capacity [expr {int($step / double([[$tech findLayer M4] getPitchY]) * 0.75) - 1}]
  set m6_pitch    [[$tech findLayer M6] getPitchY]

  # Moves, longest first
  set moved(M4) 0
  set moved(M6) 0
  set kept 0
  set length_moved 0
  foreach span [lsort -integer -decreasing -index 1 $spans] {
    lassign $span index length x0 x1 y0
    set low  [expr {min($x0, $x1)}]
    set high [expr {max($x0, $x1)}]
    set found ""
    foreach {layer max_shift} {M4 2 M6 8} {
      foreach shift [concat 0 {*}[lmap k [lrange {1 2 3 4 5 6 7 8} 0 [expr {$max_shift - 1}]] {list $k -$k}]] {
        set y [expr {$y0 + $shift * $step}]
        if {$layer eq "M4"} {
          set capacity $m4_capacity
        } else {
          if {![info exists m6_capacity($y)]} {
            set taken 0
            foreach strap $straps {
              lassign $strap bottom top
              set overlap [expr {min($y + $step / 2, $top) - max($y - $step / 2, $bottom)}]
              if {$overlap > 0} { incr taken $overlap }
            }
            set m6_capacity($y) [expr {max(0, ($step - $taken) / $m6_pitch - 2)}]
          }
          set capacity $m6_capacity($y)
        }
        set free [expr {$capacity > 0}]
        for {set x $low} {$free && $x < $high} {incr x $step} {
          if {[info exists use($layer,$x,$y)] && $use($layer,$x,$y) >= $capacity} { set free 0 }
        }
        if {$free} { set found $y; break }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} { incr kept; continue }
    for {set x $low} {$x < $high} {incr x $step} { incr use($layer,$x,$found) }

    # Via stacks from M2 to the layer below the span, a jog there where the
    # row moved, and the span itself
    set top [lsearch $layers $layer]
    set jog [lindex $layers [expr {$top - 1}]]
    set new {}
    foreach x [list $x0 $x1] {
      for {set level 1} {$level < $top - 1} {incr level} {
        lappend new "$x $y0 [lindex $layers $level] $x $y0 [lindex $layers [expr {$level + 1}]]"
      }
      if {$found != $y0} {
        lappend new "$x $y0 $jog $x $found $jog"
      }
      lappend new "$x $found $jog $x $found $layer"
    }
    lappend new "$x0 $found $layer $x1 $found $layer"
    lset lines $index [join $new "\n"]
    incr moved($layer)
    incr length_moved $length
  }

  set channel [open $moved_file w]
  foreach line $lines { puts $channel $line }
  close $channel
  read_global_route_segments $moved_file
  puts [format "%s: %d M2 spans of %.0f um or more, %d moved to M4 and %d to M6 (%.0f um), %d kept for want of room" \
    $tag [llength $spans] $min_span $moved(M4) $moved(M6) [expr {$length_moved / double($dbu)}] $kept]
}
