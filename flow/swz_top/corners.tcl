# ============================================================================
# corners.tcl    Top stage sessions at SS and FF with tile views
# ============================================================================

source flow/scripts/backend.tcl

# Tracked misses, printed by every check
# The SDC bounds the reset ports into their synchronizers by set_max_delay
# alone, without an input delay, and check_setup counts those first stages
# as unconstrained.
set listed_misses {
  u_reset_ctrl.u_*.first_stage*/D    "reset ports without input delay"
}

# The tile enters each corner through its own Liberty view. The SDC is read
# once per session, after ::clock_tree_built is set, because OpenSTA can't
# replace port delays that hang on a reference pin.
proc open_top_stage {db_name {tree_built 1}} {
  global build dont_use_cells
  set tile_build $::env(TILE_BUILD)
  read_db $build/$db_name
  read_corner_views {slow fast}
  read_liberty -corner slow $tile_build/swz_tile_ss.lib
  read_liberty -corner fast $tile_build/swz_tile_ff.lib
  set ::clock_tree_built $tree_built
  read_checked_sdc $::env(SDC_FILE)
  set_parasitics
  set_dont_use $dont_use_cells
}

# Worst paths into the allocator's flops at SS, with the clock paths and
# every stage, for the breakdown of the one-cycle allocation path
proc report_allocator_paths {tag} {
  global build
  report_checks -path_delay max -scenes slow -path_group clk -sort_by_slack -to [get_pins u_allocator.*/D] \
    -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 1 > $build/reports/$tag.allocator.rpt
}
