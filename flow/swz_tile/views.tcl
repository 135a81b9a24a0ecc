# ============================================================================
# views.tcl    Routed tile's LEF and Liberty at one corner
# ============================================================================

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl
source flow/scripts/backend.tcl

# One corner per session. With several loaded, every view gets the slow
# clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set tag    [string tolower [dict get $corner_tags $corner]]

read_db $build/final.odb
read_corner_views [list $corner]
read_spef $build/final.spef

source flow/scripts/tile_view.tcl
read_tile_view_sdc $::env(SDC_FILE)

# The top reads one model in both modes. With scan_en free, the model
# holds the shift arcs into scan_in as well as the functional ones.
unset_case_analysis [get_ports scan_en]

write_tile_view $build $tag

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/swz_tile.lef
  puts "wrote $build/swz_tile.lef"
}
