# ============================================================================
# handoff_views.tcl    Physical netlist and mode SDC for hand-off
# ============================================================================

source flow/scripts/kit.tcl
source flow/scripts/checks.tcl
source flow/scripts/backend.tcl

read_db $build/final.odb

# Physical netlist
if {$::env(HANDOFF_VIEW) eq "netlist"} {
  write_verilog -include_pwr_gnd $build/final_physical.v
  puts "wrote $build/final_physical.v"
  exit
}

# Constraints of one mode
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
read_corner_views {slow fast}
foreach {corner lib} $::env(HANDOFF_BLOCK_LIBS) {
  read_liberty -corner $corner $lib
}
foreach corner [sta::scenes] {
  read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $build/final_$::SIGNOFF_MODE.sdc
puts "wrote $build/final_$::SIGNOFF_MODE.sdc"
