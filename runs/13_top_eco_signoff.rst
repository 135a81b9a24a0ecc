.. ============================================================================
.. 13_top_eco_signoff.rst    Top routed ECO, final stages, sign-off in parts
.. ============================================================================

==================================================================
Run 13: the top's routed ECO, final stages and sign-off, in parts
==================================================================

Run 12's routed top (9_route) was taken through the routed ECO, the final
stages and GDS, flat timing and sign-off. `make TOP_THREADS=12 eco-top`
ran twice: on the flow of commit aa44cf0, which stopped in the router, and
on commit 12d0e81, which ended. `make TOP_THREADS=12 final-top` followed on
12d0e81. No hand-off views of the top were written from this database.
Section 1 also answers the question of run 12 about views against flat
timing, with a change of the view writers that no layout has used yet.

1 Views and flat timing: the derates
====================================

Run 12 found the tile's views 11 to 21 ps better than flat timing on grant
selects at global route, with the same wires, and named clock reconvergence
credit inside a view as the likely cause. That was checked and is not the
cause.

- write_timing_model leaves set_timing_derate out. In a one-off OpenROAD
  session on the tile of run 11 at SS, the view written with the SDC's
  derates and the one written after setting every derate to 1.0 were the
  same file, byte for byte (diff: no line), while the worst setup slack from
  gnt_sel_src[0] moved from 39.5 ps to 82.3 ps between the two.
- The top derates the model's delay arcs as its own cells'. The path of
  run 12, section 4.2, takes 395.5 ps over the arc from clk to
  req_slice[3], whose table reads 366 to 381 ps at that pin's load, so the
  late derate of 1.05 is on it. The clock tree path arc at the tile's clock
  pin is a delay arc as well.
- A setup or hold value is a check, which no cell derate reaches. The
  tile's own data path from an input to its register, 300 ps and more
  behind a grant select, thus lost its 5% at the top.

The tile's view writer now times the worst path from each data input with
the derates on data paths only and with none, from an input delay of zero
on the pin's clock, at the edge that the model of each check is written
with, and adds the slack that the derates take to that input's setup,
recovery, hold and removal values (flow/scripts/view_derates.tcl). The
top's views take the same addition. On the tile of run 11 the additions are:

.. code-block:: text

   SS setup:  gnt_sel_src 19.5 to 20.6 ps, gnt_ok 17.8, core_rst 18.7,
              cold_rst 14.6, lanes (bc_in_*) 6.0 to 9.9, ing_valid 6.1,
              tile_id 22.1 to 24.8, scan_en 58.0 (its paths reach every
              scan flop)
   SS hold:   at most 6.3 ps (bc_in_data[1712]), ing_valid 4.9
   FF setup:  at most 15.0 ps, lanes 3.4 to 5.1, ing_valid 3.7
   FF hold:   at most 3.6 ps, ing_valid 2.5

A first version took the derates off clock paths as well. It added 15 to
20 ps to the lanes, where views and flat timing had agreed within 5 ps,
because the clock tree path arc already carries the tile's clock derate at
the top; it was replaced by the data-only version above.

The top of run 12 at global route was timed once more with these views,
with the same parasitics as the flat session of run 12 (one-off OpenSTA
sessions, not committed). Slack in ps; a negative gap is a view more
pessimistic than flat timing:

.. code-block:: text

   kind, pin                         old view  new view   flat   new - flat
   lanes  tile 7 bc_in_data[224]       -93.7    -100.9   -93.9     -7.0
   lanes  tile 3 bc_in_data[224]       -73.1     -80.2   -68.8    -11.4
   lanes  tile 3 bc_in_addr[105]       -68.4     -77.6   -69.4     -8.2
   lanes, six more                     gaps of -6.6 to -7.4
   grants tile 3 gnt_sel_src[0]        -27.6     -48.0   -38.7     -9.3
   grants tile 0 gnt_sel_src[1]        -15.2     -34.7   -31.9     -2.8
   grants tile 3 gnt_sel_src[8]        -10.5     -30.2   -29.4     -0.8
   grants tile 3 gnt_sel_src[7]        -10.1     -30.0    -5.2    -24.8
   grants tile 0 gnt_sel_src[0]         -6.7     -27.1   -27.3     +0.2
   grants, five more                   gaps of -5.3 to -1.9
   ing    ing_valid, eight tiles       gaps of -7.4 to -8.3
   hold   ing_valid, eight tiles        old +4.2 to +4.5, new +1.6 to +2.0
   hold   lanes, nine of tile 3         old +3.5 to +5.5, new +1.4 to +3.2

No view is now more than 0.2 ps better than flat timing on setup, and none
more than 3.2 ps on hold. Three setup gaps exceed 10 ps, all with the view
the worse: tile 3's gnt_sel_src[7] (24.8 ps) and bc_in_data[224] (11.4
ps), and none on hold. A view holds one check per pin, the worst over all
the registers that the pin reaches, at the worst rise or fall; flat timing
times each register with its own clock arrival. The flat path of
gnt_sel_src[7] ends at egress_lane[253] of crossbar 2, which is not the
register that sets the view's value. The addition itself is the worst
path's derate, which is why lanes and ing_valid read 6 to 8 ps worse
than flat. The hold gap that remains (under 3.2 ps) is inside the 6 ps
hold margin that both levels keep.

2 Routed ECO
============

The ECO reads run 12's routed database (9_route) with the tile views of run
11, repairs slew, setup and hold on extracted parasitics, legalizes the new
and resized cells with the rest locked, removes the wires of every net on
a changed cell, and routes them again within new guides.

First attempt (flow of commit aa44cf0). The repair buffered 1,190 nets
(1,815 buffers) at a slew margin of 20%, resized 239 cells and added 6 hold
buffers, and 3,528 nets lost their wires. The router ran its first two
passes (31 and 30 minutes, 21,825 and then 934 violations) and stopped at
the start of its third with:

.. code-block:: text

   [ERROR DRT-1231] Pin u_spine.bc_in_addr\[96\]$_DFF_P_/SE does not have access point

after 70 minutes, at 33.5 GB. The flop had not been touched by the repair;
its scan enable net had. The router's pin access at the start of the run
had found an access point for every pin (stdCellPinNoAp = 0), so the pin
lost it in a later pass, next to cells that had moved in. Three changes
went into the second attempt (commit 12d0e81):

- new and resized cells are legalized with one free site on each side, so
  that no old cell gets a new neighbour;
- the router's pin access runs before the route, and every net with a cell
  pin that has no preferred access point loses its wire, to be made anew
  inside its guide; if DRT-1231 still stops the router, the same is done
  again with the access points that its run left, and it runs once more;
- the slew margin on extracted parasitics falls from 20% to 10%, since
  untouched nets carry extracted figures here.

Second attempt: 740 nets buffered (1,166 buffers), 241 cells resized, 6
hold buffers, no delay cell at a tile pin (none within 3 ps of hold), 1,399
cells legalized with a free site each side, 2,453 nets on changed cells and
1,281 wires removed. Pin access found no pin without an access point, and
the fall-back did not run. The router took 1 h 21 min (passes of 34, 35, 6
and 4 minutes, then short ones), ended with 0 violations, and the stage
took 1 h 44 min at twelve threads with a peak of 33.8 GB, with three
cores of a sign-off run beside it for its first hour.

Timing from the ECO's own extraction with the tile views of run 11:

.. code-block:: text

                     setup WNS   setup TNS   hold WNS   hold TNS
   before, slow        -42.9     -2,223.8      +21.6       0.0
   before, fast       +181.5          0.0       +4.8       0.0
   after, slow         -45.9       -335.6      +17.7       0.0
   after, fast        +184.7          0.0       +5.4       0.0

   worst setup endpoints after the ECO (ps)
   u_allocator.squash[6]            -45.9
   u_allocator.gnt_ok[6]            -41.7
   u_allocator.gnt_ok[7]            -30.0
   u_allocator.gnt_ok[0]            -21.1
   g_tile[3].u_tile/gnt_sel_src[0]  -11.3   (view)
   g_tile[7].u_tile/bc_in_data[4]    -9.4   (view)
   44 endpoints below zero

The lanes of run 12 (-42.9 ps) now pass or miss by under 10 ps, and hold
passes at both corners without the delay cells, with ing_valid at +5.4 ps
at FF. The allocator's one-cycle path is what remains, at -45.9 ps. Six
lane pins of tiles 6 and 2 are over their 100 ps transition bound by 0.6
to 8.4 ps after extraction, on nets that the ECO made (eco.electrical.rpt).
The mid-stage report after the incremental global route (eco_global_route,
hold -52.6 ps) was read from global-route estimates of every net and is not
a figure of the routed top.

The global route of the next run repairs slew with a 25% margin (commit
2ce383c), since run 12 passed every slew limit there and read 482
violators after detailed route, up to 1.34 times the estimate; that keeps
the ECO's buffering small. It was not part of this run.

3 Flat timing
=============

`make flat-timing` (scripts/flat_timing.tcl) timed the final top of this
run with all eight tiles flat in OpenSTA: the top's netlist and SPEF, the
tile's final netlist and SPEF for each copy, and both SDCs, in both modes
at SS and FF. 278,887 leaf instances linked, every loaded driver annotated.

.. code-block:: text

   mode, corner     setup WNS    setup TNS    hold WNS    verdict
   func, SS           -43.7      -1,548.4      +17.7      FAIL
   func, FF              -            -          +5.4      PASS
   shift, SS         +263.4           0.0      +17.7      PASS
   shift, FF             -            -          +5.4      PASS

   worst setup paths across the tile boundary, func at SS (ps)
   -43.7  tile 3 u_launch.present_slice[1] -> u_allocator.squash[6]
   -39.5  tile 3 u_launch.present_slice[1] -> u_allocator.gnt_ok[6]
   -33.3  tile 3 u_launch.present_slice[1] -> u_allocator.gnt_ok[7]
   -22.1  u_allocator.gnt_sel_src[27] -> tile 3 egress_lane[316]
   -21.8  u_allocator.gnt_sel_src[30] -> tile 3 egress_lane[72]
   worst setup path inside a tile: +97.9 ps; worst hold inside a tile: +24.0 ps

Run 09 read -96.7 ps and TNS -21,067.9 ps here on 1,377 endpoints, mostly
lanes and grant selects. The lanes now pass flat, and hold passes flat in
both modes at both corners. Flat timing and the ECO's view-based timing
agree on the allocator (-43.7 against -45.9 ps). On the grant selects into
tile 3 the views of run 11 read -11.3 ps and flat timing -22.1 ps: the
derate that those views leave out (section 1), about 20 ps there.

4 Sign-off, in parts
====================

To fit the time left after the ECO, `signoff run signoff/swz_top.toml` ran on the final
top of this run in four parts with --only, each with its own --out under
build/signoff, each giving SIGNOFF PARTIAL or, where a check failed,
SIGNOFF FAIL. The parts ran side by side: RTL checks (-j 3, during the
ECO), decks (-j 6), the rest of the layout, logic and timing checks (-j 6),
and the project checks (-j 3). Split this way, goals and record have no
figures to judge, since those come from the other checks of a whole run;
they fail for that reason alone and say nothing about the design.

Verdicts as of the time this record was written (00:46 UTC, 2 h 3 min after the main and decks parts started):

.. code-block:: text

   part      check        verdict   items      time
   rtl       design       PASS      14 of 14     36 s
   rtl       bench        PASS      16 of 16    240 s
   rtl       coverage     PASS       3 of 3     255 s
   rtl       mutants      PASS       2 of 2     917 s   survivor 110 (control), as in run 03
   main      lock         PASS       2 of 2       0 s
   main      size         PASS       2 of 2     100 s
   main      structure    PASS       6 of 6     142 s
   main      equiv        PASS       6 of 6     148 s
   main      rtl          PASS       6 of 6     206 s
   main      gatesim      PASS      24 of 24    309 s
   main      crossings    PASS      10 of 10    695 s
   main      placement    PASS       4 of 4     827 s
   main      grid         PASS       7 of 7    1469 s
   main      power        PASS       4 of 4    2774 s
   main      macros       PASS       7 of 7    3142 s
   main      parasitics   PASS       3 of 3    5314 s
   main      corners      PASS      11 of 11   5318 s
   main      electrical   FAIL      11 of 13   5316 s   6 lane pins over 100 ps, both modes
   main      ir           PASS       2 of 2    5964 s   VDD and VSS from the 35 bumps each
   main      slack        FAIL      29 of 32   5318 s   setup func SS -45.9 ps (pending);
                                                       both hold rows: nothing fails
   main      frozen       N/A (nothing frozen); antenna N/A (the kit has no antenna rules)
   decks     lvs          PASS       7 of 7    1814 s   metal and vias traced to the cells' pins
   decks     drc          PASS       3 of 3    7201 s   the deck on 312 of the die's 1,560 windows
   project   lock         PASS       2 of 2       0 s
   project   levels       PASS       1 of 1      69 s
   project   goals        ERROR      0 of 3            no figures in a split run
   project   record       ERROR      0 of 1            no figures in a split run
   project   rebuilt, faults: N/A (none listed)
   main      routing, clocks, sdc, constrained, exceptions: not ended

Slack: setup in mode func at SS misses by 45.9 ps on 43 of 29,054
endpoints (335.6 ps in all), from g_tile[3].u_tile/req_slice[1] to
u_allocator.squash[6], under its pending row. Hold passes in both modes at
FF, and sign-off failed the two pending hold rows of run 09 because
nothing fails under them; they are removed. Sign-off times the tiles by
the project's Liberty views (its note: "timed by the project's Liberty
views as given, not flat"), here those of run 11 without the derate
addition of section 1; on grant selects those read about 20 ps better than
flat timing, which gives -22.1 ps there (section 3).

Electrical: six lane pins of tiles 6 and 2 are over their 100 ps bound in
both modes, worst g_tile[6].u_tile/bc_in_data[747] at 108.4 ps and
bc_in_addr[80] at 105.2 ps, the same six that the ECO's own report showed
(section 2). They now stand in signoff/pending.

IR maps: `make ir-maps` (scripts/ir_maps.py) read the ir results of this
sign-off and the tile's of run 11 and scaled each drop by 1.25 (peak load
times 1.25 on a linear grid). runs/ir_top_VDD.png, ir_top_VSS.png,
ir_tile_VDD.png and ir_tile_VSS.png are its maps, copied from
build/own/ir_maps.

.. code-block:: text

   PASS  tile_VDD  1.114 mV, 0.159% of 0.7 V at clkbuf_1_1__f_clk (77.98, 37.53), limit 0.750%
   PASS  tile_VSS  1.100 mV, 0.157% at FILLER_113_985 (53.78, 31.86), limit 0.750%
   PASS  top_VDD  13.123 mV, 1.875% at g_tile[5].u_tile (240.19, 33.91), limit 2.250%;
                  largest segment 2.690 mA on M8 at (340.67, 82.46)
   PASS  top_VSS  11.906 mV, 1.701% at g_tile[6].u_tile (400.03, 34.29), limit 2.250%;
                  largest segment 3.830 mA on M8 at (243.77, 33.30)
   PASS  total    0.159% + 1.875% = 2.034%, limit 3.0%

Run 09's grid gave VSS 4.703% at 1.25 times peak, and 4.874% with the
tile; its maps were not kept, so only the new grid's are committed.

The bench figures of the RTL part are bench_tile_rate_pct = 100 and
bench_latency_cycles = 8, as before.

The routing check times the layout in vertical strips with the router's
own checker. Its strip reports, read from build/signoff/swz_top_main/routing
while the check ran, held these markers:

.. code-block:: text

   strip 0 (x 0 to 117 um):    4 markers, Metal Spacing and Lef58EolKeepOut
                               on M2 at (12.515, 97.956), net lane_drop_2_0_5627
   strip 1 (x 117 to 226 um):  none
   strip 2 (x 226 to 320 um):  Corner Spacing on M4 at (300.665, 122.952),
                               nets net27213 and net32457; Min Width on M3 at
                               (312.336, 105.964), net _08179_
   strip 3 (x 320 to 412 um):  12 markers, Metal Spacing and Lef58EolKeepOut
                               on M2 at y = 97.956 um, x = 349.907, 385.223
                               and 405.491 um
   strips from x = 412 um on: not ended

The ECO's router reported no violation at its end, so these markers come
from a checker that the router's own passes do not run, or from the final
stage after it; which of the two was not found. Four of the six spots lie
on M2 at the same height, y = 97.956 to 97.974 um, on different nets,
which points to one cause along that line of the spine; it was not traced.

5 Stage times
=============

Wall time and peak memory from each stage's log.

+-------------------------------------+---------+---------------+-------------+
| Stage                               | Threads | Wall time     | Peak memory |
+=====================================+=========+===============+=============+
| routed ECO, first attempt (stopped) | 12      | 1 h 10 min    | 33.5 GB     |
+-------------------------------------+---------+---------------+-------------+
| routed ECO, second attempt          | 12      | 1 h 44 min    | 33.8 GB     |
| (router 1 h 21 min)                 |         |               |             |
+-------------------------------------+---------+---------------+-------------+
| final stage                         | 12      | 21 min 54 s   | 11.4 GB     |
+-------------------------------------+---------+---------------+-------------+
| GDS merge                           | 1       | 67 s          | 2.6 GB      |
+-------------------------------------+---------+---------------+-------------+
| flat timing, four sessions, two at  | 1 each  | 17 min        | not read    |
| a time                              |         |               |             |
+-------------------------------------+---------+---------------+-------------+
| sign-off, RTL part                  | -j 3    | 15 min        | not read    |
+-------------------------------------+---------+---------------+-------------+
| sign-off, decks part                | -j 6    | 2 h 2 min     | not read    |
+-------------------------------------+---------+---------------+-------------+
| sign-off, main part                 | -j 6    | > 2 h 3 min   | not read    |
+-------------------------------------+---------+---------------+-------------+

In the decks part, LVS took 30 minutes and DRC 2 h 0 min: the kit's deck
ran on 312 of the die's 1,560 windows, about 90 s each, six at a time. In the main part, the routing check
runs the router's checker in vertical strips of about 100 um, about 12
minutes each at four threads and 10.6 GB.

The routed ECO is still as long as a third of the top's detailed route,
because the router's first passes cover the whole die whatever the number
of changed nets: 34 and 35 minutes with 19,166 and then 753 violations for
2,453 nets. Fewer changed nets shorten the later passes only.

6 Not done, and why
===================

- The main part of the sign-off had not ended when this record was last
  written; its routing, clocks, sdc, constrained and exceptions checks have
  no verdict here. Sign-off
  needs one whole run, which takes over three hours at the top and did not
  fit after the ECO.
- No hand-off views of the top were written from this database. The top's
  view writer with the derate addition ran once, at SS, in a one-off
  session on this final database with the tile views of section 1: 10,994
  check values grew, by up to 182.5 ps on scan_en's setup and 29.8 ps on
  the hold of the ring-clocked scan inputs (3 min 44 s, 3.6 GB).
- The allocator's path is left for the RTL change named in signoff/pending.
