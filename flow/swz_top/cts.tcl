# ============================================================================
# cts.tcl    Top clock trees balanced against the tiles' insertion
# ============================================================================

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl
source flow/swz_top/corners.tcl

open_top_stage 6_stitch.odb 0

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Each tile's clk and ring_clk pins are sinks with the insertion delay of
# the tile's view (min and max clock tree path), so the tree reaches them
# earlier than the top's own flops by that much. Clock wires are estimated
# on M5 (kit.tcl) and routed on M4 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7

# With two corners loaded the tree builder picks its dummy load from the FF
# library, which has no link to a placeable cell (CTS-0118), so the tree is
# built without dummy loads.
clock_tree_synthesis \
  -root_buf   BUFx12_ASAP7_75t_L \
  -buf_list   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load

# Tile clock pins
# The tree builder clusters the tiles' clock pins four at a time and hangs
# them on leaf wires of about 420 um, which gave 146 ps of slew at a tile's
# clk pin against the 60 ps that sign-off allows at a clock pin. Each pin
# gets a buffer of its own just inside the spine. With one pin to a cluster
# the tree builder crashed (signal 11 in writeClockNetsToDb).
set block [ord::get_db_block]
set db    [ord::get_db]
set pin_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "swz_tile"} continue
  regexp {g_tile\\?\[(\d)\\?\]} [$inst getName] -> index
  foreach clock {clk ring_clk} {
    set iterm [$inst findITerm $clock]
    set tree  [$iterm getNet]
    set leaf  [odb::dbNet_create $block ${clock}_tile_$index]
    $leaf setSigType CLOCK
    $iterm disconnect
    $iterm connect $leaf
    set buffer [odb::dbInst_create $block $pin_buffer ${clock}_tile_buffer_$index]
    [$buffer findITerm A] connect $tree
    [$buffer findITerm Y] connect $leaf
    set box [$iterm getBBox]
    if {[$inst getOrient] eq "MX"} {
      set y [expr {[[$inst getBBox] yMax] + 2 * $row_height}]
    } else {
      set y [expr {[[$inst getBBox] yMin] - 3 * $row_height}]
    }
    $buffer setLocation [$box xMin] $y
    $buffer setPlacementStatus PLACED
  }
}

detailed_placement

# Useful skew on the allocator
# The allocation path runs in one cycle from a tile's request register to
# the grant flops (section 8.4), and the grant selects leave the same flops
# for the tiles. Every allocator flop is clocked one buffer after the tree's
# leaf, so paths between allocator flops keep their timing and the requests
# gain that delay from the grant selects. Two buffers left the grant selects
# 9.3 ps and the requests 28.1 ps at global route (run 18). A leaf net's allocator flops can lie far apart along the
# spine: one chain for three flops 67 um apart gave 60.9 ps of clock slew
# at TT (limit 60 ps, run 15). Each chain therefore serves the flops of one
# leaf net within a 20 um square, from the middle of their pins.
set skew_master [$db findMaster BUFx4_ASAP7_75t_L]
set skew_stages 1
set skew_square [expr {20 * [$block getDbUnitsPerMicron]}]
set skew_groups [dict create]
foreach inst [$block getInsts] {
  if {![string match u_allocator.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set box [$clock_pin getBBox]
  set square [list [expr {[$box xMin] / $skew_square}] [expr {[$box yMin] / $skew_square}]]
  dict lappend skew_groups [list [[$clock_pin getNet] getName] {*}$square] $clock_pin
}
set skew_buffers 0
dict for {group pins} $skew_groups {
  set source [$block findNet [lindex $group 0]]
  set x 0
  set y 0
  foreach pin $pins {
    set box [$pin getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  for {set stage 0} {$stage < $skew_stages} {incr stage} {
    set buffer [odb::dbInst_create $block $skew_master allocator_skew_buffer_$skew_buffers]
    set net    [odb::dbNet_create $block allocator_skew_$skew_buffers]
    $net setSigType CLOCK
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source $net
    incr skew_buffers
  }
}
puts "allocator skew: $skew_buffers buffers on [dict size $skew_groups] groups of leaf-net flops"
detailed_placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# Input and output delays now count from the mean arrival at the registers
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_clock_tree cts

# Insertion inside the tile, the midpoint of the rising min and max clock
# tree paths in the tile's view of that corner
proc tile_insertion {clock corner} {
  set view [dict get {slow ss fast ff} $corner]
  set file [open $::env(TILE_BUILD)/swz_tile_$view.lib]
  set text [read $file]
  close $file
  set pattern {pin\("CLOCK"\).*?min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
  set pattern [string map [list CLOCK $clock] $pattern]
  if {![regexp $pattern $text -> early late]} {
    error "no clock tree path for $clock in swz_tile_$view.lib"
  }
  return [expr {($early + $late) / 2}]
}

# Arrival at each tile's clock pin plus its insertion, against the mean of
# the top's own registers
proc report_tile_clocks {} {
  set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]
  puts "\n---- tile clock pins"
  puts [format "  %-9s %-8s %9s %9s %11s %11s %9s" clock corner "pin min" "pin max" "tile min" "tile max" "top mean"]
  foreach clock {clk ring_clk} {
    set means [dict create]
    dict for {pin corners} [dict get $arrivals $clock] {
      dict for {corner time} $corners { dict lappend means $corner [sta::time_sta_ui $time] }
    }
    set pins [dict create]
    foreach pin [get_pins -hierarchical g_tile*/$clock] {
      set vertex [lindex [$pin vertices] 0]
      dict for {name corners} [::clock_arrival::at_vertex $vertex rise] {
        if {$name ne $clock} continue
        dict for {corner time} $corners { dict lappend pins $corner [sta::time_sta_ui $time] }
      }
    }
    dict for {corner values} $pins {
      set top [dict get $means $corner]
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set inside [tile_insertion $clock $corner]
      puts [format "  %-9s %-8s %9.1f %9.1f %11.1f %11.1f %9.1f" $clock $corner $low $high \
        [expr {$low + $inside}] [expr {$high + $inside}] [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]]
    }
  }
}
report_tile_clocks
report_corner_timing cts_raw

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup and hold are repaired here on placement estimates first. Each pass
# of repair_timing on global-route parasitics reroutes and retimes the
# whole top, and ten passes took over eight minutes, so the global-route
# stage repairs only what is left. Buffer removal is skipped: each trial
# removal spent minutes in its slew estimate. Hold keeps 6 ps over the
# uncertainty, as in the tile.
set hold_margin 6

repair_design_with_scan_enable
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal
repair_hold_with_scan_paths $hold_margin

detailed_placement
estimate_parasitics -placement

global_connect
check_placement -verbose
check_constrained $listed_misses

report_corner_timing cts
report_cell_mix "Top after the clock tree"
close_stage 7_cts.odb
