# ============================================================================
# route.tcl    Top detailed routing on M2 to M7
# ============================================================================

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl
source flow/swz_top/corners.tcl
source flow/swz_top/wire_layers.tcl

open_top_stage 8_global_route.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# M8 and M9 carry the bump mesh alone. The pass count is bounded so that
# the stage ends, and the markers left over are counted below.
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route \
  -output_drc      $build/reports/route_drc.rpt \
  -droute_end_iter 20 \
  -verbose         1

set violations 0
if {[file exists $build/reports/route_drc.rpt]} {
  set channel [open $build/reports/route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
  }
  close $channel
}
puts "route: $violations router violations"

close_stage 9_route.odb

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# Written after the database, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_route.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/9_route.spef
}

report_clock_tree route
report_corner_timing route
report_allocator_paths route
report_closure_paths route
report_routed_layers route
report_cell_mix "Routed top"
