# ============================================================================
# floorplan.tcl    Top outline, tile rows, spine and port strips
# ============================================================================

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl

set tile_build $::env(TILE_BUILD)

read_physical_views
read_lef $tile_build/swz_tile.lef
read_timing_views
read_liberty $tile_build/swz_tile_ss.lib
read_verilog $build/synth/results/1_2_yosys.v
link_design swz_top
read_checked_sdc $::env(SDC_FILE)
report_cell_mix "Synthesized top"

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set tile_master [$db findMaster swz_tile]
set tile_width  [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Bands, south to north
# ----------------------------------------------------------------------------

# Die edge, port-buffer strip, south tiles (MX), spine, north tiles (R0),
# port-buffer strip, die edge. The strips hold one buffer for every port of
# the tile beside them and one M6 strap pair of the grid. The spine height
# starts from the first estimate and is raised to the next value that puts
# an M6 strap pair in the middle of both strips.
set row_height      0.27
set width_grid      0.432
set margin_y        [expr {4 * $row_height}]
set margin_x        0.54
set strip_height    5.4
set strap_pitch     5.4
set channel_width   4.32
set side_band       2.052
set spine_estimate  120.0

proc strap_offset {length pitch} {
  set rest [expr {fmod($length, $pitch)}]
  return [expr {min($rest, $pitch - $rest)}]
}
set spine_height [expr {$row_height * round($spine_estimate / $row_height)}]
while {[strap_offset [expr {2 * $tile_height + $spine_height}] $strap_pitch] > 1e-4} {
  set spine_height [expr {$spine_height + $row_height}]
  if {$spine_height > $spine_estimate + $strap_pitch} {
    error "no spine height puts both strips on the strap pitch"
  }
}

set die_height [expr {2 * ($margin_y + $strip_height + $tile_height) + $spine_height}]
set row_x      [expr {$margin_x + $side_band}]
set die_width  [expr {2 * $row_x + 4 * $tile_width + 3 * $channel_width}]

set south_tile_y [expr {$margin_y + $strip_height}]
set spine_y      [expr {$south_tile_y + $tile_height}]
set north_tile_y [expr {$spine_y + $spine_height}]

puts "\nTop outline"
puts [format "  %-28s %8.3f x %7.3f um" "tile (width x height)" $tile_width $tile_height]
puts [format "  %-28s %8.3f um" "channel between tiles"  $channel_width]
puts [format "  %-28s %8.3f um" "port-buffer strip"      $strip_height]
puts [format "  %-28s %8.3f um (estimate %.1f)" "spine" $spine_height $spine_estimate]
puts [format "  %-28s %8.3f x %7.3f um" "die (width x height)" $die_width $die_height]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tiles 0 to 3 west to east north of the spine at R0, tiles 4 to 7 south of
# it at MX, so every spine edge faces the spine.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "swz_tile"} { lappend tiles $inst }
}
if {[llength $tiles] != 8} {
  error "expected 8 tiles, found [llength $tiles]"
}

foreach inst $tiles {
  if {![regexp {g_tile\\?\[(\d)\\?\]} [$inst getName] -> index]} {
    error "tile [$inst getName] has no index"
  }
  set column [expr {$index % 4}]
  set x [expr {$row_x + $column * ($tile_width + $channel_width)}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_tile_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_tile_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Channels between the tiles of a row and the side bands beside them carry
# wires only.
foreach y [list $south_tile_y $north_tile_y] {
  for {set column 0} {$column < 3} {incr column} {
    set x [expr {$row_x + ($column + 1) * $tile_width + $column * $channel_width}]
    create_blockage -region [list $x $y [expr {$x + $channel_width}] [expr {$y + $tile_height}]]
  }
  create_blockage -region [list 0 $y $row_x [expr {$y + $tile_height}]]
  create_blockage -region [list [expr {$die_width - $row_x}] $y $die_width [expr {$y + $tile_height}]]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Rows are cut half a channel either side of every tile, which removes them
# from the channels and side bands, so those hold no taps either. They are
# also cut one row above and below each tile. A row that abuts a tile would
# put its M1 and M2 rails across the tile's edge, half inside the tile's
# obstruction.
tapcell \
  -distance       25.0 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x   [expr {$channel_width / 2}] \
  -halo_width_y   $row_height

repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

check_macros
close_stage 2_floorplan.odb
