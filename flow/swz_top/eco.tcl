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

# Clock pin slew on ring_clk
# Sign-off bounds the slew at each register's clock pin by 60 ps at TT.
# The ring_clk tree has few sinks and long leaf nets: the clock tree stage
# of run 20 estimated 56.5 and 54.5 ps at TT (61.8 and 60.4 ps at SS) at the
# two flops of the ring reset synchronizer, and build 19a's sign-off read
# 73.5 ps at TT there on the routed wires. Each ring_clk register whose
# clock pin reads over 50 ps on the routed parasitics gets a BUFx4 beside
# it, one for the pins of a leaf net within a 20 um square. ring_clk runs at
# 10 ns, so the buffer's delay matters only to hold, which the repair below
# sees. The registers on clk are only reported: a buffer there would move
# the clock of the timed paths, and none of them failed at TT in 19a.
proc ring_clock_slew_buffers {limit} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set square [expr {20 * [$block getDbUnitsPerMicron]}]
  set groups [dict create]
  set worst [dict create clk 0.0 ring_clk 0.0]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set clocks [get_full_name [get_property $pin clocks]]
    if {[llength $clocks] != 1} continue
    set slew [get_property $pin slew_max]
    if {[dict exists $worst $clocks] && $slew > [dict get $worst $clocks]} {
      dict set worst $clocks $slew
    }
    if {$clocks ne "ring_clk" || $slew <= $limit} continue
    set box [$iterm getBBox]
    dict lappend groups [list [[$iterm getNet] getName] [expr {[$box xMin] / $square}] [expr {[$box yMin] / $square}]] \
      [list $iterm $slew]
  }
  set index 0
  dict for {group members} $groups {
    set source [$block findNet [lindex $group 0]]
    set x 0
    set y 0
    foreach member $members {
      set box [[lindex $member 0] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set buffer [odb::dbInst_create $block $master ring_clk_slew_buffer_$index]
    set net    [odb::dbNet_create $block ring_clk_slew_$index]
    $net setSigType CLOCK
    foreach member $members {
      lassign $member iterm slew
      $iterm disconnect
      $iterm connect $net
      puts [format "eco: %s/CLK at %.1f ps on %s takes ring_clk_slew_buffer_%d" \
        [[$iterm getInst] getName] $slew [$source getName] $index]
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts [format "eco: worst register clock pin slew, clk %.1f ps, ring_clk %.1f ps; %d ring_clk buffers" \
    [dict get $worst clk] [dict get $worst ring_clk] $index]
}
ring_clock_slew_buffers 50.0

repair_design_with_scan_enable -slew_margin 10
repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_buffer_removal
repair_hold_with_scan_paths 6

# Hold left at tile pins
# repair_timing stops within its margin on a few tile inputs (RSZ-0064,
# ing_valid into tiles 2 and 7 in the first ECO), where the hold fix would
# cost setup. Each such pin gets the least delay that brings its hold at FF
# to 3 ps while its setup at SS keeps 2 ps, failing that the one whose
# smaller slack is largest with both at 0 or more, and failing that the least
# that brings hold to 0. The estimates come before the wires are routed and
# were up to 2 ps off in run 19, in a window of 5 to 6 ps. The delay comes first from a slower
# flavour of the buffer that drives the pin, then from a delay cell in front
# of that buffer in each flavour, which keeps the pin's edge: an HB1xp67 on
# ing_valid itself gave 59.5 ps of transition against the tile's 50 ps bound
# (run 16). In run 18 one delay cell on each such pin left ing_valid of
# tile 6 at -8.7 ps of setup after the threshold-voltage ECO, with 9.0 ps
# of hold at FF.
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

proc pin_slack_ps {pin side corner} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -to $pin]
  if {![llength $paths]} { return 1e6 }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

proc flavour_of {master_name flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> base]} { return "" }
  set cells [get_lib_cells -quiet */$base$flavour]
  return [expr {[llength $cells] ? [lindex $cells 0] : ""}]
}

# Candidates by rising delay: the driver in its own flavour and the slower
# ones, then each smaller size, then the delay cell at SLVT, LVT and RVT
proc add_hold_delay {pin index hold_margin setup_margin} {
  set load   [delay_cell_load $pin]
  set driver [expr {$load eq $pin ? "" : [get_cells -of_objects $load]}]
  set trials {}

  # The driver in its own size and each smaller one, each flavour
  set driver_master ""
  set driver_cells {}
  if {$driver ne ""} {
    set driver_master [get_property $driver ref_name]
    set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f}
    regexp {^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)$} $driver_master -> own_size own_flavour
    set position [lsearch $sizes $own_size]
    set smaller [expr {$position < 0 ? {} : [lreverse [lrange $sizes 0 [expr {$position - 1}]]]}]
    foreach size [concat $own_size $smaller] {
      foreach flavour [lrange {SL L R} [expr {$size eq $own_size ? [lsearch {SL L R} $own_flavour] : 0}] end] {
        set cell [flavour_of ${size}_ASAP7_75t_SL $flavour]
        if {$cell ne ""} { lappend driver_cells [list ${size}_$flavour $cell] }
      }
    }
  }
  foreach entry $driver_cells {
    lassign $entry label cell
    replace_cell $driver $cell
    lappend trials [list driver $label [pin_slack_ps $pin min fast] [pin_slack_ps $pin max slow] $cell]
  }
  if {$driver ne ""} { replace_cell $driver [lindex [get_lib_cells */$driver_master] 0] }

  # insert_buffer appends a number to the name and returns the instance
  set delay_cell [insert_buffer -buffer_cell [flavour_of HB1xp67_ASAP7_75t_SL SL] -load_pins $load \
    -buffer_name tile_hold_$index -net_name tile_hold_net_$index]
  foreach flavour {SL L R} {
    set cell [flavour_of HB1xp67_ASAP7_75t_SL $flavour]
    replace_cell $delay_cell $cell
    lappend trials [list cell $flavour [pin_slack_ps $pin min fast] [pin_slack_ps $pin max slow] $cell]
  }

  # Hold comes first, since the threshold-voltage ECO can still speed the
  # paths behind a pin but never slow them
  set best ""
  foreach trial $trials {
    lassign $trial kind flavour hold setup
    if {$hold >= $hold_margin && $setup >= $setup_margin} {
      set best $trial
      break
    }
  }
  if {$best eq ""} {
    set score -1e9
    foreach trial $trials {
      lassign $trial kind flavour hold setup
      if {$hold >= 0 && $setup >= 0 && min($hold, $setup) > $score} {
        set best $trial
        set score [expr {min($hold, $setup)}]
      }
    }
  }
  if {$best eq ""} {
    foreach trial $trials {
      if {[lindex $trial 2] >= 0} {
        set best $trial
        break
      }
    }
  }
  if {$best eq ""} {
    set best [lindex [lsort -real -decreasing -index 2 $trials] 0]
  }
  lassign $best kind flavour hold setup cell
  if {$kind eq "driver"} {
    remove_buffers $delay_cell
    replace_cell $driver $cell
  } else {
    replace_cell $delay_cell $cell
  }
  puts [format "eco: %s takes %s %s, hold %.1f ps at FF, setup %.1f ps at SS" \
    [get_full_name $pin] [expr {$kind eq "driver" ? "its driver as" : "a delay cell at"}] $flavour $hold $setup]
  return [expr {$kind eq "cell"}]
}

set delay_cells 0
set hold_pins   0
set handled     {}
unset_case_analysis [get_ports scan_en]
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -slack_max 3.0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path pin]
    set name [get_full_name $pin]
    if {[regexp {^g_tile\\?\[\d\\?\]\.u_tile/} $name] && $name ni $handled} {
      lappend pins $pin
      lappend handled $name
    }
  }
  if {![llength $pins]} break
  foreach pin $pins {
    incr delay_cells [add_hold_delay $pin $hold_pins 3.0 2.0]
    incr hold_pins
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "eco: [llength $handled] tile pins within 3 ps of hold, $delay_cells delay cells"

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
