.. ============================================================================
.. 09_top_eco.rst    Routed top ECO, final stages and first sign-off run
.. ============================================================================

===============================================================
Run 09: routed top ECO, final stages and the first sign-off run
===============================================================

Run 07 left the routed top with setup and hold misses and 23 pins over the
kit's 320 ps slew limit. This run changes the functional timing of the scan
ports, repairs the routed database in a new stage (10_eco), and takes the
top through fill, GDS, views and its first whole sign-off run. Stages up to
9_route are those of run 07. They were built with the SDC before the change
below, and a clean `make` rebuilds them with the new one.

1 Scan ports in the functional mode
===================================

Run 07's worst setup endpoints were the top's scan_out ports in mode func,
timed at 40% of the period from ports at the ends of the spine. The
integration notes already time the scan ports in shift mode only, and with
scan_en held at 0 no SI pin is selected. The SDC now makes setup false on
the clk chains' scan ports in mode func, and keeps their hold and their
shift-mode budgets. With the setup check gone, sign-off's crossings check
takes those ports as asynchronous inputs into the tiles (56 crossings, one
per tile chain on clk), so swz_top.toml lists them under the static scheme
for mode func. Flat timing now checks the structure that the exception
rests on, in mode func: each core scan_in reaches exactly one SI pin and
each core scan_out carries one scan flop.

.. code-block:: text

   fail unlisted/func: 56 crossings with no [[crossing]] entry: scan_in[62]
   (asynchronous) to g_tile[7].u_tile.scan_in[6] (clk).

With the SDC read after the parasitics, as at sign-off, the routed top of
run 07 reads as follows.

.. code-block:: text

   ---- scratch_route
     corner    setup WNS    setup TNS   hold WNS     hold TNS
     slow         -113.1      -3708.6       11.5          0.0
     fast          199.1          0.0      -12.9      -1308.6
   u_allocator.gnt_ok[6]$_SDFF_PP0_/D  -113.1 (VIOLATED)
   g_tile[3].u_tile/bc_in_be[107]       -58.6 (VIOLATED)
   g_tile[2].u_tile/ing_valid           -12.9 (VIOLATED)

The setup misses are the allocator's grant, squash and order flops (the
one-cycle path from the farthest tile's req_slice through the credit check)
and 162 bc_in pins of tiles 0, 3, 4 and 7 at the end of the spine's lanes,
where each lane tap (BUFx4) drives up to 29 fF.

2 ECO stage
===========

flow/swz_top/eco.tcl reads 9_route.odb with the extracted SPEF at both
corners, starts an incremental global route, and runs repair_design with a
20% slew margin, repair_timing for setup with 2 ps of margin and then for
hold with 6 ps and scan_en free. Cells that the repair left alone are
locked during detailed placement, every net on a new, resized or moved cell
loses its wires, and the incremental global route and the detailed router
route those nets again.

.. code-block:: text

   [INFO RSZ-0038] Inserted 25 buffers in 40 nets.
   [INFO RSZ-0051] Resized 259 instances: 38 up, 0 up match, 0 down, 221 VT
   [INFO RSZ-0043] Swapped pins on 98 instances.
   [INFO RSZ-0032] Inserted 773 hold buffers.
   eco: 2149 nets on changed cells, 1348 wires removed
   [INFO DRT-0199]   Number of violations = 0.
   10_eco: 6022.69 s elapsed, 31129704 kB peak

Detailed placement moved 1,050 cells by 25.3 um at most. The detailed
router worked over the whole top again: four passes took 84 minutes at
eight threads and ended with no marker (3,237 after the first pass).

The table compares the routed top with the ECO's result on extracted
parasitics, both read in the flow's sessions with the tile's views.

+------------------------------+------------------+------------------+
| Figure                       | 9_route          | 10_eco           |
+==============================+==================+==================+
| setup WNS at SS              | -113.1 ps        | -92.1 ps         |
+------------------------------+------------------+------------------+
| setup TNS at SS              | -3,708.6 ps      | -1,181.8 ps      |
+------------------------------+------------------+------------------+
| hold WNS at FF               | -12.9 ps         | -4.8 ps          |
+------------------------------+------------------+------------------+
| hold TNS at FF               | -1,308.6 ps      | -7.1 ps          |
+------------------------------+------------------+------------------+
| pins over 320 ps slew        | 23               | 0                |
+------------------------------+------------------+------------------+
| router markers               | 0                | 0                |
+------------------------------+------------------+------------------+
| cells                        | 51,787           | 52,588           |
+------------------------------+------------------+------------------+
| SLVT share                   | 7.0%             | 7.3%             |
+------------------------------+------------------+------------------+

Setup misses are now the allocator's flops alone (62 endpoints at
sign-off, worst gnt_ok[6]). repair_timing's own estimate at the end of the repair was -56.9
ps, and the extracted wires of the rerouted nets came out longer. Hold
misses on the ing_valid inputs of tiles 7 and 2 (-4.8 and -2.3 ps), where
repair_timing reported that it could not repair every hold check within
its margin (RSZ-0064).

3 Tile views at the top's slews
===============================

The tile's Liberty views hold scalar setup and hold constraints at each
input pin, written with an ideal edge at the pin. At the top the spine's
lane taps and the grant nets deliver far slower edges: 6,446 of the tiles'
input pins see more than 80 ps at SS, and the worst 375 ps
(g_tile[2].u_tile/gnt_sel_src[5]). A slow edge delays the tile's own input
buffer, which the view cannot show, so the top reads setup at those pins as
better than it is. On the routed top of run 07, bc_in_be[107] of tile 3 read
-58.6 ps with the view, and flat timing gave -106.9 ps on the same path into
the egress flip-flop behind it. Hold goes the other way: ing2_valid read -12.9 ps with
the view and +29.4 ps flat. The likely cause is that a view can give no
clock reconvergence credit inside the tile, which was not checked.

On the final top, a one-off sta session that loads the design as the flat
timing check does (section 5) and lists every failing endpoint counts 1,377
setup endpoints below zero in mode func at SS, where sign-off with the
views counts 62.

.. code-block:: text

   failing setup endpoints: 1377
     56  allocator flops
     371  spine to tile g_tile[7].u_tile
     318  spine to tile g_tile[3].u_tile
     369  spine to tile g_tile[4].u_tile
     172  spine to tile g_tile[0].u_tile
     80  other: u_allocator.gnt_sel_src[*]$_DFF_P_/QN -> g_tile[*].u_tile/g_crossbar[*].u_crossbar.egress_lane[*]$_DFF_P_/D
     11  other: ing<t>_valid -> g_tile[*].u_tile/u_queue.g_entry[*].u_entry_gate.u_icg/ENA

The spine's misses fall in the four end tiles, whose lanes are the
longest, and the grant misses on the slow gnt_sel_src nets.

The fix is a bound on the edge at every tile input that both levels hold:
a max_transition on the view's input pins, the tile timed at that slew in its
own sign-off, and lane taps at the top strong enough to meet it. It has not
been made in this run.

4 Final stages
==============

The final stage placed 2,657,269 fillers and took 19 minutes at 11.5 GB.
Its report reads the ECO's figures again, with the SDC read after the final
SPEF as at sign-off.

.. code-block:: text

   ---- final
     corner    setup WNS    setup TNS   hold WNS     hold TNS
     slow          -92.1      -1181.8       23.4          0.0
     fast          199.0          0.0       -4.8         -7.1
   final: 1160.01 s elapsed, 11467868 kB peak

The GDS merge took about a minute. The views stage wrote the top's LEF and
a Liberty view at each of SS, TT and FF, each in a session of its own.

5 Sign-off and own checks
=========================

`signoff run signoff/swz_top.toml -j 8 --record` was started on the final
database, with every check in modes func and shift, and ended after 3 h 8
min with SIGNOFF FAIL. These are its lines, most notes left out.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 122 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  structure    6 of 6 items passed, 168 s
   PASS  bench        16 of 16 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  coverage     3 of 3 items passed, 202 s
   PASS  rtl          6 of 6 items passed, 277 s
   PASS  gatesim      24 of 24 items passed, 378 s
   PASS  crossings    10 of 10 items passed, 760 s
   PASS  placement    4 of 4 items passed, 778 s
   PASS  mutants      2 of 2 items passed, 804 s
   PASS  grid         7 of 7 items passed, 1269 s
   PASS  lvs          7 of 7 items passed, 2625 s
   PASS  macros       7 of 7 items passed, 3506 s
   PASS  parasitics   3 of 3 items passed, 4988 s
   PASS  electrical   13 of 13 items passed, 4990 s
   FAIL  slack        27 of 31 items passed, 4990 s
     fail hold/shift/FF: -0.005305 ns (at least 0), ing7_valid to g_tile[7].u_tile/ing_valid; 3 of 29108 endpoints miss
     fail setup/func/SS: -0.092051 ns (at least 0), g_tile[7].u_tile/req_slice[1] to u_allocator.gnt_ok[6]$_SDFF_PP0_/D; 62 of 29054 endpoints miss, by 1.182 ns in all
     fail hold/func/FF: -0.005305 ns (at least 0), ing7_valid to g_tile[7].u_tile/ing_valid; 3 of 29108 endpoints miss
   PASS  corners      11 of 11 items passed, 4990 s
   PASS  power        4 of 4 items passed, 5392 s
   PASS  drc          3 of 3 items passed, 6129 s
     note: the deck ran on 312 of the die's 1560 windows; --seed draws others
     note: 132130 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  ir           0 of 2 items passed, 7999 s
     error drop/VDD: power.sources: ['M9', 25.04, 20.0] lies on no wire of VDD
     fail drop/VSS: 5.72 % (at most 1.8), 40 mV at g_tile[7].u_tile (559.872, 34.29)

The slack check also failed the pending row for setup at FF, which the
scan-port change had cleared, so that row is gone. The routing check runs
the router's own rule check over the die in five strips, on two grids of
different size. Its first pass found 68 markers where the ECO's detailed
route had ended with none, and its second pass 8, and neither is its
verdict. It fails on shorts.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 10506 s
   PASS  clocks       13 of 13 items passed, 10507 s
   PASS  constrained  19 of 19 items passed, 10509 s
   PASS  sdc          21 of 21 items passed, 10523 s
   FAIL  routing      5 of 6 items passed, 11285 s
     fail shorts: 8 shorts: VSS to the obstruction of g_tile[0].u_tile on M2 at 80.352 181.445 um, VSS to the obstruction of g_tile[1].u_tile on M2 at 240.192 181.445 um, VSS to the obstruction of g_tile[2].u_tile on M2 at 400.032 181.445 um, VSS to the obstruction of g_tile[3].u_tile on M2 at 559.872 181.445 um, VSS to the obstruction of g_tile[4].u_tile on M2 at 80.352 6.484 um and 3 more
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL swz_top (not signed off): 26 passed; failed: routing, ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

Each short lies at the middle of a tile's width, at the tile's edge (y =
181.445 um for tiles 0 to 3 and 6.484 um for tiles 4 to 7), between the
top's VSS on M2 and the tile's M2 obstruction. They have not been traced to
the grid script yet. The run wrote its figures to runs/signoff.csv (power
52.9 mW, setup -92.1 ps, hold -5.3 ps).

The ir check read a bump file written for an earlier die of 600 x 220 um.
Its VDD rows lay at y = 20 um and below, where the VDD straps of M9 do not
reach (pdngen ends them at the outer VDD straps of M8, from 34.03 to 215.63
um), and its columns stopped at x = 565 um. scripts/bump_sources.tcl now
sets the bump rows on the VDD straps of M8 and was run for the die of
640.224 x 239.760 um: 14 columns and 5 rows, 70 feed points. The ir check
alone was then run again on the same database.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2409 s
     fail drop/VSS: 3.7621 % (at most 1.8), 26.3 mV at g_tile[6].u_tile (400.032, 34.29)
     note: static, with ideal supplies: VDD at the 35 points of power.sources; VSS at the 35 points of power.sources
   Percentage drop  : 1.44 %     (VDD.log)

VDD now passes at 1.44%. VSS drops 3.76% inside tile 6, beside the south
edge of the spine. Every bump row lies on a VDD strap of M8, so a VDD bump
meets its M8 strap where it lands, while a VSS bump's current runs 22.5 um
along M9 to the nearest VSS strap of M8. The IR maps show it: the largest
VSS segment is 4.0 mA on M9 at (246.04, 34.83), beside a VSS bump. M8 in VDD
and VSS pairs under each bump row would give both nets the same path. That
changes the top's grid, and was not tried in this run.

The own checks ran on the same build.

+------------------------------+--------------------------------------------+
| Check                        | Result                                     |
+==============================+============================================+
| flat timing, func at SS      | FAIL, setup -96.7 ps, TNS -21,067.9 ps,    |
|                              | hold +23.4 ps, scan_ports pass             |
+------------------------------+--------------------------------------------+
| flat timing, func at FF      | PASS, hold +2.8 ps, scan_ports pass        |
+------------------------------+--------------------------------------------+
| flat timing, shift at SS     | PASS, setup +243.4 ps, hold +23.4 ps       |
+------------------------------+--------------------------------------------+
| flat timing, shift at FF     | PASS, hold +2.8 ps                         |
+------------------------------+--------------------------------------------+
| scan shift, top              | PASS, 69 of 69 chains                      |
+------------------------------+--------------------------------------------+
| SLVT share, top              | PASS, 7.3% of 52,588 cells                 |
+------------------------------+--------------------------------------------+
| channels                     | PASS, 6 channels of 4.32 um, no cell       |
+------------------------------+--------------------------------------------+
| IR maps at 1.25 x peak       | FAIL, top VSS 4.703% (share 2.25%), sum    |
|                              | 4.874% (limit 3%); top VDD 1.804% passes   |
+------------------------------+--------------------------------------------+

The flat check's new scan_ports item failed as expected on a copy of the
top SDC whose functional false paths also take ing0_valid.

.. code-block:: text

   case flat_scan: fails as expected
   FAIL  scan_ports       16 paths leave the scan path, first ing0_valid reaches g_tile[0].u_tile/u_queue.write_pointer[0]$_SDFFE_PP1P_/D

Not run: `make signoff` from a clean checkout. The top's stages up to
9_route are those of run 07, built before the scan ports' functional setup
became false.
