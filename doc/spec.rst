.. ============================================================================
.. spec.rst           Specification of the write-request crossbar
.. ============================================================================

================================================
YAOUNDE-SWZ Write-Request Crossbar Specification
================================================

--------
1 Design
--------

The YAOUNDE-SWZ block carries write requests from the eight graphics processing
clusters of a GPU to its 24 L2 slices. The slices belong to twelve 32-bit GDDR6
frame-buffer partitions of two slices each. The block is built in ASAP7 for a
1.125 GHz clock as eight identical hardened tiles (swz_tile) under a top level
(swz_top). It contains no macros and no SRAMs, and its queues and tables are
flip-flops.

Tile t serves cluster t on its ingress side and the physical slices 3t, 3t+1
and 3t+2 on its egress side. A request enters the tile's ingress queue, has its
address swizzled to a physical slice and an in-slice address, and is presented
on the tile's broadcast register B. The allocator in the top grants each slice
to at most one request per cycle against the slice's credits. The top's spine
flip-flops carry each tile's request to the seven other tiles, and the tile
that owns the granted slice selects the request in its crossbar and registers
it at its egress port.

The top also contains the master of a 16-bit register ring. The ring runs
through every tile on its own clock (ring_clk) and loads the partition count,
the hash masks and the remap tables.

The clock follows from the memory. One 32-byte sector per cycle at 1.125 GHz is
36 GB/s, which is one 16-bit GDDR6 channel at 18 Gb/s per pin, and each slice
accepts one sector per cycle.

The table lists what each level contains.

+-----------+-----------+------------------------------------------------------+
| Level     | Instances | Contents                                             |
+===========+===========+======================================================+
| swz_tile  | 8         | Ingress queue, address swizzle, remap table,         |
|           |           | broadcast register, launch stage, crossbar muxes and |
|           |           | egress registers of three slices, credit return      |
|           |           | registers, ring node and configuration registers     |
+-----------+-----------+------------------------------------------------------+
| swz_top   | 1         | Tiles, spine flip-flops, allocator with 24 credit    |
|           |           | counters, ring master with the top's registers,      |
|           |           | reset synchronizers and pipelines, port buffers and  |
|           |           | spine repeaters                                      |
+-----------+-----------+------------------------------------------------------+

---------
2 Targets
---------

The table lists the targets of the specification. The later sections derive the
sizes and margins of the design against them.

+------------------------+------------------------------------------------------+
| Target                 | Value                                                |
+========================+======================================================+
| Core clock             | clk at 1.125 GHz (888.9 ps), setup at SS, 0.63 V,    |
|                        | 100 C with OCV, hold also at FF                      |
+------------------------+------------------------------------------------------+
| Ring clock             | ring_clk at 100 MHz, asynchronous to clk             |
+------------------------+------------------------------------------------------+
| Scan shift clock       | 100 MHz                                              |
+------------------------+------------------------------------------------------+
| Clock uncertainty      | 25 ps setup, 8 ps hold                               |
+------------------------+------------------------------------------------------+
| Port delays            | ingress 440 ps, egress 400 ps, credit return 360 ps, |
|                        | ring ports 4 ns                                      |
+------------------------+------------------------------------------------------+
| Modes                  | func and shift, with full scan and clock gating      |
+------------------------+------------------------------------------------------+
| Threshold voltage mix  | SLVT at most 25% of the cells of each level, LVT     |
|                        | unrestricted                                         |
+------------------------+------------------------------------------------------+
| Tile utilization       | 54%                                                  |
+------------------------+------------------------------------------------------+
| Channels between tiles | at most 10 um wide, no cells                         |
+------------------------+------------------------------------------------------+
| Routing layers         | tile M1 to M6, top M1 to M7, M8 and M9 for power     |
|                        | only                                                 |
+------------------------+------------------------------------------------------+
| Static IR drop         | 3% per rail at 1.25 times peak-load power            |
+------------------------+------------------------------------------------------+
| Latency                | at most 9 cycles from ingress port to egress port,   |
|                        | uncontended                                          |
+------------------------+------------------------------------------------------+
| Throughput             | one request per tile per cycle when no two tiles     |
|                        | target one slice in a cycle                          |
+------------------------+------------------------------------------------------+
| Size estimates         | 26,000 instances per tile, 12,500 in the top         |
+------------------------+------------------------------------------------------+
| Ingress queue depth    | 4 planned, 2 to 6 accepted                           |
+------------------------+------------------------------------------------------+

--------------
3 Request path
--------------

3.1 Formats
~~~~~~~~~~~

The ingress request is 330 bits wide. The table lists its fields.

=====  ====  ==========================================
Field  Bits  Meaning
=====  ====  ==========================================
data   256   32-byte sector
be     32    byte enables
addr   32    sector address (byte address bits 36 to 5)
tag    8     carried unchanged
op     2     opcode, carried unchanged
=====  ====  ==========================================

The lane that a tile drives onto the spine carries data, be, tag, op and the
28-bit in-slice address, 326 bits in all. Beside it the tile drives req_valid
and the physical slice, one-hot in the 24 bits of req_slice, to the allocator
(section 3.5). The egress word is the
lane with the 3-bit source cluster (src) and valid, which is again 330 bits.

3.2 Pipeline
~~~~~~~~~~~~

The table gives the register stages that an uncontended request passes from the
ingress port to the egress port. Cycle 0 is the cycle of the ingress transfer,
and the register loaded at edge n holds the request in cycle n.

====  =================================  =====  ====================================
Edge  Register                           Level  Logic in front of it
====  =================================  =====  ====================================
1     ingress queue entry                tile   port to entry
2     S1                                 tile   queue read, fold, digit sums
3     S2                                 tile   residue, logical partition and slice
4     S3                                 tile   exact division
5     S4                                 tile   exact division
6     broadcast register B               tile   remap lookup
7     spine flip-flops, grant registers  top    allocation
8     egress register                    tile   8:1 crossbar mux
====  =================================  =====  ====================================

Egress valid is seen at the port in cycle 8. Section 10 compares this with the
latency bound.

3.3 Ingress queue
~~~~~~~~~~~~~~~~~

The queue holds QUEUE_DEPTH entries of 330 flip-flops. The depth is 6, and the
design accepts 2 to 6. Entries are written in place under per-entry clock gates
and read through a mux, and no data moves between entries. ing_ready is a
flip-flop output. While the swizzle stages advance in each cycle the queue
holds at most one entry, so it sustains one transfer per cycle at any depth.
The depth matters only while the launch stage holds the stages after a deny.

3.4 Address swizzle
~~~~~~~~~~~~~~~~~~~

The swizzle maps the sector address to a logical partition, a slice within the
partition and an in-partition chunk. Its function is given step by step in the
Port and Register Interface, section 5. It is built from XOR folds, digit sums
and an exact division, with no full multiplier.

The fold XORs the six 4-bit groups of the masked upper 24 bits of the chunk
number into its low four bits. The residue modulo N comes from sums of digit
groups, because 2^2 ≡ 1 (mod 3), 2^4 ≡ 1 (mod 5) and 2^10 ≡ 1 (mod 11). For N =
12 and N = 10 the power-of-two factor of N is taken from the low bits and the
two residues are combined. The quotient q is an exact division of C' - lp,
where lp is the residue. After a shift by the power-of-two factor it is a
multiplication by the inverse of the odd factor modulo 2^28, which takes a few
shifted adds.

Because every step can be inverted, two addresses never meet in one slice
location while the remap table is one to one on the 2N logical slices.

The logic in front of S1 reads the queue, folds the address and forms the digit
sums. S2 takes the residue, the logical partition and the slice within it, and
S3 and S4 hold the two halves of the division. The remap lookup sits in front
of B. If timing allows, the swizzle may be built in three stages, which
shortens the latency by one cycle.

3.5 Launch stage
~~~~~~~~~~~~~~~~

The launch stage holds the presented request in B, the request presented in the
previous cycle in P, and one skid entry. Its selects are the only load of
gnt_ok. At every edge the stage does the following:

- P takes B.
- B takes P when P is valid and gnt_ok is low, which is a swap. Otherwise B
  takes the skid entry when it is valid, and S4 when it is not.
- The queue and S1 to S4 advance only when the skid entry is empty. The enable
  is the skid entry's valid flip-flop and is therefore registered.
- On a swap with the skid entry empty, the skid entry takes S4 if S4 is valid.
- On a swap with the skid entry full, the queue, the stages and the skid entry
  hold.
- Without a swap and with the skid entry full, B takes the skid entry and the
  skid entry empties.

Because the enable is registered, the stages move once more in the cycle after
a deny, and the skid entry catches the request that they deliver. A replay that
is denied again swaps again while the skid entry holds, so the skid entry never
overflows (Design Review, R1). The Port and Register Interface, section 10.4,
shows the sequence cycle by cycle.

B and P hold the physical slice one-hot in 24 bits, which B shows on req_slice.
The remap lookup gives the five-bit slice, which the skid entry keeps in five
bits. A decoder after the skid select turns it into the one-hot word ahead of
B's swap select, so the decode lies inside the tile's cycle from S4 to B. The
remap table takes values 0 to 23 only (the Port and Register Interface, section
6), so B holds exactly one bit set whenever req_valid is high. The allocator
then takes each slice's request bit straight from the spine (section 8.4). The
one-hot word costs 38 flip-flops a tile (19 in B and 19 in P) and 19 pins on
the inner edge.

3.6 Crossbar
~~~~~~~~~~~~

For each of its three slices a tile holds a 330-bit 8:1 mux and an egress
register. Seven inputs are the spine lanes of the other tiles (bc_in), and the
eighth is the tile's own request in P. The select is the top's registered grant
for the slice, a valid bit and the source cluster. The static input tile_id
maps the source cluster to a local input, and the egress register loads only on
a valid select.

------------------------
4 Allocation and credits
------------------------

4.1 Grants and denies
~~~~~~~~~~~~~~~~~~~~~

In each cycle the allocator takes req_valid and req_slice of every tile
straight from the broadcast registers. A tile's request counts unless the tile
is squashed. For each slice the allocator grants one of the tiles whose counted
request names the slice, provided that the slice's credit counter is not zero
and that grants are enabled. It grants the least recently granted of them, in
an order kept for each slice. After a reset tile 0 is the oldest, followed by
tiles 1 to 7. The allocator registers one grant bit per tile (gnt_ok) and one
select per slice (valid and source tile).

A deny is a counted request that is not granted. A deny sets the tile's squash
for the next cycle, and the allocator does not count the request that a
squashed tile presents. A squashed request is therefore never a deny. The tile
presents the denied request again in the cycle after the squash, and then the
squashed one. A deny therefore costs the tile two cycles. Counting a squashed
request as a deny would squash the replay in turn and lock the tile out (Design
Review, R1).

4.2 Credit reservation
~~~~~~~~~~~~~~~~~~~~~~

A deny on a slice whose counter is zero is a credit deny. When a slice holds no
reservation and one or more tiles had a credit deny on it in cycle k, the slice
is reserved from cycle k+1 for the least recently granted of those tiles. While
the slice is reserved, only that tile can be granted it. The reservation ends
when that tile is granted the slice, and a core reset clears it.

Without the reservation a credit-denied tile presents its request only in every
second cycle, because the replay alternates with its squashed successor. A tile
that streams to the same slice can then take every credit that returns, and the
denied tile can starve.

4.3 Credit counters
~~~~~~~~~~~~~~~~~~~

Each slice has a credit counter in the top, which a cold reset alone sets to
SLICE_CREDITS = 16. A grant takes one credit. A crd_return pulse from the slice
gives one back after the owning tile has registered it and passed it to the top
on crd_up. The give-back of section 4.5 also adds one. The counter takes all of
these changes in the same cycle. A return that would take it above 16 is
dropped and sets the slice's sticky credit error bit in the top.

4.4 Credit loop
~~~~~~~~~~~~~~~

The table follows one credit from its grant to its reuse. L is the slice's
latency, counted from the cycle in which the sector is at the egress port to
the cycle of its crd_return pulse.

=====  =============================================================
Cycle  Event
=====  =============================================================
k      the allocator grants slice s against its counter
k+1    the owning tile sees the select, and the allocator counts the grant
       against the counter
k+2    the counter is one lower, egress valid, and the slice receives the
       sector
k+2+L  the slice pulses crd_return[s]
k+3+L  the tile's crd_up reaches the top
k+4+L  the counter is one higher, and the credit can be granted
=====  =============================================================

The loop takes 4 + L cycles. One grant per cycle needs as many credits as the
loop has cycles, so the 16 credits hold one sector per cycle to a slice whose
latency L is 12 cycles or less. A slower slice receives 16 sectors in every 4 +
L cycles when L is even and in every 5 + L cycles when L is odd, because a
credit-denied request is presented only in every second cycle, and it loses
none.

4.5 Core reset and give-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone keeps the counters, which go on counting crd_return during
it (Design Review, R3). The allocator grants nothing while the tiles' port
core_rst is high. A select registered before the reset reached the tiles can
still be high in the first cycle in which the owning tile's port core_rst is
high. The tile then suppresses its egress valid, and the slice's counter gets
the credit back in that cycle. Because grants are disabled, this happens at
most once per slice and reset. Before this rule a grant could be suppressed at
egress without its credit coming back, so every core reset in mid-traffic could
cost a slice one credit for good.

4.6 Order and fairness
~~~~~~~~~~~~~~~~~~~~~~

The requests of one cluster leave in ingress order across all slices, because a
tile presents its requests in order and the squash keeps a later request from
overtaking a denied one. The requests of different clusters to one slice leave
in grant order (section 4.1). The least recently granted order puts a tile
behind at most seven others, and a denied tile presents in every second cycle.
A presented request whose slice has credits is therefore granted within 2 x 8 +
2 = 18 cycles of the first cycle in which it is presented as the oldest
ungranted request of its tile. The Port and Register Interface, section 10,
gives these rules as they are seen at the ports.

4.7 Pick structure
~~~~~~~~~~~~~~~~~~

The request bits of the far tiles arrive late in the cycle, so each slice's
pick takes them at its last gates. A tile's request for a slice is the AND of
its req_valid and the slice's bit of req_slice, one gate for each tile and
slice, so that req_valid drives 24 gates. With
a one-hot slice, a tile is granted the slice when it asks for the slice, is
eligible, and the slice is open, and no older eligible tile asks for the same
slice. Every other term comes from a flip-flop and is combined first into the
masks of each slice that the table lists.

==========  =============  ==================================================
Mask        Bits           Set when
==========  =============  ==================================================
pick_mask   one per tile   the tile is not squashed, and the slice is not
                           reserved or is reserved for the tile
grant_mask  one per tile   pick_mask is set and the slice is open (a credit
                           beyond the grant in flight, and grants enabled)
block_mask  one per pair   the other tile's pick_mask is set and the other
                           tile goes before this one in the slice's order
==========  =============  ==================================================

A tile's grant is the AND of its request and its grant_mask with, for each of
the seven other tiles, the NAND of that tile's request and block_mask. The pick that a new reservation records uses
pick_mask in place of grant_mask. The OR of a tile's grants over the 24 slices
gives gnt_ok. The next values of the squash, the order and the reservation
take the grants, the pick and the slice's requests as their last terms, after
their flip-flop terms have been combined. The gates that read the requests
form one module for each slice, and the OR of the grants with the next squash
forms another. Synthesis maps each of them apart and flattens them after, so
the masks cannot be merged back behind the request bits. The request AND
itself lies outside the slice's module, in front of its inputs.

---------------
5 Register ring
---------------

5.1 Structure
~~~~~~~~~~~~~

The ring master in the top takes one access at a time on ring_req and answers
on ring_rsp. Address bits 15 to 12 select the node (tiles 0 to 7, and 8 for the
top's own registers), and the lower bits select the register. The ring runs
from the master through tiles 0 to 7 in order and back to the master. Each hop
carries ring_valid, ring_first and ring_data[15:0] on ring_clk. A frame is two
words, a header and a data word. Each tile forwards the words that are not for
it through one register stage. The addressed tile takes the request frame off
the ring, performs the access and sends a response frame. Frames never collide,
because only one access is in flight.

The configuration registers are in the core domain of each tile. The ring node
reaches them through a four-phase level handshake whose request and acknowledge
are each synchronized by two flip-flops (swz_sync). The node's address and data
holding registers have no reset, because the handshake qualifies them.

5.2 Frame header
~~~~~~~~~~~~~~~~

The first header held a response flag, a write flag, the 4-bit node and a
12-bit register, 18 bits in all, which do not fit the 16-bit ring word. The
register field is therefore 9 bits wide, which leaves room for an error flag in
responses and still allows 512 registers per node, while the highest register
in use is 0x037. From bit 15 down the header holds the response flag, the write
flag, the error flag, the node in bits 12 to 9 and the register in bits 8 to 0.
An access whose address bits 11 to 9 are not zero names no register, and the
master answers it with an error. The Port and Register Interface, section 7,
gives the frame format.

5.3 Accesses answered by the master
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The master answers three kinds of access itself and sends no frame for them. An
access to node 8 reaches the credit counters and credit errors, which sit
beside the master and which it reads through its own handshake into the core
domain. An access to nodes 9 to 15, and an access with address bits 11 to 9 not
zero, is answered with an error. A frame for nodes 9 to 15 would find no node
to take it off the ring, and the access would hang.

5.4 Configuration
~~~~~~~~~~~~~~~~~

Each tile holds map_valid, the partition count, the hash and slice masks and
the 24 remap entries. Only a cold reset clears them, and a core reset therefore
never restores the default map on a floor-swept part (Design Review, R2).
ing_ready is low while map_valid is 0. The map can be written only while
map_valid is 0, and every tile must hold the same map. The register map and the
sequence for a map change are in the Port and Register Interface, sections 6
and 10.9.

--------------------------
6 Clocks, resets and modes
--------------------------

6.1 Clocks
~~~~~~~~~~

The table lists the clocks. Their SDC names equal the ports.

=====  ========  ====================  =====  ===================
Clock  Port      func                  shift  Relation
=====  ========  ====================  =====  ===================
core   clk       888.9 ps (1.125 GHz)  10 ns  reference
ring   ring_clk  10 ns (100 MHz)       10 ns  asynchronous to clk
=====  ========  ====================  =====  ===================

The uncertainty is 25 ps for setup and 8 ps for hold on each clock in both
modes. Setup is signed off at SS (0.63 V, 100 C), and hold at SS and FF, with
5% OCV. The crossings between clk and ring_clk are the reset synchronizers, the
handshakes of the ring nodes and the master's view of the core reset. They go
through swz_sync and are bounded by set_max_delay, never by clock groups, so
that the data held across them is still timed.

The clock pins of each tile sit at the middle of its inner edge, where the
top's trees reach them from the spine. Skew at the port registers is checked at
sign-off.

6.2 Resets
~~~~~~~~~~

rst_n resets the core domain and ring_rst_n the ring domain. Both are
asynchronous and active low. The top synchronizes each with two flip-flops on
its own clock and carries it through a register pipeline of fixed depth to
every tile and to its own logic, so that all tiles and the top leave reset in
the same cycle. The tiles receive core_rst and cold_rst on clk and ring_rst on
ring_clk, all synchronous and active high. A cold reset is any cycle in which
both domains are in reset, as at power-on. The top forms cold_rst from the
synchronized core reset and the ring reset synchronized into clk, and core_rst
is also high during a cold reset. Every flip-flop is reset synchronously,
because the ASAP7 scan flip-flops have no asynchronous reset.

The reset of every port handshake flip-flop runs one stage ahead of the logic
behind it and is released no earlier, so no port accepts or presents a transfer
while that logic is in reset (Design Review, R4). In the tile the egress
registers and egress valid take core_rst as it arrives at the port, and the
rest of the core logic takes it one flip-flop later (rst_q). ing_ready is held
low by either. In the top the allocator, the grant registers, the squash, the
reservations and the spine flip-flops take the stage aligned with the tiles'
rst_q, and grants are disabled while the tiles' port core_rst is high (section
4.5). The ring master sees the core reset only through a synchronizer, so
ring_req_ready follows it by up to three ring_clk cycles, as the Port and
Register Interface, section 8.6, gives (Design Review, R7).

A cold reset refills every credit counter, so the slices must be empty at that
moment. The environment therefore resets every L2 slice on every cold reset,
and the testbench's slice model asserts this. Without the rule, overlapping
resets refilled the counters while slices still held sectors. What each reset
clears and keeps is given in the Port and Register Interface, section 8.

6.3 Modes and scan
~~~~~~~~~~~~~~~~~~

The block has two modes, func and shift. scan_en is held by case analysis, at 0
in func and at 1 in shift. Every flip-flop becomes a scan flip-flop after
synthesis. The clock gates are ICG cells behind swz_clock_gate, with their scan
enable on scan_en. Chains never mix clocks, and each chain holds at most 1,000
flip-flops. The table lists the chains.

=====  ======  ========  ====================================
Level  Chains  Clock     Planned load
=====  ======  ========  ====================================
tile   0 to 6  clk       about 720 flip-flops each at depth 4
tile   7       ring_clk  the ring node's flip-flops
top    0 to 3  clk       about 900 flip-flops each
top    4       ring_clk  the ring master's flip-flops
=====  ======  ========  ====================================

A tile's 5,000 flip-flops at depth 4 come to about 720 per clk chain, and about
810 at depth 6. The top's 3,700 come to about 900 per clk chain. The
Integration Notes, section 10, give the numbering of the chains at the ports.

-----------
7 Floorplan
-----------

7.1 Tile outline
~~~~~~~~~~~~~~~~

The tile is a 1:3 rectangle with its long edges horizontal, held at 54%
utilization. In the tile's own coordinates the inner edge, which faces the
spine, is the south edge, and the outer edge is the north edge. The outline
follows from the synthesized cell area A at the chosen QUEUE_DEPTH and from the
growth g of scan, clock tree and repair, which is 8 to 24% on ASAP7:

::

   core area = A x (1 + g) / 0.54
   height    = sqrt(core area / 3)
   width     = 3 x height

The inventory of section 11 at depth 4 corresponds to about 2,980 um² of cells,
the area at which the middle growth gives the planned outline of 46 x 139 um.
The table shows the range of growth.

======  ============  =========  ===============
Growth  Placed cells  Core area  Outline
======  ============  =========  ===============
8%      3,218 um²     5,960 um²  44.6 x 133.7 um
16%     3,457 um²     6,401 um²  46.2 x 138.6 um
24%     3,695 um²     6,843 um²  47.8 x 143.3 um
======  ============  =========  ===============

The outline is set from the measured area of the first synthesis at the chosen
depth, and utilization stays at 54% at any depth. A fixed outline would have
put a depth-6 tile at 58 to 67% (Design Review, R5).

At depth 6 the synthesized cells take 3,139 um². The floorplan adds the scan
flops' extra area (410 um²), the port buffers (293 um²), an allowance of 8% for
tree and repair (251 um²) and the taps (48 um²), a growth of 30%. That gives a
core of 7,667 um², and a die of 155.52 x 51.84 um with a core of 154.44 x
49.68 um on the row and site grid (run 02).

The outline was frozen with the RTL, and the top's floorplan rests on it. Later
changes are budgeted inside it. The one-hot request slice (section 3.5) adds 38
flip-flops and 19 ports, and the floorplan then expects 54.4% after the tree and
repair.

7.2 Tile pins
~~~~~~~~~~~~~

The outer edge carries the cluster and slice ports. The inner edge carries the
spine ports with the clock, reset, ring and scan pins, and the clock and reset
pins sit at its middle. The table counts the pins.

=====  ====================================================  =====
Edge   Ports                                                 Pins
=====  ====================================================  =====
outer  ing_*                                                 332
outer  egr0_* to egr2_*                                      990
outer  crd_return                                            3
outer  total                                                 1,325
inner  req_valid, req_slice, bc_out_*                        351
inner  bc_in_* (seven lanes of 326)                          2,282
inner  gnt_ok, gnt_sel_valid, gnt_sel_src                    13
inner  crd_up                                                3
inner  ring_in_*, ring_out_*                                 36
inner  clk, ring_clk, core_rst, cold_rst, ring_rst, tile_id  8
inner  scan_en, scan_in, scan_out                            17
inner  total                                                 2,710
=====  ====================================================  =====

The pins are on M3 and M5, the vertical layers, with one pin on every second
track so that each pin keeps a free track beside it. At pitches of 36 nm on M3
and 48 nm on M5 that gives 13.9 and 10.4 pins per um, 24.3 in all. The inner
edge needs 19.5 pins per um over its 139 um. Its pins fill about 111 um and
leave 28 um for the clock and reset pins and the crossings of the M5 straps.
The outer edge needs 9.5 pins per um and fills about 55 um.

Both edges keep one bit order, and the datapath is bit-sliced in columns across
the tile. For data bit i, ing_data[i] lies with egr0_data[i] to egr2_data[i] on
the outer edge, and bc_out_data[i] lies with bit i of the seven bc_in lanes on
the inner edge. The fields follow in the same order on both edges.

7.3 Tile placement
~~~~~~~~~~~~~~~~~~

Each column holds the queue, the pipeline stages and the launch flip-flops of
its bit. Near the inner edge it holds the three crossbar muxes and egress
flip-flops of the bit, beside the seven bc_in pins that feed them. The address
arithmetic, the ring node and the control logic sit in a band of their own. The
tile routes on M1 to M6, and its grid has M1 and M2 rails with M5 and M6
straps.

7.4 Top
~~~~~~~

Tiles 0 to 3 stand west to east north of the spine at R0, and tiles 4 to 7
stand south of it at MX, with every inner edge facing the spine. The channels
between the tiles of a row are at most 10 um wide and hold no cells. A strip
between each row's outer edges and the die edge holds the top's port buffers.
The allocator, the credit counters, the ring master and the reset pipelines sit
at the middle of the spine.

The spine runs east to west between the rows. The 326 spine flip-flops of lane
t sit beside tile t, and each lane runs the length of the spine to reach the
other tiles. About 2,770 wires therefore cross every section of the spine, the
2,608 lane wires with the request, grant and credit wires of the allocator. The
far lanes, up to about 550 um long, use M4 and M6, and M2 carries the short
ones.

The global router assigns layers by congestion and via count, not by
resistance, and in run 18 it left 76 to 91 um spans of the far lanes on M2
while M4 held under half of its tracks across the spine. After global
routing, and after the allocator's hops of section 8.6, every horizontal span
of 20 um or more that is still on M2 is therefore moved to M4 in the router's
own segments, or to M6 where M4 has no room, longest first. A routing cell of
0.57 um takes at most seven M4 wires, which is three quarters of its 11.9
tracks as the router's 25% adjustment leaves them, less one, and on M6 its
free tracks beside the straps less two. A span may move up to two rows on M4 and up to
eight on M6, joined by a jog on the layer below. Section 8.6 gives each
layer's delay per um.

M4 at 48 nm pitch and M6 at 64 nm pitch give 36.5 horizontal tracks per um of
spine height, so the wires alone would fill 76 um. A third to two fifths of
those tracks go to the power straps, the local wiring of the spine flip-flops
and repeaters, and the connections down to the tiles' pins. The spine is
therefore 110 to 130 um high. Its height is set from the top's first global
route.

Each strip holds the buffers of 5,300 ports, LVT BUFx2 cells of 0.073 um² each,
386 um² in all. Fifteen rows (about 4 um) hold them at 16% density, which
leaves room for the short wires from the die pins through the buffers to the
tile pins. Each die pin lies above the tile pin that it serves.

7.5 Die size
~~~~~~~~~~~~

The table derives the die size from the tile outline of section 7.1.

=========  ===============================================  ======================
Direction  Contents                                         um
=========  ===============================================  ======================
width      four tiles of 139 um                             556
width      three channels of at most 10 um                  30
width      ends, for the clock, reset, ring and scan ports  14
width      die                                              about 600
height     two tiles of 46 um                               92
height     spine                                            110 to 130
height     two strips of about 4 um                         8
height     die                                              about 220 (210 to 230)
=========  ===============================================  ======================

The top routes signals on M1 to M7, and M8 and M9 carry power only. The clock
and reset ports lie on the north edge in the channel between tiles 1 and 2,
which leads straight to the clock root, the reset pipelines and the ring master
at the spine's centre. The ring ports lie on the south edge in the channel
between tiles 5 and 6. The scan inputs are on the west end of the spine and
the scan outputs on its east end.

----------------
8 Timing budgets
----------------

8.1 Top ports
~~~~~~~~~~~~~

The top's port budgets are those of the specification. Input and output delays
count from the mean clock arrival. Every input is driven by BUFx4_ASAP7_75t_L
and every output loads 4 fF.

====================  ======  ======
Ports                 Input   Output
====================  ======  ======
ing*                  440 ps  440 ps
egr*                          400 ps
crd_return            360 ps
ring_req*, ring_rsp*  4 ns    4 ns
====================  ======  ======

8.2 Port buffers
~~~~~~~~~~~~~~~~

Every top port has its own LVT buffer in the strip, which takes 30 ps of each
input budget and 40 ps of each output budget. An LVT BUFx2 at SS takes about 35
ps into 5.76 fF. A 25 ps share would have left the egress ports about 12 ps
short, and SLVT port buffers would break the top's SLVT limit (Design Review,
R12).

8.3 Tile ports
~~~~~~~~~~~~~~

The table gives the tile's port budgets and what each leaves inside the tile,
which is the period less the external delay and the 25 ps setup uncertainty.
The setup time of the capturing flip-flop comes out of that remainder.

+--------------------------+-----------------+----------------------+--------------+
| Tile ports               | Delay           | Derivation           | Left in tile |
+==========================+=================+======================+==============+
| ing_* inputs             | input 470 ps    | 440 ps + 30 ps       | 393.9 ps     |
+--------------------------+-----------------+----------------------+--------------+
| crd_return               | input 390 ps    | 360 ps + 30 ps       | 473.9 ps     |
+--------------------------+-----------------+----------------------+--------------+
| bc_in_*                  | input 533.3 ps  | 60% of the period    | 330.6 ps     |
+--------------------------+-----------------+----------------------+--------------+
| gnt_ok, gnt_sel_*,       | input 355.6 ps  | 40% of the period    | 508.3 ps     |
| core_rst, cold_rst       |                 |                      |              |
+--------------------------+-----------------+----------------------+--------------+
| egr0_* to egr2_*         | output 440 ps   | 400 ps + 40 ps       | 423.9 ps     |
+--------------------------+-----------------+----------------------+--------------+
| ing_ready                | output 480 ps   | 440 ps + 40 ps       | 383.9 ps     |
+--------------------------+-----------------+----------------------+--------------+
| req_valid, req_slice     | output 740 ps   | 83% of the period    | 123.9 ps     |
|                          |                 | left to the top      |              |
+--------------------------+-----------------+----------------------+--------------+
| bc_out_*, crd_up         | output 577.8 ps | 65% of the period    | 286.1 ps     |
|                          |                 | left to the top      |              |
+--------------------------+-----------------+----------------------+--------------+
| ring_rst                 | input 4 ns      | 40% of 10 ns         | 5,975 ps     |
+--------------------------+-----------------+----------------------+--------------+
| ring_in_*                | input 4.03 ns   | 4 ns + 30 ps         | 5,945 ps     |
+--------------------------+-----------------+----------------------+--------------+
| ring_out_*               | output 4.04 ns  | 4 ns + 40 ps         | 5,935 ps     |
+--------------------------+-----------------+----------------------+--------------+

The spine split is a first split, which flat timing across the hierarchy
checks. bc_in gets 60% because the far lanes cannot arrive sooner. Lane 0's
flip-flops sit beside tile 0 and reach tile 7 over 435 to 545 um, which on M2
takes about 406 ps with clock-to-output and derate, more than the 355.6 ps of a
40% budget (Design Review, R10). On M4 and M6 with repeaters the lanes arrive
within 533.3 ps. Inside the tile the bc_in pins of each bit lie beside their
mux and egress flip-flop, and 330.6 ps is enough for the 8:1 mux. The grants
take 40% because they fan out inside the tile to the 330 mux selects of each
slice across the whole width of the tile. The lane and credit outputs leave
65% of the period to the top. The request outputs leave 83%, because the top's
allocation path from the farthest tile needs it, while in the tile B's
flip-flops reach the request pins through one inverter and the port buffer. At
65% the tile held req_valid with 120.9 ps to spare and req_slice with 127.2 ps
(run 17's tile), while the top's allocation path was short of the 55 ps that
section 8.6 asks of it at global route (run 18).

8.4 Long paths
~~~~~~~~~~~~~~

The table lists the long paths and the budgets that close them.

+--------------------------------+------------------------+--------------------------+
| Path                           | Extent                 | Budget                   |
+================================+========================+==========================+
| Allocation, from the farthest  | about 300 um and the   | 123.9 ps in the tile,    |
| tile's B to the grant          | arbiter                | 715 ps in the top        |
| flip-flops                     |                        |                          |
+--------------------------------+------------------------+--------------------------+
| Spine flip-flop to the         | about 550 um and the   | 533.3 ps in the top,     |
| farthest tile's egress         | 8:1 mux                | 330.6 ps in the tile     |
| flip-flop                      |                        |                          |
+--------------------------------+------------------------+--------------------------+
| Exact division                 | S3 and S4              | two stages               |
+--------------------------------+------------------------+--------------------------+
| Grant fan-out                  | 330 mux selects per    | 508.3 ps in the tile     |
|                                | slice                  |                          |
+--------------------------------+------------------------+--------------------------+

The allocation path is the one that set the form of req_slice. With the slice
sent in five bits, the top decoded it after the spine wire. At sign-off the
path missed by 92.1 ps in run 09, and by 41.9 ps in run 14 with two stages of
useful skew on the allocator's flip-flops (run 12) and SLVT cells on the path.
Run 12's breakdown of the path at global route gave the tile's clock to
req_slice 395.5 ps, the spine wire 219.1 ps, the slice decode and request
qualification 139.8 ps (a buffer for a fan-out of 10, NOR2 and AND5), the
least-recently-granted pick 140.8 ps and the grant OR 178.9 ps, with 55.5 ps
of useful skew on the capture clock. Both ends of the path were already
tuned: the tile's clock-to-output at req_slice was 444.5 ps at SS in run 14,
and the skew could not grow without taking room from the grant selects, which
leave the same flip-flops. The decode was the one stage that could move, and
the tile now sends the slice one-hot from B (section 3.5). The allocator's
pick then takes the request bits at its last gates (section 4.7).

8.5 Tile input transitions
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's inputs are closed for the slowest edge that the top delivers, and
the top must deliver no slower edge. The table gives the bound of each group of
inputs at SS and the driver that holds it. Wires are taken at the platform's
0.173 fF per um, and the tile's data pins at 1.6 fF.

+----------------------------+------------+---------------------------------------+-----------+
| Tile inputs                | Bound (ps) | Driver in the top                     | Load (fF) |
+============================+============+=======================================+===========+
| bc_in_*                    | 100        | lane tap (BUFx4) in the lane's band,  | 24.5      |
|                            |            | one drop of 123 um across the spine   |           |
|                            |            | to the two tiles of its column        |           |
+----------------------------+------------+---------------------------------------+-----------+
| scan_en                    | 100        | scan-enable tree buffer beside the    | 36        |
|                            |            | tile's pin                            |           |
+----------------------------+------------+---------------------------------------+-----------+
| gnt_ok, gnt_sel_*,         | 50         | repeater (BUFx4 or stronger) within   | up to 14  |
| core_rst, cold_rst         |            | 60 um of the tile's pin               |           |
+----------------------------+------------+---------------------------------------+-----------+
| ing_*, crd_return*, ring,  | 50         | port buffer (LVT BUFx2) in the strip  | about 6   |
| scan_in and other inputs   |            | above the pin                         |           |
+----------------------------+------------+---------------------------------------+-----------+

A lane tap drives 21.3 fF of drop wire and two pins. A BUFx4 at SS gives about
78 ps into that load, and the drop's resistance of about 1.2 kOhm to the far
pin adds about 16 ps, which leaves a fifth of the bound for detours. The port
buffer gives 38 ps into 5.76 fF. The grant nets run from the allocator at the
middle of the spine to every tile, up to 300 um, so the 50 ps bound needs a
repeater near each tile.

scan_en is held by case analysis in both modes and no path times its edge. Its
pin carries 36 fF inside the tile, and it takes the lanes' bound, which the
smallest buffer meets at that load.

The tile's SDC times every data input behind a BUFx4 loaded with the wire that
gives its bound at SS, 32 fF on the lanes and 14.5 fF on the other inputs. The
port delays of section 8.3 then count from that driver's input, so the tile
closes its inputs with the driver's delay of about 60 ps on the lanes and 45 ps
elsewhere as margin. The tile's views hold each input's bound as
max_transition, which the top's repair holds. A view has one scalar constraint
for each input arc, so setup and recovery are written at the bound and hold
and removal with an ideal edge, where each is largest.

The clock pins take no bound of this table. The top drives each tile's clk
and ring_clk pin from a BUFx8 of its own beside the pin, which gives clk an
edge of about 22.5 ps at SS, 15.7 ps at TT and 12.6 ps at FF, and ring_clk
18.8, 13.4 and 10.8 ps, within about 1 ps over the eight tiles. The tile's
clock tree latency grows with that edge, by about 0.3 ps for each ps, and its
views carry that latency in their checks, so each view is written at the
edge of its corner. A view written with an ideal clock edge reads hold 3.3 ps
better at FF and setup about 7 ps worse at SS than the tile timed flat in the
top.

8.6 Allocator wires
~~~~~~~~~~~~~~~~~~~

The request nets (req_valid and the 24 bits of req_slice of each tile) and the
grant nets (gnt_ok, and gnt_sel_valid and gnt_sel_src of the tile's three
slices) run between each tile's control column, at the middle of its inner
edge, and the allocator at the middle of the spine. There are 25 request and 13
grant nets a tile, 304 in all. Tiles 0, 3, 4 and 7 lie about 255 um from the
allocator, the others about 100 um.

Each of these nets is a chain of LVT BUFx12f repeaters, placed before global
placement and kept from repair. The first repeater of a request chain and the
last of a grant chain sit in a block just outside the tile's escape band. The
tile's outputs then drive about the 4 fF of their constraints, and its inputs
get an edge well inside the 50 ps bound of section 8.5. req_valid also enables
the tile's lane in the spine, and that load gets a repeater of its own in the
same block, so the pin drives two repeater inputs (4.5 fF). The other end of every
chain lies 12 um from the spine's centre line on the tile's side, at one of
four points 16 um apart, one for each column of tiles, so that global
placement gathers the slices' picks between them. Each stage of a tile's
chains is a block of two columns of repeaters, 19 rows (5 um) high, so that
the hops leave it spread over nine routing cells of 0.57 um, each with about
eight M6 tracks.

The hops between repeaters run their horizontal spans on M6, the only
horizontal signal layer above M4 (Design Review, A5). The router takes no
layer range for one net. After global routing, each hop's horizontal spans
are moved to M6 in the router's own segments, longest first, wherever no
routing cell on the way would then hold more than six M6 wires, in the span's
own row or up to eight rows away with a jog on M5. Timing at global route and
the detailed router's guides then follow the new layers.

The pitch follows from the repeater and the wire. A BUFx12f at SS has an
intrinsic delay d0 of 19.1 ps, a drive resistance Rd of 0.45 kOhm and an input
capacitance Cin of 2.26 fF (LVT Liberty, 20 ps input slew). A hop of length L
with wire resistance r and capacitance c per um takes about
d0 + Rd (cL + Cin) + rL (cL/2 + Cin), which is least per um at
L = sqrt(2 (d0 + Rd Cin) / (rc)). The table gives the result on the three
horizontal layers, with the platform's wire values.

=====  ===========  ===========  =============  =============
Layer  r (Ohm/um)   c (fF/um)    Best hop (um)  Delay (ps/um)
=====  ===========  ===========  =============  =============
M2     46.2         0.185        69             0.77
M4     20.3         0.189        102            0.52
M6     11.9         0.176        139            0.40
=====  ===========  ===========  =============  =============

The chains use hops of at most 100 um, which costs 4% over the best M6 hop
and keeps the slew at a hop's far end near 27 ps. BUFx16f and BUFx24 give 0.40
and 0.42 ps per um on M6, so a stronger repeater gains nothing. A far tile's
chain has three hops of about 85 um and takes about 110 ps over 255 um. In
run 17 the same distance took the spine's three repair buffers 185.5 ps and
the request bit's last net another 50.9 ps of wire, mostly on M2 to M4, which
is near the M2 figure of the table.

Detailed routing of the top starts only when global route shows at least 55
ps of setup slack at SS on the allocation path and on the grant selects. Runs
12 to 14 lost up to 42 ps on the allocation path between global route and
sign-off, and the grant selects leave the same flip-flops and needed 11 ps more
(Design Review, A3). The allocator's flip-flops are clocked one buffer after
their leaf of the clock tree, which moves about 31 ps from the grant selects to
the allocation path. Global route's repair makes one more pass with 70 ps of
setup uncertainty added on the allocator's clock pins, since repair stops at
zero slack and the pass falls short of its aim, and then takes it off. The
grant flip-flops are SDFHx4, and each grant chain starts with an inverter on
the flip-flop's QN in place of synthesis's inverter and the first repeater.

------------------------
9 Power grid and IR drop
------------------------

VDD and VSS bumps sit in a checkerboard at 45 um pitch over the whole top, and
all current enters there. On the planned die that is about 13 by 5 sites, and
each tile lies under one or two bumps of each net. The top's grid uses M8 and
M9 for power only, with the bumps as sources on M9, and has M7 straps over the
tiles that join the tiles' M6 straps. The tile's grid has M1 and M2 rails with
M5 and M6 straps.

The specification allows a static drop of 3% per rail at 1.25 times peak-load
power. Because the drop is proportional to the current, this is 2.4% at the
peak workload's power. The drops of the two levels add, and the table splits
the budget between them.

=====  =======  ==============
Level  At peak  At 1.25 x peak
=====  =======  ==============
top    1.8%     2.25%
tile   0.6%     0.75%
total  2.4%     3.0%
=====  =======  ==============

The top takes the larger share because it carries the whole current from the
bumps down through M9, M8 and M7. The tile's grid carries current only from its
M6 straps, where the top's M7 straps feed it, to the rails below. Peak load is
all eight clusters writing a sector every cycle with random data, spread evenly
over the slices. It is the testbench's workload run, which gives the activity
for the power analysis, and the IR maps are made at 1.25 times its power.

9.1 Top grid
~~~~~~~~~~~~

The top's grid is drawn from the bump checkerboard. Each bump column has a
VSS and VDD pair of M9 straps below it and each bump row a pair of M8 straps,
so every bump lands where a strap of its own net crosses one of its own net on
the other layer. Both nets then take the same path: M9 and M8 at the bump, M8
along the row to the M7 straps, and M7 down onto the tiles' M6 straps and the
top's own M6 and M5 straps. The table lists the straps of the top.

=====  ==========  ===========  ==========  =========  ===========================
Layer  Direction   Width (um)   Gap (um)    Pitch      Position
=====  ==========  ===========  ==========  =========  ===========================
M9     vertical    1.600        2.400       45.0 um    VSS 20.5 um from the core
                                                       edge, under each bump column
M8     horizontal  1.600        2.400       45.0 um    VSS 31.75 um from the core
                                                       edge, under each bump row
M7     vertical    0.544        0.320       10.8 um    over the whole core
M6     horizontal  0.288        0.096       5.4 um     pairs at 5.4 um pitch over
                                                       the core outside the tiles,
                                                       one centred in each
                                                       port-buffer strip
M5     vertical    0.120        0.072       5.4 um     outside the tiles
=====  ==========  ===========  ==========  =========  ===========================

The sizes follow from the current per bump. The block's power at the peak
workload is 52.9 mW with the eight tiles' 3.7 mW each (run 09), 75.5 mA on
each net at the TT supply of 0.70 V, and the 35 bumps of a net carry 2.16 mA
each. The top's share of 1.8% is 12.6
mV. The kit's sheet resistance of M7, M8 and M9 is 0.40 Ohm per square, so a
1.6 um strap has 0.25 Ohm per um.

A net's bumps lie 90 um apart along each of its straps, so an M8 strap is fed
every 90 um and loaded along its whole length by the M7 straps below it, 24 uA
per um. As a uniformly loaded wire fed at both ends, it drops 6.0 mV midway
between two bumps. The M9 straps feed the same midpoints from the bumps of the
next rows and take off part of that drop. M7 carries 5.4 uA per um of its own
strap over the 45 um between two M8 rows and drops about 1.0 mV. With the vias
the estimate is 8 to 9 mV, about 1.2% of the supply, which leaves about a
third of the top's share for the load's uneven spread. The earlier grid had
this path for VDD alone and dropped 1.44% there (run 09). Because the drop
of M8 dominates and M8 and M9 carry no signal, wider straps on those two
layers are the way to more margin.

M7 is the spine's top signal layer, and its pairs take 1.41 um of every 10.8
um, 13% of its tracks. The M7 pitch is therefore kept, and the mesh's margin
is made on M8 and M9.

-------------------------
10 Latency and throughput
-------------------------

An uncontended request is at the egress port in cycle 8 after its ingress
transfer (section 3.2), one cycle inside the bound of 9. The bound leaves room
for one spine stage, which is the stage at edge 7, and one cycle remains spare.

A tile sustains one request per cycle when no two tiles target one slice in a
cycle, for these reasons:

- The ingress queue accepts a transfer in each cycle while the stages advance
  (section 3.3).
- Without contention no request is denied, so the launch stage never swaps and
  the stages advance in each cycle.
- Each slice receives at most one sector per cycle, which is what it accepts.
- The credits cover the loop of a slice whose latency is 12 cycles or less
  (section 4.4).

The block then carries eight sectors per cycle, 288 GB/s at 1.125 GHz. The
workload run spreads the clusters' requests evenly over the 24 slices with no
two clusters on one slice in one cycle, and its slice model returns credits
within 12 cycles. It prints FIGURE tile_rate_pct (delivered sectors per tile
per cycle in steady state, in percent) and FIGURE latency_cycles (the largest
latency from ingress to egress). The sign-off goals hold them at 99.9% or more
and at 9 cycles or fewer.

--------
11 Sizes
--------

The table gives the planned sizes at QUEUE_DEPTH 4 beside the measured ones at
QUEUE_DEPTH 6. The tile figures come from runs 01 and 02 and the top figures
from run 04 (runs/), on the RTL of commits e459d17 and 11688f0 (one reset flop
per tile). The flip-flops by unit were
counted in a quick synthesis of each level; the totals come from the flow.

+--------+------------------------------------------------+--------------------+--------------------+
| Level  | Item                                           | Planned            | Measured           |
+========+================================================+====================+====================+
| tile   | QUEUE_DEPTH                                    | 4                  | 6                  |
+--------+------------------------------------------------+--------------------+--------------------+
| tile   | flip-flops of the ingress queue                | 1,320              | 1,996              |
+--------+------------------------------------------------+--------------------+--------------------+
| tile   | flip-flops of S1 to S4                         | 1,350              | 1,389              |
+--------+------------------------------------------------+--------------------+--------------------+
| tile   | flip-flops of the launch stage (B, P, skid)    | 990                | 996                |
+--------+------------------------------------------------+--------------------+--------------------+
| tile   | flip-flops of the egress registers             | 990                | 990                |
+--------+------------------------------------------------+--------------------+--------------------+
| tile   | flip-flops of the configuration, ring node,    | 260                | 250                |
|        | credit return and reset                        |                    |                    |
+--------+------------------------------------------------+--------------------+--------------------+
| tile   | flip-flops in all                              | about 5,000        | 5,621              |
+--------+------------------------------------------------+--------------------+--------------------+
| tile   | cells at synthesis, buffers included           | about 13,000       | 20,639             |
+--------+------------------------------------------------+--------------------+--------------------+
| tile   | cell area at synthesis                         | about 2,980 um²    | 3,139 um²          |
+--------+------------------------------------------------+--------------------+--------------------+
| tile   | placed cells, taps aside                       |                    | 23,961             |
+--------+------------------------------------------------+--------------------+--------------------+
| tile   | cells after the clock tree and hold repair,    | about 16,500       | 25,768             |
|        | taps aside                                     |                    |                    |
+--------+------------------------------------------------+--------------------+--------------------+
| tile   | die                                            | 46 x 139 um        | 51.8 x 155.5 um    |
+--------+------------------------------------------------+--------------------+--------------------+
| top    | spine flip-flops                               | 2,608              | 2,608              |
+--------+------------------------------------------------+--------------------+--------------------+
| top    | flip-flops of the allocator and credit         | about 800          | 1,192              |
|        | counters                                       |                    |                    |
+--------+------------------------------------------------+--------------------+--------------------+
| top    | flip-flops in all                              | about 3,700        | 3,921              |
+--------+------------------------------------------------+--------------------+--------------------+
| top    | cells at synthesis, buffers included           |                    | 14,276             |
+--------+------------------------------------------------+--------------------+--------------------+
| top    | placed cells with port buffers and spine       | about 28,000       | 45,758             |
|        | repeaters, taps aside                          |                    |                    |
+--------+------------------------------------------------+--------------------+--------------------+
| top    | die                                            | about 600 x 220 um | 640.2 x 239.8 um   |
+--------+------------------------------------------------+--------------------+--------------------+

The specification's estimates are 26,000 instances per tile and 12,500 in the
top. QUEUE_DEPTH may be set from 2 to 6 after the first synthesis, and the tile
outline then follows its area (section 7.1). Depth 4 placed 23,150 cells and
depth 6 comes nearest the estimate, so QUEUE_DEPTH is 6. No logic is added to reach a size,
and the tiles are not filled toward their estimate (Design Review, R5 and R11).

The port buffers and spine repeaters of the top are inserted after synthesis.
The sign-off size check bounds the logic cells of the synthesized netlist,
buffers and ties aside, at 1.5 times the planned figure of the sign-off limits,
which is 52,000 cells for the tile and 25,000 for the top. The top's
synthesized netlist holds its flip-flops and the allocator's logic, well inside
that bound. SLVT cells are at most 25% of each level's cells, LVT is the main
flavour, and the port buffers are LVT.

---------------
12 Verification
---------------

12.1 Models of the protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification and a reference model of the map and of the delivery order
come before the RTL. The protocol between the tiles and the allocator (request,
grant, deny, squash, replay, credits, reservation and give-back) is
model-checked in Murphi with two tiles and two slices, the smallest size at
which requests collide. Both models run outside CI with ``make model``, which
generates each with rumur, compiles it with ``-O2 -mcx16`` and passes only on
"No error found".

The message model treats every transfer between tile, allocator and slice as a
message, in any order, and a message that a state does not expect is an error.
Each tile issues three requests and keeps at most two unanswered, each slice
has two credits, and two core resets may happen at any point. A core reset
discards the messages between tiles and allocator, the squash state, the
reservations and the order, gives back the credit of every granted sector that
has not reached its slice, and keeps the counters, the held sectors and the
credits on their way back.

The launch model steps the clock. Each tile holds S4, the skid entry, B and P
with the registered advance, and the top holds squash, gnt_ok, the grant
selects, the order, the reservations and the counters. Egress loads from P of
the selected tile, the slice frees a sector in any later cycle, and its credit
passes crd_return and crd_up before it reaches the counter. Each slice has one
credit.

The table lists what the models check and their size. The run times were
measured on two threads of the build machine.

+----------------+----------------------------------------------------+---------+
| Property       | Check                                              | Model   |
+================+====================================================+=========+
| Ownership      | A request is granted once and delivered once, and  | both    |
|                | only a reset drops one. A replay denied again      |         |
|                | never overflows the skid entry.                    |         |
+----------------+----------------------------------------------------+---------+
| Data           | The sector is the granted request and reaches the  | both    |
|                | slice it was issued for.                           |         |
+----------------+----------------------------------------------------+---------+
| Order          | A tile's requests are granted and delivered in     | both    |
|                | issue order.                                       |         |
+----------------+----------------------------------------------------+---------+
| Credit bounds  | Counter, sectors in flight and sectors held add up | both    |
|                | to the slice's credits, every counter is full      |         |
|                | after drain, and no slice holds more than its      |         |
|                | credits.                                           |         |
+----------------+----------------------------------------------------+---------+
| Deadlock       | No state without a next step before the end, and   | message |
|                | from every state all traffic can still drain.      |         |
+----------------+----------------------------------------------------+---------+
| Bounded wait   | A request whose slice has credit is granted within | launch  |
|                | 5 counted cycles (a bound of 4 fails).             |         |
+----------------+----------------------------------------------------+---------+
| States         | 3,518,951 (message), 2,905,128 (launch)            |         |
+----------------+----------------------------------------------------+---------+
| Run time       | 91 to 118 s (message), 154 to 197 s (launch)       |         |
+----------------+----------------------------------------------------+---------+

The models leave out the address map, the register ring, cold reset and eight
tiles, so the bound of 18 cycles for eight tiles rests on the bench. The
message model has no cycle timing and treats a core reset as one step. The
launch model has no core reset, merges the queue and S1 to S3 into one source,
and gives each slice one credit, so a grant and a credit return never meet on
one counter in the same cycle. A run with two credits and without the wait
check passed (5,001,372 states, 463 s) and is not part of ``make model``, and
the bench's credits run covers that case. The launch model has no liveness
check, because it did not finish in 20 minutes.

The models settle four rules of this specification. A credit deny is a deny
while the counter reads 0 in that cycle, and a deny caused only by another
tile's reservation sets no reservation. The shortest credit loop is 5 cycles,
because a slice returns a credit at least one cycle after the sector arrives.
The wait counts only cycles in which the request is its tile's oldest
ungranted one and its slice has credit. A tile granted through a reservation
can take the reservation again in the next cycle, because the waiting tile is
then in its squash cycle, so the waiting tile can see two grants of its slice
to the other tile before its own. The wait stays bounded.

Every property fails on a broken copy of a model. The table lists the
counterexamples, each of which is covered by a bench run.

+--------------------------------------+-------------------------------+-------------+
| Broken copy                          | Failing check                 | Bench run   |
+======================================+===============================+=============+
| Squashed request counted as a deny   | liveness (message), wait      | contention  |
| (Design Review, R1)                  | bound (launch)                |             |
+--------------------------------------+-------------------------------+-------------+
| No credit reservation                | wait bound, with a period of  | credits     |
|                                      | 6 cycles in which the credit  |             |
|                                      | returns in the squash cycle   |             |
+--------------------------------------+-------------------------------+-------------+
| No give-back on a core reset         | credits conserved, counters   | core_reset  |
|                                      | full after drain              |             |
+--------------------------------------+-------------------------------+-------------+
| Counters restored by a core reset    | credits conserved, return     | core_reset  |
| (Design Review, R3)                  | above the maximum             |             |
+--------------------------------------+-------------------------------+-------------+
| Reservation kept across a reset      | reservation held by a waiting | core_reset  |
|                                      | tile                          |             |
+--------------------------------------+-------------------------------+-------------+
| No squash after a deny               | grant out of cluster order    | contention  |
+--------------------------------------+-------------------------------+-------------+
| Order not updated on a grant         | request lost two collisions   | contention  |
+--------------------------------------+-------------------------------+-------------+
| Advance not held                     | skid entry overflow           | credits     |
+--------------------------------------+-------------------------------+-------------+
| Skid presented before the replay     | request out of cluster order  | contention  |
+--------------------------------------+-------------------------------+-------------+
| Own lane taken from B instead of P   | crossbar selected another     | workload    |
|                                      | request                       |             |
+--------------------------------------+-------------------------------+-------------+
| Grant at zero credit, return counted | grant without credit, credits | credits,    |
| twice, return lost on a grant        | conserved                     | overflow    |
+--------------------------------------+-------------------------------+-------------+

12.2 Testbench runs
~~~~~~~~~~~~~~~~~~~

The self-checking top testbench is written from this specification and the Port
and Register Interface, and compares every egress port with the reference
model. The table lists its runs.

+--------------+----------------------------------------------------------------+
| Run          | Covers                                                         |
+==============+================================================================+
| workload     | Peak load, the throughput and latency figures, and the         |
|              | activity for power                                             |
+--------------+----------------------------------------------------------------+
| contention   | Several clusters on one slice, with an assertion that every    |
|              | tile is granted within the bound under full contention         |
+--------------+----------------------------------------------------------------+
| credits      | Stalled slices, credit starvation and the reservation          |
+--------------+----------------------------------------------------------------+
| remap        | N of 11 and 10 with remapping onto live slices                 |
+--------------+----------------------------------------------------------------+
| ring         | Every register written and read back, illegal values, nodes 9  |
|              | to 15 and address bits 11 to 9 not zero                        |
+--------------+----------------------------------------------------------------+
| core_reset   | Repeated core resets in mid-traffic on an N = 11 map with a    |
|              | stalled slice, the ring_req_ready window, and an access in the |
|              | first cycle after each reset                                   |
+--------------+----------------------------------------------------------------+
| ring_reset   | A ring reset during an access and in mid-traffic, and an       |
|              | access in the first cycle after it                             |
+--------------+----------------------------------------------------------------+
| cold_reset   | Cold and overlapping resets in mid-traffic, with the slice     |
|              | model reset on each                                            |
+--------------+----------------------------------------------------------------+
| map_change   | A map change between traffic phases through map_valid and the  |
|              | idle bit                                                       |
+--------------+----------------------------------------------------------------+
| overflow     | A surplus credit return, read back through the ring as a       |
|              | credit error                                                   |
+--------------+----------------------------------------------------------------+
| stalls       | Ingress stalls and gaps                                        |
+--------------+----------------------------------------------------------------+

The reset runs assert that no port accepts or presents a transfer while the
logic behind it is in reset.

12.3 Sign-off
~~~~~~~~~~~~~

Sign-off runs the signoff command on the configurations of the tile and the
top, in modes func and shift. The project's own scripts cover a scan shift
simulation through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing across the hierarchy, the SLVT
share, tile utilization, channel widths, IR maps at 1.25 times peak, and the
floorplan and scan targets.
