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

# Clock edges at the tile's clock pins
# The view's checks and clock tree paths carry the tile's own clock tree,
# whose latency grows with the edge at its clock pin: with a 13 ps edge at
# FF the write pointer's flops are clocked 3.3 ps later than with an ideal
# one, and with a 23 ps edge at SS 7.2 ps later. Views written with an
# ideal edge read hold 3.3 ps better and setup about 7 ps worse than the
# tile timed flat in the top (run 19: tile 2's ing_valid held +2.0 ps in
# the top's timing and -1.3 ps flat). The top drives each tile clock pin
# from a BUFx8 of its own beside the pin (flow/swz_top/cts.tcl), and each
# view is written at the edge that it delivers at that corner, the
# midpoint over the eight tiles at the top's clock tree stage of run 20
# (clk 21.9 to 23.0 ps at SS, 15.2 to 16.2 at TT, 12.0 to 13.1 at FF;
# ring_clk 17.2 to 20.3, 12.2 to 14.5, 9.7 to 11.9). A picosecond of edge
# moves the latency by about 0.3 ps. Specification, section 8.5.
set clock_pin_edges {
  slow    {clk 22.5 ring_clk 18.8}
  typical {clk 15.7 ring_clk 13.4}
  fast    {clk 12.6 ring_clk 10.8}
}
dict for {clock edge} [dict get $clock_pin_edges $corner] {
  set_input_transition $edge [get_ports $clock]
}

# The top reads one model in both modes. With scan_en free, the model
# holds the shift arcs into scan_in as well as the functional ones.
unset_case_analysis [get_ports scan_en]

write_tile_view $build $tag

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/swz_tile.lef
  puts "wrote $build/swz_tile.lef"
}
