# ----------------------------------------------------------------------
# swz_top.toml    Top-level sign-off configuration
# ----------------------------------------------------------------------

include = ["signoff/swz_top.limits.toml", "signoff/swz_top.bumps.toml"]
design  = "design.json"

# The top holds eight tiles' GDS and about 60,000 cells of its own
patience = 3

# Folder of the final database and GDS (-D layout=FOLDER for another build)
[vars]
layout = "build/swz_top"

[files]
synth = "build/swz_top/synth/results/1_2_yosys.v"
odb   = "$layout/final.odb"
gds   = "$layout/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/swz_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/swz_top.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# Shift mode keeps the functional budgets, which the specification gives
# for the functional mode alone.
[[timing.port]]
name      = "ing*"
modes     = ["shift"]
input_ns  = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name      = "egr*"
modes     = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name      = "crd_return*"
modes     = ["shift"]
input_ns  = [0.0, 0.36]

[[timing.port]]
name      = "ring_req*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "ring_rsp*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

# Scan ports, on the clock of their chain
[[timing.port]]
name       = "scan_in*"
input_pct  = [0.0, 40.0]

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 40.0]

# ----------------------------------------------------------------------
# Hardened tile
# ----------------------------------------------------------------------

[[macro]]
name = "swz_tile"
lef  = "build/swz_tile/swz_tile.lef"
gds  = "build/swz_tile/final.gds"
lib  = { slow = "build/swz_tile/swz_tile_ss.lib", typical = "build/swz_tile/swz_tile_tt.lib", fast = "build/swz_tile/swz_tile_ff.lib" }

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asynchronous core reset, into two flops on clk and two on ring_clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
reason = "asynchronous ring reset, into two flops on ring_clk"

[[crossing]]
scheme = "reset"
from   = ["u_reset_ctrl.u_ring_sync.sync_out"]
reason = "synchronized ring reset, taken into two flops on clk to form the cold reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_master.top_req"]
reason = "the ring master's request to the top registers, a level held until the acknowledge, into two flops on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_top_regs.ack"]
reason = "the top registers' acknowledge, a level held until the request falls, into two flops on ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_master.top_write", "u_ring_master.top_reg", "u_ring_master.top_wdata"]
reason = "holding registers, loaded no later than the request rises and read only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_top_regs.rdata", "u_top_regs.error"]
reason = "response registers, written with the acknowledge and read only after the synchronized acknowledge has risen"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan_en is held at 0 in mode func, so the core chains' scan_in ports reach only deselected SI pins, and the SDC makes their setup false there; flat timing checks that each reaches exactly one SI pin"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped for scan flops after floorplan, and its own chains 64 to 68 are stitched by location after placement to the ports that the RTL ties low"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# The VDD and VSS bumps are in the included swz_top.bumps.toml.
[power]
workload = "test=workload"
