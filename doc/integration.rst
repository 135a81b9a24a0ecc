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
hardened tile swz_tile. The die is about 600 x 220 um. The ports and registers
are specified in the Port and Register Interface, and the design in the
YAOUNDE-SWZ Write-Request Crossbar Specification, cited here as the
Specification.

-------
2 Views
-------

The Makefile builds every view from a clean checkout with the installed tools,
and no view is kept in the repository. The table lists the views, each of which
is built for the tile and for the top.

+------------+------------------------------------------------------------------+
| View       | Content                                                          |
+============+==================================================================+
| GDS        | Layout. The top's GDS contains the tiles.                        |
+------------+------------------------------------------------------------------+
| LEF        | Abstract with outline, pins, obstructions and the power pins on  |
|            | M9.                                                              |
+------------+------------------------------------------------------------------+
| Liberty    | Timing model at SS (0.63 V, 100 C) for setup, and at SS and FF   |
|            | for hold.                                                        |
+------------+------------------------------------------------------------------+
| Netlist    | Final Verilog netlist. The top's netlist instantiates the tile.  |
+------------+------------------------------------------------------------------+
| SPEF       | Extracted parasitics of the routed level.                        |
+------------+------------------------------------------------------------------+
| SDC        | Constraints of the modes func and shift.                         |
+------------+------------------------------------------------------------------+
| IR maps    | Static drop at 1.25 times peak-load power.                       |
+------------+------------------------------------------------------------------+

--------
3 Clocks
--------

The chip supplies two clocks, which the table lists. The SDC clock names equal
the ports.

+-----------+-----------------------+----------+------------------------------------+
| Port      | func                  | shift    | Source and relation                |
+===========+=======================+==========+====================================+
| clk       | 1.125 GHz (888.9 ps)  | 100 MHz  | Core clock of the chip             |
+-----------+-----------------------+----------+------------------------------------+
| ring_clk  | 100 MHz               | 100 MHz  | Clock of the register ring,        |
|           |                       |          | asynchronous to clk                |
+-----------+-----------------------+----------+------------------------------------+

An uncertainty of 25 ps for setup and 8 ps for hold is assumed on both clocks
in both modes. Every crossing between the two clocks is inside the block. The
clock and reset ports are on the north edge, in the channel between tiles 1
and 2.

--------
4 Resets
--------

rst_n resets the core domain and ring_rst_n the ring domain. Both are
asynchronous and active low, and the block synchronizes them. Each must stay
low for at least 8 cycles of its own clock, with the clocks running. At
power-on the resets are applied in this sequence:

1. Hold rst_n and ring_rst_n low together for at least 8 ring_clk cycles. This
   is a cold reset.
2. Reset every L2 slice during the cold reset.
3. Release both resets, in either order.
4. Wait for ring_req_ready and program the map (section 5).

Every L2 slice must be reset on every cold reset, so that no slice holds a
sector or owes a credit when the credit counters are refilled to 16. A slice
must never be reset outside a cold reset, because the credits of the sectors
that it drops would be lost. Any overlap of the two resets is a cold reset and
must last at least 8 ring_clk cycles.

A core reset alone keeps the map and the credit counters, which go on counting
returns during it, and the slices keep running through it. It discards the
requests in flight that have not reached an egress port, and the clusters must
treat them as lost. A ring reset alone loses the register access in flight,
which software repeats. The Port and Register Interface, section 8, gives the
behaviour of each reset.

-----------------
5 Map programming
-----------------

After a cold reset map_valid is 0 in every tile, and every cluster sees
ing<c>_ready low. The map is programmed through the ring by this sequence:

1. Apply a cold reset (section 4).
2. Write partitions, hash_mask_lo, hash_mask_hi, slice_mask_lo, slice_mask_hi
   and remap[0] to remap[23] with the same values to every tile 0 to 7.
3. Check that no response reports an error.
4. Write 1 to map_valid in every tile.

The register of tile t is at ring_req_addr = t x 0x1000 + register. The
partitions register of tile 3, for example, is at 0x3001. The registers and the
sequence for a change of map at run time are given in the Port and Register
Interface, sections 6 and 10.9.

----------------
6 Floor-sweeping
----------------

On a floor-swept part the partition count N is 11 or 10, and the slices of the
fused partitions are dead. Under the identity remap logical partition p uses
physical slices 2p and 2p+1. The remap table maps the 2N logical slices one to
one onto the live slices, and the table gives examples.

+------+------------------+----------------------------------------------+
| N    | Dead slices      | remap[0] to remap[2N-1]                      |
+======+==================+==============================================+
| 12   | none             | 0 to 23, the identity after a cold reset     |
+------+------------------+----------------------------------------------+
| 11   | 10, 11           | 0 to 9, then 12 to 23                        |
+------+------------------+----------------------------------------------+
| 10   | 10, 11, 20, 21   | 0 to 9, then 12 to 19, then 22 and 23        |
+------+------------------+----------------------------------------------+

The egress ports of dead slices never present a sector. Their crd_return bits
must be tied low, because a return to a full counter is dropped and sets a
credit error. Every cluster keeps working, since a tile's ingress does not
depend on the slices that it drives.

-------
7 Power
-------

VDD and VSS enter the block only through bumps in a checkerboard at 45 um pitch
over the whole die, on M9. On the planned die that is about 13 by 5 sites. The
block's M8 and M9 carry its power mesh and nothing else. The chip's bump plan
must put a bump of the right net on every site of the block's checkerboard.

The static drop is limited to 3% per rail at 1.25 times peak-load power, which
is 2.4% at peak, counted from the bumps. The top takes 1.8% and each tile 0.6%
of the drop at peak, because the drops of the two levels add. The drop ahead of
the bumps is outside this budget. Peak load is all eight clusters writing a
sector every cycle with random data, spread evenly over the slices. The IR maps
of both levels are made at 1.25 times that power.

--------------
8 Port budgets
--------------

The top's ports are constrained from the mean clock arrival. The chip must meet
the budgets of the table. For an input the budget is the delay of the chip's
path from its launching register to the pin, and for an output it is the delay
of the chip's path from the pin to its capturing register, setup included.

+--------------------------------------------+------------+----------+-----------+
| Ports                                      | Direction  | Budget   | Clock     |
+============================================+============+==========+===========+
| ing<c>_valid, _data, _be, _addr, _tag, _op | input      | 440 ps   | clk       |
+--------------------------------------------+------------+----------+-----------+
| ing<c>_ready                               | output     | 440 ps   | clk       |
+--------------------------------------------+------------+----------+-----------+
| egr<s>_*                                   | output     | 400 ps   | clk       |
+--------------------------------------------+------------+----------+-----------+
| crd_return                                 | input      | 360 ps   | clk       |
+--------------------------------------------+------------+----------+-----------+
| ring_req_valid, _write, _addr, _wdata      | input      | 4 ns     | ring_clk  |
+--------------------------------------------+------------+----------+-----------+
| ring_req_ready, ring_rsp_*                 | output     | 4 ns     | ring_clk  |
+--------------------------------------------+------------+----------+-----------+

Every input is assumed to be driven by BUFx4_ASAP7_75t_L, and every output to
load 4 fF. Each port has its own LVT buffer inside the block, which is the only
load of an input pin and the only driver of an output pin. The buffer takes 30
ps of an input's budget and 40 ps of an output's inside the block
(Specification, section 8). rst_n and ring_rst_n are asynchronous, and the scan
ports are timed in shift mode at 100 MHz. In func mode the setup of the clk
chains' scan ports is false, because scan_en at 0 deselects every SI pin and
scan_out is read only while the chains shift. Their hold stays timed in both
modes.

--------------------
9 Floorplan and pins
--------------------

The cluster and slice ports lie on the north and south edges, each above the
tile that serves it, as the table gives. Tile t's span holds cluster t and
slices 3t to 3t+2, and within it bit i of ing<c>_data lies with bit i of the
three egr<s>_data.

+----------------+--------------------------------------------------------------+
| Edge           | Ports, west to east                                          |
+================+==============================================================+
| North          | ing0 to ing3, egr0 to egr11, crd_return[11:0], in the spans  |
|                | of tiles 0 to 3                                              |
+----------------+--------------------------------------------------------------+
| South          | ing4 to ing7, egr12 to egr23, crd_return[23:12], in the      |
|                | spans of tiles 4 to 7                                        |
+----------------+--------------------------------------------------------------+
| North, channel | clk, ring_clk, rst_n, ring_rst_n                             |
| of tiles 1, 2  |                                                              |
+----------------+--------------------------------------------------------------+
| South, channel | ring_req_*, ring_rsp_*                                       |
| of tiles 5, 6  |                                                              |
+----------------+--------------------------------------------------------------+
| West and east  | scan_en and scan_in on the west end of the spine, scan_out   |
|                | on the east end                                              |
+----------------+--------------------------------------------------------------+

The block routes signals on M1 to M7, and M8 and M9 carry its power mesh. The
chip routes no signal over the block.

-------
10 Scan
-------

The block has full scan. Every flip-flop is a scan flip-flop, and every reset
is synchronous and enters through the functional data input, so the resets have
no effect while scan_en is high. The clock gates take scan_en as their scan
enable and are open during shift. In shift mode scan_en is 1 and both clocks
run at 100 MHz, and in func mode scan_en is 0.

The chains are numbered by their index on scan_in and scan_out, as the table
gives.

+--------------------------+----------------------+------------+
| Index                    | Chain                | Clock      |
+==========================+======================+============+
| 8t + c, c from 0 to 6    | tile t, chain c      | clk        |
+--------------------------+----------------------+------------+
| 8t + 7                   | tile t, chain 7      | ring_clk   |
+--------------------------+----------------------+------------+
| 64 to 67                 | top, chains 0 to 3   | clk        |
+--------------------------+----------------------+------------+
| 68                       | top, chain 4         | ring_clk   |
+--------------------------+----------------------+------------+

Chains never mix clocks. The nine ring_clk chains (7, 15, 23, 31, 39, 47, 55,
63 and 68) shift on ring_clk, and the other sixty on clk. Each chain holds at
most 1,000 flip-flops, so a full load takes at most 1,000 shift cycles, 10 us
at 100 MHz.
