# ============================================================================
# final.tcl    Top fill, final database, DEF, netlist and timing
# ============================================================================

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl
source flow/swz_top/corners.tcl

read_db $build/11_vt_eco.odb
read_corner_views {slow fast}
read_liberty -corner slow $::env(TILE_BUILD)/swz_tile_ss.lib
read_liberty -corner fast $::env(TILE_BUILD)/swz_tile_ff.lib

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill in every flavour, so that each gap takes its neighbours'
# implant. Decap cells placed after routing can break spacing to the wires
# above them.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
global_connect

check_placement -verbose
check_supplies placed bumps

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set physical_only {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    lappend physical_only [$master getName]
  }
}

close_stage final.odb
write_def $build/final.def
write_verilog -remove_cells [lsort -unique $physical_only] $build/final.v
puts "wrote $build/final.def and $build/final.v"

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the writes above.
# The SDC is read once the parasitics are in, so that the port budgets hang
# on the register nearest the mean arrival of the routed tree.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $build/final.sdc

report_clock_tree final
report_corner_timing final
report_allocator_paths final
report_cell_mix "Final top"

set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^FILLER} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "final: cell area %.1f um2, tiles included, in a core of %.1f um2" $cell_area \
  [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]]

save_layout_picture $build/swz_top_routed.png
