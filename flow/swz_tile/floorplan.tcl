# ============================================================================
# floorplan.tcl    Tile outline, rows, tracks and taps
# ============================================================================

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl

read_physical_views
read_timing_views
read_verilog $build/synth/results/1_2_yosys.v
link_design swz_tile
read_checked_sdc $::env(SDC_FILE)
report_cell_mix "Synthesized netlist"

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {name} {
  global db dbu
  set master [$db findMaster $name]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Area budget
# ----------------------------------------------------------------------------

# Final utilization counts scan flops, port buffers, the clock tree, repair
# and taps. Scan and port buffers are known exactly from the netlist. Tree,
# hold and setup repair are an allowance on the synthesized area.
set target_utilization 0.54
set tree_repair_growth 0.08

set synth_area 0.0
set scan_area  0.0
set flop_count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set synth_area [expr {$synth_area + [master_area $name]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    set scan_area [expr {$scan_area + [master_area SDFHx${drive}_ASAP7_75t_$vt] - [master_area $name]}]
    incr flop_count
  }
}

set port_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni {clk ring_clk}} { incr port_count }
}
set port_buffer_area [expr {$port_count * [master_area BUFx2_ASAP7_75t_L]}]
set tree_repair_area [expr {$tree_repair_growth * $synth_area}]
set placed_area [expr {$synth_area + $scan_area + $port_buffer_area + $tree_repair_area}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was frozen with the RTL at 155.520 x 51.840 um, the 1:3
# outline of 54% utilization, and the top's floorplan and limits are built
# on it. Later RTL changes are budgeted against it, not resized. Four rows
# above and below the core leave room for the pin escapes of both long
# edges. Width is a multiple of 0.432 um, the common pitch of M3, M5 and the
# site, so the tile's pins stay on the top's tracks wherever it is placed on
# that grid.
set die_width    155.520
set die_height   51.840
set row_height   0.27
set site_width   0.054
set margin_y     [expr {4 * $row_height}]
set margin_x     [expr {10 * $site_width}]
set tap_distance 25.0
set tap_area     [master_area TAPCELL_ASAP7_75t_L]

set core_rows    [expr {int(round(($die_height - 2 * $margin_y) / $row_height))}]
set core_width   [expr {$die_width - 2 * $margin_x}]
set core_height  [expr {$core_rows * $row_height}]
set core_area    [expr {$core_width * $core_height}]
set tap_estimate [expr {$core_rows * (ceil($core_width / $tap_distance) + 2) * $tap_area}]
set core_target  [expr {($placed_area + $tap_estimate) / $target_utilization}]

set growth [expr {($placed_area - $synth_area) / $synth_area}]
puts "\nTile area budget"
puts [format "  %-34s %10d"       "flops to scan"               $flop_count]
puts [format "  %-34s %10d"       "ports to buffer"             $port_count]
puts [format "  %-34s %10.1f um2" "synthesized cells"           $synth_area]
puts [format "  %-34s %10.1f um2" "scan flops, added"           $scan_area]
puts [format "  %-34s %10.1f um2" "port buffers"                $port_buffer_area]
puts [format "  %-34s %10.1f um2" "tree and repair allowance"   $tree_repair_area]
puts [format "  %-34s %10.1f um2" "taps, estimate"              $tap_estimate]
puts [format "  %-34s %10.1f %%"  "growth over synthesis"       [expr {100 * $growth}]]
puts [format "  %-34s %10.1f um2" "core needed at 54%"          $core_target]
puts [format "  %-34s %10.1f um2" "core of the frozen outline"  $core_area]
puts [format "  %-34s %5.3f x %7.3f um" "die (height x width)"  $die_height $die_width]
puts [format "  %-34s %5.3f x %7.3f um" "core (height x width)" $core_height $core_width]
puts [format "  %-34s %10d"       "rows"                        $core_rows]
puts [format "  %-34s %10.2f"     "aspect (width / height)"     [expr {$die_width / $die_height}]]
puts [format "  %-34s %10.1f %%"  "expected final utilization"  [expr {100 * ($placed_area + $tap_estimate) / $core_area}]]
puts [format "  %-34s %10.1f %%"  "utilization after scan"      [expr {100 * ($synth_area + $scan_area) / $core_area}]]

# The final tile must stay within 55%, the upper edge of the band that the
# target check holds it to.
set expected_utilization [expr {100 * ($placed_area + $tap_estimate) / $core_area}]
if {$expected_utilization > 55.0} {
  error [format "the logic needs %.1f%% of the frozen outline's core, more than 55%%" $expected_utilization]
}

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance       $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell per constant. Each load gets its own, placed
# beside it.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

close_stage 2_floorplan.odb
