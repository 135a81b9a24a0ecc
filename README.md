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
outer edge at the top, with the one-hot request slice (run 16).

## Status

The RTL is that of commit 96adf49, which holds the request slice one-hot
in the tile's broadcast register (see below). Run 16
(`runs/16_one_hot_slice.rst`) built it with `make signoff` on commits
384d66b and e5088b9: the tile through sign-off, and the top through its
routed ECO, threshold-voltage ECO and final stage. Top figures of
sign-off, flat timing, IR and hand-off still come from runs 14 and 15, on
the RTL of commit 11688f0, where run 16 has none; each figure names the
run in `runs/` or the check that made it.

**RTL freeze** is declared at commit 11688f0. A later change needs a reason
from a report, a review or a failing test. Runs 12 to 14 give one, for the
allocator (see below). The change, the one-hot request slice in the tile's
broadcast register, was made after freeze with its own review (findings
T1 and T2 of the design review) and built in run 16. The outlines at
freeze, which the change keeps, are:

| Level | Die (width x height) | Die area | Core (width x height) | Core area | Utilization |
|---|---|---|---|---|---|
| swz_tile | 155.520 x 51.840 um | 8,062.2 um2 | 154.440 x 49.680 um | 7,672.6 um2 | 53.9% (final, run 16) |
| swz_top | 640.224 x 239.760 um | 153,500.1 um2 | 639.144 x 237.600 um | 151,860.6 um2 | 49.6% final (run 14) |

The tile is **signed off** on the current RTL: in run 16, `make signoff`
gave SIGNOFF PASS for the tile with the one-hot request slice, 28 checks,
setup +2.8 ps and hold +6.0 ps, in 15 min at -j 6, with every own check
of the tile passing (reset simulation, scan shift through its 8 chains,
SLVT share 6.4%, utilization 53.9%, final targets). On the RTL of commit
11688f0, `signoff run signoff/swz_tile.toml` gave SIGNOFF
PASS with all 28 checks that apply, in modes func and shift, with the
tile's inputs timed at the transition bounds of the specification and its
views carrying their input derates (run 14; first signed off in run 11).
`make signoff` from an empty build on commit de8c01d rebuilt the tile
exactly as in run 11 and signed it off again (SIGNOFF PASS, 28 checks,
15 min at -j 6), with every own check of the tile passing (run 15).

The design as a whole is **not signed off**. On the current RTL the top
gave SIGNOFF FAIL in run 16 (`make signoff`, 1 h 41 min at -j 8): 27
checks passed, among them clocks, routing, IR, DRC, LVS and every
function check; slack and electrical are open on their pending rows
(-16.7 ps of setup at SS on 10 endpoints, TNS -67.7 ps, against -41.9
ps and -219.9 ps on the old RTL; two ing_valid pins of the tiles at 59.5
ps behind hold delay cells against their 50 ps bound); and the record
check failed because runs/signoff.csv still held the old RTL's figures.
Hold passes (+0.9 ps). Flat timing fails by 15.5 ps. The run 15 clock
slew miss at TT is gone. On the old RTL, one whole `signoff run signoff/swz_top.toml` on the final top of run 14
(its first threshold-voltage ECO, 14a) ended SIGNOFF FAIL after 3 h 16
min, with 25 checks passed: DRC (the deck on 312 of the die's 1,560
windows), LVS, routing's own items (no router-checker marker left, no
short, open or pin outside the die), IR, power, sdc, constrained,
exceptions, crossings, corners, levels and goals among them. Slack was
open on its pending row (setup at SS, -41.9 ps on the allocator). Routing
and electrical failed only on two pending rows that nothing failed under
any more (the shorts of run 09 and the lane-pin slews of run 13); they had
been taken out of signoff/pending after the run had read it. Clocks failed
on one pin: 61.0 ps of clock slew at TT against 60 ps at a flop that the
ECO had swapped to SLVT. The ECO now keeps flops in their flavour (14b),
and on that database, whose wires are the same, `signoff run --only
clocks,slack,electrical` passed electrical (13 of 13) and left slack
open on its pending row (-41.9 ps, 12 endpoints); its clocks check waits
on a timing audit of over an hour and had not ended when the run was
stopped at landing. In 14b every flop and clock gate has the flavour it
had in run 13 (compared in the final DEFs), so the pin that failed is an
LVT flop again. The whole sign-off run of 14b (run 15) still failed
clocks at that pin, by 0.879 ps (60.879 ps at TT), with slack open and
the other checks read passing. The cause is the pin's driver, the second
of the two BUFx4 of useful skew in front of the allocator's flops, which
the clock tree stage places but does not size. The flop's flavour was
worth 0.17 ps.
No release has been made.

![Routed top](runs/swz_top_layout.png)

The final top after its ECOs and fill, 640.2 x 239.8 um, with the eight
tiles as blocks and the spine between the rows, on the current RTL (run
16; not signed off).

Closed: the specification and interface, the review table, the Murphi
models, the reference model, the RTL of both levels with its self-checking
bench and the tile's ring bench, the constraints of both modes, synthesis,
floorplan, power grid and placement of both levels, the tile from scan
chains through sign-off and hand-off views, and the top's scan chains,
clock trees, routing, routed ECO with no router marker, threshold-voltage
ECO, fill, GDS and hand-off views (run 14). Coverage runs in CI.

Done in this round:

- The one-hot request slice (run 16): the tile's B and P hold the physical
  slice in 24 bits and the allocator takes each slice's request bit from
  the spine. Both unit benches check it and were seen to fail on broken
  copies; its review found the tile outgrowing its frozen outline (T1),
  and the tile's floorplan now holds that outline. The tile was rebuilt
  and signed off; the top's worst setup at SS after its ECOs went from
  -41.9 to -16.7 ps by the stages' own timing.
- Useful-skew chains at the top's clock tree, one per leaf net and 20 um
  square at the middle of their flops, in place of one per leaf net at its
  first flop, which had driven flops 67 um apart (run 15's clock slew miss
  at TT): worst estimated TT slew 23.2 ps, was 55.6 ps (run 16, section 3).
- The routed ECO's delay cells at tile pins ran for the first time and
  needed a fix (one lib cell for insert_buffer). The top's detailed route
  took 41 min and its routed ECO 42 min (run 16), against 1 h 56 min and
  1 h 44 min before.
- A threshold-voltage ECO stage on the routed top (flow/swz_top/vt_eco.tcl,
  run 14). It swaps cells only between LVT, RVT and SLVT, which share
  outline and pins, so no wire moves and no router runs (under 4 min). It
  brought every tile input within its transition bound (worst 108.4 to
  99.8 ps) and, with the tile views that carry their input derates, took
  setup at SS from -45.9 ps on 130 endpoints to -41.9 ps on 12. Flops and
  clock gates keep their flavour: an SLVT flop broke the clock slew limit
  at TT in 14a.
- Flat timing of the final top: only mode func at SS fails, by 39.7 ps
  (TNS -1,004.1 ps) on the allocator's path and by up to 22.1 ps on grant
  selects into tile 3 (run 14; run 13 read -43.7 ps and -1,548.4 ps).
- The tile's whole sign-off run with its rewritten views: SIGNOFF PASS, 28
  checks (run 14).
- The top's whole sign-off run on 14a, and clocks, slack and electrical
  on 14b (see above).
- `make handoff` on the final databases of run 14 (14b), and `make
  handoff-read` read them into a fresh session: handoff_read: PASS (run
  14, section 6).
- Every own check of `make signoff` on the final databases of run 14:
  reset simulation, scan shift through all 8 tile and 69 top chains, SLVT
  share (tile 7.8%, top 6.0%), tile utilization 53.3%, channels, the final
  target checks of both levels, IR maps (ir_maps: PASS); flat timing
  fails as above. The top's channel check read 14a, whose placement is
  14b's; the others read 14b.
- Earlier in this round: the routed ECO of the top (run 13), the grid with
  M8 pairs and IR drop within its shares (runs 12, 13), the derates in the
  views' check values (run 13), tile input transition bounds (runs 11,
  12), useful skew on the allocator's flops (run 12).

Open:

- Top setup in mode func at SS: on the current RTL, -16.7 ps at sign-off
  on the allocation path from tile 3's req_slice[3] to gnt_ok[6], 10
  endpoints, TNS -67.7 ps, and up to -12.1 ps on grant selects into tiles
  3 and 0 (run 16). On the old RTL
  the allocation path missed by 41.9 ps at sign-off (run 14). Five
  attempts are recorded: repair at global route (run 06), repair_timing
  on the routed top (run 09), useful skew on the allocator's flops (run
  12), SLVT on every cell of the path (run 14) and the one-hot request
  slice (run 16). The grant selects leave the same flops two skew buffers
  late, so the skew trades one path against the other.
- Tile input transitions on the current RTL: ing_valid of tiles 3 and 7
  at 59.5 ps against 50 ps at sign-off (electrical OPEN on its pending
  row), each behind a hold delay cell that the routed
  ECO put on the pin itself (run 16, section 4). The ECO script now puts
  such a cell in front of the pin's buffer; no ECO has run with it.
- Flat timing of the final top on the current RTL fails in mode func at
  SS by 15.5 ps (TNS -437.5 ps) on the allocation path and by up to 13.8
  ps on ing3_valid and ing7_valid behind the hold delay cells; the other
  three runs pass, hold +5.5 ps (run 16). On the old RTL it failed by 39.7
  ps (TNS -1,004.1 ps, run 14). In 14a it also
  failed ing4_valid and ing5_valid into tiles 4 and 5 by 2.7 and 1.2 ps,
  where flat timing hangs the input delay on a register clocked 13.0 ps
  later than the top's own timing does (run 14, section 4).
- Sign-off's whole run of the top failed on the old RTL (see above), and
  no whole run of the top has yet ended without a failure outside
  signoff/pending.
- `make signoff` has not run from an empty build to its end. By run 16's
  stage times its critical path is about 4 h 30 min: the tile's chain
  with its views about 39 min, the top's stages to global route 34 min,
  its detailed route 41 min and routed ECO 42 min, the final stage and GDS
  12 min, and the top's whole sign-off 1 h 41 min at -j 8 (run 16). Run
  16 ran in two `make signoff` runs on a build folder that held the tile.
- Run 16's top sign-off failed its record check on setup slack and
  synthesized cells, which the one-hot change moved. A run of size and
  slack with --record then wrote those figures (and hold) to
  runs/signoff.csv; its other top figures are run 15's and lie within the
  check's 2% of run 16's (run 16, section 5.1). No whole run has yet
  passed the record check on the current RTL.
- Release 1.0 has not been made.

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
| Core clock, setup at SS 0.63 V 100 C with OCV | 888.9 ps | tile +2.8 ps at sign-off on the current RTL (run 16), +1.9 ps on the old (runs 11, 14); top -16.7 ps at sign-off on the current RTL, 10 endpoints, and -15.5 ps flat (run 16); on the old RTL -41.9 ps at sign-off on the allocator, 11 endpoints, and -39.7 ps flat (run 14); -92.1 ps at sign-off and -96.7 ps flat in run 09 | runs 09, 11, 14 | met at the tile, open at the top |
| Hold at SS and FF | 0 ps | tile +6.0 ps at sign-off on the current RTL (run 16), +4.1 ps on the old (runs 11, 14); top +0.9 ps at sign-off and +5.5 ps flat on the current RTL (run 16); on the old RTL the top passes sign-off's slack check in both modes, +5.4 ps at FF by sign-off and flat (run 14) | runs 11, 14 | met |
| Uncertainty and derates | 25 ps setup, 8 ps hold, 5% | in every SDC and stage; sign-off's sdc check passes at both levels | flow/constraints, run 14 | met |
| Port budgets | ing 440, egr 400, crd 360 ps, ring 4 ns | both levels' budgets pass sign-off's sdc and constrained checks (run 14) | run 14 | met |
| Tile input transitions | 100 ps lanes and scan_en, 50 ps others (section 8.5) | tile signed off at them; views hold them as max_transition (run 11); on the current RTL two ing_valid pins read 59.5 ps behind hold delay cells (run 16); on the old RTL the top meets them at every tile pin, worst 99.8 ps, and sign-off's electrical check passes on its items (run 14) | runs 11, 14, 16 | open on the current RTL |
| Throughput | one request per tile per cycle | 100% (bench_tile_rate_pct) | bench workload run | met |
| Latency, uncontended | at most 9 cycles | 8 cycles (bench_latency_cycles) | bench workload run | met |
| Tile utilization | 54% | 53.9% on the final tile at the frozen outline (run 16); 53.3% on the old RTL (run 11) | runs 11, 16 | met |
| Channels between tiles | at most 10 um, no cells | 4.32 um with keep-outs, no cells, on the final top | runs 06, 09, channel check | met |
| Tile layers | M1 to M6 | routed on M1 to M6, sign-off routing check passes | run 11 | met |
| Top layers | M1 to M7, M8 and M9 power | routed on M2 to M7, grid M7 to M9; sign-off's routing check finds no marker, short, open or pin outside the die (run 14, its only fail a stale pending row) | runs 12, 14 | met |
| SLVT share | at most 25% per level | tile 6.4% on the current RTL (run 16); tile 7.8%, top 6.0% on the old (run 14) | vt-share check, runs 14, 16 | met |
| Scan | full scan, chains of at most 1,000 | tile 7 chains of 801 on clk, 1 of 52 on ring_clk on the current RTL (run 16), 795/796 on the old; top 4 of 961 on clk, 1 of 77 on ring_clk; shift simulation passes all 8 tile and 69 top chains | scan-shift and target checks, run 14 | met |
| Static IR drop | 3% at 1.25 x peak (tile 0.6%, top 1.8% at peak) | tile 0.199% and top 1.903% (VDD) at 1.25 x peak, 2.103% added, by the IR maps; sign-off's ir check passes at both levels (run 16; run 14 on the old RTL: 2.034%); run 09's grid gave top VSS 4.703% | runs 09, 14, 16 | met |
| Placed instances | about 26,000 per tile, 12,500 top | tile 25,843 (run 16), 25,504 on the old RTL (run 11); top 74,855 final, 60,959 of them buffers (runs 13, 14) | runs 11, 14 | recorded |
| Mutants | 85% of 30, 70% of 20 | top 100% and 95%; tile 100% and 100% with its ring bench, 95% by its own bench alone | runs 03, 11 | met, 1 survivor at the top listed |
| Coverage | 90% lines and branches | top 98.9% and 97.5%, tile 99.1% and 98.0% | signoff coverage | met |
| Sign-off | SIGNOFF PASS at both levels in one run | tile SIGNOFF PASS on the current RTL in `make signoff` (run 16), and on the old (runs 14, 15, the latter from an empty build); top SIGNOFF FAIL on the current RTL, 27 passed, slack and electrical open, record failed on figures the RTL change moved (run 16); top SIGNOFF FAIL on 14a (25 checks pass, slack open, routing and electrical on stale pending rows only, clocks on one pin) and on 14b (clocks on one pin at TT by 0.879 ps, slack open, routing, ir and macros not read) | runs 14, 15 | open |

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
