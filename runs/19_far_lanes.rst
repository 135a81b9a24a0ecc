.. ============================================================================
.. 19_far_lanes.rst    Far lanes off M2, hold delay at tile pins
.. ============================================================================

=================================================================
Run 19: the far lanes moved off M2, and hold delay against setup
=================================================================

Run 18g (commit f388ed1) met the global route gate of the allocation path
and ended its detailed route with the far spine lanes at -90.1 ps. Run 19
took 18g through its routed and threshold-voltage ECOs, read what was left,
and built 19a with the two changes that those reports justify: long spans
of the lanes that the global router leaves on M2 move up to M4 or M6, and
the routed ECO gives each tile pin that is short of hold the least delay
that keeps its setup. Both builds ran in scratch build folders on the tile
of d34cd7b (run 18), with the stages up to global route at 8 threads (19a's
scan stitch, clock tree and global route at 4, which gave the same clock
tree and the same plain route as 18g at 8) and the detailed route and ECOs
at 12.

1 Run 18g through its ECOs
==========================

The routed ECO and the threshold-voltage ECO ran on 18g's routed database
with the scripts of f388ed1:

.. code-block:: text

   stage                  setup SS (ps)   TNS (ps)    hold FF (ps)
   global route               -16.8          -56.9        +2.6
   detailed route             -90.1       -7,125.8        -8.7
   routed ECO                 -12.5         -190.5        +2.9
   threshold-voltage ECO       -8.7          -12.1        +3.9

The routed ECO (43 min 35 s, 33.6 GB) buffered 108 slew violators, swapped
460 cells to a faster flavour, inserted 623 hold buffers and put an
HB1xp67 delay cell ahead of the input buffer of ing_valid in tiles 2, 6
and 7, whose hold at FF it could not bring within 3 ps. After the
threshold-voltage ECO only two endpoints miss, both on those pins:

.. code-block:: text

   ing6_valid -> g_tile[6].u_tile/ing_valid     -8.7 ps  (hold +9.0 ps at FF)
   ing2_valid -> g_tile[2].u_tile/ing_valid     -3.4 ps

   allocation     g_tile[4].u_tile/req_valid -> first_older[268]   +21.6 ps
   grant selects  gnt_sel_src[32] -> g_tile[3].u_tile              +54.3 ps
   spine lanes    bc_in_be[98] -> g_tile[3].u_tile                  +2.0 ps

On tile 6 the delay cell adds 20.4 ps at SS and 9.4 ps at FF, where the pin
needed 0.4 ps of hold. The allocation path lost 1.1 ps from the routed
database to the end of the ECOs. No final stage or sign-off ran on 18g.

2 Far lanes on M2
=================

The far lane bit of 18g's routed database, lane 7 to tile 0 over about
480 um, took 95.4 ps more from the spine flip-flop's clock to the tile pin
than at global route (643.5 to 738.9 ps). Its four repeater nets ran on the
lowest layers:

.. code-block:: text

   net after            M2 (um)   M3    M4    M5    M6
   INVx4 _10260_          84.8   12.3   0.1    -     -
   BUFx16f wire27458      13.8    4.0  74.2    -     -
   BUFx16f wire27457       1.7    0.4  99.9   7.4  14.7
   BUFx16f wire27456      91.3   11.2  26.1   1.1    -
   BUFx12f wire27455      76.2    1.0    -     -     -

The same nets held the same layers in the global route, and every lane
net's length by layer was within 1% of it. The router assigns layers by
congestion and vias, and across the spine M4 held 3.6 of its 11.9 tracks a
routing cell and M6 1.7 of 8.9, while the lanes kept 625,700 um on M2
(46 ohm/um, against 20 on M4 and 12 on M6). The global route stage now
moves every horizontal span of 20 um or more that is still on M2 to M4, or
to M6 where M4 has no room (Specification, section 7.4), after the hops of
section 8.6. Build 19a, at global route:

.. code-block:: text

   top_global_route: 9198 M2 spans of 20 um or more, 2774 moved to M4
   and 3089 to M6 (419941 um), 3335 kept for want of room

   at global route            18g        19a
   before repair, lanes     -144.4      -68.7 ps  (TNS -58,413.6 / -3,694.3)
   repaired, lanes           -16.8       -0.6 ps
   allocation                +70.6      +70.5 ps
   grant selects             +63.2      +63.2 ps
   hold at FF                 +2.6       +2.6 ps
   overflow                      0          0

3 Routed wire by layer
======================

The route stage now reports the routed length by layer of the request and
grant nets and of every lane net, from each net's wire in the database
(flow/swz_top/wire_layers.tcl). The detailed router keeps the layers of
the moved segments:

.. code-block:: text

   ---- route: routed wire by layer (um), 18g
     class          nets         M2         M3         M4         M5         M6   M6 share
     request_hop     500     1717.4     5405.9     3136.0     3504.2    23959.8   63.2%
     grant_hop       260      990.4     2706.9     1093.1     1915.8    12900.3   65.4%
     lane          43378   625679.0  1055215.1   469589.1   253616.1   176957.5    6.8%

   ---- route: routed wire by layer (um), 19a
     request_hop     500     1579.6     5392.4     3274.0     3510.0    23954.1   63.2%
     grant_hop       260      863.4     2684.4     1155.2     1942.8    12966.0   65.7%
     lane          43377   251563.8  1051537.5   628474.5   257980.1   392009.2   15.2%

The hops keep 63 to 66% of their length on M6 in the routed database, as in
their global route (18d: 62.7% and 65.0%), against the 7.0% that
resistance-aware global routing gave (18a) and release 1.0's spine nets of
run 17 (section 4.1), which ran mostly on M2 to M4. The 104 grant and 208
request nets that are not hops are the short stubs at the tiles' pins and
inside the allocator. M7 carries 206 and 111 um of the hops.

4 Hold delay at tile pins
=========================

The routed ECO gave every tile pin left within 3 ps of hold an LVT
HB1xp67. It now tries, by rising delay, the driving buffer's own flavour
and the slower ones, then the delay cell at SLVT, LVT and RVT, and keeps
the first that leaves 3 ps of hold at FF and 2 ps of setup at SS, or else
the one with the larger of the two worst slacks. On 18g's routed database,
up to the point of legalization:

.. code-block:: text

   eco: g_tile[7].u_tile/ing_valid takes a delay cell at SL, hold 2.6 ps at FF, setup 3.5 ps at SS
   eco: g_tile[2].u_tile/ing_valid takes a delay cell at SL, hold 5.6 ps at FF, setup -0.1 ps at SS
   eco: g_tile[6].u_tile/ing_valid takes its driver at L, hold 3.4 ps at FF, setup 7.2 ps at SS

These pins' window is narrow: the ingress budget leaves the top 440 ps of
input delay, the tile's ing_valid needs its own setup and hold inside, and
HB1xp67 at SLVT costs 20 ps at SS for 9 ps at FF.

5 Build 19a after detailed route
================================

Its detailed route ended in 46 min 25 s (31.7 GB) with no router
violation, after 35,603 markers in the first pass against 16,668 in 18g:

.. code-block:: text

   stage                  setup SS (ps)   TNS (ps)    hold FF (ps)
   global route                -0.6           -0.6        +2.6
   detailed route             -75.7       -6,069.5        -5.3

   allocation     g_tile[4].u_tile/req_valid -> first_older[296]   +12.4 ps
   grant selects  gnt_sel_src[33] -> g_tile[3].u_tile              +58.0 ps
   spine lanes    bc_in_be[122] -> g_tile[3].u_tile                -75.7 ps

The worst lane bit, lane 4 to tile 3, still has one span of 86.9 um on M2,
among the 3,335 spans that found no room, and it crosses the spine to the
north row on 109.6 um of M3 in two nets (the tap's drop and the buffer
before the pin), which take 144.6 ps of its path.

The routed ECO (41 min, 34.0 GB), with the delay chosen as in section 4,
gave ing_valid of tiles 7 and 2 a slower flavour of their driver (the
estimates put a delay cell at -0.9 and -3.8 ps of setup), and the
threshold-voltage ECO then closed setup:

.. code-block:: text

   stage                  setup SS (ps)   TNS (ps)    hold FF (ps)
   detailed route             -75.7       -6,069.5        -5.3
   routed ECO                 -33.0         -478.7        -0.4
   threshold-voltage ECO       +2.0            0.0        -0.8

   g_tile[7].u_tile/ing_valid   hold -0.8 ps at FF (driver BUFx3 at RVT)
   g_tile[2].u_tile/ing_valid   hold +2.0 ps

The 124 cells that the threshold-voltage ECO made faster left every setup
endpoint at 2 ps or more. Read on the routed database with scan_en free,
tile 7's pin would hold 3.9 ps of hold and 1.3 ps of setup with an SLVT
HB1xp67 ahead of its buffer, where the estimate before routing had read
5.3 and -0.9 ps. The ECO now takes, when no candidate keeps both margins,
among the delays that leave both slacks at 0 or more the one whose smaller
slack is largest, and else the least that brings hold to 0, since the
threshold-voltage ECO can still speed the paths behind a pin but never
slow them (commit 0ed2cd1).

6 Build 19a with the second ECO
===============================

The routed ECO ran again on 19a's routed database with the scripts of
0ed2cd1 (45 min 36 s, 33.2 GB). Tile 7's ing_valid took an SLVT HB1xp67
ahead of its buffer and tile 2's its driver at RVT:

.. code-block:: text

   stage                  setup SS (ps)   TNS (ps)    hold FF (ps)
   routed ECO                 -33.0         -483.7        +2.4
   threshold-voltage ECO       -2.8           -2.8        +2.0
   final                       -2.8           -2.8        +2.0

   ing7_valid -> g_tile[7].u_tile/ing_valid       -2.8 ps, the only miss
   allocation     g_tile[4].u_tile/req_valid -> first_older[296]   +14.2 ps
   grant selects  gnt_sel_src[33] -> g_tile[3].u_tile              +58.3 ps
   spine lanes    bc_in_data[960] -> g_tile[3].u_tile               +2.1 ps

Every other endpoint holds at least 2.0 ps of setup, and hold at FF is
+2.0 ps on tile 2's ing_valid. The final top has 73,250 cells, 4.7% SLVT,
and 49.7% utilization.

Tile 7's ing_valid has a window of 5 to 6 ps between its hold at FF and its
setup at SS, and the delays on offer step past it: with the driver BUFx3 at
RVT and no delay cell hold misses by 0.8 ps, and the SLVT delay cell costs
20.8 ps at SS. A smaller driver falls inside the window. On 19a's routed
database before legalization, BUFx2 at RVT reads 1.4 ps of hold and 1.1 ps
of setup. Commit 4f1f33f adds the driver's smaller sizes to the candidates.
Only those estimates have been read. That ECO has not run through routing.

.. image:: swz_top_layout_run19a.png

Build 19a's final top, from the final stage's own picture (final.tcl),
reduced to 64 colours.

7 Own checks and sign-off of 19a
================================

Flat timing (`make flat-timing`) on 19a's final top, the scripts of
0ed2cd1:

.. code-block:: text

   func SS    setup +5.6 ps, hold +12.5 ps                     PASS
   func FF    hold -1.3 ps, ing2_valid -> g_tile[2].u_tile/
              u_queue.write_pointer[0]                          FAIL
   shift SS   setup +218.2 ps, hold +25.3 ps                   PASS
   shift FF   hold +5.3 ps                                     PASS

The allocation path and the grant selects, which missed flat in release
1.0, pass. Flat hold reads tile 2's ing_valid 3.3 ps worse than the top's
own view of the pin (+2.0 ps), and tiles 6 and 1 hold 0.2 and 0.8 ps. The
ECO's 3 ps hold margin at tile pins is smaller than that loss where the
window leaves no more. SLVT share 4.7% of 73,250 cells (`make
vt-share-top`).

`signoff run signoff/swz_top.toml -j 12` on 19a's final top, from a
scratch checkout of 0ed2cd1 whose build folder held 19a's top and run 18's
tile (1 h 33 min; lock not applicable there):

.. code-block:: text

   SIGNOFF FAIL swz_top (not signed off): 26 passed; failed: clocks,
   record; open: slack; not applicable: lock, frozen, antenna, rebuilt,
   faults

   OPEN  slack   setup/func/SS -2.769 ps, ing7_valid to
                 g_tile[7].u_tile/ing_valid; 1 of 29054 endpoints
   FAIL  clocks  slew/func/TT and shift/TT 73.549 ps (at most 60),
                 u_reset_ctrl.u_ring_sync.sync_out/CLK; 2 of 3921 pins
   FAIL  record  synth_cells 15420, recorded as 13655

   setup_slack_ns=-0.002769 hold_slack_ns=0.001 cell_area_um2=10809
   wire_length_um=2.9921e+06 power_mw=56.46

Sign-off agrees with the flow's own slack. The clock slew on two reset
synchronizer flops at TT is new in 19a and was not diagnosed in this run.
runs/signoff.csv holds release 1.0's figures, and the restructured
allocator synthesizes to 15,420 cells, so the record check fails until a
release run records the new figures. drc, lvs, electrical, ir, routing,
mutants (survivor 22, a slice pick's counted bit) and every other check
pass.

8 Not run and next
==================

Not run: `make signoff` from an empty build, which release 1.1 needs; the
top's hand-off views on 19a; the routed ECO of commit 4f1f33f, whose
smaller-driver candidates were read only on estimates before routing; the
reserve of section 14 of the plan, which the allocation path (+14.2 ps at
the final top) does not call for. The tile was not rebuilt; its sign-off
of run 18 stands.

The ingress valid inputs are the top's last misses in both timings. Their
window between hold at FF and setup at SS is 5 to 6 ps in tiles 2, 6 and 7
and loses about 3 ps more when timed flat, so a delay chosen by the ECO
must land inside a few picoseconds. The next step is the smaller driver of
4f1f33f through routing, with the ECO's hold margin at tile pins raised
toward the flat loss where the window allows, and else the clock: the
skew between the tiles' clock pins and the register that the ingress
budget hangs on sets that window.
