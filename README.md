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

One tile after detailed routing and the ECO, 155.5 x 51.8 um, outer edge
at the top (run 17).

## Status

**Release 1.0 is commit e6d74de.** Its figures come from run 17
(`runs/17_signoff_empty_build.rst`): one `make signoff` from an empty
build folder, started on commit ea21943, whose design files are those of
e6d74de; that commit changed only signoff/pending, before the top's
sign-off read it. The run took 4 h 38 min on this machine (15 cores, 48
GB). Later commits change the allocator, the tile's request budget and
the top's flow (runs 18 to 22, below); a figure names its run where it
is not release 1.0's.

| Level | Verdict in run 17 | Checks |
|---|---|---|
| swz_tile | **SIGNOFF PASS** | 28 passed; setup +2.8 ps at SS, hold +6.0 ps |
| swz_top | **SIGNOFF OPEN, not signed off** | 29 passed; slack open on its pending row: setup at SS, mode func, -17.6 ps on 8 endpoints (TNS -58.1 ps); hold +0.9 ps |

Own checks of `make signoff` in run 17: reset simulation, scan shift
through all 8 tile and 69 top chains, SLVT share (tile 6.4%, top 5.3%),
tile utilization 53.9%, channels, the final targets of both levels and
the IR maps (2.103% added at 1.25 times peak, limit 3%) pass. Flat timing
fails in mode func at SS by 16.4 ps (TNS -396.7 ps) on the same path; its
other three runs pass. `make handoff` and `make handoff-read` on run
17's databases: handoff_read: PASS. `signoff run --release` has not been
run, since slack stands in signoff/pending.

So the design as a whole is **not signed off**: the top misses setup by
17.6 ps on the allocation path, from a tile's request register through
the least-recently-granted pick and the grant OR to gnt_ok, and flat
timing by 16.4 ps. Everything else is signed off or passes.

**RTL freeze** is declared at commit 11688f0. The one-hot request slice
was changed after freeze with its own review (findings T1 and T2 of the
design review) and built in runs 16 and 17. The outlines at freeze, which
the change keeps:

| Level | Die (width x height) | Die area | Core (width x height) | Core area | Utilization |
|---|---|---|---|---|---|
| swz_tile | 155.520 x 51.840 um | 8,062.2 um2 | 154.440 x 49.680 um | 7,672.6 um2 | 53.9% (final, run 17) |
| swz_top | 640.224 x 239.760 um | 153,500.1 um2 | 639.144 x 237.600 um | 151,860.6 um2 | 49.7% (final, run 17) |

![Routed top](runs/swz_top_layout.png)

The final top after its ECOs and fill, 640.2 x 239.8 um, with the eight
tiles as blocks and the spine between the rows (run 17).

Closed: the specification and interface, the review table, the Murphi
models, the reference model, the RTL of both levels with its self-checking
bench and the tile's ring bench, the constraints of both modes, synthesis,
floorplan, power grid and placement of both levels, the tile from scan
chains through sign-off and hand-off views, the top's scan chains, clock
trees, routing, routed ECO, threshold-voltage ECO, fill, GDS and hand-off
views, and every top sign-off check but slack (run 17). `make signoff`
runs from an empty build to its end in 4 h 38 min. Coverage runs in CI.

Since release 1.0 (runs 18 and 19, `runs/18_allocation_path.rst` and
`runs/19_far_lanes.rst`): the allocation path was planned from the
floorplan up and judged at global route, where section 8.6 of the
specification asks for 55 ps of setup slack on it and on the grant selects
before detailed routing starts.

- The allocator's pick takes the request bits at its last gates, with every
  flip-flop term combined first; it is proved equivalent to release 1.0's
  allocator (`make equiv-allocator`, 1,192 of 1,192 register bits, and a
  broken copy is rejected), and the locked benches, mutants (29 of 30, 20
  of 20) and coverage pass. The picks and the grant OR are mapped as
  modules of their own and flattened after synthesis.
- The 200 request and 104 grant nets run as chains of BUFx12f repeaters,
  placed before global placement at the pitch derived for M6, and their
  hops' horizontal spans are moved to M6 in the global router's segments.
  The routed database keeps 63 to 66% of their length on M6 (run 19;
  resistance-aware routing put 7% there).
- The tile's request outputs leave 83% of the period to the top (was
  65%); the tile was hardened again on that budget and signs off on its
  own: SIGNOFF PASS, 28 checks, setup +2.6 ps, hold +5.8 ps (run 18).
- Run 18g (commit f388ed1) met the gate (allocation +70.6 ps, grant
  selects +63.2 ps). Through its routed and threshold-voltage ECOs it
  reached -8.7 ps, missed only on ing_valid of tiles 6 and 2, where the
  routed ECO's hold delay cells cost setup (run 19, section 1).
- The far spine lanes ran spans of up to 91 um on M2. The global route
  stage now moves every M2 span of 20 um or more up to M4 or M6 where the
  routing cells have room (specification, section 7.4): lanes at global
  route -16.8 to -0.6 ps, lane wire on M2 625,700 to 251,600 um in the
  routed database (build 19a, commit 3aacb27).
- The routed ECO gives each tile pin short of hold the delay that keeps
  its setup, hold first (commit 0ed2cd1). Build 19a's final top on
  that commit: setup -2.8 ps on one endpoint (ing7_valid into tile 7's
  ing_valid), every other endpoint +2.0 ps or more (allocation +14.2 ps,
  grant selects +58.3 ps, lanes +2.1 ps), hold +2.0 ps at FF. Flat timing
  of that top: func at SS +5.6 ps, func at FF hold -1.3 ps (ing2_valid
  into tile 2), shift passes.
- The routed ECO may also take a smaller size of the pin's driving buffer
  (commit 4f1f33f), and gives each ring_clk register whose clock pin reads
  over 50 ps a BUFx4 of its own (commit cf9c31d; build 19a's sign-off read
  73.5 ps at TT on the ring reset synchronizer, against 60).

**Run 20** (`runs/20_empty_build_clock_edge.rst`, design files of
cf9c31d) closed the top in the flow's timing and at sign-off (setup +1.0
ps, hold +1.2 ps), and flat timing missed hold by 0.3 ps at FF, because
the tile's views were written with an ideal edge at its clock pins. The
views are now written at the edge that the top delivers (7b8cbcb).

**Run 22** (`runs/22_empty_build_delivered_edge.rst`) is the latest `make
signoff` from an empty build on this machine, started on commit 91afa62
and ended 4 h 47 min later. Every file that its stages read is that
commit's; the commits after it change documents, the own check below, the
pending list and the record, and one change to the top's clock tree was
made and taken back (7ed6989). The figures in this section come from run 22.

| Level | Verdict in run 22 | Checks |
|---|---|---|
| swz_tile | **SIGNOFF PASS** | 28 passed; setup +2.6 ps at SS, hold +5.8 ps; `signoff run --release` on the same build: SIGNOFF PASS |
| swz_top | **SIGNOFF FAIL, not signed off** | 29 passed; record fails alone (cell area 10,889 um2 against 10,675 recorded, 2.0% over); setup +0.4 ps at SS, hold +1.9 ps, clock slew 46.3 ps at TT, DRC, LVS, IR and every function check pass |

- The top's cell area grew with the hold repair of the ingress bits, which
  the views at the delivered edge call for, and with the threshold-voltage
  ECO's SLVT swaps (74,335 cells, 4.5% SLVT). runs/signoff.csv takes the
  new figure (`--only placement --record` after the run). No sign-off of
  the top has run on the renewed record.
- At the final top: allocation +28.1 ps, grant selects +50.1 ps, spine
  lanes +2.0 ps, ing_valid +0.7 ps setup and +1.9 ps hold.
- Own checks: reset simulation, scan shift (8 tile and 69 top chains),
  SLVT share (tile 6.6%, top 4.5%), tile utilization, channels, final
  targets of both levels and the IR maps (0.231% + 1.872% = 2.102%, limit
  3%) pass. Flat timing fails (below), and so does the new clock-edge
  check, run by hand on the run's build.
- Flat timing now passes hold (+2.0 ps at FF) and misses setup at SS by 3.0
  ps (TNS -7.5 ps) on five spine lanes into tiles 7 and 3, where the top's
  timing reads +2.0 ps. The tile's views leave out the 5% early derate of
  the tile's own clock tree behind each input (about 11.5 ps at SS), and
  their 100 ps transition bound on the lanes takes back part of it.
- `make clock-edges` compares the edge that the final top delivers at the
  tiles' clock pins with the edge at which their views are written: clk
  passes at SS, TT and FF, ring_clk at SS is 2.3 ps off at tile 6 against
  a tolerance of 2 ps.
- `make handoff` and `make handoff-read` on run 22's build: 24 views with
  the IR maps; 4,035 tile and 10,796 top ports agree in the netlist, LEF
  and Liberty at SS, TT and FF; handoff_read: PASS.

![Routed top, run 22](runs/swz_top_layout_run22.png)

Open:

- The design is not signed off. The top's sign-off fails on its record
  alone, which is renewed; flat timing misses setup by 3.0 ps; the
  clock-edge check misses ring_clk at SS by 0.3 ps over its tolerance.
  All three stand in signoff/pending or are listed here with their
  figures. The next step is to carry the tile's clock tree derate into the
  views' setup and hold values and close the lanes against it, then one
  `make signoff` from an empty build.
- Release 1.1 is not made. `signoff run --release` passes at the tile and
  has not been run at the top.
- The reserve of the plan (a second copy of the tile's request registers
  at the end of its inner edge that faces the spine's middle) is not
  built, since the allocation path holds +28.1 ps at the final top without
  it.

Known weaknesses of the bench: top mutant 110 survives the top's mutants
check (run 03). It marks idle ring words valid between frames inside the
ring, which is equivalent at the top's ports, and the sign-off command lets
no bench reach inside the design. On the restructured allocator (run 18) the
draw held mutant 21, which survives: a slice pick's requested flag ignoring
tile 7, so a lone credit deny of tile 7 sets no reservation. That changes
only which cluster a slice serves next, which the locked top bench does not
check; the slice pick's unit bench catches it and runs in CI, but does not
count for sign-off. The draws of runs 19 and 20 leave survivor 22 instead (a
slice pick's counted bit stuck at 0), and the mutants check passes. The
tile's configuration has an extra bench with the tile alone, which checks
the ring rules at its ports and catches tile mutant 102 (the configuration's
error flag reloaded in every cycle of an access). At a release only the
design's own bench counts, and mutant 102 survives there (95% of the control
mutants). The tiles inside swz_top are not checked at their ports. The
protocol models use two tiles, so the eight-tile bound on the wait for a
grant rests on the bench.

## Targets and results

| Target | Specification | Measured | Source | Status |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with OCV | 888.9 ps | tile +2.8 ps at sign-off (run 17), +2.6 ps (runs 18, 20); top -17.6 ps at sign-off (run 17, release 1.0); run 20's top +1.0 ps at sign-off; run 22's top +0.4 ps at sign-off, allocation +28.1 ps, lanes +2.0 ps; flat -3.0 ps on spine lanes (run 22) | runs 17, 18, 20, 22 | met at the tile and at the top's sign-off in run 22; open flat, not yet in a release |
| Hold at SS and FF | 0 ps | tile +6.0 ps, top +0.9 ps at sign-off, +4.9 ps flat (run 17); run 20: tile +5.8 ps, top +1.2 ps at sign-off, flat -0.3 ps at FF; run 22: tile +5.8 ps, top +1.9 ps at sign-off, flat +2.0 ps | runs 17, 20, 22 | met in release 1.0 and in run 22 |
| Uncertainty and derates | 25 ps setup, 8 ps hold, 5% | in every SDC and stage; sign-off's sdc check passes at both levels | flow/constraints, run 14 | met |
| Port budgets | ing 440, egr 400, crd 360 ps, ring 4 ns | both levels' budgets pass sign-off's sdc and constrained checks (run 17) | run 17 | met |
| Tile input transitions | 100 ps lanes and scan_en, 50 ps others (section 8.5) | tile signed off at them, views hold them as max_transition (run 11); the top meets them at every tile pin, sign-off's electrical check passes 13 of 13 (run 17) | runs 11, 17 | met |
| Throughput | one request per tile per cycle | 100% (bench_tile_rate_pct) | bench workload run | met |
| Latency, uncontended | at most 9 cycles | 8 cycles (bench_latency_cycles) | bench workload run | met |
| Tile utilization | 54% | 53.9% on the final tile at the frozen outline (run 17) | run 17 | met |
| Channels between tiles | at most 10 um, no cells | 4.32 um with keep-outs, no cells, on the final top | runs 06, 09, channel check | met |
| Tile layers | M1 to M6 | routed on M1 to M6, sign-off routing check passes | run 11 | met |
| Top layers | M1 to M7, M8 and M9 power | routed on M2 to M7, grid M7 to M9; sign-off's routing check passes 6 of 6, no marker, short, open or pin outside the die (run 17) | runs 12, 17 | met |
| SLVT share | at most 25% per level | tile 6.4%, top 5.3% (run 17); tile 6.6%, top 4.5% (run 22) | vt-share check, runs 17, 22 | met |
| Scan | full scan, chains of at most 1,000 | tile 7 chains of 801 on clk, 1 of 52 on ring_clk; top 4 of 961 on clk, 1 of 77 on ring_clk; shift simulation passes all 8 tile and 69 top chains (run 17) | scan-shift and target checks, run 17 | met |
| Static IR drop | 3% at 1.25 x peak (tile 0.6%, top 1.8% at peak) | tile 0.199% and top 1.903% (VDD) at 1.25 x peak, 2.103% added (run 17); tile 0.231% (VSS) and top 1.872% (VDD), 2.102% added (run 22); sign-off's ir check passes at both levels; run 09's grid gave top VSS 4.703% | runs 09, 17, 22 | met |
| Placed instances | about 26,000 per tile, 12,500 top | tile 25,843, top 74,766 final, 61,594 of them buffers (run 17) | run 17 | recorded |
| Mutants | 85% of 30, 70% of 20 | top 29 of 30 and 20 of 20 on the restructured allocator (run 18); tile 100% and 100% with its ring bench, 95% by its own bench alone | runs 11, 18 | met, 1 survivor at the top listed |
| Coverage | 90% lines and branches | top 98.9% and 97.5%, tile 99.1% and 98.0% | signoff coverage | met |
| Sign-off | SIGNOFF PASS at both levels in one run | one `make signoff` from an empty build: run 17, tile SIGNOFF PASS, top SIGNOFF OPEN (slack); run 22, tile SIGNOFF PASS (and --release), top SIGNOFF FAIL with 29 checks passed and the record alone failing (cell area 2.0% over, renewed after the run); flat timing -3.0 ps | runs 17, 22 | open |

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
| `make route-top`, `make eco-top`, `make vt-eco-top`, `make final-top`, `make views-top` | The top's detailed route, routed ECO, threshold-voltage ECO, fill and GDS, and one-corner views |
| `make signoff-tile`, `make signoff-top` | The whole `signoff` run of one level on its final database |
| `make signoff` | Rebuilds both levels to GDS with their ECOs and views and runs both sign-off runs and every own check, all in one parallel make with pinned threads, with a summary |
| `make handoff`, `make handoff-read` | Collects both levels' hand-off views with a manifest; reads the top's LEF, Liberty and netlist into a fresh session |
| `make run-times` | Wall time, peak memory and threads of every stage and check in the build |
| `make xsim`, `make scan-shift-tile`, `make scan-shift-top` | Own checks: four-state reset simulation, scan shift through every chain |
| `make vt-share-tile`, `make vt-share-top` | Own check: SLVT share of cells |
| `make equiv-allocator`, `make unit-allocator` | The allocator proved equivalent to release 1.0's, and the unit benches of the allocator and of one slice's pick |
| `make flat-timing` | Own check: flat timing of the top with all eight tiles in sta, both modes, SS and FF |
| `make ir-maps`, `make utilization-tile`, `make channels-top` | Own checks: IR maps at 1.25 times peak, tile utilization, channel widths |
| `make clock-edges` | Own check: the clock edge that the final top delivers at each tile's clk and ring_clk pins, at SS, TT and FF, against the edge at which the tile's views were written (2 ps tolerance) |

Each own check has a self-test (`make own-selftest`, `make
check-targets-selftest`) in which it must fail on a bad input. The summary
of `make signoff` prints each level's verdict as the sign-off command gives
it, and `make handoff` collects the IR maps with the views.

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
