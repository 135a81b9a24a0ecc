# ============================================================================
# vt_eco.tcl    Routed top: threshold-voltage swaps on extracted parasitics
# ============================================================================

# The kit's LVT, RVT and SLVT cells of one function and drive have the same
# outline and the same pin shapes; only their threshold implant differs. A
# swap between them therefore leaves every wire in place, needs no router
# and keeps the extracted parasitics valid. This stage makes only such
# swaps, on the routed ECO's own extraction and the tile views with their
# input derates:
#   1 the driver of every tile input whose transition is within 3% of its
#     bound takes SLVT,
#   2 cells on failing setup paths go one flavour faster, one at a time,
#     and a swap stays only if its endpoint gains and hold keeps its floor.
# It stops with an error if any cell changed in anything but its flavour.
# A tile input still over its bound is reported, for sign-off to judge.

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl
source flow/swz_top/corners.tcl

read_db $build/10_eco.odb
read_corner_views {slow fast}
read_liberty -corner slow $::env(TILE_BUILD)/swz_tile_ss.lib
read_liberty -corner fast $::env(TILE_BUILD)/swz_tile_ff.lib
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/10_eco.spef
}
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
# The repair reads the wire values even when it adds no wire (RSZ-0089).
set_parasitics
set_dont_use $dont_use_cells
report_corner_timing vt_eco_start

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flavours
# ----------------------------------------------------------------------------

# BUFx4_ASAP7_75t_L -> {BUFx4_ASAP7_75t L}
proc flavour_split {master_name} {
  if {![regexp {^(.*_ASAP7_75t)_(L|R|SL)$} $master_name -> base flavour]} {
    return {}
  }
  return [list $base $flavour]
}

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Swap an instance to another flavour of its cell. Returns 1 on a change.
proc swap_flavour {inst_name flavour} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set parts [flavour_split [[$inst getMaster] getName]]
  if {![llength $parts] || [lindex $parts 1] eq $flavour} {
    return 0
  }
  # Flops and clock gates keep their flavour (see data_cells below)
  if {[regexp {^(ASYNC_DFF|DFF|SDF|DH|DL|ICG)} [lindex $parts 0]]} {
    return 0
  }
  set target [lindex $parts 0]_$flavour
  if {[[ord::get_db] findMaster $target] eq "NULL"} {
    return 0
  }
  replace_cell [get_cells $inst_name] $target
  return 1
}

# ----------------------------------------------------------------------------
# 1 Transition at the tile inputs
# ----------------------------------------------------------------------------

# The routed ECO estimated its new nets from global route, and extraction
# found six lane pins over their 100 ps bound (run 13). Their drivers are
# lane taps and repair buffers, which are swapped here to SLVT.
set slew_margin 0.97

# Each tile input's bound is the max_transition of its pin in the tile's
# slow view, where the view writer put it.
proc tile_input_bounds {path} {
  set bounds [dict create]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin [string map {\\ ""} $name]
    } elseif {[regexp {^\s*max_transition\s*:\s*([0-9.]+)} $line -> value] && [info exists pin]} {
      dict set bounds $pin $value
    }
  }
  close $channel
  if {![dict size $bounds]} {
    error "vt_eco: no input bound in $path"
  }
  return $bounds
}
set bounds [tile_input_bounds $::env(TILE_BUILD)/swz_tile_ss.lib]

proc tile_pins_near_bound {margin} {
  global bounds
  set pins {}
  foreach pin [get_pins g_tile*.u_tile/*] {
    if {[get_property $pin direction] ne "input"} continue
    set port [regsub {^.*/} [get_full_name $pin] {}]
    if {![dict exists $bounds $port]} continue
    set limit [dict get $bounds $port]
    set slew [get_property $pin slew_max]
    if {$slew > $margin * $limit} {
      lappend pins [list [get_full_name $pin] $slew $limit]
    }
  }
  return $pins
}

# Hold is timed with scan_en free, as in the routed ECO. No swap may take
# the worst hold below 6 ps, or below the routed ECO's figure if that is
# lower.
proc worst_hold_ps {} {
  set worst 1e9
  foreach corner [sta::scenes] {
    set worst [expr {min($worst, [slack_ps $corner min])}]
  }
  return $worst
}
unset_case_analysis [get_ports scan_en]
set hold_floor [expr {min(6.0, [worst_hold_ps])}]

# The driver goes first. Where the pin is still over its bound, the
# driver's own input driver follows, since a faster edge into the driver
# gives a faster edge out of it.
proc swap_with_hold_floor {inst_name} {
  global hold_floor
  set inst [get_cells $inst_name]
  set old [get_property $inst ref_name]
  if {![swap_flavour $inst_name SL]} {
    return 0
  }
  if {[worst_hold_ps] < $hold_floor} {
    replace_cell $inst $old
    puts "vt_eco: $inst_name kept as $old, for hold"
    return 0
  }
  return 1
}
proc drivers_of {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  return [lmap driver [get_pins -of_objects $net -filter "direction==output"] {
    get_full_name [get_cells -of_objects $driver]
  }]
}

set slew_swaps 0
foreach item [tile_pins_near_bound $slew_margin] {
  lassign $item pin_name slew limit
  foreach inst_name [drivers_of $pin_name] {
    if {[swap_with_hold_floor $inst_name]} {
      incr slew_swaps
      puts [format "vt_eco: %s at %.1f ps of %.1f: driver %s to SLVT, now %.1f ps" $pin_name $slew $limit \
        $inst_name [get_property [get_pins $pin_name] slew_max]]
    }
    if {[get_property [get_pins $pin_name] slew_max] <= $limit} continue
    foreach input [get_pins -of_objects [get_cells $inst_name] -filter "direction==input"] {
      foreach upstream [drivers_of [get_full_name $input]] {
        if {[swap_with_hold_floor $upstream]} {
          incr slew_swaps
          puts [format "vt_eco: %s: its driver's driver %s to SLVT, now %.1f ps" $pin_name \
            $upstream [get_property [get_pins $pin_name] slew_max]]
        }
      }
    }
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "vt_eco: $slew_swaps drivers of tile inputs swapped to SLVT"

# ----------------------------------------------------------------------------
# 2 Setup, by flavour swaps
# ----------------------------------------------------------------------------

# repair_timing's threshold swap stops with a segmentation fault in the
# global router's callback on a routed database (grt::GlobalRouter::
# addDirtyNet under VTSwapSpeedMove), as on the tile. These procedures are
# those of the tile's ECO (flow/swz_tile/eco.tcl).

proc next_flavour {master_name direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> base flavour]} { return "" }
  set steps [dict get {faster {R L L SL SL {}} slower {SL L L R R {}}} $direction]
  set next [dict get $steps $flavour]
  return [expr {$next eq "" ? "" : "$base$next"}]
}

proc worst_slack_ps {side} {
  set worst 1e9
  foreach corner [sta::scenes] {
    set worst [expr {min($worst, [slack_ps $corner $side])}]
  }
  return $worst
}

# Data path cells of a path, from the endpoint back to the launching flop,
# tile or input port. Flops and clock gates are left alone: their clock
# pins load a built tree, and an SLVT flop's larger clock pin took the
# clock slew at u_allocator.gnt_sel_src[27] to 61.0 ps at TT against
# sign-off's 60 ps in the first run of this stage (run 14).
proc data_cells {path_end} {
  set cells {}
  set names {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    set inst [$pin instance]
    if {$inst eq "NULL"} break
    set name [get_full_name $inst]
    if {[string match {g_tile*} $name]} break
    if {[string match */CLK [get_full_name $pin]]} break
    if {[regexp {^(ASYNC_DFF|DFF|SDF|DH|DL|ICG)} [get_property $inst ref_name]]} continue
    if {$name ni $names} {
      lappend names $name
      lappend cells $inst
    }
  }
  return $cells
}

proc repair_by_flavour {side margin other_floor} {
  set direction [expr {$side eq "max" ? "faster" : "slower"}]
  set other     [expr {$side eq "max" ? "min" : "max"}]
  set property  "slack_$side"
  set swapped 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set work {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin] {
      lappend work [list [$path_end pin] [data_cells $path_end]]
    }
    if {![llength $work]} break
    foreach entry $work {
      lassign $entry endpoint cells
      foreach inst $cells {
        set slack [get_property $endpoint $property]
        if {$slack >= $margin} break
        set old [get_property $inst ref_name]
        set new [next_flavour $old $direction]
        if {$new eq ""} continue
        replace_cell $inst $new
        if {[worst_slack_ps $other] < $other_floor || [get_property $endpoint $property] <= $slack} {
          replace_cell $inst $old
        } else {
          incr swapped
        }
      }
    }
  }
  return $swapped
}

# Setup keeps 2 ps, as in the tile's ECO, and hold the floor of section 1.
set setup_margin 2
unset_case_analysis [get_ports scan_en]
set faster [repair_by_flavour max $setup_margin $hold_floor]
set_case_analysis 0 [get_ports scan_en]
puts "vt_eco: $faster cells made faster for setup, hold floor [format %.1f $hold_floor] ps"

# ----------------------------------------------------------------------------
# Only flavours changed
# ----------------------------------------------------------------------------

set swapped [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "vt_eco: $name is a new instance"
  }
  set before [dict get $masters_before $name]
  set after  [[$inst getMaster] getName]
  if {$before eq $after} continue
  set parts_before [flavour_split $before]
  set parts_after  [flavour_split $after]
  if {![llength $parts_before] || [lindex $parts_before 0] ne [lindex $parts_after 0]} {
    error "vt_eco: $name changed from $before to $after, not only in flavour"
  }
  dict incr swapped [lindex $parts_after 1]
}
if {[llength [$block getInsts]] != [dict size $masters_before]} {
  error "vt_eco: instances were removed"
}
puts "vt_eco: swapped to LVT [dict get $swapped L], RVT [dict get $swapped R], SLVT [dict get $swapped SL]"

set still [tile_pins_near_bound 1.0]
foreach item $still {
  puts [format "vt_eco: %s still at %.1f ps of %.1f" {*}$item]
}

report_cell_mix "Top after the threshold swaps"
close_stage 11_vt_eco.odb

# No wire changed, so the routed ECO's extraction stands for this database.
file copy -force $build/10_eco.spef $build/11_vt_eco.spef
report_corner_timing vt_eco
report_allocator_paths vt_eco

# A tile input still over its bound is left to sign-off's electrical check,
# which fails on it.
puts "vt_eco: [llength $still] tile inputs over their transition bound"
