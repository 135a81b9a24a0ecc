# ============================================================================
# abstract.tcl    Tile LEF and SS Liberty for the top
# ============================================================================

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl

read_db $build/7_detail_place.odb

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

write_abstract_lef -bloat_occupied_layers $build/swz_tile.lef

# ----------------------------------------------------------------------------
# Liberty at SS
# ----------------------------------------------------------------------------

# The session holds the SS corner alone, so every arc is the slow one
read_timing_views
source flow/scripts/tile_view.tcl
read_tile_view_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

set_parasitics
estimate_parasitics -placement
write_tile_view $build ss
puts "wrote $build/swz_tile.lef"
