.. ============================================================================
.. 20_empty_build_clock_edge.rst    make signoff from an empty build; the
..                                  tile views' clock edge
.. ============================================================================

====================================================================
Run 20: make signoff from an empty build, and the views' clock edge
====================================================================

Run 20 is one `make signoff` from an empty build folder on this machine (15
cores, 48 GB), the first since release 1.0 to take both levels from RTL to
sign-off in one make. Run 21 builds the top again up to global route, in a
scratch build folder, on tile views written at the clock edge that the top
delivers (section 6).

1 The run and its commits
=========================

`make signoff` started at 02:50 UTC on commit bfee9f6. Two commits landed
while it ran, each before the first stage that reads its files:

- 56d1c22 (03:33): runs/signoff.csv takes the top's synthesized cell count
  from `signoff run signoff/swz_top.toml --only size --record` (15,420
  cells, against release 1.0's 13,655; the allocator was restructured in
  run 18), and the record row leaves signoff/pending. Only the top's
  sign-off reads these files, from 05:45.
- cf9c31d (03:48): the routed ECO buffers the far ring_clk registers
  (section 4). The routed ECO read flow/swz_top/eco.tcl at 04:50.

Every project file that the build's stamps hash (190 entries over both
levels) equals its copy in cf9c31d, so the build is that commit's. Commit
7b8cbcb (section 6) changed the tile's views script after the tile's views
were written at 03:27, and 74573ec changed signoff/pending (section 7)
before the top's sign-off gave its verdict.

2 Tile
======

The tile came out as in run 18 (d34cd7b's scripts and RTL):

.. code-block:: text

   SIGNOFF PASS swz_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   setup_slack_ns=0.002599 hold_slack_ns=0.005842 synth_cells=20823
   cell_area_um2=4110.6 wire_length_um=2.1337e+05 power_mw=3.7515

The tile's own checks (scan shift of its 8 chains, SLVT share,
utilization, final targets) passed.

3 Top stages
============

The top's stages up to global route ran at 8 threads and reproduced build
19a to the figure (global route: lanes -0.6 ps, allocation +70.5 ps, grant
selects +63.2 ps, hold +2.6 ps, no overflow). Detailed route ended with no
router violation in 52 min (31.3 GB).

.. code-block:: text

   stage                  setup SS (ps)   TNS (ps)    hold FF (ps)
   global route                -0.6           -0.6        +2.6
   detailed route             -75.7       -6,069.5        -5.3
   routed ECO                 -28.9         -363.8        +1.6
   threshold-voltage ECO       +1.0            0.0        +1.2
   final                       +1.0            0.0        +1.2

   allocation     g_tile[4].u_tile/req_valid -> first_older[296]   +13.9 ps
   grant selects  gnt_sel_src[33] -> g_tile[3].u_tile              +58.5 ps
   spine lanes    bc_in_data[1947] -> g_tile[7].u_tile              +2.1 ps
   ing7_valid     -> g_tile[7].u_tile/ing_valid     setup +1.0, hold +1.2 ps

Every endpoint of the final top meets setup at SS and hold at FF in the
flow's own timing (final.tcl, and the final database read again with its
SPEF). The final top has 73,251 cells, 4.6% of them SLVT, at 49.7%
utilization.

.. image:: swz_top_layout_run20.png

The final top of run 20, from the final stage's own picture, reduced to
64 colours.

4 Routed ECO
============

Ring clock. Build 19a's sign-off failed its clock check on two flops of the
ring reset synchronizer, 73.5 ps at TT against the 60 ps that sign-off
allows at a register's clock pin. The clock tree stage of this run put them
at 56.5 and 54.5 ps at TT (61.8 and 60.4 ps at SS) on placement estimates
(a scratch session reading 7_cts.odb at SS and TT): they hang on ring_clk
leaf nets that also reach the tiles' ring_clk buffers, far along the
spine. The routed ECO now gives each ring_clk register whose clock pin
reads over 50 ps on the routed parasitics a BUFx4 beside it. In this run:

.. code-block:: text

   eco: u_reset_ctrl.u_ring_sync.first_stage/CLK at 66.5 ps   buffer 0
   eco: u_reset_ctrl.u_ring_sync.sync_out/CLK at 79.1 ps      buffer 1
   eco: u_ring_master.ring_out_first/CLK at 59.2 ps           buffer 2
   eco: u_ring_master.ring_out_valid/CLK at 59.3 ps           buffer 2
   eco: worst register clock pin slew, clk 67.5 ps, ring_clk 79.1 ps

The worst clock pin of the final top at TT is then an integrated clock
gate of lane 3 at 57.8 ps (66.2 ps at SS), on clk, which the ECO does not
touch (the same scratch session on final.odb and final.spef).

Hold at tile pins. The routed ECO of 4f1f33f chose, on its estimates
before routing:

.. code-block:: text

   eco: g_tile[7].u_tile/ing_valid takes its driver as BUFx2_R,
        hold 1.4 ps at FF, setup 1.1 ps at SS
   eco: g_tile[2].u_tile/ing_valid takes its driver as BUFx3_R,
        hold 2.1 ps at FF, setup 2.8 ps at SS

and the routed figures came within 0.4 ps of them (tile 7 +1.2 and +1.0 ps,
tile 2 +1.9 and +2.5 ps).

5 Flat timing and the views' clock edge
=======================================

`make flat-timing` on the final top:

.. code-block:: text

   func SS    setup +5.6 ps, hold +12.1 ps                      PASS
   func FF    hold -0.3 ps, ing7_valid -> g_tile[7].u_tile/
              u_queue.write_pointer[0] (tile 2 0.0 ps)          FAIL

The ingress valid bits, timed flat (the same script with a report of each
ing_valid added, in a scratch session) against the top's own timing of the
tile pin:

.. code-block:: text

   tile   flat setup SS   flat hold FF   top setup SS   top hold FF
   0          +16.6           +6.6           +6.5           +8.0
   1          +24.1           +2.1          +11.9           +4.3
   2          +12.9            0.0           +2.5           +1.9
   3          +20.8           +3.0           +8.3           +5.4
   4          +22.8           +2.5          +11.1           +4.5
   5          +16.8           +8.3           +5.3          +10.1
   6          +19.9           +1.4           +8.6           +3.5
   7           +9.6           -0.3           +1.0           +1.2

Flat timing reads setup 8.6 to 12.5 ps better and hold 1.4 to 2.4 ps worse
than the top's own timing of the same pins. The tile's views were written
with an ideal edge at the tile's clock pin: the tile's SDC drives every
input through a BUFx4, and the view writer sets that driving cell aside so
that the model's arcs leave out the driver's delay, which left the clock
pins with no transition. The tile's clock tree latency, which the views'
setup and hold values carry, grows with the edge at its pin. Timed on the
tile's final database (a scratch session, tile SDC as the view writer reads
it), the write pointer's flop is clocked:

.. code-block:: text

   clk edge at the tile pin      0 ps      13 ps      23 ps
   FF, clock at the flop       148.6      151.9      154.1 ps
   SS, clock at the flop       245.4      249.4      252.6 ps

The top drives each tile's clk pin from a BUFx8 of its own, which gives 12.0
to 13.1 ps at FF, 15.2 to 16.2 ps at TT and 21.9 to 23.0 ps at SS (ring_clk
9.7 to 11.9, 12.2 to 14.5 and 17.2 to 20.3 ps), read on the clock tree
database of this run. With the ideal edge the views clock the tile's
registers 3.3 ps too early at FF and about 7 ps too early at SS: hold reads
better and setup worse than the tile in the top. Setup of the ingress
window is therefore wider than the top's timing says, and its hold
narrower. The edge accounts for about 7 ps of the setup gap and 3.3 ps of
the hold gap; the remainder, about 3 ps more setup and 1 to 2 ps less hold
loss in flat timing, was not analysed.

6 Run 21: views at the delivered clock edge
===========================================

Commit 7b8cbcb writes each tile view at the clock edge that the top
delivers at its corner (clk 22.5, 15.7 and 12.6 ps at SS, TT and FF;
ring_clk 18.8, 13.4 and 10.8 ps; specification, section 8.5). On run 20's
tile, the SS view's check of ing_valid moves from 154.8 to 161.5 ps
(hold) and from 94.5 to 87.7 ps (setup), and its clock tree path from
201.4 to 208.1 ps.

Run 21 built the top again from synthesis to global route on those views,
in a scratch build folder with run 20's tile, at 8 threads. The clock tree
came out the same at the tiles' pins (327.4 to 332.2 ps at SS), so the
tiles' registers now sit 2.6 ps before to 2.2 ps after the mean of the top's
own registers at SS (run 20: 8.4 to 3.4 ps before).

.. code-block:: text

   at global route            run 20     run 21
   allocation                  +70.5      +70.7 ps
   grant selects               +63.2      +69.6 ps
   spine lanes                  -0.6       +0.2 ps
   setup WNS at SS              -0.6       +0.2 ps
   hold at FF                   +2.6       -4.6 ps  (ing_valid of tile 4)
   overflow                        0          0

   ing_valid at global route, setup SS / hold FF (ps)
   tile        0           1           2           3
   run 20   +0.1/+6.5   +2.6/+5.2   +2.2/+3.2   +1.9/+3.4
   run 21   +9.7/-3.0   +9.3/-2.9   +0.6/+3.3   +0.7/+3.3
   tile        4           5           6           7
   run 20   +3.1/+5.1   +2.3/+5.7   +0.2/+3.6   +2.9/+2.6
   run 21   +9.8/-4.6   +8.8/-3.9   +1.9/+2.0   +1.3/+2.6

The global route's hold repair stops within its margin on the ingress
valid bits of tiles 4, 5, 0 and 1, where the views now read 3 to 4.6 ps
less hold, and leaves them to the routed ECO, which gives each such pin a
delay chosen against its setup (8.8 to 9.8 ps there). Run 21 was not
routed this session: the top's detailed route and routed ECO take about
31 and 33 GB, and run 20's sign-off held the memory from 05:45.

7 Sign-off and own checks
=========================

The summary of `make signoff`:

.. code-block:: text

   PASS  signoff-tile   SIGNOFF PASS swz_tile: 28 passed; not applicable:
                        frozen, macros, antenna, rebuilt, levels, faults
   FAIL  signoff-top    SIGNOFF FAIL swz_top (not signed off): 28 passed;
                        failed: slack, clocks; not applicable: frozen,
                        antenna, rebuilt, faults
   PASS  xsim, scan-shift-tile, scan-shift-top, vt-share-tile,
         vt-share-top, ir-maps, utilization-tile, channels-top,
         targets-tile-final, targets-top-final
   FAIL  flat-timing    func at FF, hold -0.3 ps (section 5)
   signoff: 11 passed, 2 failed

The top's two failed checks fail only on their pending rows, which the run
read from 56d1c22 when it started; every item of the design passes in
both:

.. code-block:: text

   FAIL  slack    30 of 31 items passed
         fail pending/setup/func/SS: nothing fails under the pending row
         swz_top:slack:setup/func/SS: remove the row
   FAIL  clocks   13 of 14 items passed
         fail pending/slew/func/TT: nothing fails under the pending row
         swz_top:clocks:slew/func/TT: remove the row

   setup_slack_ns=0.000999 hold_slack_ns=0.00117 synth_cells=15420
   cell_area_um2=10809 wire_length_um=2.9922e+06 power_mw=56.456
   timed_endpoints=74140 exceptions=17 excepted_endpoints=376

Commit 74573ec took both rows out at 06:00, after the run had read the
list; the sign-off command reads it when it starts, not at its verdict.
drc, lvs, electrical, ir, routing, crossings, power, record (19 of 19) and
every other check pass. Mutants: survivor 22 (a slice pick's counted bit),
the check passes.

IR maps (1.25 times peak, scripts/ir_maps.py on both sign-off runs): tile
VDD 0.208%, VSS 0.231%; top VDD 1.868% and VSS 1.711%; tile and top added
2.099% against 3%. Flat timing: func SS setup +5.6 ps, hold +12.1 ps; func
FF hold -0.3 ps (FAIL); shift SS +218.2 and +25.4 ps; shift FF hold +4.9
ps. SLVT share: tile 6.6% of 25,845 cells, top 4.6% of 73,251. Scan shift:
8 tile and 69 top chains.

8 Stage times
=============

From `make run-times` on the run's build. From 05:50 the top's sign-off
shared the cores with run 21's stages, scratch timing sessions and a CI
run from a clean clone (17 min).

.. code-block:: text

   stage                         threads   start   wall time   peak
   tile synthesis to views          8      02:50     0:41:00      12.0 GB
   tile sign-off                  -j 6     03:31     0:15:52       6.5 GB
   top floorplan to pins            8      03:31     0:00:48       0.7 GB
   top placement                    8      03:32     0:05:33       4.0 GB
   top scan stitch, clock tree      8      03:37     0:03:20       1.5 GB
   top global route                 8      03:41     0:09:30       4.1 GB
   top detailed route              12      03:50     0:52:01      31.3 GB
   top routed ECO                  12      04:42     0:47:11      33.4 GB
   top threshold-voltage ECO       12      05:30     0:01:49       2.1 GB
   top final and GDS               12      05:31     0:13:50      11.4 GB
   top views (each)                 2      05:44     0:02:57       3.6 GB
   top sign-off                   -j 8     05:45     2:01:52      25.6 GB
   flat timing                      -      05:47     0:11:47       3.9 GB
   IR maps                          -      07:47     0:00:25       3.3 GB

   make signoff, whole              -      02:50     4:57:43

9 Not run and next
==================

`make handoff` and `make handoff-read` ran on this build from 07:53 in a
checkout of cf9c31d (the build's own commit, so no stage was redone): 24
views and the manifest in build/handoff, the IR maps among them. The read
gave handoff_read: PASS (ports of the tile 4,035 and of the top 10,796 agree
in netlist, LEF and Liberty at SS, TT and FF; 73,259 instances of 129
masters link: 73,251 kit cells, L 45,059, R 24,803, SL 3,389, and 8
swz_tile; outlines 155.520 x 51.840 um and 640.224 x 239.760 um).

Not run: `signoff run --release`; run 21's detailed route, ECOs and sign-off; a
second whole sign-off of run 20's top with the corrected pending list,
which would not have made a release, since flat timing fails.

Next: one `make signoff` from an empty build on the head, whose tile views
carry the delivered clock edge, started early in a session with the
pending list as the run leaves it. With views and flat timing in step, the
routed ECO's 3 ps hold margin at the tile pins holds flat as well, and
flat setup of the ingress valid bits (9.6 ps and more in this run) leaves
the room that the old views hid. The views' edge figures come from this
run's clock tree, and no check compares them with a later build's.
