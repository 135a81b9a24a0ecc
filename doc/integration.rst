.. ============================================================================
.. integration.rst    Notes for integrating the crossbar into the chip
.. ============================================================================

=============================
YAOUNDE-SWZ Integration Notes
=============================

-------
1 Block
-------

YAOUNDE-SWZ is the write-request crossbar between the eight graphics processing
clusters and the 24 L2 slices of the GPU, in ASAP7 at 1.125 GHz. It is handed
over as one hardened top level, swz_top, which holds eight instances of the
hardened tile swz_tile. The ports and registers are specified in the
YAOUNDE-SWZ Port and Register Interface, cited here as the Interface, and the
design in the YAOUNDE-SWZ Write-Request Crossbar Specification, cited here as
the Specification.

The tile is signed off at the input transition bounds of the Specification,
section 8.5 (SIGNOFF PASS, run 17). The top is not: in run 17, one `make
signoff` from an empty build, its sign-off ended SIGNOFF OPEN with 29
checks passed and setup open on the allocator's path (-17.6 ps at SS).
That run is release 1.0, commit e6d74de. Section 12 lists the open items
with their figures. Each figure in these notes names the run in runs/
that made it.

--------------
2 Die and pins
--------------

2.1 Die
~~~~~~~

The top's die is 640.224 x 239.760 um, with a core of 639.144 x 237.600 um
that starts 0.540 um from the west and east edges and 1.080 um from the south
and north edges. The table gives its bands from south to north.

+----------------------------+-------------+-------------+-------------+
| Band                       | From y (um) | To y (um)   | Height (um) |
+============================+=============+=============+=============+
| core margin                | 0.000       | 1.080       | 1.080       |
+----------------------------+-------------+-------------+-------------+
| south port-buffer strip    | 1.080       | 6.480       | 5.400       |
+----------------------------+-------------+-------------+-------------+
| south row, tiles 4 to 7    | 6.480       | 58.320      | 51.840      |
+----------------------------+-------------+-------------+-------------+
| spine                      | 58.320      | 181.440     | 123.120     |
+----------------------------+-------------+-------------+-------------+
| north row, tiles 0 to 3    | 181.440     | 233.280     | 51.840      |
+----------------------------+-------------+-------------+-------------+
| north port-buffer strip    | 233.280     | 238.680     | 5.400       |
+----------------------------+-------------+-------------+-------------+
| core margin                | 238.680     | 239.760     | 1.080       |
+----------------------------+-------------+-------------+-------------+

Each tile is 155.520 x 51.840 um. Tiles 0 to 3 stand west to east north of the
spine at R0, and tiles 4 to 7 west to east south of it at MX, so that the inner
edges face the spine. The table gives each tile's lower-left corner in die
coordinates.

+--------+--------+-------------+------------------------+------------------------+
| Tile   | Row    | Orientation | Lower-left corner (um) | Outer edge faces       |
+========+========+=============+========================+========================+
| 0      | north  | R0          | (2.592, 181.440)       | north die edge         |
+--------+--------+-------------+------------------------+------------------------+
| 1      | north  | R0          | (162.432, 181.440)     | north die edge         |
+--------+--------+-------------+------------------------+------------------------+
| 2      | north  | R0          | (322.272, 181.440)     | north die edge         |
+--------+--------+-------------+------------------------+------------------------+
| 3      | north  | R0          | (482.112, 181.440)     | north die edge         |
+--------+--------+-------------+------------------------+------------------------+
| 4      | south  | MX          | (2.592, 6.480)         | south die edge         |
+--------+--------+-------------+------------------------+------------------------+
| 5      | south  | MX          | (162.432, 6.480)       | south die edge         |
+--------+--------+-------------+------------------------+------------------------+
| 6      | south  | MX          | (322.272, 6.480)       | south die edge         |
+--------+--------+-------------+------------------------+------------------------+
| 7      | south  | MX          | (482.112, 6.480)       | south die edge         |
+--------+--------+-------------+------------------------+------------------------+

The channels between the tiles of a row are 4.320 um wide, at x = 158.112,
317.952 and 477.792 um, and hold no cells. The bands of 2.592 um at the west
and east ends of each row hold no cells either. These positions follow from
the floorplan script with the tile outline of run 02 and the spine height of
run 04.

2.2 Top pins
~~~~~~~~~~~~

Every signal port of swz_top lies on a die edge. The cluster, slice and credit
ports of tile t lie over the tile, in the order of the tile pins that they
connect to, so the strip between a port pin and its tile pin holds a straight
run through the port buffer. Bit i of ing<c>_data therefore lies with bit i of
the three egr<s>_data of the same tile. The table lists the pin groups by edge.

+--------+----------------------------+------------------------------------+------------+---------+
| Edge   | Place                      | Ports                              | Pins       | Layers  |
+========+============================+====================================+============+=========+
| North  | over tile t, t = 0 to 3,   | ing<t>_*, egr<3t>_* to             | 1,325 per  | M3, M5  |
|        | its span less 1 um at each | egr<3t+2>_*, crd_return[3t+2:3t]   | tile       |         |
|        | end                        |                                    |            |         |
+--------+----------------------------+------------------------------------+------------+---------+
| North  | channel between tiles 1    | clk, ring_clk, rst_n, ring_rst_n   | 4          | M3, M5  |
|        | and 2, x = 318.152 to      |                                    |            |         |
|        | 322.072 um                 |                                    |            |         |
+--------+----------------------------+------------------------------------+------------+---------+
| South  | over tile t, t = 4 to 7,   | ing<t>_*, egr<3t>_* to             | 1,325 per  | M3, M5  |
|        | its span less 1 um at each | egr<3t+2>_*, crd_return[3t+2:3t]   | tile       |         |
|        | end                        |                                    |            |         |
+--------+----------------------------+------------------------------------+------------+---------+
| South  | channel between tiles 5    | ring_req_*, ring_rsp_*             | 53         | M3, M5  |
|        | and 6, x = 318.152 to      |                                    |            |         |
|        | 322.072 um                 |                                    |            |         |
+--------+----------------------------+------------------------------------+------------+---------+
| West   | spine, y = 59.320 to       | scan_en, scan_in[68:0]             | 70         | M4, M6  |
|        | 180.440 um                 |                                    |            |         |
+--------+----------------------------+------------------------------------+------------+---------+
| East   | spine, y = 59.320 to       | scan_out[68:0]                     | 69         | M4, M6  |
|        | 180.440 um                 |                                    |            |         |
+--------+----------------------------+------------------------------------+------------+---------+

The north edge holds 5,304 pins, the south edge 5,353 and the two ends 139,
10,796 in all. The pins take every second track of their two layers, less the
tracks under a supply strap or one pitch beside it, and each pin is 0.2 um
long.

2.3 Tile pins
~~~~~~~~~~~~~

The tile has pins on its two long edges only. In the tile's own coordinates
the outer edge is the north edge and the inner edge, which faces the spine, is
the south edge. Because tiles 4 to 7 are mirrored, their outer edge faces the
south die edge. Both edges keep one bit order. Each bit has a column of its
own, and the control column sits at the middle of the edge, centred on the clk
pin. The table lists the pin groups.

+------------------------+------------------------------------------------+--------+---------+
| Tile edge              | Ports                                          | Pins   | Layers  |
+========================+================================================+========+=========+
| north (outer), bit     | bit i of ing_data, _be, _addr, _tag and _op    | 1,308  | M3, M5  |
| columns                | with bit i of the same fields of egr0 to egr2  |        |         |
+------------------------+------------------------------------------------+--------+---------+
| north (outer), control | ing_valid, ing_ready, crd_return[2:0],         | 17     | M3, M5  |
| column                 | egr<i>_valid, egr<i>_src                       |        |         |
+------------------------+------------------------------------------------+--------+---------+
| south (inner), bit     | bit i of bc_out_* with bit i of the seven      | 2,608  | M3, M5  |
| columns                | bc_in lanes                                    |        |         |
+------------------------+------------------------------------------------+--------+---------+
| south (inner), control | clk, ring_clk, core_rst, cold_rst, ring_rst,   | 102    | M3, M5  |
| column                 | tile_id, req_valid, req_slice, gnt_ok,         |        |         |
|                        | gnt_sel_*, crd_up, ring_in_*, ring_out_*,      |        |         |
|                        | scan_en, scan_in, scan_out                     |        |         |
+------------------------+------------------------------------------------+--------+---------+

The tile has 1,325 pins on its outer edge and 2,710 on its inner edge, 4,035
in all. The pins take every second track of M3 and M5 clear of the M5 straps,
and both edges share one x scale, so a column lies at the same x on both
edges (Specification, section 7.2).

2.4 Routing layers
~~~~~~~~~~~~~~~~~~

The table gives the layers that each level uses. The LEF of each level blocks
all layers that it occupies over its whole outline, so the chip routes no
signal over the block.

+-----------+--------------------------------+------------------------+--------------------------+
| Level     | Signals                        | Supply grid            | LEF                      |
+===========+================================+========================+==========================+
| swz_tile  | M1 to M6                       | M1, M2, M5, M6         | outline, pins, every     |
|           |                                |                        | occupied layer blocked   |
|           |                                |                        | over the outline         |
+-----------+--------------------------------+------------------------+--------------------------+
| swz_top   | M1 to M7, routed on M2 to M7,  | M1, M2, M5 to M7, and  | outline, pins, every     |
|           | clock nets on M4 to M7         | M8 and M9 for power    | occupied layer blocked   |
|           |                                | only                   | over the outline         |
+-----------+--------------------------------+------------------------+--------------------------+

--------------------
3 Supplies and bumps
--------------------

3.1 Supply pins
~~~~~~~~~~~~~~~

The block has one supply domain with the nets VDD (POWER) and VSS (GROUND), and
no other supply pin. The physical netlists connect both nets, and the Liberty
views list them (section 11.3). The logical netlists have no supply
connections. The tile's supply pins are its M6 straps, which run the full width
of its core and stand in its LEF. Inside the top the M7 straps drop onto them.
All current of the block enters and leaves through the bumps on the top's M9
straps.

3.2 Bump map
~~~~~~~~~~~~

VDD and VSS bumps sit in a checkerboard at a 45 um pitch over the whole die.
The final die holds 14 columns and 5 rows, 70 bumps, 35 of each net. Columns k
= 0 to 13 run west to east and rows r = 0 to 4 south to north, and the bump of
column k and row r is VDD when k + r is even and VSS when it is odd, so the
south-west bump is VDD. Each column stands over one VSS and VDD pair of M9
straps and each row over one VSS and VDD pair of M8 straps. A bump feeds its
own net where that net's straps of the two layers cross, at the points of the
table.

+-------+------------------+------------------+----------------------------------+
| Net   | x (um)           | y (um)           | Bump                             |
+=======+==================+==================+==================================+
| VDD   | 25.040 + 45k     | 36.830 + 45r     | column k and row r with k + r    |
|       |                  |                  | even                             |
+-------+------------------+------------------+----------------------------------+
| VSS   | 21.040 + 45k     | 32.830 + 45r     | column k and row r with k + r    |
|       |                  |                  | odd                              |
+-------+------------------+------------------+----------------------------------+

The chip's bump plan must put a bump of the right net on each of the 70 sites.
The feed points are listed in signoff/swz_top.bumps.toml, which
scripts/bump_sources.tcl writes from the die size, and which the sign-off IR
check reads as its sources.

3.3 Grid layers
~~~~~~~~~~~~~~~

The table gives the supply straps of both levels. Dimensions are in um, and
each offset runs from the core edge to the centre of the first strap of a
pair, which is the VSS strap.

+--------+--------+------------+--------------------------+--------+----------+---------+----------+
| Level  | Layer  | Direction  | Straps                   | Width  | Spacing  | Pitch   | Offset   |
+========+========+============+==========================+========+==========+=========+==========+
| tile   | M1, M2 | horizontal | rails on every row       | 0.018  |          |         |          |
+--------+--------+------------+--------------------------+--------+----------+---------+----------+
| tile   | M5     | vertical   | VSS and VDD pairs        | 0.120  | 0.072    | 5.400   | 2.700    |
+--------+--------+------------+--------------------------+--------+----------+---------+----------+
| tile   | M6     | horizontal | VSS and VDD pairs, the   | 0.288  | 0.096    | 5.400   | 1.350    |
|        |        |            | tile's supply pins       |        |          |         |          |
+--------+--------+------------+--------------------------+--------+----------+---------+----------+
| top    | M1, M2 | horizontal | rails on every row of    | 0.018  |          |         |          |
|        |        |            | the spine and strips     |        |          |         |          |
+--------+--------+------------+--------------------------+--------+----------+---------+----------+
| top    | M5     | vertical   | VSS and VDD pairs        | 0.120  | 0.072    | 5.400   | 2.700    |
+--------+--------+------------+--------------------------+--------+----------+---------+----------+
| top    | M6     | horizontal | pairs at 5.4 um pitch    | 0.288  | 0.096    | 5.400   | set by   |
|        |        |            | over the core outside    |        |          |         | the      |
|        |        |            | the tiles, one centred   |        |          |         | strips   |
|        |        |            | in each port-buffer      |        |          |         |          |
|        |        |            | strip                    |        |          |         |          |
+--------+--------+------------+--------------------------+--------+----------+---------+----------+
| top    | M7     | vertical   | pairs, over the tiles    | 0.544  | 0.320    | 10.800  | 5.400    |
|        |        |            | too, joined to the       |        |          |         |          |
|        |        |            | tiles' M6                |        |          |         |          |
+--------+--------+------------+--------------------------+--------+----------+---------+----------+
| top    | M8     | horizontal | pairs under each bump    | 1.600  | 2.400    | 45.000  | 31.750   |
|        |        |            | row                      |        |          |         |          |
+--------+--------+------------+--------------------------+--------+----------+---------+----------+
| top    | M9     | vertical   | pairs under each bump    | 1.600  | 2.400    | 45.000  | 20.500   |
|        |        |            | column                   |        |          |         |          |
+--------+--------+------------+--------------------------+--------+----------+---------+----------+

Vias join M1 to M2, M2 to M5 and M5 to M6 at both levels, and M6 to M7, M7 to
M8 and M8 to M9 at the top. The M6 to M7 and M8 to M9 via arrays are set to
cut pitches of 0.078 um and 0.114 um to keep inside the deck's spacing. The
M8 row is the new grid. The grid of run 09 had single M8 straps that
alternated the two nets every 22.5 um (offset 11.250 um), and its bump rows
lay on the VDD straps of M8 at y = 34.83 + 45r um.

--------
4 Clocks
--------

The chip supplies two clocks, which the table lists. The SDC clock names equal
the ports.

+-----------+------------------------+-----------+--------------------------------------+
| Port      | func                   | shift     | Source and relation                  |
+===========+========================+===========+======================================+
| clk       | 1.125 GHz (888.9 ps)   | 100 MHz   | core clock of the chip               |
+-----------+------------------------+-----------+--------------------------------------+
| ring_clk  | 100 MHz                | 100 MHz   | clock of the register ring,          |
|           |                        |           | asynchronous to clk                  |
+-----------+------------------------+-----------+--------------------------------------+

An uncertainty of 25 ps for setup and 8 ps for hold is assumed on both clocks
in both modes. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and
FF, with 5% on-chip variation as derates on cell and net delays. Every
crossing between the two clocks is inside the block, and the chip needs no
relation between them.

The port budgets of section 5 count from the mean clock arrival at the top's
own registers. The table gives the insertion from the clock port to the
register clock pins, from the same arrivals that place the port budgets, as
the final stage of run 14 reported them on its extracted parasitics.

+-----------+---------+-----------+-----------+-----------+--------+----------------------+
| Clock     | Corner  | Min (ps)  | Mean (ps) | Max (ps)  | Sinks  | Run                  |
+===========+=========+===========+===========+===========+========+======================+
| clk       | SS      | 472.4     | 521.0     | 641.0     | 3,844  | 14, final top        |
+-----------+---------+-----------+-----------+-----------+--------+----------------------+
| clk       | FF      | 282.3     | 316.0     | 393.1     | 3,844  | 14, final top        |
+-----------+---------+-----------+-----------+-----------+--------+----------------------+
| ring_clk  | SS      | 260.3     | 267.6     | 277.0     | 77     | 14, final top        |
+-----------+---------+-----------+-----------+-----------+--------+----------------------+
| ring_clk  | FF      | 161.3     | 167.1     | 174.6     | 77     | 14, final top        |
+-----------+---------+-----------+-----------+-----------+--------+----------------------+

The figures include the useful skew on the allocator's flops (run 12): two
BUFx4 in front of each, about 55 ps at SS on the worst path of run 14.

The tiles' registers are clocked 13 to 19 ps after the mean of the top's own
registers at SS, and 18 to 21 ps after at FF (run 06).

--------------
5 Port budgets
--------------

5.1 Top ports
~~~~~~~~~~~~~

The chip must meet the budgets of the table. Each budget is an external delay
on the port, counted from the clock edge at the mean arrival of its clock at
the top's own registers (section 4). For an input it is the latest arrival at
the pin after that edge. For an output it is the time that the chip's path
from the pin to its capturing register needs, setup included. Every minimum
delay is 0 ps, so hold is checked with each input changing no earlier than
that edge and with no hold time needed beyond it at an output.

+--------------------------------+-----------+-----------+----------------------------+
| Ports                          | Direction | Clock     | Budget (maximum delay)     |
+================================+===========+===========+============================+
| ing<c>_valid, _data, _be,      | input     | clk       | 440 ps                     |
| _addr, _tag, _op               |           |           |                            |
+--------------------------------+-----------+-----------+----------------------------+
| ing<c>_ready                   | output    | clk       | 440 ps                     |
+--------------------------------+-----------+-----------+----------------------------+
| egr<s>_*                       | output    | clk       | 400 ps                     |
+--------------------------------+-----------+-----------+----------------------------+
| crd_return[23:0]               | input     | clk       | 360 ps                     |
+--------------------------------+-----------+-----------+----------------------------+
| ring_req_valid, _write, _addr, | input     | ring_clk  | 4 ns                       |
| _wdata                         |           |           |                            |
+--------------------------------+-----------+-----------+----------------------------+
| ring_req_ready, ring_rsp_*     | output    | ring_clk  | 4 ns                       |
+--------------------------------+-----------+-----------+----------------------------+
| scan_in and scan_out of the 60 | both      | clk       | 40% of the period, 4 ns in |
| clk chains                     |           |           | shift. In func their setup |
|                                |           |           | is false and their hold is |
|                                |           |           | timed.                     |
+--------------------------------+-----------+-----------+----------------------------+
| scan_in and scan_out of the 9  | both      | ring_clk  | 40% of the period, 4 ns in |
| ring_clk chains                |           |           | both modes                 |
+--------------------------------+-----------+-----------+----------------------------+
| rst_n, ring_rst_n              | input     | none      | no budget. They are        |
|                                |           |           | asynchronous, and inside   |
|                                |           |           | the block the path from    |
|                                |           |           | the pin to the first       |
|                                |           |           | synchronizer stages is     |
|                                |           |           | bounded at 888.9 ps, with  |
|                                |           |           | hold not timed.            |
+--------------------------------+-----------+-----------+----------------------------+

Every input is assumed to be driven by BUFx4_ASAP7_75t_L, and every output to
load 4 fF. The shift mode keeps the functional budgets of the cluster, slice,
credit and ring ports. Each of these ports has its own LVT buffer
(BUFx2_ASAP7_75t_L) inside the block, which takes 30 ps of an input's budget
and 40 ps of an output's (Specification, section 8.2). In func the setup of the
clk chains' scan ports is false, because scan_en at 0 deselects every SI pin
and scan_out is read only while the chains shift.

Sign-off's sdc, clocks and constrained checks pass on these budgets (run 09).
The top's sign-off finds one miss on a path from a port, hold at ing7_valid
into tile 7 (section 12).

5.2 Tile ports
~~~~~~~~~~~~~~

The tile's budgets are derived in the Specification, section 8.3, and its
input edges in section 8.5. They matter to a user of the tile's views. The
table gives each group with the driver and load that the tile's SDC assumes
and the slowest edge that the top must deliver at SS.

+----------------------------+-----------------+-------------+-----------------+------------+
| Tile ports                 | Delay           | Clock       | Driver and load | Edge bound |
+============================+=================+=============+=================+============+
| ing_* inputs               | input 470 ps    | clk         | BUFx4, 14.5 fF  | 50 ps      |
+----------------------------+-----------------+-------------+-----------------+------------+
| crd_return                 | input 390 ps    | clk         | BUFx4, 14.5 fF  | 50 ps      |
+----------------------------+-----------------+-------------+-----------------+------------+
| bc_in_*                    | input 533.3 ps  | clk         | BUFx4, 32 fF    | 100 ps     |
+----------------------------+-----------------+-------------+-----------------+------------+
| gnt_ok, gnt_sel_*,         | input 355.6 ps  | clk         | BUFx4, 14.5 fF  | 50 ps      |
| core_rst, cold_rst         |                 |             |                 |            |
+----------------------------+-----------------+-------------+-----------------+------------+
| egr0_* to egr2_*           | output 440 ps   | clk         | 4 fF            |            |
+----------------------------+-----------------+-------------+-----------------+------------+
| ing_ready                  | output 480 ps   | clk         | 4 fF            |            |
+----------------------------+-----------------+-------------+-----------------+------------+
| req_valid, req_slice,      | output 577.8 ps | clk         | 4 fF            |            |
| bc_out_*, crd_up           |                 |             |                 |            |
+----------------------------+-----------------+-------------+-----------------+------------+
| ring_rst                   | input 4 ns      | ring_clk    | BUFx4, 14.5 fF  | 50 ps      |
+----------------------------+-----------------+-------------+-----------------+------------+
| ring_in_*                  | input 4.03 ns   | ring_clk    | BUFx4, 14.5 fF  | 50 ps      |
+----------------------------+-----------------+-------------+-----------------+------------+
| ring_out_*                 | output 4.04 ns  | ring_clk    | 4 fF            |            |
+----------------------------+-----------------+-------------+-----------------+------------+
| scan_in[6:0],              | 40% + 30 ps in, | clk         | BUFx4, 14.5 fF  | 50 ps      |
| scan_out[6:0]              | 40% + 40 ps out |             | in, 4 fF out    |            |
+----------------------------+-----------------+-------------+-----------------+------------+
| scan_in[7], scan_out[7]    | 40% + 30 ps in, | ring_clk    | BUFx4, 14.5 fF  | 50 ps      |
|                            | 40% + 40 ps out |             | in, 4 fF out    |            |
+----------------------------+-----------------+-------------+-----------------+------------+
| tile_id                    | static, 888.9   | none        | BUFx4, 14.5 fF  | 50 ps      |
|                            | ps bound        |             |                 |            |
+----------------------------+-----------------+-------------+-----------------+------------+

The driver and load of an input stand for the top's driver and wire that give
the edge bound. The tile's views leave them out, so the view's arcs start at
the pin, and they hold each bound as max_transition on the pin. Setup and
recovery in the views are written at the bound, and hold and removal with an
ideal edge. scan_en is held by case analysis in each mode. Each setup and
hold value of the tile's views also carries the 5% derate of the tile's own
data path from the pin, which the timing model writer leaves out (section
11.1).

----------------
6 Static IR drop
----------------

The Specification allows a static drop of 3% per rail at 1.25 times peak-load
power, counted from the bumps. Because the drops of the two levels add, the top
takes 1.8% and each tile 0.6% at peak, which is 2.25% and 0.75% at 1.25 times
peak. The drop ahead of the bumps is outside this budget.

Peak load is the testbench's workload run, in which all eight clusters write a
sector every cycle with random data, spread evenly over the slices. The
sign-off power check runs it on the final netlist with extracted parasitics in
mode func at the signed-off clk period, at the typical corner, and gives 3.715
mW for the tile (run 08) and 52.9 mW for the top (run 09). The sign-off IR
check solves each grid at the currents of that power, the tile from its M6
pins and the top from the 70 bump feed points. The IR maps scale the drop that
it solved by 1.25, which on a linear grid equals the drop at 1.25 times that
power, and judge each level against its share and the sum against 3%.

The table gives each level's worst drop in percent of the supply for release
1.0. The figures are those of the IR maps made from the whole sign-off runs of
run 17 (make signoff from an empty build), at a top workload power of 57.5 mW.
The places of the worst drops are read from run 16's maps, which gave the same
figures. runs/ir_LEVEL_NET.png holds the four maps, written by
scripts/ir_maps.py, and `make handoff` collects them with the views. The
earlier grids and their figures are kept in the run records (runs 08 to 17).

+-----------------+-----------+------------+-------------+-------------------------+
| Level and rail  | At 1.25 x | Limit at   | At peak     | Place of the worst drop |
|                 | peak      | 1.25 x     |             |                         |
|                 |           | peak       |             |                         |
+=================+===========+============+=============+=========================+
| tile, VDD       | 0.199%    | 0.75%      | 0.16%       | clkbuf_1_1__f_clk_regs  |
|                 |           |            |             | at (65.45, 29.97) um    |
+-----------------+-----------+------------+-------------+-------------------------+
| tile, VSS       | 0.194%    | 0.75%      | 0.16%       | clkbuf_1_1__f_clk_regs  |
|                 |           |            |             | at (65.45, 30.24) um    |
+-----------------+-----------+------------+-------------+-------------------------+
| top, VDD        | 1.903%,   | 2.25%      | 1.52%       | g_tile[5].u_tile at     |
|                 | 13.3 mV   |            |             | (240.19, 33.91) um      |
+-----------------+-----------+------------+-------------+-------------------------+
| top, VSS        | 1.731%,   | 2.25%      | 1.38%       | g_tile[6].u_tile at     |
|                 | 12.1 mV   |            |             | (400.03, 34.29) um      |
+-----------------+-----------+------------+-------------+-------------------------+
| tile and top    | 2.103%    | 3.0%       |             |                         |
| added, worst    |           |            |             |                         |
| rail of each    |           |            |             |                         |
+-----------------+-----------+------------+-------------+-------------------------+

The top's worst drops are at supply pins of tiles 5 and 6, on the south row.

--------
7 Resets
--------

rst_n resets the core domain and ring_rst_n the ring domain. Both are
asynchronous and active low, and the block synchronizes them. Each must stay
low for at least 8 cycles of its own clock, with the clocks running. At
power-on the resets are applied in this sequence:

1. Hold rst_n and ring_rst_n low together for at least 8 ring_clk cycles. This
   is a cold reset.
2. Reset every L2 slice during the cold reset.
3. Release both resets, in either order.
4. Wait for ring_req_ready and program the map (section 8).

Every L2 slice must be reset on every cold reset, so that no slice holds a
sector or owes a credit when the credit counters are refilled to 16. A slice
must never be reset outside a cold reset, because the credits of the sectors
that it drops would be lost. Any overlap of the two resets is a cold reset and
must last at least 8 ring_clk cycles. A core reset must not begin within three
ring_clk cycles after ring_rst_n rises (the Interface, section 8.5).

The RTL fixes the counts of the table, which the Interface, section 11, gives
in full. A release can be taken one cycle later in silicon, because the
resets are asynchronous. No count is needed to start an access, since ready
alone shows when a port accepts.

+---------------+-------------+------------------------------------------------------+
| Symbol        | Cycles      | Meaning                                              |
+===============+=============+======================================================+
| t_sync        | 2 clk       | from rst_n sampled low (high) to the tiles' core_rst |
|               |             | high (low)                                           |
+---------------+-------------+------------------------------------------------------+
| t_ring_sync   | 2 ring_clk  | from ring_rst_n sampled low (high) to the tiles'     |
|               |             | ring_rst high (low)                                  |
+---------------+-------------+------------------------------------------------------+
| t_ring_ready  | 3 ring_clk  | from ring_rst_n sampled high to ring_req_ready high, |
|               |             | with the core domain out of reset                    |
+---------------+-------------+------------------------------------------------------+
| t_ready       | 2 clk       | from a tile's core_rst low to its ing_ready high,    |
|               |             | with map_valid 1                                     |
+---------------+-------------+------------------------------------------------------+

A core reset alone keeps the map and the credit counters, which go on counting
returns during it, and the slices keep running through it. It discards the
requests in flight that have not reached an egress port, and the clusters must
treat them as lost. ring_req_ready follows the core reset as the Interface,
section 8.6, gives. A ring reset alone loses the register access in flight,
which software repeats or reads back. The Interface, section 8, gives the
behaviour of each reset.

-----------------
8 Map programming
-----------------

After a cold reset map_valid is 0 in every tile, and every cluster sees
ing<c>_ready low. The map is programmed through the ring by this sequence:

1. Apply a cold reset (section 7).
2. Write partitions, hash_mask_lo, hash_mask_hi, slice_mask_lo, slice_mask_hi
   and remap[0] to remap[23] with the same values to every tile 0 to 7.
3. Check that no response reports an error.
4. Write 1 to map_valid in every tile.

The register of tile t is at ring_req_addr = t x 0x1000 + register, and node 8
(0x8000 to 0x8019) holds the top's credit counters and credit errors. The
partitions register of tile 3, for example, is at 0x3001. One access is in
flight at a time. A tile register answers within 18 ring_clk cycles of the
transfer and node 8 within 4, errors included. The master answers an access to
nodes 9 to 15, or with address bits 11 to 9 not zero, 1 cycle after the
transfer. The registers and the sequence for a change of map at run time are
given in the Interface, sections 6 and 10.9.

----------------
9 Floor-sweeping
----------------

On a floor-swept part the partition count N is 11 or 10, and the slices of the
fused partitions are dead. Under the identity remap logical partition p uses
physical slices 2p and 2p+1. The remap table maps the 2N logical slices one to
one onto the live slices, and the table gives examples.

+--------+--------------------+------------------------------------------------+
| N      | Dead slices        | remap[0] to remap[2N-1]                        |
+========+====================+================================================+
| 12     | none               | 0 to 23, the identity after a cold reset       |
+--------+--------------------+------------------------------------------------+
| 11     | 10, 11             | 0 to 9, then 12 to 23                          |
+--------+--------------------+------------------------------------------------+
| 10     | 10, 11, 20, 21     | 0 to 9, then 12 to 19, then 22 and 23          |
+--------+--------------------+------------------------------------------------+

The egress ports of dead slices never present a sector. Their crd_return bits
must be tied low, because a return to a full counter is dropped and sets a
credit error. Every cluster keeps working, since a tile's ingress does not
depend on the slices that it drives.

-------
10 Scan
-------

The block has full scan. Every flip-flop is a scan flip-flop, and every reset
is synchronous and enters through the functional data input, so the resets have
no effect while scan_en is high. The clock gates take scan_en as their scan
enable and are open during shift. In shift mode scan_en is 1 and both clocks
run at 100 MHz, and in func mode scan_en is 0.

The chains are numbered by their index on scan_in and scan_out. The table
gives each chain with its clock and length.

+----------------------------+------------------------+-----------+----------------+--------+
| scan_in and scan_out index | Chain                  | Clock     | Flip-flops     | Run    |
+============================+========================+===========+================+========+
| 8t + c, c = 0 to 6         | tile t, chain c        | clk       | 795 or 796     | 08     |
+----------------------------+------------------------+-----------+----------------+--------+
| 8t + 7                     | tile t, chain 7        | ring_clk  | 52             | 08     |
+----------------------------+------------------------+-----------+----------------+--------+
| 64 to 67                   | top, chains 0 to 3     | clk       | 961 each       | 06     |
+----------------------------+------------------------+-----------+----------------+--------+
| 68                         | top, chain 4           | ring_clk  | 77             | 06     |
+----------------------------+------------------------+-----------+----------------+--------+

Chains never mix clocks. The nine ring_clk chains (7, 15, 23, 31, 39, 47, 55,
63 and 68) shift on ring_clk, and the other sixty on clk. A tile's clk chains
are vertical strips of the tile from west to east. The top's clk chains are
horizontal strips of the spine from north to south, each stitched from the
west end to the east end. The longest chain holds 961 flip-flops, so a full
load takes 961 shift cycles, 9.61 us at 100 MHz. The scan flip-flops have only
an inverted output, so each stage inverts the shifted bit. A chain of odd
length delivers at scan_out the complement of what entered at scan_in. The
scan shift simulation passes all 8 chains of the tile (run 08) and all 69
chains of the top (run 09).

---------------------
11 Views and hand-off
---------------------

11.1 Corners
~~~~~~~~~~~~

Each level is handed over as GDS, LEF, Liberty, netlist, SPEF and SDC. The
table gives the corners of the views and what each corner is used for. TT and
FF are the ASAP7 kit's typical and fast Liberty corners.

+------------------------+------------------------------------------------------+
| Corner                 | Used for                                             |
+========================+======================================================+
| SS, 0.63 V, 100 C      | setup and hold in both modes, Liberty view           |
+------------------------+------------------------------------------------------+
| TT, the kit's typical  | power and static IR drop, Liberty view               |
+------------------------+------------------------------------------------------+
| FF, the kit's fast     | hold in both modes, Liberty view                     |
+------------------------+------------------------------------------------------+
| extraction             | one RC corner of the platform's extraction rules, so |
|                        | one SPEF serves SS, TT and FF                        |
+------------------------+------------------------------------------------------+

Each Liberty view is written in a session that holds its corner alone, with the
tile's view of the same corner at the top. It is written with scan_en free, so
it holds the shift arcs as well as the functional ones, and without the SDC's
input driver, which the next level times itself.

OpenROAD's timing model writer ignores set_timing_derate: the tile's SS view
written with the SDC's derates and one written without them were the same
file, byte for byte. A reading level derates the model's delay arcs as its
own cells (clock to output, and the clock tree path at the clock pin), but
not its setup and hold values, which are checks. The tile's view writer
therefore times the worst path from each data input with the derates on data
paths only and with none, and adds the slack that they take to that input's
setup, recovery, hold and removal values. build/swz_tile/swz_tile_TAG_check_derates.rpt
lists the figure of each input. On the tile of run 11 it came to 19.5 to 20.6
ps of setup on the grant selects, 5 to 9 ps on the lanes and 6.1 ps on
ing_valid at SS, and at most 6.3 ps of hold at SS and 3.6 ps at FF. Those
grant-select figures match the 11 to 21 ps by which the views read better
than flat timing on run 12's global route. The top's views take the same
addition, with an ideal edge at every input, in
build/swz_top/swz_top_TAG_check_derates.rpt. On the final top of run 14,
timed with the tile's views with this addition and flat, the views read the
grant selects into tile 3 9.6 ps worse than flat timing (-31.7 against -22.1
ps in 14b, -12.6 against -3.0 in 14a) and the allocator's path 2.2 ps worse
(-41.9 against -39.7 ps). On
ing_valid into tiles 4 and 5 the top's timing read +4.5 and +5.3 ps and
flat timing -2.7 and -1.2 ps (14a); flat timing hangs those ports' input delay
on a register clocked 13.0 ps later than the top's own timing does, which
alone is more than the gap (run 14, section 4).

11.2 Hand-off folder
~~~~~~~~~~~~~~~~~~~~

``make handoff`` collects the views of both levels in build/handoff, one folder
for each level, with a manifest. The table lists the files of one level, where
LEVEL is swz_tile or swz_top. Each stage writes its log under the stage's name
in the level's logs folder.

+--------------------------+------------------+----------------------------------------+
| File                     | Stage            | Content                                |
+==========================+==================+========================================+
| LEVEL.gds                | gds              | layout. The top's GDS holds the tiles' |
|                          |                  | GDS and the kit's cells.               |
+--------------------------+------------------+----------------------------------------+
| LEVEL.lef                | views_ss         | abstract with outline, pins, and every |
|                          |                  | occupied layer blocked                 |
+--------------------------+------------------+----------------------------------------+
| LEVEL_ss.lib,            | views_ss,        | timing model of one corner each,       |
| LEVEL_tt.lib,            | views_tt,        | written in a session of that corner    |
| LEVEL_ff.lib             | views_ff         | alone                                  |
+--------------------------+------------------+----------------------------------------+
| LEVEL.v                  | final            | logical netlist without fill, taps or  |
|                          |                  | supply connections                     |
+--------------------------+------------------+----------------------------------------+
| LEVEL_physical.v         | physical_netlist | netlist with fill, taps and the VDD    |
|                          |                  | and VSS connections                    |
+--------------------------+------------------+----------------------------------------+
| LEVEL.spef               | final            | parasitics extracted from the final    |
|                          |                  | layout                                 |
+--------------------------+------------------+----------------------------------------+
| LEVEL_func.sdc,          | sdc_func,        | constraints of each mode, written      |
| LEVEL_shift.sdc          | sdc_shift        | after the SPEF was read with the clock |
|                          |                  | trees built                            |
+--------------------------+------------------+----------------------------------------+
| MANIFEST                 |                  | each file with its stage, size and     |
|                          |                  | SHA-256, and the commit it was built   |
|                          |                  | from                                   |
+--------------------------+------------------+----------------------------------------+

The constraints in flow/constraints place the port budgets through a procedure
of the sign-off command. The hand-off SDC files are written by the timing tool
after that procedure has run. ``make handoff-read`` reads the LEF and the three
Liberty views of both levels and the top's netlist into a fresh session with
the kit's views, links the top, and fails when the views disagree.

11.3 Views of run 17
~~~~~~~~~~~~~~~~~~~~

``make handoff`` wrote the views of both levels from the final databases
of run 17 (`make signoff` from an empty build, on the RTL with the one-hot
request slice), and ``make handoff-read`` read them into a fresh session
with the kit's views. It gave handoff_read: PASS, and the table gives what
was read.

+------------------------+--------------------------------------------------------+
| Item                   | Result of the read                                     |
+========================+========================================================+
| top ports              | 10,796 signal ports agree in name and direction in the |
|                        | netlist, the LEF and the Liberty views at SS, TT and   |
|                        | FF                                                     |
+------------------------+--------------------------------------------------------+
| tile ports             | 4,035 signal ports agree in the same way               |
+------------------------+--------------------------------------------------------+
| supply pins            | both LEF macros carry VDD (POWER) and VSS (GROUND);    |
|                        | the logical netlists carry none                        |
+------------------------+--------------------------------------------------------+
| outlines               | swz_tile 155.520 x 51.840 um, swz_top 640.224 x        |
|                        | 239.760 um in the LEFs                                 |
+------------------------+--------------------------------------------------------+
| linked top             | 74,774 instances of 147 masters: 44,372 LVT, 26,397    |
|                        | RVT and 3,997 SLVT cells and 8 swz_tile                |
+------------------------+--------------------------------------------------------+
| tile pins              | every signal pin of the eight tiles is on a net of the |
|                        | top                                                    |
+------------------------+--------------------------------------------------------+
| Liberty area           | the cell area, not the outline (swz_tile 4,107.8 um2,  |
|                        | swz_top 43,669.5 um2)                                  |
+------------------------+--------------------------------------------------------+

The manifest names commit e6d74de, whose design files are those of the
run's commit ea21943 (run 17, introduction). The hand-off folder holds 20
files: GDS of 48.6 MB (tile) and 332.0 MB (top), SPEF of 53.6 and 192.1
MB, and physical netlists of 12.2 and 173.6 MB.

The read takes neither the SDC files, the physical netlists nor the SPEF.
The Liberty area is the cell area, so the chip's floorplan must take the size
of each level from its LEF. A tool that reads supply pins as signal inputs must
be told that VDD and VSS carry no timing.

-------------
12 Open items
-------------

The design is not signed off. The table lists the open items with the
figures of run 22, the latest `make signoff` from an empty build. The first
two stand in signoff/pending.

+----------------------+------------------------------------------+------------------------+
| Item                 | Figure                                   | State                  |
+======================+==========================================+========================+
| Flat timing, setup,  | -3.0 ps, TNS -7.5 ps, on five spine      | The tile views' checks |
| func, SS             | lanes into tiles 7 and 3, where the      | leave out the 5% early |
|                      | top's timing reads +2.0 ps. Hold and the | derate of the tile's   |
|                      | shift mode pass (run 22).                | own clock tree (run    |
|                      |                                          | 22, section 5)         |
+----------------------+------------------------------------------+------------------------+
| Tile clock-pin edges | ring_clk at SS reaches tile 6 at 21.1 ps | open                   |
|                      | against the 18.8 ps of its views,        |                        |
|                      | tolerance 2 ps (run 22)                  |                        |
+----------------------+------------------------------------------+------------------------+
| Top sign-off record  | cell area 2.0% over the recorded figure; | record renewed, no     |
|                      | the other 29 checks pass (run 22)        | sign-off run since     |
+----------------------+------------------------------------------+------------------------+
| Release sign-off     | `signoff run --release` passes at the    | open                   |
|                      | tile and has not been run at the top     |                        |
+----------------------+------------------------------------------+------------------------+
| DRC coverage         | the kit's deck ran on 312 of the top's   | sampled by the sign-   |
|                      | 1,560 windows (run 17)                   | off command            |
+----------------------+------------------------------------------+------------------------+
| Testbench            | top mutant 110 survives, equivalent at   | listed in the README   |
|                      | the top's ports; tile mutant 102 is      |                        |
|                      | caught by the tile's ring bench and      |                        |
|                      | survives by the design's own bench alone |                        |
|                      | (runs 03, 11, 17)                        |                        |
+----------------------+------------------------------------------+------------------------+
