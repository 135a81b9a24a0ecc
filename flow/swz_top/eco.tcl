# ============================================================================
# eco.tcl    Routed top slew, setup and hold repair
# ============================================================================

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl
source flow/swz_top/corners.tcl

# The parasitics go in before the SDC, so that the port budgets hang on the
# register nearest the mean arrival of the routed tree, as at sign-off.
read_db $build/9_route.odb
read_corner_views {slow fast}
read_liberty -corner slow $::env(TILE_BUILD)/swz_tile_ss.lib
read_liberty -corner fast $::env(TILE_BUILD)/swz_tile_ff.lib
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/9_route.spef
}
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_parasitics
set_dont_use $dont_use_cells
report_corner_timing eco_start

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Placement before the repair
# ----------------------------------------------------------------------------

proc placement_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [placement_of $inst]
}

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------

# Untouched nets keep their extracted parasitics, and every net that the
# repair creates or changes is estimated from the incremental global route.
# Extraction read far-end slew up to 1.34 times the global route's estimate
# (run 12: 482 violators after detailed route, none at global route). The
# ECO keeps 10%, so that new nets have room, without rebuffering the many
# extracted nets between 80% and 100% of their limit: at 20% the first run
# of this ECO buffered 1,190 nets and rerouted 3,528. Setup is repaired
# before hold, and hold with scan_en free, keeping 6 ps over the
# uncertainty for the loss seen when a tile is timed flat.
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

repair_design_with_scan_enable -slew_margin 10
repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_buffer_removal
repair_hold_with_scan_paths 6

# Hold left at tile pins
# repair_timing stops within its margin on a few tile inputs (RSZ-0064,
# ing_valid into tiles 2 and 7 in the first ECO). Each such pin gets a delay
# cell of its own, until no tile pin is within 3 ps. Where the pin's driver
# is a buffer that drives it alone, the delay cell goes in front of that
# buffer, which keeps the pin's edge: an HB1xp67 on ing_valid itself gave
# 59.5 ps of transition against the tile's 50 ps bound (run 16).
proc delay_cell_load {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [llength [get_pins -of_objects $net]] != 2} {
    return $pin
  }
  set inst [get_cells -of_objects $driver]
  if {![get_property [get_lib_cells -of_objects $inst] is_buffer]} {
    return $pin
  }
  return [get_pins -of_objects $inst -filter "direction == input"]
}

# Both corners' libraries hold the cell, and insert_buffer takes one.
set delay_cell  [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set delay_cells 0
unset_case_analysis [get_ports scan_en]
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max 3.0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path pin]
    if {[regexp {^g_tile\\?\[\d\\?\]\.u_tile/} [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} break
  foreach pin $pins {
    insert_buffer -buffer_cell $delay_cell -load_pins [delay_cell_load $pin] \
      -buffer_name tile_hold_$delay_cells -net_name tile_hold_net_$delay_cells
    incr delay_cells
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "eco: $delay_cells delay cells at tile pins"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Cells that the repair left alone are locked, so only new and resized
# cells move into the rows.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [placement_of $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
# A new or resized cell keeps one site free on each side. In the first run
# of this ECO the router stopped in its third pass with DRT-1231 on the
# scan enable pin of a flop that the repair had not touched; new cells
# abutting old ones change the access patterns that the router chose for
# the old cells' pins with their wires in place.
set changed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}
foreach inst $changed { dpl::set_padding_inst $inst 1 1 }
detailed_placement
foreach inst $changed { dpl::set_padding_inst $inst 0 0 }
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $changed] new or resized cells legalized with one free site each side"

# Every net on a new, resized or moved cell loses its wires, and the
# global route gives it new guides for the detailed router.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq [placement_of $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: [dict size $touched] nets on changed cells, $rewired wires removed"

global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing eco_global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Pins without access
# The router's pin access runs here first, and every cell pin that finds no
# preferred access point has its net's wire removed, so that the router
# makes the net new within its guide rather than tearing it up later. If
# the router still stops on DRT-1231, the same is done with the access
# points that its run left, and it runs once more.
proc remove_wires_at_pins_without_access {block} {
  set nets [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {![llength [$iterm getPrefAccessPoints]]} {
        dict set nets [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: [dict size $nets] nets with a pin without access point, $removed wires removed"
  return [dict size $nets]
}

pin_access
remove_wires_at_pins_without_access $block

proc route_eco {} {
  global build
  detailed_route \
    -output_drc      $build/reports/eco_drc.rpt \
    -droute_end_iter 20 \
    -verbose         1
}
if {[catch route_eco message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "eco: the router stopped with $message, and runs again"
  if {![remove_wires_at_pins_without_access $block]} {
    error "eco: the router stopped with $message, and every pin has an access point"
  }
  route_eco
}

set violations 0
if {[file exists $build/reports/eco_drc.rpt]} {
  set channel [open $build/reports/eco_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $channel
}
puts "eco: $violations router violations"

global_connect
check_supplies placed bumps
report_cell_mix "Top after the ECO"
close_stage 10_eco.odb

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/10_eco.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/10_eco.spef
}
report_clock_tree eco
report_corner_timing eco
report_allocator_paths eco
