# YAOUNDE-SWZ write-request crossbar

YAOUNDE-SWZ is the write-request path of a discrete GPU, between its eight
graphics processing clusters and the 24 L2 slices of its twelve GDDR6
frame-buffer partitions. Each request (a 32-byte sector with byte enables,
address, tag and opcode) has its address swizzled to a physical slice and an
in-slice address, and an allocator grants each slice one sector per cycle
against its credits. The block is built in ASAP7 at 1.125 GHz as eight
identical hardened tiles (`swz_tile`, one per cluster) under a top level
(`swz_top`) that holds the spine, the allocator and the master of a 16-bit
register ring.

![Routed tile](runs/swz_tile_layout.png)

One tile after detailed routing and the ECO at QUEUE_DEPTH 6, 155.5 x 51.8 um,
outer edge at the top (run 08).

## Status

The tile's figures come from commit 582a35a (run 08). The top's come from
commit da51ae7 (run 09), whose stages up to detailed route are those of run
07, and its IR figures from the bump file of commit 4cf18d7. The RTL is
that of commit 11688f0. Each figure names the run in `runs/` or the check
that made it.

**RTL freeze** is declared at commit 11688f0. No run since has called for an
RTL change, and a later change needs a reason from a report, a review or a
failing test. The outlines at freeze are:

| Level | Die (width x height) | Die area | Core (width x height) | Core area | Utilization |
|---|---|---|---|---|---|
| swz_tile | 155.520 x 51.840 um | 8,062.2 um2 | 154.440 x 49.680 um | 7,672.6 um2 | 53.6% (final, run 08) |
| swz_top | 640.224 x 239.760 um | 153,500.1 um2 | 639.144 x 237.600 um | 151,860.6 um2 | 48.0% at global route (run 06) |

The tile is **signed off**: `signoff run signoff/swz_tile.toml` gave SIGNOFF
PASS with every check in modes func and shift (run 08), and the project's own
checks pass on the same build. The design as a whole is **not signed off**.
The top's first whole sign-off run in modes func and shift (run 09) fails
on slack, IR drop and routing, as signoff/pending lists.

![Routed top](runs/swz_top_layout.png)

The routed top after the ECO, 640.2 x 239.8 um, with the eight tiles as
blocks and the spine between the rows (run 09).

Closed: the specification and interface, the review table, the Murphi
models, the reference model, the RTL of both levels with its self-checking
bench, the constraints of both modes, synthesis, floorplan, power grid and
placement of both levels, the tile from scan chains through routing, ECO,
GDS, hand-off views and sign-off, and the top's scan chains, clock trees,
routing with no router marker, routed ECO, fill, GDS and hand-off views.
The top's scan shift simulation passes all 69 chains, its SLVT share is
7.3% and its channels are 4.32 um with no cell. Coverage runs in CI.

The top's sign-off run (run 09) ended with SIGNOFF FAIL: 26 checks pass,
and slack, ir and routing fail. lock, size, design, structure, bench,
equiv, rtl, coverage, gatesim, crossings, placement, mutants, grid, lvs,
macros, parasitics, electrical, corners, power, drc, exceptions, clocks,
constrained, sdc, levels and goals pass. drc ran the kit's deck on 312 of
the die's 1,560 windows. The ir check had read a bump file of an earlier
die, and was run again alone with the corrected file. The routing check
fails on 8 shorts, one for each tile, between the top's VSS on M2 and the
tile's M2 obstruction.

Open:

- Top setup in mode func at SS misses by 92.1 ps on the allocator's grant,
  squash, order and reservation flops (62 endpoints, run 09). The path
  runs from the farthest tiles' req_slice outputs through the credit check
  and the least-recently-granted choice in the one cycle that the plan
  fixes. Repair at global route left -67.4 ps (run 06), and repair_timing
  on the routed top, with sizing, Vt swaps and cloning, left -92.1 ps once
  its rerouted nets were extracted.
- Top hold at FF misses by 5.3 ps on ing_valid into tile 7, in both modes
  (3 endpoints, run 09). Flat timing gives +2.8 ps there.
- Flat timing across the hierarchy fails setup in mode func at SS by 96.7
  ps on 1,377 endpoints (run 09), where the top's own timing with the
  tile's views counts 62. The tile's Liberty views hold scalar input
  constraints for an ideal edge, while the spine's lane taps and the grant
  nets bring 80 to 375 ps to 6,446 of the tiles' pins. 1,230 of the
  misses are spine lanes into the four end tiles and 80 are grant selects,
  all of which pass with the views. The fix is a slew bound on every tile input that both levels hold, with
  stronger lane taps. Hold passes flat in both modes.
- Sign-off's routing check finds 8 shorts, one for each tile, where the
  top's VSS on M2 meets the tile's M2 obstruction at the middle of the
  tile's width (run 09). They are not yet traced to the grid script.
- Static IR drop at the top fails on VSS: 3.76% at peak load against the
  top's 1.8% share (ir check run alone, run 09), and 4.703% at 1.25 times
  peak in the IR maps, 4.874% with the tile's share against 3%. VDD passes
  at 1.44% and 1.804%. Every bump row lies on a VDD strap of M8, so each
  VSS bump's current first runs 22.5 um along M9 to a VSS strap of M8. M8
  in VDD and VSS pairs under each bump row is the fix, and needs the top's
  grid rebuilt.
- `make signoff` has not run from a clean checkout to the end. The top's
  stages up to detailed route were built before the scan ports' functional
  setup became false, and a clean build repeats them with the new SDC.

Known weaknesses of the bench: top mutant 110 survives the top's mutants
check (run 03). It marks idle ring words valid between frames inside the ring,
which is equivalent at the top's ports, and the sign-off command lets no bench
reach inside the design. The tile's bench adds a tile of its own in the ring
run and checks the ring rules at its ports. There tile mutant 102 (the
configuration's error flag reloaded in every cycle of an access) is caught,
so the tile's mutants check catches 30 of 30 and 20 of 20, and the change of
mutant 110 put into every node fails the run. The tiles inside swz_top are not
checked at their ports. The protocol models use two tiles, so the eight-tile
bound on the wait for a grant rests on the bench.

## Targets and results

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with OCV | 888.9 ps | tile +2.2 ps at sign-off; top -92.1 ps at sign-off (allocator), -96.7 ps flat | runs 08, 09 | met at the tile, open at the top |
| Hold at SS and FF | 0 ps | tile +2.3 ps at sign-off; top -5.3 ps at FF at sign-off, +2.8 ps flat | runs 08, 09 | met at the tile, open at the top |
| Uncertainty and derates | 25 ps setup, 8 ps hold, 5% | in every SDC and stage; sign-off's sdc check passes at both levels | flow/constraints, runs 08, 09 | met |
| Port budgets | ing 440, egr 400, crd 360 ps, ring 4 ns | both levels' budgets pass sign-off's sdc, clocks and constrained checks | runs 08, 09 | met |
| Throughput | one request per tile per cycle | 100% (bench_tile_rate_pct) | bench workload run | met |
| Latency, uncontended | at most 9 cycles | 8 cycles (bench_latency_cycles) | bench workload run | met |
| Tile utilization | 54% | 53.6% on the final tile | run 08, utilization check | met |
| Channels between tiles | at most 10 um, no cells | 4.32 um with keep-outs, no cells, on the final top | runs 06, 09, channel check | met |
| Tile layers | M1 to M6 | routed on M1 to M6, sign-off routing check passes | run 08 | met |
| Top layers | M1 to M7, M8 and M9 power | routed on M2 to M7 with no router marker, grid M7 to M9; sign-off's routing check finds 8 VSS shorts to the tiles' M2 obstructions | run 09 | open |
| SLVT share | at most 25% per level | tile 7.6%, top 7.3%, both final | vt-share check, runs 08, 09 | met |
| Scan | full scan, chains of at most 1,000 | tile 7 chains of 795/796 on clk, 1 of 52 on ring_clk; top 4 of 961 on clk, 1 of 77 on ring_clk; shift simulation passes all 8 tile and 69 top chains | runs 08, 09, scan-shift check | met |
| Static IR drop | 3% at 1.25 x peak (tile 0.6%, top 1.8% at peak) | tile 0.171% at 1.25 x peak (VSS); top VDD 1.804%, VSS 4.703% at 1.25 x peak, 3.76% at peak | IR maps, runs 08, 09 | met at the tile, open at the top |
| Placed instances | about 26,000 per tile, 12,500 top | tile 25,816, top 52,588 (38,690 of them buffers), both final | runs 08, 09 | recorded |
| Mutants | 85% of 30, 70% of 20 | top 100% and 95%, tile 100% and 95% (seed 1) | run 03 | met, 2 survivors listed |
| Coverage | 90% lines and branches | top 98.9% and 97.5%, tile 99.1% and 98.0% | signoff coverage | met |
| Sign-off | SIGNOFF PASS at both levels in one run | tile SIGNOFF PASS; top SIGNOFF FAIL on slack, ir and routing, 26 checks pass | runs 08, 09 | open |

## Using it

The project needs these installed tools: `signoff` (the sign-off command,
whose SIGNOFF PASS alone is sign-off), OpenROAD-flow-scripts at `$FLOW_HOME`
with its ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make. `make model`
also needs Debian's `rumur` and a C compiler.

| Command | What it does |
|---|---|
| `make ci` | The test command, which CI runs: function checks, mutants and coverage at both levels, the tile flow through global placement, early sign-off of both levels, the floorplan and scan target check, own checks |
| `make model` | Both Murphi models (outside CI) |
| `make place-tile`, `make place-top` | Synthesis and the own Tcl stages through placement |
| `make final-tile`, `make views-tile` | Scan chains, clock tree, routing, ECO, GDS and one-corner views of the tile |
| `make stitch-top`, `make cts-top`, `make grt-top` | The top's scan chains, clock trees and global route with repair |
| `make route-top`, `make eco-top`, `make final-top`, `make views-top` | The top's detailed route, routed ECO, fill and GDS, and one-corner views |
| `make signoff-tile`, `make signoff-top` | The whole `signoff` run of one level on its final database |
| `make signoff` | Rebuilds both levels to GDS with their ECOs and views, then runs both sign-off runs and every own check, with a summary |
| `make xsim`, `make scan-shift-tile`, `make scan-shift-top` | Own checks: four-state reset simulation, scan shift through every chain |
| `make vt-share-tile`, `make vt-share-top` | Own check: SLVT share of cells |
| `make flat-timing` | Own check: flat timing of the top with all eight tiles in sta, both modes, SS and FF |
| `make ir-maps`, `make utilization-tile`, `make channels-top` | Own checks: IR maps at 1.25 times peak, tile utilization, channel widths |

Each own check has a self-test (`make own-selftest`, `make
check-targets-selftest`) in which it must fail on a bad input.

Build outputs go to `build/`, which may be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | The self-checking top bench, unit benches and own simulations |
| `model/` | Reference model of the address map and the Murphi models |
| `doc/` | Specification, interface, design review and integration notes |
| `flow/` | Constraints, ORFS synthesis settings and the own Tcl stages |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `scripts/` | Own checks that the sign-off command does not make |
| `runs/` | Run table, run records, layout pictures and report excerpts |
| `tests/` | Test inputs (`cases/`) and runners |
