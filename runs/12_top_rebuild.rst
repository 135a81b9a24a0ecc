.. ============================================================================
.. 12_top_rebuild.rst    Top rebuilt on bounded tile views, new grid and rows
.. ============================================================================

=====================================================================
Run 12: top rebuilt on the bounded tile views, the new grid and rows
=====================================================================

The top was rebuilt from an empty build on the views of run 11, with three
fixes for the misses of run 09 put into one run: rows cut one row above and
below each tile (routing shorts), VSS and VDD strap pairs on M8 under each
bump row (VSS drop), and useful skew on the allocator's flops (one-cycle
allocation path). `make -j 3 TOP_THREADS=12 grt-top` built the stages up to
global route on the flow of commit 5e96622, and `make TOP_THREADS=12
route-top` the detailed route on commit 70fb19e. The routed ECO, final
stages and sign-off of the top were not run in this session.

1 Routing shorts
================

Sign-off's routing check of run 09 found eight shorts between the top's VSS
on M2 and the tiles' M2 obstructions, at y = 181.445 um (tiles 0 to 3) and
6.484 um (tiles 4 to 7). The top's rows abutted the tiles' long edges, so
the followpin rails of M1 and M2 at those row boundaries ran the whole core
width, and half of each rail's 18 nm width lay inside the tile, whose
obstruction covers the whole outline on M1 and M2. tapcell now cuts the rows
one row height above and below each tile.

A query of every M1 and M2 supply box against the tiles' outlines on the
grid stage (3_pdn) gives the figures below. The floorplan with the old halo
was built again for the count, from the same synthesis.

.. code-block:: text

   halo 0 (run 09):   overlap VSS M2 y 181.431-181.449 x 0.54-639.684 ...
                      M1/M2 supply boxes: 998, overlapping a tile: 32
   halo of one row:   M1/M2 supply boxes: 990, overlapping a tile: 0

Whether sign-off's routing check now finds no short is not known until the
top's sign-off runs.

2 Top grid
==========

Section 9.1 of the specification now derives the grid from the bumps. Each
bump lands where a strap of its own net crosses one of its own net on M9 and
on M8, and both nets take the same path down to M7. The estimate there is
1.2% at peak, against the top's share of 1.8%.

Sign-off's ir check needs a routed top (on the database of global route it
stopped with "extraction found no routed net"). An own estimate stood in on
the database of global route: a one-off OpenROAD session with the top's
cells at the vectorless power of OpenSTA at TT (11.8 mW), each tile at its
sign-off power of 3.706 mW, the kit's layer resistances as sign-off states
them, and the 35 feed points of each net from signoff/swz_top.bumps.toml.
The script was not committed, and its figures are not sign-off's.

.. code-block:: text

   Net              : VDD
   Total power      : 4.15e-02 W
   Worstcase IR drop: 1.01e-02 V
   Percentage drop  : 1.45 %
   Net              : VSS
   Total power      : 4.15e-02 W
   Worstcase IR drop: 9.25e-03 V
   Percentage drop  : 1.32 %

VSS now drops no more than VDD, where run 09 gave 3.76% against 1.44%. The
worst drops are where each tile's current enters, 9 to 10 mV at tiles 4 to 7
south of the spine, and 8.3 mV in the spine beside the allocator. The
estimate's power is 41.5 mW against the 52.9 mW of run 09's workload, and
the spine's share of it is about half of the workload's. Scaled by the
whole power, VDD would reach about 1.85% and VSS 1.68%, at or just over the
top's 1.8% share. Sign-off's figure on the routed top decides. If it is
over, M8 and M9 straps of twice the width carry no routing cost and halve
the drop of M8, which section 9.1 finds to dominate.

Sign-off's ir check was then run alone on the routed top before its ECO
(`signoff run signoff/swz_top.toml --only ir -j 6` with -D layout on a
folder whose final.odb is 9_route.odb). Both nets pass:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1147 s
           fail pending/drop/VSS: nothing fails under the pending row swz_top:ir:drop/VSS: remove the row
   VDD  Total power 5.64e-02 W  Worstcase IR drop 1.05e-02 V  Percentage drop 1.50 %
   VSS  Total power 5.64e-02 W  Worstcase IR drop 9.54e-03 V  Percentage drop 1.36 %

The only failing item is the pending row, which was removed. The worst drops
lie where the tiles' current enters, VDD at tile 5 (240.2, 33.9 um) and
VSS at tile 6 (400.0, 34.3 um), against 3.76% on VSS in run 09 at the same
place. At 1.25 times peak that is 1.88% and 1.70% against the top's 2.25%,
and with the tile's 0.16% at most 2.04% against 3%. The workload's power on
this netlist is 56.4 mW, against 52.9 mW in run 09. The own estimate's
figures before scaling came within 0.05% of the check's, and scaling them
by the whole power overstated both. The ECO changes cells, and the check
runs again at sign-off. The IR maps have not been made on the new grid.

3 Tile views at the bounds
==========================

The views of run 11 hold a max_transition of 50 ps on every tile input and
100 ps on the lanes. Repair at placement meets them with 27,302 buffers, against 11,580 in run
06, and the top has 73,683 cells after global route, against 51,787.

.. code-block:: text

   [INFO RSZ-0034] Found 11451 slew violations.
   [INFO RSZ-0037] Found 2993 long wires.
   [INFO RSZ-0038] Inserted 27302 buffers in 11464 nets.

The first global route stopped in repair_design:

.. code-block:: text

   [ERROR RSZ-0090] Max transition time from SDC is 50.000ps. Best achievable transition time is 51.596ps with a load of 35.88fF

The tiles' scan_en pins carry 35.9 fF, and repair_design refuses a limit
that the smallest buffer cannot meet at the load. A second pass with the
functional nets first stopped the same way. scan_en is held by case
analysis in both modes at both levels, so no path times its edge, and it
now takes the lanes' bound of 100 ps (specification, section 8.5). Only the
views changed, and the top's stages from scan stitching on were built
again.

After the repair at global route, report_check_types with -max_slew,
-max_capacitance and -max_fanout lists no violator, so every tile pin sees
an edge within its bound on global-route parasitics. Whether the routed
wires keep it is for the ECO and sign-off's electrical check.

4 Allocator
===========

4.1 Useful skew
---------------

The clock stage puts two BUFx4 after the tree's leaf in front of every
allocator flop, 296 buffers on 148 leaf nets. The allocator's one-cycle
paths from the tiles' request registers then pass at global route, and the
grants into the far tiles fail instead.

+--------------------------------+------------------+------------------+
| Figure at SS                   | run 06           | run 12           |
+================================+==================+==================+
| setup WNS after the clock tree | -154.9 ps        | -17.6 ps         |
+--------------------------------+------------------+------------------+
| setup WNS at global route      | -184.5 ps        | -31.6 ps         |
+--------------------------------+------------------+------------------+
| setup TNS at global route      | -3,573.9 ps      | -40.7 ps         |
+--------------------------------+------------------+------------------+
| failing endpoints at global    | not recorded     | 2                |
| route                          |                  |                  |
+--------------------------------+------------------+------------------+
| worst allocator endpoint at    | -67.4 ps         | +0.2 ps          |
| global route                   |                  |                  |
+--------------------------------+------------------+------------------+
| hold WNS at FF at global route | -1.0 ps          | +4.7 ps          |
+--------------------------------+------------------+------------------+

The two misses are gnt_sel_src bits of slices 9 and 10 into tile 3, the far
east tile, at -31.6 and -9.1 ps. The flops that launch them are also the
ends of the allocation path, which passes into them by +0.6 ps at worst, so
moving their clock cannot repair both. The two cycles together are about
31 ps short for the slices of the far tiles.

4.2 Breakdown of the one-cycle path
-----------------------------------

The table splits the path from tile 3's req_slice[3] into gnt_ok[4], the
worst gnt_ok path at global route (+0.3 ps), into its stages. Each figure is
the arrival difference over the stage, wires included.

+------------------------------------------+------------+----------------+
| Stage                                    | Delay (ps) | Cells          |
+==========================================+============+================+
| clock to the tile's clk pin              | 347.6      | top tree       |
+------------------------------------------+------------+----------------+
| tile clock to req_slice (view arc)       | 395.5      | tile's tree,   |
|                                          |            | flop, output   |
+------------------------------------------+------------+----------------+
| spine wire to the allocator              | 219.1      | 3 x BUFx16f    |
+------------------------------------------+------------+----------------+
| slice decode and request qualification   | 139.8      | BUFx2 (fanout  |
|                                          |            | 10), NOR2,     |
|                                          |            | AND5x2         |
+------------------------------------------+------------+----------------+
| least-recently-granted pick              | 140.8      | AO32, AOI221,  |
|                                          |            | AND5x2         |
+------------------------------------------+------------+----------------+
| grant OR and gnt_ok input                | 178.9      | OR5, OR5, OA21 |
+------------------------------------------+------------+----------------+
| setup and uncertainty                    | 47.7       |                |
+------------------------------------------+------------+----------------+
| capture clock at the allocator flop      | 580.8      | top tree with  |
|                                          |            | 8 delay        |
|                                          |            | buffers, then  |
|                                          |            | 2 x BUFx4 skew |
+------------------------------------------+------------+----------------+

The skew buffers give 55.5 ps of the capture clock. Without them the path
would miss by about 55 ps at global route, close to run 06's -67.4 ps. The
spine wire takes a quarter of the cycle, and decode, pick and OR take
another half. Decoding the five-bit slice in the tile's broadcast register
would take the decode stage off this path and give the grant side the room
that the skew now takes from it. That is a change of the RTL and of the
tile's interface, which needs the review of the plan, and was not made.

5 Placed views are not fit for the top's clock tree
===================================================

A trial before the tile was routed read the placed tile's views (from the
tile's scan stage, so that scan_out has an arc). Their clock arcs start at
the tile's clk pin with an unbuilt tree inside, and the top's clock tree,
which balances its flops against the tiles' insertion delay, came out at
2.0 to 2.6 ns. Its timing was meaningless, and the trial was stopped after
the raw global route, which had no overflow. Placed views serve the top's
constraint checks in CI and nothing that needs the tile's clock.

6 Detailed route
================

`make TOP_THREADS=12 route-top` took 1 h 56 min at twelve threads with a
peak of 32.3 GB, against 2 h 37 min at eight threads in run 07, and ended
with no router marker (18,165 markers after the first pass, 2,612 after the
second). On the extracted wires:

.. code-block:: text

   ---- route
     corner    setup WNS    setup TNS   hold WNS     hold TNS
     slow          -42.9      -2219.9        7.8          0.0
     fast          201.3          0.0       -8.5        -31.8

The routed top misses setup on spine lanes into tiles 7 and 3 (worst -42.9
ps), on the allocator's flops (-35.6 ps at squash[6]) and on a few grant
selects, and hold at FF on ing_valid into the tiles (-8.5 ps). Run 07's
routed top, before any ECO, read -169.7 ps, -5,967.4 ps and -22.6 ps. The
routed ECO, which repairs these and puts the delay cells at the tile pins,
was not run. runs/swz_top_layout.png shows the routed top, written from
9_route.odb by the flow's picture procedure in a one-off session.

7 Views against flat timing
===========================

Flat timing was run on the global route of this run, to compare the tiles'
views with the flat netlist before the routed stages. A one-off session
routed the saved database of global route again and wrote the top's
netlist and estimated parasitics (estimate_parasitics -spef_file), and
scripts/flat_timing.tcl read them with the tiles' final netlist and SPEF.
The fresh route reads worse than the stage's own, -97.2 ps with the views
against -31.6 ps, so the figures below compare the two methods on the same
wires and are no measure of the design. A second one-off session took the
ten worst tile pins of each kind with the views and timed the worst path
through each pin flat.

.. code-block:: text

   FAIL  setup_slow       WNS -93.9 ps, TNS -18036.2 ps
   PASS  hold_slow        WNS 22.1 ps, TNS 0.0 ps

+--------------------------+--------------+-----------------+----------------+
| Kind, ten worst pins     | Views (ps)   | Flat (ps)       | Largest gap    |
+==========================+==============+=================+================+
| lanes, setup at SS       | -93.7 to     | -93.9 to -53.1  | 4.3 ps, flat   |
|                          | -51.9        |                 | better         |
+--------------------------+--------------+-----------------+----------------+
| grant selects, setup at  | -27.6 to     | -38.7 to -5.2   | 20.6 ps, views |
| SS                       | +2.4         |                 | better on 9 of |
|                          |              |                 | 10             |
+--------------------------+--------------+-----------------+----------------+
| ing_valid, setup at SS   | -16.7 to     | -14.5 to +13.9  | 2.2 ps, flat   |
| (8 pins)                 | +12.2        |                 | better         |
+--------------------------+--------------+-----------------+----------------+
| ing_valid, hold at FF    | +14.5 to     | +10.0 to +22.5  | 4.5 ps, views  |
| (8 pins)                 | +26.7        |                 | better         |
+--------------------------+--------------+-----------------+----------------+
| lanes, hold at FF        | +59.9 to     | +55.0 to +60.4  | 5.5 ps, views  |
|                          | +63.8        |                 | better         |
+--------------------------+--------------+-----------------+----------------+

With the bounds in both levels, lanes and ing_valid agree within 5 ps,
where the routed top of run 07 gave 48 ps on a lane (-58.6 ps with the view
against -106.9 ps flat, run 09). The slews at the pins are far inside the bounds (15 to 26 ps on the
grant selects, 38 ps on the worst lane, 34 ps on ing_valid), so no bound is
broken. The gaps over 10 ps are the grant selects, where the views read 15
to 21 ps better than flat. The likely cause is clock reconvergence credit:
the tile's input budgets hang on a register clock pin inside the tile, so
in the tile's session the launch and capture clocks share the tile's own
tree, and a view that keeps that credit in its setup value gives it again at
the top, where the launch comes from the allocator's flops. Why the lanes,
whose budgets hang on the same kind of pin, show no such gap was not found,
and neither cause was checked, for example by writing one view with the
credit turned off. The hold figures now read slightly better with the views,
the other way round from run 09, so these data do not point to credit
missing from a view as the cause of the earlier hold gap (-12.9 ps with the
view against +29.4 ps flat). That gap came with slow edges at the pins,
which the bounds now remove.

8 Stage times
=============

The table gives each stage's wall time and peak memory from its log, at
twelve threads.

+----------------------+---------------+--------------+
| Stage                | Wall time     | Peak memory  |
+======================+===============+==============+
| synthesis            | 70 s          | 0.4 GB       |
+----------------------+---------------+--------------+
| floorplan to pins    | 89 s          | 0.6 GB       |
+----------------------+---------------+--------------+
| placement            | 9 min 3 s     | 4.0 GB       |
+----------------------+---------------+--------------+
| scan stitching       | 84 s          | 1.4 GB       |
+----------------------+---------------+--------------+
| clock tree           | 15 min 23 s   | 1.6 GB       |
+----------------------+---------------+--------------+
| global route         | 11 min 4 s    | 3.5 GB       |
+----------------------+---------------+--------------+
| detailed route       | 1 h 56 min    | 32.3 GB      |
+----------------------+---------------+--------------+
