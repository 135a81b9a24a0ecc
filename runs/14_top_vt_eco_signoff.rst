.. ============================================================================
.. 14_top_vt_eco_signoff.rst    Top threshold-voltage ECO, whole sign-off runs
.. ============================================================================

=========================================================================
Run 14: the top's threshold-voltage ECO and whole sign-off of both levels
=========================================================================

Run 13's routed ECO database (10_eco.odb and its extraction) was taken
through a new stage, 11_vt_eco, then the final stage, GDS, flat timing,
hand-off views and one whole `signoff run` at each level. The tile is that
of run 11, with its views rewritten by the view writer of run 13, section
1 (derates added to the check values).

The threshold-voltage ECO ran in two versions: 14a on commit 6ff4b6d,
which also swapped flops, and 14b on commit e9c8ddf, which keeps flops and
clock gates in their flavour (section 2). Each was followed by the final
stage and GDS. The whole sign-off run of the top read 14a; its failure on
the clock slew at one flop is the reason for 14b, on which clocks, slack
and electrical were run again. Flat timing, hand-off views and the own
checks of the top were run on both; the figures below are 14b's unless
they say 14a.

Each stage ran by hand with the same command line as mk/flow.mk's
openroad_stage and the thread counts below. `make` would not have started
there: the stamps of the top's stages from 6_stitch on name the tile views
and the global route script (25% slew margin) as they were before run 13,
section 2, so `make final-top` rebuilds the top from its scan stitch. The
GDS and the hand-off folder were made by `make` with
`-o build/swz_top/final.stamp` (and `-o build/swz_top/views.stamp` for the
hand-off), which keeps make from walking back past the final stage.

1 Tile views
============

`make views-tile` rewrote the tile's three views from run 11's final
database with the derate addition (3 min 6 s, 2 min 46 s and 2 min 57 s at
four threads, 1.0 GB at most). Nothing else of the tile was rebuilt: every
other stamp of the tile matched its inputs.

2 Threshold-voltage ECO
=======================

The kit's LVT, RVT and SLVT cells of one function and drive share outline
and pin shapes (the three LEFs differ only in the threshold implant layer
of each macro), so a swap between flavours moves no wire and keeps the
routed ECO's extraction valid. flow/swz_top/vt_eco.tcl makes only such
swaps and stops if any cell changed in more than its flavour:

1. The driver of every tile input within 3% of its transition bound goes
   to SLVT, and where the pin is still over its bound, the driver's own
   input driver too. A swap that takes the worst hold below its floor
   (6 ps, or the routed ECO's figure if lower: 5.4 ps) is undone.
2. Cells on setup paths under 2 ps go one flavour faster, one at a time,
   from the endpoint back; a swap stays only if its endpoint gains and
   hold keeps the floor. This is the tile ECO's procedure.
   repair_timing's own threshold swap stopped with a segmentation fault in
   the global router's callback (grt::GlobalRouter::addDirtyNet under
   VTSwapSpeedMove) on this database, as it had on the tile.
3. Flops and clock gates keep their flavour. The stage's first full run
   (commit 6ff4b6d, called 14a below) also swapped launching flops. The
   whole sign-off run on that database (section 5) failed its clocks
   check on one pin: the clock slew at u_allocator.gnt_sel_src[27]/CLK,
   a flop that run 13 had as SDFHx1 LVT and 14a as SLVT, was 61.0 ps at
   TT against 60 ps. An SLVT flop's clock pin is a larger load on a tree
   that was built for the other. The stage was changed (14b) and run
   again from the same routed ECO, and the final stage after it.

Timing on the routed ECO's extraction, with the tile views of section 1:

.. code-block:: text

                          setup WNS   setup TNS   hold WNS   failing
                          SS (ps)     SS (ps)     FF (ps)    endpoints
   routed ECO, run 13     -45.9       -335.6      +5.4        43  (views of run 11)
   same, views of run 14  -45.9       -838.5      +5.4       130
   14a, flops swapped     -41.9       -166.6      +5.4        11
   14b, flops kept        -41.9       -219.9      +5.4        12

With the derate addition the views of run 14 read 130 endpoints under zero
on the routed ECO: 106 tile pins (74 bc_in_data, 7 bc_in_addr, 7
bc_in_be, 4 bc_in_tag, 12 gnt_sel_src, 2 ing_valid, worst gnt_sel_src[0]
of tile 3 at -31.7 ps and lanes of tile 7 at -16.4 ps) and 24 allocator
flops. After 14b, 9 allocator flops and 3 grant selects remain: tile 3's
gnt_sel_src[0] at -31.7 ps and gnt_sel_src[3] at -26.8 ps, and tile 7's
gnt_sel_src[2] at -15.4 ps. 14a had taken the first two to -12.6 and -8.0
ps with SLVT on their launching flops.

Tile input transitions: 16 drivers went to SLVT, 15 lane taps and one of
their drivers, and no tile input is over its bound:

.. code-block:: text

   pin                                  before    after    swapped
   g_tile[6].u_tile/bc_in_data[747]     108.4     99.8     lane_tap_2_2_6585, _11608_
   g_tile[6].u_tile/bc_in_addr[80]      105.2     99.7     lane_tap_2_2_573
   g_tile[6].u_tile/bc_in_data[681]     105.0     99.5     lane_tap_2_2_6293
   g_tile[2].u_tile/bc_in_data[1699]    101.8     91.6     lane_tap_7_2_4780
   g_tile[6].u_tile/bc_in_data[615]     101.8     94.4     lane_tap_2_2_5997
   g_tile[2].u_tile/bc_in_data[1759]    100.6     91.0     lane_tap_7_2_5048
   (ps, bound 100 ps; nine more pins between 97.8 and 100.0 ps also
   had their taps swapped)

bc_in_data[747] keeps 0.2 ps. A probe on the same database gave 98.4 ps
with a BUFx4f SLVT tap and 87.0 ps with a BUFx6f SLVT tap, but either is
wider than the BUFx4 and needs the detailed router.

In 14b, 225 cells changed flavour (187 to SLVT, 38 from RVT to LVT), in 3
min 22 s at twelve threads and 2.1 GB (14a: 228 cells, 3 min 47 s at
eight). The top's SLVT share went from 5.7% to 6.0% of its 74,855
cells. Hold stayed at +5.4 ps at FF and +17.7 ps at SS.

3 Final stage and GDS
=====================

The final stage read 11_vt_eco.odb, placed 2,552,506 fillers, wrote the
final database, DEF and netlist and extracted again. Its timing equals the
ECO's own: setup -41.9 ps (TNS -219.9 ps in 14b, -166.6 ps in 14a), hold
+5.4 ps at FF. The layout picture (runs/swz_top_layout.png) is 14b's final
stage's; its wires are run 13's.

4 Flat timing
=============

The four sessions of `make flat-timing` on the final top, with the tile of
run 11 (14a: by `make flat-timing`, two at a time, 14 min; 14b: the same
four sessions one at a time, with the same summary):

.. code-block:: text

   run          setup WNS / TNS (ps)      hold WNS (ps)    verdict
                14b           14a         14b     14a
   func, SS     -39.7/-1004.1 -39.7/-192.4 +17.7   +17.6   FAIL
   func, FF     not timed at FF            +5.4    +5.4    PASS
   shift, SS    +263.4/0.0    +263.4/0.0   +17.7   +17.6   PASS
   shift, FF    not timed at FF            +5.4    +5.4    PASS

flat_timing: 3 passed, 1 failed, on both.

In mode func at SS the allocator's path fails as before: from tile 3's
present_slice[1] to gnt_ok[6] (-39.7 ps), squash[6] (-39.1) and gnt_ok[7]
(-29.4). In 14b the grant selects from gnt_sel_src[27] and [30] into tile
3's crossbar registers follow at -22.1 ps and below; in 14a, with those
two flops in SLVT, they failed by 3.0 ps at most. Run 13 read -43.7 ps
(TNS -1,548.4 ps), with -22.1 ps on the grant selects.

On the grant selects into tile 3 the views of 14b read -31.7 ps where flat
timing reads -22.1 (14a: -12.6 against -3.0): views with the derate
addition are the more pessimistic here, as they were by 6 to 8 ps on lanes
on run 12's global route (run 13, section 1).

In 14a, the paths from the top's input ports ing4_valid and ing5_valid
into the tiles' entry clock gates failed flat by 2.7 and 1.2 ps, while the
views read +4.5 and +5.3 ps at the pins ing_valid of tiles 4 and 5 (final
stage's endpoint report). One path was read both ways at SS (ing4_valid,
a one-corner session for the views):

.. code-block:: text

                                        views      flat
   input delay reference (clock at)     553.3      566.3 ps
   arrival at the tile's ing_valid      1051.5     about 1064 ps
   slack                                +2.0       -2.7 ps

The input delay's reference alone moves the path by 13.0 ps, more than
the 4.7 ps between the two slacks, so the tile's part of the path reads
worse by the view than flat here. The SDC hangs the input delay on the
register nearest the mean clock arrival, u_reset_ctrl.cold_rst at 553.3
ps in the top's own timing; flat timing took a register clocked 13.0 ps
later, which was not read. Sign-off times the top with the views. Flat
timing of 14b lists only its 20 worst setup paths, all of them on the
allocator and the grant selects, so these two were not read there.

5 Sign-off
==========

5.1 Tile
--------

`signoff run signoff/swz_tile.toml -j 5` on the tile of run 11 with its
rewritten views: SIGNOFF PASS, 28 passed, not applicable: frozen, macros,
antenna, rebuilt, levels, faults (41 min 7 s, 6.4 GB). Setup +1.9 ps and
hold +4.1 ps, as in run 11; DRC ran the deck on 36 of the die's 96
windows. It ran beside the ECO and final stages of 14a.

5.2 Top, whole run on 14a
-------------------------

`signoff run signoff/swz_top.toml -j 12 --record` on the final top of 14a
(3 h 16 min, 25.9 GB peak, from 02:15 UTC). The lane-pin slew row was
taken out of signoff/pending during the run, and the shorts row after it;
the run judged both rows as they stood at its start.

.. code-block:: text

   check        verdict  items      time     note
   lock         PASS      2 of 2        0 s
   size         PASS      2 of 2      113 s
   design       PASS     14 of 14     133 s
   structure    PASS      6 of 6      158 s
   bench        PASS     16 of 16     165 s
   equiv        PASS      6 of 6      169 s  compared with scan_en = 0
   rtl          PASS      6 of 6      182 s
   coverage     PASS      3 of 3      184 s
   gatesim      PASS     24 of 24     312 s
   placement    PASS      4 of 4      557 s
   mutants      PASS      2 of 2      650 s  survivor 110, as in run 03
   grid         PASS      7 of 7     1382 s
   lvs          PASS      7 of 7     2919 s
   parasitics   PASS      3 of 3     4054 s
   electrical   FAIL     13 of 14    4055 s  only: nothing fails under the
                                             pending row of the lane-pin slews
   slack        OPEN     29 of 30    4057 s  setup func SS -41.9 ps, 11 of
                                             29,054 endpoints, 166.6 ps
   corners      PASS     11 of 11    4057 s
   crossings    PASS     10 of 10    4132 s
   drc          PASS      3 of 3     4398 s  the deck on 312 of 1,560 windows
   macros       PASS      7 of 7     7090 s
   power        PASS      4 of 4     7521 s  56.5 mW, the tiles at 3.706 mW each
   clocks       FAIL     11 of 13    9389 s  slew/func/TT and slew/shift/TT:
                                             61.049 ps (at most 60) at
                                             u_allocator.gnt_sel_src[27]/CLK
   exceptions   PASS      3 of 3     9390 s
   constrained  PASS     19 of 19    9392 s
   sdc          PASS     21 of 21    9413 s
   ir           PASS      2 of 2    10481 s  VDD and VSS from the 35 bumps each
   routing      FAIL      6 of 7    11728 s  only: nothing fails under the
                                             pending row of the shorts
   levels       PASS      1 of 1
   goals        PASS      3 of 3
   frozen, antenna, rebuilt, faults: N/A; record: N/A, 17 figures written
   to runs/signoff.csv, not compared

   SIGNOFF FAIL swz_top (not signed off): 25 passed; failed: routing,
   clocks, electrical; open: slack

The routing check ran the router's checker in strips twice, with tiles of
17 and 21 um. Its strip reports held markers (M2 spacing and end-of-line
at y = 97.956 um with tiles of 17 um, M4 at y = 59.856 um and M2 and M3
min width near x = 321 to 344 um with tiles of 21 um), each in one tiling
only, at different places. The check left them out as false markers at
its tiles' edges ('signoff help layout') and passed its own items: no
marker, no short, no open, no pin outside the die. The markers of run 13,
section 4, were of this kind. A local check_drc of the same database on a
box of 3 um around each of run 13's spots found none; one over a strip of
the die found them again.

The clock slew fail comes from 14a: the stage had swapped the flop
u_allocator.gnt_sel_src[27] from SDFHx1 LVT to SLVT, whose clock pin loads
the tree more. Hence 14b.

5.3 Top, clocks, slack and electrical on 14b
--------------------------------------------

`signoff run signoff/swz_top.toml --only clocks,slack,electrical -j 6` on
the final top of 14b, with the pending list as committed:

.. code-block:: text

   electrical   PASS     13 of 13    2070 s
   slack        OPEN     29 of 30    2070 s  setup func SS -41.9 ps, 12 of
                                             29,054 endpoints, 219.9 ps
   clocks       not ended: it waits on the timing audit, which had run
                from 05:52 UTC when the run was stopped at 06:21

In 14b every flop and clock gate has the master it had in run 13 (the two
final DEFs hold no SLVT flop or clock gate; 14a's held three), so
u_allocator.gnt_sel_src[27] is an SDFHx1 LVT again. No clocks check has
judged 14b.

Electrical alone was also run on 14a with the pending list as committed:
PASS, 13 of 13 (39 min, 7.6 GB), SIGNOFF PARTIAL.

5.4 IR maps
-----------

`make ir-maps` read the ir results of the two whole runs above (the tile's
and 14a's) and scaled each drop by 1.25: tile VDD 0.159%, VSS 0.157%
against 0.75%; top VDD 1.875% and VSS 1.701% against 2.25%; 2.034% added
against 3% (ir_maps: PASS), the same figures as run 13. The four maps in
runs/ are this run's.


6 Hand-off views
================

`make handoff` built both levels' views into build/handoff with its
manifest, first from 14a (02:32 UTC, commit 6ff4b6d) and again from 14b
(05:43 UTC, commit e9c8ddf with uncommitted changes to the README, this
record and signoff/pending). The top's three Liberty views, its LEF, its
physical netlist and the two SDC files were written from the final
database, two threads each, the rest copied. `make handoff-read` then
read the LEF, the three Liberty views and the netlists of both levels into
a fresh session with the kit's views, and gave handoff_read: PASS both
times. On 14b:

.. code-block:: text

   ports        netlist       LEF        SS        TT        FF
   swz_tile       4,016     4,016     4,016     4,016     4,016
   swz_top       10,796    10,796    10,796    10,796    10,796
   supplies     both LEF macros carry VDD (POWER) and VSS (GROUND), the
                logical netlist none
   cells        74,863 instances of 157 masters link on LEF and Liberty:
                74,855 kit cells (L 42,233, R 28,152, SL 4,470) and 8 swz_tile
   tile_pins    every signal pin of the 8 tiles is on a net of the top
   outlines     swz_tile 155.520 x 51.840 um, swz_top 640.224 x 239.760 um

The top's view writer added up to 182.5 ps to scan_en's setup value and
28.6 ps to the ring-clocked scan inputs' (build/swz_top/swz_top_ss_check_derates.rpt,
14a); on the functional inputs it added at most 7.7 ps (ing*_data[253]).

Own checks
----------

The own checks of `make signoff`, each by its make target on the final
databases (the tile of run 11; the top of 14b, and the channel check on
14a, whose placement is 14b's):

.. code-block:: text

   xsim                 36 passed, 0 failed
   scan-shift-tile      8 passed, 0 failed (8 chains)
   scan-shift-top       69 passed, 0 failed (69 chains, tiles included)
   vt-share-tile        SLVT 7.8% of 25,504 cells, limit 25%
   vt-share-top         SLVT 6.0% of 74,855 cells, limit 25%
   utilization-tile     53.3%, 1 passed
   channels-top         3 passed, 0 failed
   targets-tile-final   18 passed, 0 failed
   targets-top-final    16 passed, 0 failed
   flat-timing          3 passed, 1 failed (section 4)
   ir-maps              ir_maps: PASS (section 5.4)

7 Stage times
=============

Wall time and peak memory from each stage's log or /usr/bin/time.

.. code-block:: text

   stage                                 threads   wall time    peak
   tile views, three corners in turn     4 each    8 min 49 s   1.0 GB
   top threshold-voltage ECO (14a)       8         3 min 47 s   2.1 GB
   top final stage (14a)                 10        24 min 33 s  11.4 GB
   top GDS merge (14a)                   1         80 s         2.6 GB
   tile sign-off, whole run              -j 5      41 min 7 s   6.4 GB
   flat timing, four sessions (14a)      1 each    about 14 min not read
   hand-off views (top views, netlists   2 each,   about 10 min 3.6 GB
   and SDC), each of 14a and 14b         3 jobs
   top sign-off, whole run (14a)         -j 12     3 h 16 min   25.9 GB
   top sign-off, electrical alone (14a)  -j 3      39 min       7.6 GB
   top threshold-voltage ECO (14b)       12        3 min 22 s   2.1 GB
   top final stage (14b)                 12        18 min 12 s  11.4 GB
   top GDS merge (14b)                   1         58 s         2.6 GB
   top sign-off, clocks, slack and       -j 6      stopped after 1 h 3 min
   electrical (14b)
   own checks of the top (14a): vt-share, channels, targets, scan shift
                                         1 each    10 min       4.2 GB
   own checks of the top (14b): vt-share, targets, scan shift
                                         1 each    6 min        4.2 GB

The threshold-voltage ECO ran three times. The first stopped in
repair_timing for want of wire values (RSZ-0089, 2 min 30 s); the second,
with them, in repair_timing's threshold swap (signal 11, 2 min 12 s). The
third, with the tile ECO's swap procedure in place of repair_timing, is
the one above. The first two wrote no database.

`make ci` (through .ci/run, empty HOME) on a clean clone of commit 797dec1,
which holds this run's code: "ci: 12 passed, 0 failed" in 23 min 17 s.
The commits after it change only the README, this record and the
integration notes.

8 Not done, and why
===================

- No whole sign-off run of the top has read 14b. Its clocks, slack and
  electrical checks were run again with --only; the other 25 checks read
  14a, whose wires, cells and placement are 14b's, with three flops in
  another flavour. That leaves the top's sign-off to a whole run.
- Setup at SS fails on the allocator (-41.9 ps) and on three grant
  selects into tiles 3 and 7 (up to -31.7 ps by the views, -22.1 ps flat),
  under the pending row. SLVT launching flops closed most of the grant
  selects but broke the clock slew limit; a fix on them needs buffers at
  the flops' clock pins or on the grant nets, so the detailed router.
- `make signoff` from an empty build has not run: its critical path stays
  over seven hours (signoff/pending, make_signoff), of which the top's
  whole sign-off took 3 h 16 min here.
- The head's 25% slew margin at global route (run 13) has built no layout.
- The allocator's RTL change (slice decode in the tile) was not started.
