# ============================================================================
# views.tcl    Routed top's LEF and Liberty at one corner
# ============================================================================

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl
source flow/scripts/backend.tcl

# One corner per session, tile view included. With several loaded, every
# view gets the slow clock-to-output, which hides hold at the next level.
set corner $::env(VIEW_CORNER)
set tag    [string tolower [dict get $corner_tags $corner]]

read_db $build/final.odb
read_corner_views [list $corner]
read_liberty $::env(TILE_BUILD)/swz_tile_$tag.lib
read_spef $build/final.spef

# The next level times its own drivers into these ports. The SDC's
# set_driving_cell would add the driver's delay to every arc of the model,
# so it is ignored while the constraints are read.
source flow/scripts/view_derates.tcl
record_view_derates on
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
record_view_derates off

# With scan_en free, the model holds the shift arcs as well
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name swz_top_$tag -cell_name swz_top $build/swz_top_$tag.lib

# The model has an ideal edge at every input. Its checks take the derate of
# the top's own data path from each input (view_derates.tcl). Chains 8t+7
# and 68 shift on ring_clk.
set ring_scan_in [lmap chain {7 15 23 31 39 47 55 63 68} {format "scan_in\[%d\]" $chain}]
set check_derates [view_check_derates [get_ports [list ring_req_* ring_rst_n {*}$ring_scan_in]] {}]
add_view_check_derates $build/swz_top_$tag.lib $check_derates $build/swz_top_${tag}_check_derates.rpt
puts "wrote $build/swz_top_$tag.lib"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/swz_top.lef
  puts "wrote $build/swz_top.lef"
}
