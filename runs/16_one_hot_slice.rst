.. ============================================================================
.. 16_one_hot_slice.rst    One-hot request slice, tile and top rebuilt
.. ============================================================================

=====================================================================
Run 16: one-hot request slice, the tile signed off, the top rebuilt
=====================================================================

Run 16 built the design with the one-hot request slice (commit 96adf49)
and the clock tree stage's new useful-skew chains (commit 384d66b). `make
signoff` ran on commit 384d66b from 19:24 UTC in a build folder that held
the new tile through its views (built by `make views-tile` on 96adf49,
whose tile files are those of 384d66b) and no top. Its routed ECO stopped
on a fault of the ECO script (section 4), and `make signoff` ran again on
commit e5088b9 from 20:43 UTC, from the routed ECO on. The tile's sign-off
and own checks ran to their end in both. The top's stages ran to the final
database, and every check of `make signoff` ran to its end (section 5).

1 The change and its reason
===========================

The allocation path from a tile's broadcast register B to the allocator's
grant flip-flops missed setup at SS by 92.1 ps at the sign-off of run 09
and by 41.9 ps at that of run 14, after four attempts (repair at global
route, repair on the routed top, useful skew, SLVT cells). Run 12's
breakdown (its section 4.2) gave 139.8 ps to the slice decode and request
qualification behind the spine wire. The tile now holds the physical slice
one-hot in B and P, and req_slice is 24 bits wide. The remap lookup and
the skid entry stay at five bits, and a decoder after the skid select
feeds B's swap select. The allocator's request bit for slice s of tile t
is req_valid, not squashed, and bit s of req_slice. The specification's
sections 3.5, 7.1, 7.2 and 8.4, the interface's section 4.5 and port
table, and the integration notes' pin table carry the change.

A review of the change by a reviewer given the requirements, the plan and
the specification worked the launch sequence, resets, remap contents,
scan, pins, port budgets and benches, and found two faults (T1, T2 in the
design review). T1: the tile's floorplan sized the outline from the
synthesized area, and the 38 flip-flops and 19 ports took it to 157.248 x
52.380 um, past the outline frozen with the RTL. The first floorplan of
this run showed exactly that, and the floorplan now holds the frozen
155.520 x 51.840 um and stops if the expected final utilization passes
55%. T2: two derived figures of the specification (pins per um, spine
wires) were stale and were derived again.

Both unit benches gained checks and were seen to fail on a broken copy of
the RTL:

.. code-block:: text

   tile smoke bench, decoder forced to also set bit 23:
   ERROR core 6590 ring 586: req_slice 800080 is not one-hot with req_valid high

   allocator bench, request bit not gated by req_valid (random req_slice
   without a request):
   ERROR cycle 13: slice 0 granted to tile 0, which did not ask for it

`signoff run --only lock,design,bench,mutants,coverage` passed at both
levels on the new RTL, in about 9 minutes beside the tile's build.

2 Tile
======

.. code-block:: text

   stage                  setup SS (ps)   TNS (ps)   hold FF (ps)   util.
   global route, repaired      -0.1          -0.1        +6.0        53.9%
   detailed route             -11.5         -98.8        +1.1        53.9%
   ECO                         +2.1           0.0        +6.0        53.9%
   final                       +2.7           0.0        +6.0        53.9%

   run 15 (old RTL): ECO +2.1 ps, hold +4.3 ps, 53.3%, 25,504 cells

The new tile has 25,843 cells (6.4% SLVT). Its die is the frozen 155.520
x 51.840 um with 2,710 pins on the inner edge; the pin script found 3,628
sites on every second M3 and M5 track. The view arcs at SS for an ideal
clock edge and the smallest load: clock to req_valid 385.5 ps (run 15:
407.9 ps), to req_slice[3] 373.3 ps (354.3 ps).

`signoff run signoff/swz_tile.toml -j 6` in `make signoff`:

.. code-block:: text

   SIGNOFF PASS swz_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   setup_slack_ns=0.002763 hold_slack_ns=0.006027 power_mw=3.7469
   die_area_um2=8062.2 cell_area_um2=4107.3       898 s at -j 6

The tile's own checks in the same run all passed: reset simulation, scan
shift through its 8 chains (7 of 801 flops on clk, 1 of 52 on ring_clk),
SLVT share 6.4%, utilization 53.9% (band 53 to 55%) and the final target
check.

3 Useful-skew chains and the clock slew at TT
=============================================

Run 15 traced its clock slew miss (60.879 ps at TT against 60 ps) to a
useful-skew BUFx4 in front of u_allocator.gnt_sel_src[27]. The clock tree
stage built one two-buffer chain for all allocator flops on a tree leaf
net and placed it at the first flop. Read on run 15's placement (commit
de8c01d rebuilt to the clock tree, with placement-estimated wires at TT),
that chain drove three flops spread over 67.3 um, with the farthest 72.7
um from the buffer. The stage now builds one chain for the allocator flops
of a leaf net within each 20 um square, placed at the middle of their
pins:

.. code-block:: text

                                   chains   worst sink span   worst TT slew
   one chain per leaf net            148       67.3 um          55.6 ps
   one per leaf net and square       230       17.5 um          23.2 ps

   setup at SS after the tree, same placement: -17.0 ps before, -19.2 ps after

The estimate is not sign-off's figure, which needs the routed top; the
TT slew is not checked until the top's sign-off runs on a routed database
with these chains.

4 Top
=====

Global route, with the tile of section 2:

.. code-block:: text

                                      run 16          run 15
   setup at SS, before repair        -107.2 ps       -136.8 ps
   setup at SS, after repair          -31.5 ps        -54.6 ps
   TNS after repair                  -151.5 ps       -279.2 ps
   endpoints under zero                  11               8
   hold at FF                          -9.9 ps         +2.6 ps
   cells                              74,605          76,250
   slew buffers inserted               2,180           2,160
   overflow                               0               0

The allocation path no longer leads. Its worst endpoint is gnt_ok[6] at
-7.0 ps, and the path starts at tile 3's req_valid, which fans out to the
24 slices' request bits, rather than at req_slice. The worst endpoints
after repair:

.. code-block:: text

   g_tile[0].u_tile/bc_in_be[215]       -31.5   lane from the spine
   g_tile[4].u_tile/bc_in_be[215]       -28.8
   g_tile[3].u_tile/gnt_sel_src[3]      -22.5   grant select
   g_tile[3].u_tile/gnt_sel_src[6]      -21.4
   g_tile[3].u_tile/gnt_sel_src[8]      -16.0
   g_tile[3].u_tile/gnt_sel_src[7]      -13.1
   g_tile[0].u_tile/gnt_sel_src[0]       -9.6
   u_allocator.gnt_ok[6]/D               -7.0   allocation path

The grant selects leave the allocator's flops two skew buffers late, so
the useful skew that the allocation path no longer needs in full now
costs them. Hold at FF fails on ing_valid into all eight tiles, by 6.5 to
9.9 ps, where repair stopped within its margin (RSZ-0064). The new tile's
view asks for 99.2 ps of hold at ing_valid against 94.9 ps before. The
routed ECO puts a delay cell in front of each tile pin within 3 ps of its
hold (run 13), so these pins are left to it.

Detailed route and the routed ECO:

.. code-block:: text

   stage                          setup SS (ps)  TNS (ps)   hold FF (ps)
   detailed route (own report)        -65.2      -9,506.2      -31.8
   routed ECO, its first timing       -65.2      -9,522.2       -4.0
   routed ECO, after reroute          -34.5        -479.6       +4.1
   threshold-voltage ECO              -16.7         -67.7       +0.5

   run 14 (old RTL), same stage       -41.9        -219.9       +5.4

The detailed route's own report hangs the port budgets on the tree as
placed, not on the routed tree's mean arrival, which the ECO and sign-off
use; its hold figure therefore reads 28 ps worse than the ECO's first
timing on the same wires. The router ended with no violation in both
stages.

The first routed ECO stopped after its repair with STA-0116
(-buffer_cell must be a single lib cell): with both corners loaded,
`get_lib_cells */HB1xp67_ASAP7_75t_L` returns two cells. No earlier ECO
had needed a delay cell at a tile pin, so the line had never run. Commit
e5088b9 passes the first. The second ECO buffered 137 nets for slew,
resized 527 cells, added 22 hold buffers and 2 delay cells (ing_valid of
tiles 3 and 7), legalized 674 cells and removed 1,170 wires. Its router
took 31 min 38 s in five passes (16,235, 492, 300, 4 and 0 violations),
against 1 h 21 min in run 13.

The worst endpoints after the threshold-voltage ECO:

.. code-block:: text

   u_allocator.gnt_ok[6]/D               -16.7   allocation path
   g_tile[3].u_tile/gnt_sel_src[3]       -12.1   grant select
   g_tile[0].u_tile/gnt_sel_src[4]        -7.8
   g_tile[0].u_tile/gnt_sel_src[5]        -6.3
   g_tile[3].u_tile/ing_valid             -6.0   behind its delay cell
   u_allocator.gnt_ok[7]/D                -5.6
   g_tile[3].u_tile/gnt_sel_src[6]        -4.8
   g_tile[7].u_tile/ing_valid             -4.3   behind its delay cell

The delay cells that mended hold at ing_valid of tiles 3 and 7 drive the
tile pins themselves. Their edge there is 59.5 ps against the tile's
bound of 50 ps, and the threshold-voltage ECO could not bring it down
(`vt_eco: 2 tile inputs over their transition bound`). Sign-off's
electrical check will fail on these two pins. The ECO script now puts
such a delay cell in front of the buffer that drives the pin where that
buffer drives the pin alone (the input buffer of ing_valid in both
cases), so that the buffer keeps the pin's edge. The new script's ECO was
run on the detailed route's database up to its incremental global route,
in a scratch folder beside the sign-off: its repair came out as before
(2 delay cells, 674 cells legalized, 1,331 nets), the delay cells now
drive the input buffers (BUFx2) of ing_valid of tiles 3 and 7, and
report_check_types found no slew over its limit on the global route's
estimate. Its timing on that estimate (-40.2 ps setup at the pin, +61.3
ps hold) is not comparable, since the ECO's own estimate read -51.6 ps
where its extraction later read -34.5 ps. The ECO has not been run with
the new script to its end. Hold at these pins lacked about 4 ps before
the delay cells (the ECO's hold repair stopped at -4.0 ps), and a delay
cell costs them 15 to 20 ps of setup, so a slower flavour or size of the
input buffer may fit the window better than a delay cell.

5 Final top, own checks and sign-off
====================================

The final stage (fill and extraction) kept the threshold-voltage ECO's
timing: -16.7 ps setup at SS, TNS -67.7 ps, +0.5 ps hold at FF, 74,766
cells, 49.7% utilization. The top's own checks in `make signoff` on the
final top:

.. code-block:: text

   check               verdict   figure
   vt-share-top        PASS      SLVT 5.3% of 74,766 cells
   channels-top        PASS      6 channels of 4.320 um, no cells, all kept out
   targets-top-final   PASS      every item
   scan-shift-top      PASS      69 of 69 chains
   flat-timing         FAIL      func SS -15.5 ps, TNS -437.5 ps; func FF,
                                 shift SS and FF pass; hold +5.5 ps

Flat timing's worst setup paths across the tile boundary in mode func at
SS:

.. code-block:: text

   -15.5  g_tile[3].u_tile/u_launch.present_slice[3] -> u_allocator.gnt_ok[6]/D
   -13.8  ing3_valid -> g_tile[3].u_tile/u_queue.g_entry[0].u_entry_gate.u_icg/ENA
   -12.6  ing3_valid -> g_tile[3].u_tile/u_queue.g_entry[2].u_entry_gate.u_icg/ENA
   -12.0  ing7_valid -> g_tile[7].u_tile/u_queue.g_entry[0].u_entry_gate.u_icg/ENA
   -10.9  ing7_valid -> g_tile[7].u_tile/u_queue.g_entry[2].u_entry_gate.u_icg/ENA

The ing_valid paths of tiles 3 and 7 are those behind the routed ECO's
delay cells, which their hold needed: the path into the entry gates has
little room at either end.

The top's sign-off (`signoff run signoff/swz_top.toml -j 8`) ran from
21:39 UTC with the pending rows of commit 29718bf and took 1 h 41 min
(6,072.9 s, 27.6 GB), beside flat timing and the own checks:

.. code-block:: text

   SIGNOFF FAIL swz_top (not signed off): 27 passed; failed: record;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

   lock size structure equiv design bench coverage rtl gatesim mutants
   crossings power parasitics corners drc lvs clocks exceptions
   constrained sdc placement grid ir macros routing levels goals   PASS
   slack        OPEN  setup/func/SS -16.732 ps, req_slice[3] of tile 3 to
                      gnt_ok[6], 10 of 29,054 endpoints, 67.7 ps in all
   electrical   OPEN  slew/func/SS and slew/shift/SS: ing_valid of tiles
                      3 and 7 at 59.55 and 59.42 ps (at most 50)
   record       FAIL  setup_slack_ns -0.016732 recorded as -0.041896;
                      synth_cells 13,655 recorded as 14,364

   hold_slack_ns=0.000863  power_mw=57.497  wire_length_um=2.9869e+06

Clocks now pass (13 of 13): the clock slew at TT that failed run 15 is
gone with the shorter useful-skew chains. Routing passes with no marker,
short or open, and IR passes at the bumps. The record check compares the
run's figures with runs/signoff.csv, which run 15 wrote on the old RTL;
the slack improved and the one-hot change took 709 cells out of the
top's synthesized netlist. A run of size and slack alone with --record
followed, to write the new figures (section 5.1).

The own checks' summary of `make signoff`:

.. code-block:: text

   PASS  signoff-tile, xsim, scan-shift-tile, scan-shift-top, vt-share-tile,
         vt-share-top, ir-maps, utilization-tile, channels-top,
         targets-tile-final, targets-top-final
   FAIL  signoff-top (above), flat-timing (above)
   signoff: 11 passed, 2 failed

The IR maps at 1.25 times peak (ir_maps: PASS):

.. code-block:: text

   tile VDD  0.199%   tile VSS  0.194%   (limit 0.75%)
   top VDD   1.903%   top VSS   1.731%   (limit 2.25%)
   total     0.199% + 1.903% = 2.103%, limit 3.0%

5.1 Record of the figures
-------------------------

`signoff run signoff/swz_top.toml --only size,slack --record -j 12` on
the same final top, from 23:27 UTC, took about 20 minutes. Size passed
and slack stayed open on its pending row at the same -16.732 ps. Its
record step wrote four figures to runs/signoff.csv and compared none:

.. code-block:: text

   synth_cells=13655 period_ns=0.8889 setup_slack_ns=-0.016732
   hold_slack_ns=0.000863

The other figures in runs/signoff.csv (power, wire length, cell area and
the rest) are still run 15's; the next whole run with --record writes
them.

6 Stage times
=============

Wall time and peak memory from each stage's log, with CI on this commit
and the tile's sign-off beside the top's stages.

.. code-block:: text

   stage                       threads   wall time    peak
   tile detailed route            8      1,517.6 s    12.0 GB
   tile ECO                       8         75.6 s     1.7 GB
   tile final                     8         75.8 s     2.0 GB
   tile views (each)              4      64 to 90 s    1.0 GB
   tile sign-off                 -j 6      898.0 s     6.4 GB
   top floorplan to pins         12         about 1 min
   top placement                 12        281.2 s     4.0 GB
   top scan stitch               12         29.5 s     1.4 GB
   top clock tree                12        160.3 s     1.6 GB
   top global route              12      1,508.8 s     3.5 GB
   top detailed route            12      2,463.4 s    30.6 GB
   top routed ECO, stopped       12        125.1 s     3.3 GB
   top routed ECO                12      2,541.7 s    33.5 GB
   top threshold-voltage ECO     12         78.3 s     2.1 GB
   top final                     12        687.9 s    11.4 GB
   top GDS merge                  1         32.0 s     2.6 GB
   top views (each)               2      85 to 99 s    3.6 GB
   flat timing                    -        457.1 s     3.9 GB

The top's detailed route took 41 min against 1 h 56 min in run 12, and
the routed ECO 42 min against 1 h 44 min in run 13; both ran beside CI or
the tile's sign-off only. CI on commit 384d66b (a clean clone, `.ci/run`
with an empty home) passed, 12 of 12, in 736 s beside the top's detailed
route.

7 Not run and next
==================

`make signoff` did not run from an empty build: the tile was built by
hand before it, and the top's stages from the routed ECO on ran in a
second `make signoff` after the fix of section 4. The hand-off views
(`make handoff`) and their reading were not run on the current RTL. The
ECO script's new placement of delay cells has run only up to its
incremental global route.

The allocation path and the grant selects now miss by 16.7 and 12.1 ps at
the two ends of the same allocator flops, about 29 ps in two cycles, so
moving the skew alone cannot close both. By the top's own timing the
allocation path starts at req_valid, which reaches all 24 slices' request
bits; by flat timing at present_slice[3]. Both run through the
least-recently-granted pick and the grant OR, which the one-hot slice did
not change. If B cleared req_slice whenever req_valid is low, req_valid
would leave the request bit's logic; that is a change of the RTL and the
interface, needs the same review, and was not made.
