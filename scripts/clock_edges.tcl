# ============================================================================
# clock_edges.tcl    Tile clock-pin edges against the tile views
# ============================================================================

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl
source flow/scripts/backend.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner       [setting EDGE_CORNER       slow]
set tolerance    [setting EDGE_TOLERANCE    2.0]
set views_script [setting EDGE_VIEWS_SCRIPT flow/swz_tile/views.tcl]
set top_db       [setting EDGE_TOP_DB       $build/final.odb]
set top_spef     [setting EDGE_TOP_SPEF     $build/final.spef]
set tile_build   $::env(TILE_BUILD)

set failures 0
proc fail {item text} {
  incr ::failures
  puts [format "FAIL  %-16s %s" $item $text]
}
proc pass {item text} {
  puts [format "PASS  %-16s %s" $item $text]
}
proc finish {} {
  puts "clock_edges: $::corner, [expr {$::failures ? "FAIL" : "PASS"}]"
  exit [expr {$::failures ? 1 : 0}]
}

puts "clock_edges: corner $corner, tolerance $tolerance ps"
if {![dict exists $corner_tags $corner]} {
  fail inputs "corner '$corner', not slow, typical or fast"
  finish
}
set tag [string tolower [dict get $corner_tags $corner]]
set tile_lib $tile_build/swz_tile_$tag.lib
foreach {label path} [list "top database" $top_db "top SPEF" $top_spef "tile view" $tile_lib \
                           "views script" $views_script "top SDC" $::env(SDC_FILE)] {
  puts [format "  %-14s %s" $label $path]
  if {![file readable $path]} {
    fail inputs "cannot read $label '$path'"
  }
}
if {$failures} finish

# ----------------------------------------------------------------------------
# Edges that the views assume
# ----------------------------------------------------------------------------

set channel [open $views_script]
set text [read $channel]
close $channel
if {![regexp {\nset clock_pin_edges \{\n(.*?)\n\}} $text -> table]} {
  fail views "no clock_pin_edges table in $views_script"
  finish
}
set assumed {}
foreach line [split $table \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {![regexp {^(\w+)\s+\{(.*)\}$} $line -> name edges] || [llength $edges] % 2} {
    fail views "line not understood: '$line'"
    continue
  }
  dict set assumed $name $edges
}
if {$failures} finish
if {![dict exists $assumed $corner]} {
  fail views "no edges for corner $corner in $views_script"
  finish
}
set edges [dict get $assumed $corner]
foreach clock {clk ring_clk} {
  if {![dict exists $edges $clock] || ![string is double -strict [dict get $edges $clock]]} {
    fail views "no edge for $clock at $corner in $views_script"
  }
}
if {$failures} finish

# ----------------------------------------------------------------------------
# Delivered edges
# ----------------------------------------------------------------------------

# One corner per session, as the views are written
read_db $top_db
read_corner_views [list $corner]
read_liberty $tile_lib
if {[catch {read_spef $top_spef} message]} {
  fail parasitics $message
  finish
}
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)

set tiles [lsort -dictionary [lmap cell [get_cells -filter "ref_name == swz_tile" *] {get_full_name $cell}]]
if {[llength $tiles] != 8} {
  fail tiles "[llength $tiles] tile instances, expected 8"
  finish
}

# A picosecond of edge moves the tile's clock latency by about 0.3 ps, so
# the tolerance bounds what the views can be off by in latency.
foreach clock {clk ring_clk} {
  set expected [dict get $edges $clock]
  set low  ""
  set high ""
  set worst ""
  foreach tile $tiles {
    set pin [sta::find_pin $tile/$clock]
    if {$pin eq "NULL"} {
      fail $clock "no pin $tile/$clock"
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0} {
      fail $clock "no slew at $tile/$clock ('$slew')"
      continue
    }
    set slew [expr {double($slew)}]
    puts [format "  %-22s %-8s %6.1f ps" $tile $clock $slew]
    if {$low eq "" || $slew < $low} { set low $slew }
    if {$high eq "" || $slew > $high} { set high $slew }
    if {abs($slew - $expected) > $tolerance
        && ($worst eq "" || abs($slew - $expected) > abs([lindex $worst 1] - $expected))} {
      set worst [list $tile $slew]
    }
  }
  if {$low eq ""} continue
  set range [format "%.1f to %.1f ps against %.1f ps in the views" $low $high $expected]
  if {$worst ne ""} {
    fail $clock "$range, [lindex $worst 0] at [format %.1f [lindex $worst 1]] ps"
  } else {
    pass $clock $range
  }
}
finish
