# ============================================================================
# swz_top.sdc    Top constraints for functional and shift modes
# ============================================================================

# Mode
# Sign-off sets SIGNOFF_MODE for each of its modes. The flow leaves it unset
# and times the functional mode.
set constraint_mode func
if {[info exists ::SIGNOFF_MODE]} {
  set constraint_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set constraint_mode $::env(SIGNOFF_MODE)
}
if {$constraint_mode ni {func shift}} {
  error "swz_top.sdc: unknown mode $constraint_mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period      888.9
set ring_clk_period 10000.0
if {$constraint_mode eq "shift"} {
  set clk_period    10000.0
}

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Mode select
# scan_en is low in functional operation and high while the chains shift,
# so each mode times only its own path through the scan flops and clock gates.
set_case_analysis [expr {$constraint_mode eq "shift"}] [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the top's own registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

# Clusters
set ingress_inputs  [get_ports {ing*_valid ing*_data* ing*_be* ing*_addr* ing*_tag* ing*_op*}]
set ingress_outputs [get_ports {ing*_ready}]

set_input_delay  {*}$core_arrival -max 440.0 $ingress_inputs
set_input_delay  {*}$core_arrival -min 0.0   $ingress_inputs
set_output_delay {*}$core_arrival -max 440.0 $ingress_outputs
set_output_delay {*}$core_arrival -min 0.0   $ingress_outputs

# Slices
set egress_outputs  [get_ports {egr*}]

set_output_delay {*}$core_arrival -max 400.0 $egress_outputs
set_output_delay {*}$core_arrival -min 0.0   $egress_outputs
set_input_delay  {*}$core_arrival -max 360.0 [get_ports crd_return*]
set_input_delay  {*}$core_arrival -min 0.0   [get_ports crd_return*]

# ----------------------------------------------------------------------------
# Ring clock ports
# ----------------------------------------------------------------------------

set ring_arrival [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_arrival -max 4000.0 [get_ports {ring_req_valid ring_req_write ring_req_addr* ring_req_wdata*}]
set_input_delay  {*}$ring_arrival -min 0.0    [get_ports {ring_req_valid ring_req_write ring_req_addr* ring_req_wdata*}]
set_output_delay {*}$ring_arrival -max 4000.0 [get_ports {ring_req_ready ring_rsp_*}]
set_output_delay {*}$ring_arrival -min 0.0    [get_ports {ring_req_ready ring_rsp_*}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chain 8t+c is chain c of tile t, chains 64 to 67 are the top's own on clk
# and chain 68 its own on ring_clk. Each tile's chain 7 shifts on ring_clk.
# Every port carries a budget on its chain's clock, at 40% of that period.
set core_chains {}
set ring_chains {}
for {set chain 0} {$chain < 69} {incr chain} {
  if {($chain < 64 && $chain % 8 == 7) || $chain == 68} {
    lappend ring_chains $chain
  } else {
    lappend core_chains $chain
  }
}
set core_scan_in  [get_ports [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]
set ring_scan_in  [get_ports [lmap chain $ring_chains {format "scan_in\[%d\]" $chain}]]
set ring_scan_out [get_ports [lmap chain $ring_chains {format "scan_out\[%d\]" $chain}]]

set_input_delay  {*}$core_arrival -max [expr {0.4 * $clk_period}]      $core_scan_in
set_input_delay  {*}$core_arrival -min 0.0                             $core_scan_in
set_output_delay {*}$core_arrival -max [expr {0.4 * $clk_period}]      $core_scan_out
set_output_delay {*}$core_arrival -min 0.0                             $core_scan_out
set_input_delay  {*}$ring_arrival -max [expr {0.4 * $ring_clk_period}] $ring_scan_in
set_input_delay  {*}$ring_arrival -min 0.0                             $ring_scan_in
set_output_delay {*}$ring_arrival -max [expr {0.4 * $ring_clk_period}] $ring_scan_out
set_output_delay {*}$ring_arrival -min 0.0                             $ring_scan_out

# Core chains in the functional mode
# Setup of these ports is false in this mode alone, and their hold stays
# timed. The ring chains meet their 4 ns budget and stay timed. Flat timing
# checks that each core scan_in reaches one SI pin and each core scan_out
# carries one scan flop.
if {$constraint_mode eq "func"} {
  # scan_en is held low, so every SI pin that scan_in reaches is deselected
  set_false_path -setup -from $core_scan_in
  # scan_out is read only while the chains shift
  set_false_path -setup -to   $core_scan_out
}

# ----------------------------------------------------------------------------
# Asynchronous paths
# ----------------------------------------------------------------------------

# Every bound is one core period, well inside the latency of a two-flop
# synchronizer on either clock.
set async_bound 888.9

# Core reset synchronizers
set core_reset_sync [get_pins {u_reset_ctrl.u_core_sync.first_stage*/D u_reset_ctrl.u_core_to_ring.first_stage*/D}]
# rst_n is asynchronous and reaches only the first stages of its two
# synchronizers, on clk and on ring_clk. Its delay there is bounded.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

# Ring reset synchronizer
set ring_reset_sync [get_pins u_reset_ctrl.u_ring_sync.first_stage*/D]
# ring_rst_n is asynchronous and reaches only the first stage of its
# synchronizer on ring_clk. Its delay there is bounded.
set_max_delay $async_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync

# Synchronized ring reset into clk, for the cold reset
set ring_reset_to_core [get_pins u_reset_ctrl.u_ring_to_core.first_stage*/D]
# The ring reset is a level that lasts eight ring_clk cycles at least, so
# only its delay into the first stage is bounded.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_reset_to_core
set_false_path -hold -from [get_clocks ring_clk] -to $ring_reset_to_core

# Top register request into its synchronizer
set request_sync [get_pins u_top_regs.u_req_sync.first_stage*/D]
# The request is a level that the ring master holds until it sees the
# acknowledge, so only its delay into the first stage is bounded.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# Acknowledge into the ring master's synchronizer
set ack_sync [get_pins u_ring_master.u_ack_sync.first_stage*/D]
# The acknowledge is a level that the top registers hold until the request
# falls, so only its delay into the first stage is bounded.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk] -to $ack_sync
set_false_path -hold -from [get_clocks clk] -to $ack_sync

# Ring master holding registers into the top registers
set holding [get_cells {u_ring_master.top_write* u_ring_master.top_reg* u_ring_master.top_wdata*}]
# Write flag, register number and write data are loaded no later than the
# request rises and hold until the acknowledge falls, so the core side reads
# them settled after the request's two synchronizer stages.
set_max_delay $async_bound -ignore_clock_latency -from $holding -to [get_clocks clk]
set_false_path -hold -from $holding -to [get_clocks clk]

# Top register response into the ring master
set response [get_cells {u_top_regs.rdata* u_top_regs.error*}]
# Read data and error are written with the acknowledge and hold until the
# next access, and the ring master reads them only after the synchronized
# acknowledge has risen.
set_max_delay $async_bound -ignore_clock_latency -from $response -to [get_clocks ring_clk]
set_false_path -hold -from $response -to [get_clocks ring_clk]
