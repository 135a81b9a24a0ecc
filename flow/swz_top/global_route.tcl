# ============================================================================
# global_route.tcl    Top global route and repair at SS and FF
# ============================================================================

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl
source flow/swz_top/corners.tcl

open_top_stage 7_cts.odb

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7; M8 and M9 carry power only. The platform's
# flat 25% reduction stands in for the grid and pin access.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# The request and grant hops between the allocator's repeaters (place.tcl)
# must run their horizontal spans on M6, whose 12 ohm/um is a quarter of
# M2's. The router takes no layer range for one net. Resistance-aware
# routing with every hop among its critical nets left 7% of the request
# hops on M6 (run 18), so the hops' horizontal spans are moved to M6 in the
# router's own segments after the route, with via stacks at their ends. The
# timing below and the detailed router's guides then follow the new layers.
# Long spans of the other nets left on M2 move up to M4 or M6 after them.
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $build/reports/top_congestion.rpt \
  -allow_congestion \
  -verbose

report_hop_layers top_global_route_plain
move_hops_to_m6 top_global_route
move_long_spans_up top_global_route

estimate_parasitics -global_routing
report_corner_timing top_global_route_raw
report_closure_paths top_global_route_raw
report_hop_layers top_global_route_raw

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The clock tree stage repaired setup and hold on placement estimates, so
# this pass on global-route parasitics starts from a few hundred endpoints.
# Buffer removal is skipped: each trial removal spent minutes in its slew
# estimate. Hold goes last, with scan_en free, and keeps 6 ps over the
# uncertainty, as in the tile. Slew keeps a 25% margin: run 12 passed
# every slew limit at global route and then read 482 violators after
# detailed route, up to 1.34 times the global route's estimate (134.5 ps
# against 100 on lanes), which the routed ECO had to buffer.
set hold_margin 6

repair_design_with_scan_enable -slew_margin 25
repair_timing -setup -repair_tns 100 -skip_buffer_removal

# Allocation margin
# The allocation path must leave global route with 55 ps of setup slack
# (Specification, section 8.6), and repair stops at zero. For one more pass
# the allocator's flops see more setup uncertainty on their clock pins, 15
# ps past that, because the pass stops short of its aim (51.7 ps for 55 in
# run 18). It is taken off after the pass, which leaves the SDC's 25 ps.
set allocation_margin 70.0
set allocator_clocks  [get_pins u_allocator.*/CLK]
set_clock_uncertainty -setup [expr {25.0 + $allocation_margin}] $allocator_clocks
repair_timing -setup -repair_tns 100 -skip_buffer_removal
unset_clock_uncertainty -setup $allocator_clocks

repair_hold_with_scan_paths $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/top_congestion_repaired.rpt
move_hops_to_m6 top_global_route_repaired
move_long_spans_up top_global_route_repaired

estimate_parasitics -global_routing

global_connect
check_placement -verbose
check_constrained $listed_misses

report_corner_timing top_global_route
report_allocator_paths top_global_route
report_closure_paths top_global_route
report_hop_layers top_global_route
report_cell_mix "Top after global routing"
close_stage 8_global_route.odb

save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list {Heat Maps/Routing Congestion} true] \
  $build/swz_top_congestion.png
