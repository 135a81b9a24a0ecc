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
outer edge at the top (run 11).

## Status

The tile's figures come from commit 20da092 (run 11). The top's figures
come from run 13: the database of run 12 (stages to global route on commit
5e96622, detailed route on 70fb19e) with the routed ECO and final stages of
commit 12d0e81, signed off in parts. The top's last whole sign-off run is
run 09 (commit da51ae7). The RTL is that of commit 11688f0. Each figure
names the run in `runs/` or the check that made it. The head also carries
two flow changes that no layout has been built with yet: views whose setup
and hold values carry the derate of the block's own data paths, and a 25%
slew margin at the top's global route (run 13, sections 1 and 2).

**RTL freeze** is declared at commit 11688f0. A later change needs a reason
from a report, a review or a failing test. Runs 12 and 13 give one, for the
allocator (see below), and the change has not been made. The outlines at
freeze are:

| Level | Die (width x height) | Die area | Core (width x height) | Core area | Utilization |
|---|---|---|---|---|---|
| swz_tile | 155.520 x 51.840 um | 8,062.2 um2 | 154.440 x 49.680 um | 7,672.6 um2 | 53.3% (final, run 11) |
| swz_top | 640.224 x 239.760 um | 153,500.1 um2 | 639.144 x 237.600 um | 151,860.6 um2 | 49.6% final (run 13) |

The tile is **signed off**: `signoff run signoff/swz_tile.toml` gave SIGNOFF
PASS with all 27 checks that apply, in modes func and shift, with the
tile's inputs timed at the transition bounds of the specification (run 11).
The design as a whole is **not signed off**. Run 13's sign-off of the
top ran in four parts with --only, side by side. Function, logic,
placement, grid, power, macros, parasitics, corners, IR, DRC (the deck on
312 of the die's 1,560 windows), LVS and levels pass;
slack fails on the allocator's setup path alone (-45.9 ps, pending) and
passes hold in both modes; electrical fails on six lane pins 0.6 to 8.4 ps
over their transition bound (pending); goals and record have no figures in
a split run; routing and four timing checks had not ended when this was
written (run 13, section 4). The top's last whole
sign-off run (run 09) failed on slack, IR drop and routing, and the open
items stand in signoff/pending.
No release has been made.

![Routed top](runs/swz_top_layout.png)

The final top after its routed ECO and fill, 640.2 x 239.8 um, with the
eight tiles as blocks and the spine between the rows (run 13).

Closed: the specification and interface, the review table, the Murphi
models, the reference model, the RTL of both levels with its self-checking
bench and the tile's ring bench, the constraints of both modes, synthesis,
floorplan, power grid and placement of both levels, the tile from scan
chains through routing, ECO, GDS, hand-off views and sign-off, and the top's
scan chains, clock trees, routing with no router marker, routed ECO with no
router marker, fill and GDS (run 13). Coverage runs in CI.

Done in this round:

- The top's routed ECO runs to its end: new cells keep a free site on each
  side, and nets at pins without access are made anew, after the first
  attempt stopped on DRT-1231 (run 13). It took the lanes within 10 ps and
  hold to +5.4 ps at FF; only the allocator's path misses (-45.9 ps).
  Sign-off's slack check passes hold in both modes at both corners (run
  13), and the pending hold rows of run 09 are removed.
- Static IR drop passes on the new grid: sign-off's ir check on the final
  top, and the IR maps at 1.25 times peak, top VDD 1.875% and VSS 1.701%
  against 2.25%, 2.034% with the tile against 3% (run 13, maps in runs/).
- Flat timing of the final top passes hold in both modes at both corners
  and setup in shift mode; in func at SS it misses by 43.7 ps on the
  allocator's path (run 09: -96.7 ps on 1,377 endpoints).
- The gap between views and flat timing is explained: OpenROAD's timing
  model writer leaves set_timing_derate out of the views' setup and hold
  values. The view writers of both levels now add each input's data-path
  derate; on run 12's global route no view then reads more than 0.2 ps
  better than flat timing on setup or 3.2 ps on hold (run 13, section 1).
  Views with the addition have not been used in a layout run.
- Earlier in this round: tile input transition bounds (runs 11, 12), the
  rows cut one row from each tile against the routing shorts, VSS and VDD
  strap pairs on M8 (IR drop), useful skew on the allocator's flops (run
  12), `make signoff` as one parallel make, `make handoff`, and the
  integration notes (doc/integration.rst).

Open:

- Top setup in mode func at SS: the allocator's one-cycle path from tile
  3's request register through slice decode, least-recently-granted pick
  and grant OR to squash[6] and gnt_ok misses by 45.9 ps by the routed ECO's extraction and 43.7
  ps flat (run 13; 92.1 ps at the sign-off of run 09). Three attempts are
  recorded: repair at global route (run 06), repair_timing on the routed
  top (run 09) and useful skew on the allocator's flops (run 12); the
  routed ECO of run 13 closed every other path. Decoding the slice in the
  tile's broadcast register would take a stage off the path. It changes
  the RTL and the tile's interface and needs the review of the plan, and
  was not started.
- Flat timing fails the same path (-43.7 ps, func at SS, run 13).
- Six lane pins of tiles 6 and 2 are 0.6 to 8.4 ps over their 100 ps
  transition bound at sign-off, on nets that the routed ECO made (run 13).
- Sign-off's routing, clocks, sdc, constrained and exceptions checks on
  run 13 had not ended when this was written. The routing
  check's strip reports held router-checker markers on M2 at y = 97.96 um
  in several places, and on M3 and M4 at one spot each (run 13, section 4).
- `make signoff` has not run from an empty build to its end. From recorded
  stage times its critical path is over seven hours: the tile's chain 1 h
  18 min (run 11), the top's stages to global route about 40 min and its
  detailed route 1 h 56 min (run 12), the routed ECO 1 h 44 min and the
  final stage 22 min (run 13), and the top's sign-off, 3 h 8 min whole (run 09) and over 1 h 20 min in
  parallel parts without ending (run 13).
- Release 1.0 has not been made, and `make handoff` has not run on
  databases of the current flow.

Known weaknesses of the bench: top mutant 110 survives the top's mutants
check (run 03). It marks idle ring words valid between frames inside the
ring, which is equivalent at the top's ports, and the sign-off command lets
no bench reach inside the design. The tile's configuration has an extra
bench with the tile alone, which checks the ring rules at its ports and
catches tile mutant 102 (the configuration's error flag reloaded in every
cycle of an access). At a release only the design's own bench counts, and
mutant 102 survives there (95% of the control mutants). The tiles inside
swz_top are not checked at their ports. The protocol models use two tiles,
so the eight-tile bound on the wait for a grant rests on the bench.

## Targets and results

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with OCV | 888.9 ps | tile +1.9 ps at sign-off (run 11); top -92.1 ps at sign-off, -96.7 ps flat (run 09); top -45.9 ps at sign-off on the allocator, 43 endpoints, and -43.7 ps flat (run 13) | runs 09, 11, 13 | met at the tile, open at the top |
| Hold at SS and FF | 0 ps | tile +4.1 ps at sign-off (run 11); top passes sign-off's slack check in both modes, +5.4 ps at FF after the routed ECO and flat (run 13) | runs 11, 13 | met |
| Uncertainty and derates | 25 ps setup, 8 ps hold, 5% | in every SDC and stage; sign-off's sdc check passes at both levels | flow/constraints, runs 09, 11 | met |
| Port budgets | ing 440, egr 400, crd 360 ps, ring 4 ns | both levels' budgets pass sign-off's sdc, clocks and constrained checks | runs 09, 11 | met |
| Tile input transitions | 100 ps lanes and scan_en, 50 ps others (section 8.5) | tile signed off at them; views hold them as max_transition (run 11); the top meets them at all but six lane pins, worst 108.4 ps (run 13) | runs 11, 13 | met at the tile, open at the top |
| Throughput | one request per tile per cycle | 100% (bench_tile_rate_pct) | bench workload run | met |
| Latency, uncontended | at most 9 cycles | 8 cycles (bench_latency_cycles) | bench workload run | met |
| Tile utilization | 54% | 53.3% on the final tile | run 11 | met |
| Channels between tiles | at most 10 um, no cells | 4.32 um with keep-outs, no cells, on the final top | runs 06, 09, channel check | met |
| Tile layers | M1 to M6 | routed on M1 to M6, sign-off routing check passes | run 11 | met |
| Top layers | M1 to M7, M8 and M9 power | routed on M2 to M7 with no router marker after the ECO, grid M7 to M9 (run 13); sign-off's routing check found 8 VSS shorts (run 09), whose cause is removed (run 12); on run 13 its strips found router-checker markers at three spots and it had not ended | runs 09, 12, 13 | open |
| SLVT share | at most 25% per level | tile 7.8% (run 11), top 7.3% final (run 09), 4.4% at global route (run 12), 5.7% after the routed ECO (run 13) | vt-share check, runs 09, 11, 12, 13 | met |
| Scan | full scan, chains of at most 1,000 | tile 7 chains of 795/796 on clk, 1 of 52 on ring_clk; top 4 of 961 on clk, 1 of 77 on ring_clk; shift simulation passes all 8 tile and 69 top chains | runs 08, 09, scan-shift check | met |
| Static IR drop | 3% at 1.25 x peak (tile 0.6%, top 1.8% at peak) | tile 0.159% and top 1.875% (VDD) at 1.25 x peak, 2.034% added, by the IR maps; sign-off's ir check passes at both levels (runs 11, 13); run 09's grid gave top VSS 4.703% | runs 09, 11, 13 | met |
| Placed instances | about 26,000 per tile, 12,500 top | tile 25,504 (run 11); top 74,855 final, 60,959 of them buffers (run 13) | runs 11, 13 | recorded |
| Mutants | 85% of 30, 70% of 20 | top 100% and 95%; tile 100% and 100% with its ring bench, 95% by its own bench alone | runs 03, 11 | met, 1 survivor at the top listed |
| Coverage | 90% lines and branches | top 98.9% and 97.5%, tile 99.1% and 98.0% | signoff coverage | met |
| Sign-off | SIGNOFF PASS at both levels in one run | tile SIGNOFF PASS (run 11); top SIGNOFF FAIL on slack, ir and routing, 26 checks pass (run 09); top in parts on run 13: 21 checks pass (DRC and IR among them), slack (allocator setup) and electrical (six lane pins) fail, routing and four timing checks not ended | runs 09, 11, 13 | open |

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
| `make signoff` | Rebuilds both levels to GDS with their ECOs and views and runs both sign-off runs and every own check, all in one parallel make with pinned threads, with a summary |
| `make handoff`, `make handoff-read` | Collects both levels' hand-off views with a manifest; reads the top's LEF, Liberty and netlist into a fresh session |
| `make run-times` | Wall time, peak memory and threads of every stage and check in the build |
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
