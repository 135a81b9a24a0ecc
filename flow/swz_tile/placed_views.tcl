# ============================================================================
# placed_views.tcl    Placed tile's LEF and Liberty at one corner
# ============================================================================

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl
source flow/scripts/backend.tcl

# Early views for the top's constraint checks, before the tile is routed.
# One corner per session, as for the routed views.
set corner $::env(VIEW_CORNER)
set tag    [string tolower [dict get $corner_tags $corner]]

read_db $build/7_detail_place.odb
read_corner_views [list $corner]

source flow/scripts/tile_view.tcl
read_tile_view_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

set_parasitics
estimate_parasitics -placement
write_tile_view $build $tag

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/swz_tile.lef
  puts "wrote $build/swz_tile.lef"
}
