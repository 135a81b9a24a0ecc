.. ============================================================================
.. interface.rst      Ports and registers of tile and top
.. ============================================================================

=======================================
YAOUNDE-SWZ Port and Register Interface
=======================================

------------------------
1 Levels and conventions
------------------------

The block is seen at two levels. swz_top is the block as the chip sees it, with
the ports of eight clusters, 24 slices and the register ring. swz_tile is the
hardened tile, of which swz_top holds eight. This document gives what is seen
at the ports and registers of both levels. The design behind it is in the
YAOUNDE-SWZ Write-Request Crossbar Specification, cited here as the
Specification.

Cycle k of a clock is the period that begins at its rising edge k. A register
loaded at edge k shows its value in cycle k, and a transfer in cycle k is
sampled at edge k+1. c denotes a cluster (0 to 7), s a physical slice (0 to 23)
and t a tile. Tile t serves cluster t and slices 3t, 3t+1 and 3t+2, which it
drives on its egress ports 0, 1 and 2. Symbols of the form t_name stand for
cycle counts that the RTL fixes, which section 11 lists.

------------------
2 Ports of swz_top
------------------

The tables list the ports of swz_top by interface. Names and widths are those
of the RTL. The text above each table names the clock of its ports, and the two
reset inputs are asynchronous.

2.1 Clocks and resets
~~~~~~~~~~~~~~~~~~~~~

The clock and reset ports are listed in the table.

==========  ===  =====  ========================================
Port        Dir  Width  Description
==========  ===  =====  ========================================
clk         in   1      core clock, 1.125 GHz
ring_clk    in   1      ring clock, 100 MHz, asynchronous to clk
rst_n       in   1      core reset, asynchronous, active low
ring_rst_n  in   1      ring reset, asynchronous, active low
==========  ===  =====  ========================================

2.2 Scan
~~~~~~~~

The scan ports are listed in the table. Each chain shifts on its own clock, and
the numbering of the chains is given in the Integration Notes, section 10.

========  ===  =====  ======================================
Port      Dir  Width  Description
========  ===  =====  ======================================
scan_en   in   1      shift enable, 1 in shift and 0 in func
scan_in   in   69     chain inputs
scan_out  out  69     chain outputs
========  ===  =====  ======================================

2.3 Ingress
~~~~~~~~~~~

Each cluster c has the ingress ports of the table, on clk.

============  ===  =====  ==========================================
Port          Dir  Width  Description
============  ===  =====  ==========================================
ing<c>_valid  in   1      request valid
ing<c>_ready  out  1      ready, a flip-flop output
ing<c>_data   in   256    32-byte sector
ing<c>_be     in   32     byte enables
ing<c>_addr   in   32     sector address (byte address bits 36 to 5)
ing<c>_tag    in   8      tag, carried unchanged
ing<c>_op     in   2      opcode, carried unchanged
============  ===  =====  ==========================================

2.4 Egress
~~~~~~~~~~

Each slice s has the egress ports of the table, on clk.

============  ===  =====  ============================
Port          Dir  Width  Description
============  ===  =====  ============================
egr<s>_valid  out  1      sector valid
egr<s>_addr   out  28     in-slice address
egr<s>_data   out  256    32-byte sector
egr<s>_be     out  32     byte enables
egr<s>_tag    out  8      tag of the request
egr<s>_op     out  2      opcode of the request
egr<s>_src    out  3      cluster that sent the sector
============  ===  =====  ============================

2.5 Credits
~~~~~~~~~~~

The credit return port is listed in the table, on clk.

==========  ===  =====  ===================================
Port        Dir  Width  Description
==========  ===  =====  ===================================
crd_return  in   24     bit s returns one credit of slice s
==========  ===  =====  ===================================

2.6 Register ring
~~~~~~~~~~~~~~~~~

The ring ports are listed in the table, on ring_clk.

==============  ===  =====  ===============================================
Port            Dir  Width  Description
==============  ===  =====  ===============================================
ring_req_valid  in   1      access valid
ring_req_ready  out  1      ready, a flip-flop output
ring_req_write  in   1      1 for a write, 0 for a read
ring_req_addr   in   16     node in bits 15 to 12, register in bits 11 to 0
ring_req_wdata  in   16     write data
ring_rsp_valid  out  1      response, a one-cycle pulse
ring_rsp_rdata  out  16     read data, 0 for writes and errors
ring_rsp_error  out  1      the access failed
==============  ===  =====  ===============================================

-------------------
3 Ports of swz_tile
-------------------

Tile t is instantiated with tile_id = t. The tables list its ports by
interface, with the clock of each group in the text above its table.

3.1 Clocks, resets and identity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock, reset and identity ports are listed in the table.

========  ===  =====  ================================================
Port      Dir  Width  Description
========  ===  =====  ================================================
clk       in   1      core clock
ring_clk  in   1      ring clock
core_rst  in   1      core reset on clk, synchronous, active high
cold_rst  in   1      cold reset on clk, synchronous, active high
ring_rst  in   1      ring reset on ring_clk, synchronous, active high
tile_id   in   3      tile number, static
========  ===  =====  ================================================

The top drives cold_rst only while core_rst is high, and ring_rst from at most
one ring_clk cycle after cold_rst rises until after it falls. The tile takes no
other combination.

3.2 Scan
~~~~~~~~

The scan ports are listed in the table. Chains 0 to 6 shift on clk and chain 7
on ring_clk.

========  ===  =====  =============
Port      Dir  Width  Description
========  ===  =====  =============
scan_en   in   1      shift enable
scan_in   in   8      chain inputs
scan_out  out  8      chain outputs
========  ===  =====  =============

3.3 Ingress
~~~~~~~~~~~

The ingress ports ing_valid, ing_ready, ing_data, ing_be, ing_addr, ing_tag and
ing_op equal those of section 2.3 for cluster t.

3.4 Egress
~~~~~~~~~~

Egress port i (0 to 2) serves slice 3t+i with the ports egr<i>_valid,
egr<i>_addr, egr<i>_data, egr<i>_be, egr<i>_tag, egr<i>_op and egr<i>_src. They
equal those of section 2.4 for that slice.

3.5 Credits
~~~~~~~~~~~

The credit ports are listed in the table, on clk.

==========  ===  =====  ======================================
Port        Dir  Width  Description
==========  ===  =====  ======================================
crd_return  in   3      bit i returns one credit of slice 3t+i
crd_up      out  3      crd_return registered, to the top
==========  ===  =====  ======================================

3.6 Spine, outgoing
~~~~~~~~~~~~~~~~~~~

The tile shows its broadcast register B on the ports of the table, on clk.

===========  ===  =====  =============================
Port         Dir  Width  Description
===========  ===  =====  =============================
req_valid    out  1      B holds a request
req_slice    out  24     physical slice, one-hot
bc_out_data  out  256    sector
bc_out_be    out  32     byte enables
bc_out_addr  out  28     in-slice address
bc_out_tag   out  8      tag
bc_out_op    out  2      opcode
===========  ===  =====  =============================

3.7 Spine, incoming
~~~~~~~~~~~~~~~~~~~

The tile receives the lanes of the seven other tiles on the ports of the table,
on clk. Lane j takes bits W*j to W*j + W - 1 of each port, where W is the width
of the field.

==========  ===  =====  ==================
Port        Dir  Width  Description
==========  ===  =====  ==================
bc_in_data  in   1,792  seven lanes of 256
bc_in_be    in   224    seven lanes of 32
bc_in_addr  in   196    seven lanes of 28
bc_in_tag   in   56     seven lanes of 8
bc_in_op    in   14     seven lanes of 2
==========  ===  =====  ==================

Lane j carries tile j when j is less than tile_id, and tile j+1 otherwise. Tile
u therefore arrives on lane u when u is less than tile_id, and on lane u-1 when
u is greater.

3.8 Grants
~~~~~~~~~~

The grant ports are listed in the table, on clk.

=============  ===  =====  ================================================
Port           Dir  Width  Description
=============  ===  =====  ================================================
gnt_ok         in   1      the tile's request was granted
gnt_sel_valid  in   3      bit i high when slice 3t+i was granted
gnt_sel_src    in   9      bits 3i+2 to 3i name the tile granted slice 3t+i
=============  ===  =====  ================================================

3.9 Register ring
~~~~~~~~~~~~~~~~~

The ring hop ports are listed in the table, on ring_clk.

==============  ===  =====  ================
Port            Dir  Width  Description
==============  ===  =====  ================
ring_in_valid   in   1      word valid
ring_in_first   in   1      word is a header
ring_in_data    in   16     word
ring_out_valid  out  1      word valid
ring_out_first  out  1      word is a header
ring_out_data   out  16     word
==============  ===  =====  ================

Tile 0's ring_in is driven by the ring master, tile t's ring_out drives tile
t+1's ring_in, and tile 7's ring_out returns to the master.

----------------
4 Transfer rules
----------------

4.1 Ingress
~~~~~~~~~~~

A request transfers at the rising clk edge that ends a cycle in which ing_valid
and ing_ready are both high. ing_ready is a flip-flop output and does not
depend on ing_valid. ing_valid may rise or fall in any cycle and need not stay
high until a transfer. The other ingress fields are sampled only on a transfer.

ing_ready is low while map_valid is 0, while the queue cannot take another
entry, and around a core reset (section 8.2). In every other cycle ing_ready is
high: in cycle k it is high when map_valid was 1 in cycle k-1 and the queue
holds fewer than QUEUE_DEPTH entries (Specification, section 3.3) in cycle k. A
cluster can transfer a request in each cycle while its requests are granted
without a deny.

4.2 Egress
~~~~~~~~~~

An egress port has no ready. The slice takes a sector in each cycle in which
egr<s>_valid is high, and the other egress fields are meaningful in that cycle
only. A port presents at most one sector per cycle and may present one in
consecutive cycles. egr<s>_addr is the in-slice address of section 5,
egr<s>_src is the cluster that sent the sector, and data, be, tag and op are
those of the ingress transfer.

4.3 Credits
~~~~~~~~~~~

A slice returns one credit in each cycle in which its crd_return bit is high,
and consecutive high cycles return one credit each. In the tile, crd_up[i]
repeats crd_return[i] one cycle later. A cold reset is the only reset that
clears this register, and returns pass during a core reset alone.

4.4 Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~

A request that transfers in cycle 0 and meets no deny is presented at its
egress port in cycle 8, inside the specification's bound of 9 cycles. Each deny
adds two cycles. When no two clusters target one slice in a cycle and every
slice returns its credits within 12 cycles of the sector's egress cycle, every
cluster can transfer one request per cycle and every request is delivered at
that rate.

4.5 Spine, at the tile
~~~~~~~~~~~~~~~~~~~~~~

In every cycle the tile shows its broadcast register B on req_valid, req_slice
and bc_out_*. While req_valid is high, req_slice has exactly one bit set, that
of the request's physical slice. req_slice and the bc_out fields carry no
meaning while req_valid is low. The top answers the request of cycle k in
cycle k+1 with the signals of the table.

+------------------------+------------------------------------------------------+
| Signal in cycle k+1    | Meaning                                              |
+========================+======================================================+
| gnt_ok                 | The tile's request of cycle k was granted.           |
+------------------------+------------------------------------------------------+
| gnt_sel_valid[i]       | Slice 3t+i was granted in cycle k.                   |
+------------------------+------------------------------------------------------+
| gnt_sel_src[3i+2:3i]   | The tile that was granted slice 3t+i.                |
+------------------------+------------------------------------------------------+
| bc_in lane j           | bc_out of the tile on lane j (section 3.7) in cycle  |
|                        | k, meaningful when that tile's req_valid was high.   |
+------------------------+------------------------------------------------------+

The top keeps the grants consistent. A select names a tile whose gnt_ok is high
in the same cycle, and a tile is granted at most one slice per cycle. A request
presented in the cycle after a deny of the same tile is never granted (section
10.6).

When gnt_sel_valid[i] is high in cycle k+1, the tile loads the granted request
into egress register i at edge k+2, and egr<i>_valid is high in cycle k+2
unless core_rst is high in cycle k+1 (section 8.2). The tile takes the request
from its own P when gnt_sel_src equals tile_id, and from the granted tile's
bc_in lane otherwise. egr<i>_src is the value of gnt_sel_src.

When the tile presented a request in cycle k and gnt_ok is low in cycle k+1,
the tile presents that request again in cycle k+2. Otherwise it presents its
requests in ingress order. Section 10.4 shows the sequence.

4.6 Ring requests and responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring access transfers at the rising ring_clk edge that ends a cycle in which
ring_req_valid and ring_req_ready are both high. ring_req_write, ring_req_addr
and ring_req_wdata are sampled then. ring_req_valid may rise or fall in any
cycle. The response is a one-cycle pulse of ring_rsp_valid with ring_rsp_rdata
and ring_rsp_error, and has no ready.

Only one access is in flight. ring_req_ready is low from the cycle after a
transfer through the cycle of the response, and high again in the cycle after
it. After a node 8 access it stays low for two more cycles, while the top's
acknowledge falls. ring_req_ready is also low during a ring reset and around a
core reset (section 8.6).

The response follows the transfer within t_rsp_tile ring_clk cycles for a tile
register, within t_rsp_top for an access to node 8, errors included, and within
t_rsp_err for an access to nodes 9 to 15 or with address bits 11 to 9 not zero.
The bound for tile registers is the same for every tile, because the request
frame and the response frame together pass seven forwarding stages whatever the
node.

4.7 Ring hops, at the tile
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is two words on consecutive ring_clk cycles, both with ring_valid high.
ring_first is high with the header and low with the data word, and ring_valid
is low between frames. A tile passes every word that is not for it from ring_in
to ring_out one cycle later, unchanged. It takes a request frame whose node
field equals tile_id off the ring and sends the response frame on ring_out,
beginning at most t_node cycles after the request's data word was on ring_in.
Response frames are always passed on.

The response header carries the error flag of the access as the tile
performed it (section 6.3), and the data word carries the value that the
access read. A cold reset that clears map_valid after the access was performed
changes neither. With ring_clk at 100 MHz a cold reset can reach a tile's
cold_rst up to one ring_clk cycle before its ring_rst, so a response header can
still leave the tile after map_valid was cleared. A ring reset cuts any frame
in progress, and a header shown in the first cycle in which ring_rst is high is
followed by no data word.

-------------
5 Address map
-------------

The address map takes the sector address A = ing_addr[31:0] to a physical slice
and a 28-bit in-slice address. Every tile holds the same map. The steps use N =
partitions, hash_mask = {hash_mask_hi[7:0], hash_mask_lo[15:0]} and slice_mask
= {slice_mask_hi[7:0], slice_mask_lo[15:0]}. The operators are those of
SystemVerilog, with mod and div for the remainder and the quotient.

1. C = A[31:4] is the number of the 512-byte chunk (28 bits).
2. M = C[27:4] & hash_mask (24 bits).
3. f = M[3:0] ^ M[7:4] ^ M[11:8] ^ M[15:12] ^ M[19:16] ^ M[23:20].
4. C' = {C[27:4], C[3:0] ^ f}.
5. lp = C' mod N is the logical partition, and q = C' div N is the chunk within
   the partition (25 bits).
6. ls = A[3] ^ (^(C[27:4] & slice_mask)) is the slice within the partition.
7. L = 2 * lp + ls is the logical slice, from 0 to 2N-1.
8. s = remap[L] is the physical slice. The sector leaves on egr<s> of the top,
   which is egress port s mod 3 of tile s div 3.
9. The in-slice address on egr<s>_addr is {q[24:0], A[2:0]}.

Remap entries from 2N to 23 are never used. The hardware checks only that N is
10, 11 or 12 and that every remap entry is 23 or less. Software must make remap
one to one from the 2N logical slices onto live slices. Every step can then be
inverted, and two addresses never meet in one slice location.

The table works three addresses through the map. The first uses the map after a
cold reset. The second sets both masks. The third uses the same masks with N =
11 and slices 10 and 11 fused off, with remap[0] to remap[9] at 0 to 9 and
remap[10] to remap[21] at 12 to 23.

=================  ==========  ==========  ==========
Value              Example 1   Example 2   Example 3
=================  ==========  ==========  ==========
A                  0x00001234  0xDEADBEEF  0xDEADBEEF
N                  12          12          11
hash_mask          0x000000    0xFFFFFF    0xFFFFFF
slice_mask         0x000000    0x000001    0x000001
C                  0x0000123   0xDEADBEE   0xDEADBEE
f                  0x0         0x1         0x1
C'                 0x0000123   0xDEADBEF   0xDEADBEF
lp                 3           3           9
q                  0x0000018   0x128E7A9   0x143E572
ls                 0           1           1
L                  6           7           19
s                  6           7           21
tile, egress port  2, 0        2, 1        7, 0
in-slice address   0x00000C4   0x9473D4F   0xA1F2B97
=================  ==========  ==========  ==========

-----------
6 Registers
-----------

Every register is reached through the ring with a 16-bit access at address
{node, register}, where the register field is 9 bits wide and address bits 11
to 9 are zero. Narrow registers read back zero-extended, and writes ignore the
bits above a register's width. The legality checks of partitions and remap look
at the whole 16-bit value.

6.1 Tile registers
~~~~~~~~~~~~~~~~~~

Each tile is node 0 to 7 and holds the registers of the table. Only a cold
reset changes their values, and the idle and level bits of status follow the
state of the tile.

+------------+---------------+-------+-----------+------------+------------+
| Register   | Name          | Width | Access    | Cold reset | Legal      |
|            |               |       |           |            | values     |
+============+===============+=======+===========+============+============+
| 0x000      | map_valid     | 1     | RW        | 0          | any        |
+------------+---------------+-------+-----------+------------+------------+
| 0x001      | partitions    | 4     | RW        | 12         | 10, 11, 12 |
+------------+---------------+-------+-----------+------------+------------+
| 0x002      | hash_mask_lo  | 16    | RW        | 0          | any        |
+------------+---------------+-------+-----------+------------+------------+
| 0x003      | hash_mask_hi  | 8     | RW        | 0          | any        |
+------------+---------------+-------+-----------+------------+------------+
| 0x004      | slice_mask_lo | 16    | RW        | 0          | any        |
+------------+---------------+-------+-----------+------------+------------+
| 0x005      | slice_mask_hi | 8     | RW        | 0          | any        |
+------------+---------------+-------+-----------+------------+------------+
| 0x006      | status        | 16    | RO, bit 1 | 0x0001     | see below  |
|            |               |       | W1C       |            |            |
+------------+---------------+-------+-----------+------------+------------+
| 0x020 to   | remap[0] to   | 5     | RW        | index      | 0 to 23    |
| 0x037      | remap[23]     |       |           | (identity) |            |
+------------+---------------+-------+-----------+------------+------------+

Writes to partitions, to the four mask registers and to remap are refused while
map_valid is 1. The bits of status are listed in the table.

====  =======  ======  ===========================================================
Bits  Name     Access  Meaning
====  =======  ======  ===========================================================
0     idle     RO      queue, S1 to S4, B, P and skid entry empty, no egress valid
1     refused  W1C     sticky, set by every write that the tile answers with an error
3:2            RO      0
7:4   level    RO      entries held in the ingress queue
15:8           RO      0
====  =======  ======  ===========================================================

Status reads 0x0001 after a cold reset, because the tile is then empty. A core
reset clears the tile's queue and stages but not the refused bit.

6.2 Top registers
~~~~~~~~~~~~~~~~~

Node 8 is the top's register space beside the ring master, which reaches it
through a handshake into the core domain and sends no ring frame for it. Its
registers are listed in the table.

+------------+-----------------+-------+--------+------------+------------------------+
| Register   | Name            | Width | Access | Cold reset | Meaning                |
+============+=================+=======+========+============+========================+
| 0x000 to   | credit[0] to    | 5     | RO     | 16         | credits of slice s, 0  |
| 0x017      | credit[23]      |       |        |            | to 16                  |
+------------+-----------------+-------+--------+------------+------------------------+
| 0x018      | credit_error_lo | 16    | W1C    | 0          | bit i set when a       |
|            |                 |       |        |            | return to slice i was  |
|            |                 |       |        |            | dropped                |
+------------+-----------------+-------+--------+------------+------------------------+
| 0x019      | credit_error_hi | 8     | W1C    | 0          | bit i set when a       |
|            |                 |       |        |            | return to slice 16+i   |
|            |                 |       |        |            | was dropped            |
+------------+-----------------+-------+--------+------------+------------------------+

A read of credit[s] returns the counter's value in one clk cycle during the
access. A core reset alone keeps the counters and the error bits.

6.3 Access rules and errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing 1 to a W1C bit clears it, and writing 0 leaves it. A bit that is set
again in the cycle in which it is cleared stays set. An access is answered with
ring_rsp_error high in the cases of the table, and rdata is then 0. An
erroneous write changes nothing, except that the tile's status bit 1 is set by
every write that the tile answers with an error.

+----------------------------------------------+-------------+----------------------+
| Case                                         | Answered by | Frame on the ring    |
+==============================================+=============+======================+
| Node 9 to 15                                 | master      | none                 |
+----------------------------------------------+-------------+----------------------+
| Address bits 11 to 9 not zero, any node      | master      | none                 |
+----------------------------------------------+-------------+----------------------+
| Node 8, register 0x01A to 0x1FF              | node 8      | none                 |
+----------------------------------------------+-------------+----------------------+
| Node 8, write to credit[s]                   | node 8      | none                 |
+----------------------------------------------+-------------+----------------------+
| Tile, unmapped register 0x007 to 0x01F or    | tile        | response with error  |
| 0x038 to 0x1FF                               |             |                      |
+----------------------------------------------+-------------+----------------------+
| Tile, write of partitions other than 10, 11  | tile        | response with error  |
| or 12                                        |             |                      |
+----------------------------------------------+-------------+----------------------+
| Tile, write of a remap value above 23        | tile        | response with error  |
+----------------------------------------------+-------------+----------------------+
| Tile, write to partitions, a mask or remap   | tile        | response with error  |
| while map_valid is 1                         |             |                      |
+----------------------------------------------+-------------+----------------------+

-------------
7 Ring frames
-------------

Frames travel from the master through tiles 0 to 7 in order and back to the
master. The master sends a request frame only for nodes 0 to 7 with address
bits 11 to 9 zero. The table gives the header word, whose response header
repeats the write flag, the node and the register of its request.

====  ========  ====================  ==============
Bits  Field     Request               Response
====  ========  ====================  ==============
15    response  0                     1
14    write     ring_req_write        as the request
13    error     0                     1 for an error
12:9  node      ring_req_addr[15:12]  as the request
8:0   register  ring_req_addr[8:0]    as the request
====  ========  ====================  ==============

The data word of a request is ring_req_wdata for a write and 0 for a read. The
data word of a response is the register's value for a read, and 0 for a write
or an error. The master gives the response's data word on ring_rsp_rdata and
its error flag on ring_rsp_error.

--------
8 Resets
--------

8.1 Reset inputs
~~~~~~~~~~~~~~~~

rst_n resets the core domain and ring_rst_n the ring domain. Each must stay low
for at least 8 cycles of its own clock. A cold reset is both resets low
together, and the overlap must last at least 8 ring_clk cycles. The top
synchronizes each reset and passes it to every tile after t_sync clk cycles or
t_ring_sync ring_clk cycles, so every tile and the top enter and leave reset in
the same cycle. In the tile, cold_rst clears the configuration, the crd_up
register and the core side of the ring node, core_rst clears the rest of the
core logic, and ring_rst clears the ring side of the node. The table gives what
each reset clears and keeps in the block.

+------------+------------------------------------+--------------------------------+
| Reset      | Clears                             | Keeps                          |
+============+====================================+================================+
| Core alone | Ingress queues, S1 to S4, launch   | Configuration, credit          |
|            | stages, spine, grants, squash,     | counters, credit errors,       |
|            | reservations, grant order, egress  | crd_up, the core side of every |
|            | registers                          | ring node and of node 8        |
+------------+------------------------------------+--------------------------------+
| Ring alone | Ring master, ring side of every    | Traffic, configuration, credit |
|            | node, the access in flight         | counters, credit errors        |
+------------+------------------------------------+--------------------------------+
| Cold       | Everything                         | Nothing                        |
+------------+------------------------------------+--------------------------------+

After a cold reset map_valid is 0, partitions is 12, both masks are 0, remap is
the identity, every credit counter is 16 and every credit error bit is 0.

8.2 Core reset alone
~~~~~~~~~~~~~~~~~~~~

The table follows a tile through a core reset whose core_rst is high at the
tile's ports from cycle X to cycle Y-1. At the top ports the sequence starts
t_sync clk cycles after rst_n is sampled low and ends t_sync cycles after it is
sampled high.

+------------+------------------------------------------------------------------+
| Cycle      | Tile                                                             |
+============+==================================================================+
| X          | core_rst is high. A transfer on ing in this cycle is still       |
|            | accepted. A select on gnt_sel in this cycle loads no egress      |
|            | register, and its credit is given back.                          |
+------------+------------------------------------------------------------------+
| X+1        | ing_ready and every egr<i>_valid are low. The rest of the core   |
|            | logic sees the reset.                                            |
+------------+------------------------------------------------------------------+
| X+2        | The queue, S1 to S4 and the launch stage are empty.              |
+------------+------------------------------------------------------------------+
| Y          | core_rst is low.                                                 |
+------------+------------------------------------------------------------------+
| Y+1        | The egress path runs.                                            |
+------------+------------------------------------------------------------------+
| Y+2        | The rest of the core logic runs.                                 |
+------------+------------------------------------------------------------------+
| Y+t_ready  | ing_ready can be high.                                           |
+------------+------------------------------------------------------------------+

Every request accepted up to the transfer in cycle X that has not been
presented at an egress port by cycle X is discarded. The top grants nothing
while core_rst is high. The credit counters go on counting crd_return through
the reset, and after it each counter holds 16 less the sectors that its slice
still holds. Because the configuration is kept, ing_ready rises after the reset
without a new map. A ring access pending at the reset completes after it
(section 10.11).

8.3 Ring reset alone
~~~~~~~~~~~~~~~~~~~~

A ring reset alone clears the ring master and the ring side of every node. The
access in flight is lost and gets no response, and a write in flight may or may
not have taken effect. Traffic and configuration are not touched.
ring_req_ready is low from the first cycle in which the tiles' ring_rst is high,
t_ring_sync ring_clk cycles after ring_rst_n is sampled low, and rises
t_ring_ready ring_clk cycles after ring_rst_n is sampled high.

8.4 Cold reset
~~~~~~~~~~~~~~

A cold reset clears everything, as listed in section 8.1. ing_ready stays low
after it until map_valid is written 1. ring_req_ready rises once both the ring
reset and the core reset have ended, by the rules of sections 8.3 and 8.6.
Every slice must be reset during every cold reset (section 9.1).

8.5 Overlapping resets
~~~~~~~~~~~~~~~~~~~~~~

Whenever rst_n and ring_rst_n are low together, the overlap is a cold reset and
must last at least 8 ring_clk cycles. A shorter overlap is not allowed, because
the synchronizers might not see it as a cold reset while the slices are reset.
The part of either reset outside the overlap acts as that reset alone, and when
the last of them ends the block is in the state after a cold reset. The order
of release is free. A core reset must not begin within three ring_clk cycles
after ring_rst_n rises, because the block then still sees the ring reset and
takes the two for a cold reset.

8.6 Port handshakes around reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts or presents a transfer while the logic behind it is in reset.
The handshake flip-flops take the reset one stage ahead of that logic and
release it no earlier (Design Review, R4). With the cycles of section 8.2,
ing_ready is low from cycle X+1 until the queue runs again, and egr<i>_valid is
low from cycle X+1 until the egress path runs again. ring_req_ready is low
during a ring reset.

ring_req_ready is also low from ring_clk cycle rX+3 at the latest through
ring_clk cycle rY, where rX and rY are the ring_clk cycles that hold the first
cycles in which the tiles' core_rst is high and low again. It is high again by
rY+3, or by rY+4 when a node 8 access was answered in a ring_clk cycle from rX
to rY, and after a later response as section 4.6 gives (Design Review, R7). A
core reset with rst_n low for less than one ring_clk period may leave
ring_req_ready high. An access that transfers while ring_req_ready is high
waits for the core reset to end (section 10.11).

8.7 First access after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cluster may transfer in the first cycle in which ing_ready is high after a
reset, and the ring may transfer in the first cycle in which ring_req_ready is
high. Both are accepted and handled normally. Neither needs the counts of
section 11, since ready alone shows when a port accepts.

-------------------
9 Environment rules
-------------------

9.1 Slices
~~~~~~~~~~

Each slice must meet the following rules:

- It takes every sector presented on its egress port, in the cycle in which
  valid is high. The credits keep it from holding more than 16.
- It pulses its crd_return bit for one cycle for every sector that it frees,
  after any latency, and never without a sector held. The block keeps one
  sector per cycle flowing to a slice only if the latency is 12 cycles or less
  (Specification, section 4.4).
- It is reset during every cold reset and drops the sectors that it holds with
  their pending returns. No return for a sector from before the cold reset
  arrives after it.
- It is never reset outside a cold reset, because the sectors that it dropped
  would not return their credits.

A return that would take a counter above 16 breaks these rules. It is dropped
and sets the slice's credit error bit (section 10.8).

9.2 Clusters
~~~~~~~~~~~~

A cluster sees only ready and valid. The requests that a core reset discards
(section 8.2) are lost, and the cluster must not wait for them.

9.3 Software
~~~~~~~~~~~~

Software programs every tile with the same map, makes remap one to one onto
live slices, and changes the map only by the sequence of section 10.9. It reads
back a register after a ring reset that may have lost the write.

--------------------------
10 Contention and ordering
--------------------------

This section gives the outcome wherever two requests meet on one address or
resource.

10.1 One cluster
~~~~~~~~~~~~~~~~

The requests of one cluster leave the egress ports in ingress order across all
slices, and the egress cycle rises strictly with the ingress order. Two writes
of one cluster to one address therefore reach the slice in the order in which
they were sent.

10.2 Two clusters on one slice in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The allocator grants one of them, the least recently granted for that slice,
and denies the other. After a reset tile 0 is the least recently granted,
followed by tiles 1 to 7. The slice receives at most one sector per cycle. The
denied request is presented again two cycles later (section 10.4). Under any
contention, a presented request whose slice has credits is granted within 18
cycles of the first cycle in which it is presented as the oldest ungranted
request of its tile.

10.3 One address from two clusters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two writes to one address from different clusters reach the same slice and
in-slice address, because every tile holds the same map. Both are delivered,
each with its own egr<s>_src, in the order of their grants. The block neither
merges nor drops either, and the slice sees the later egress as the later
write.

10.4 Deny and replay
~~~~~~~~~~~~~~~~~~~~

The table shows tile t when its request R1 is denied in cycle k and granted on
replay. R0 was granted in cycle k-1, and the swizzle stages deliver R2, R3 and
R4 behind R1. gnt_ok in a cycle answers the request that was in B in the cycle
before. The last column says whether the queue and S1 to S4 move at the end of
the cycle.

=====  ==  ==  =====  ======  ===========  ================
Cycle  B   P   Skid   gnt_ok  Allocator    Stages
=====  ==  ==  =====  ======  ===========  ================
k      R1  R0  empty  1 (R0)  R1 denied    move
k+1    R2  R1  empty  0 (R1)  R2 squashed  move, R3 to skid
k+2    R1  R2  R3     0 (R2)  R1 granted   hold
k+3    R2  R1  R3     1 (R1)  R2 granted   hold
k+4    R3  R2  empty  1 (R2)  R3 granted   move
k+5    R4  R3  empty  1 (R3)  R4 granted   move
=====  ==  ==  =====  ======  ===========  ================

R1 and R2 reach their egress ports in cycles k+4 and k+5, and R3 in cycle k+6,
two cycles later than without the deny. The queue does not pop in the two hold
cycles, so it holds up to two more entries while the cluster goes on sending.

10.5 Replay denied again
~~~~~~~~~~~~~~~~~~~~~~~~

The table continues from cycle k+2 of section 10.4 when the replay of R1 is
denied again.

=====  ==  ==  =====  ======  ===========  ======
Cycle  B   P   Skid   gnt_ok  Allocator    Stages
=====  ==  ==  =====  ======  ===========  ======
k+2    R1  R2  R3     0 (R2)  R1 denied    hold
k+3    R2  R1  R3     0 (R1)  R2 squashed  hold
k+4    R1  R2  R3     0 (R2)  R1 granted   hold
k+5    R2  R1  R3     1 (R1)  R2 granted   hold
k+6    R3  R2  empty  1 (R2)  R3 granted   move
=====  ==  ==  =====  ======  ===========  ======

B alternates between R1 and R2 until R1 is granted, while the skid entry and
the stages hold. R2 is never granted before R1, and no request is lost however
often R1 is denied.

10.6 Squash rule
~~~~~~~~~~~~~~~~

A deny is a valid request that the allocator counted and did not grant. A deny,
and nothing else, makes the allocator ignore the tile's request in the next
cycle, which is the squash. A squashed request is neither granted nor denied,
so it never causes a squash itself. At the tile's ports the squash shows as
gnt_ok low for the request presented in the cycle after a deny. It keeps a
later request from overtaking a denied one, and it keeps a tile from locking
itself out (Design Review, R1).

10.7 Credits at zero and the reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice whose counter is zero grants nothing, and a deny on such a slice is a
credit deny. When a slice without a reservation has credit denies in cycle k,
it is reserved from cycle k+1 for the least recently granted of the denied
tiles. Until that tile is granted the slice, no other tile is. A credit that
returns while the reserved tile's request is squashed waits for its replay. The
reservation ends with the grant or with a core reset.

The table shows tiles 1 and 2 on slice 5, whose counter is 0 in cycle k, with
tile 1 the least recently granted. Tile 3 presents a request to slice 5 from
cycle k+1, and a credit returns in time for cycle k+1.

+--------+----------+--------------+--------------+-------------+----------------------+
| Cycle  | Counter  | Tile 1       | Tile 2       | Tile 3      | Outcome              |
+========+==========+==============+==============+=============+======================+
| k      | 0        | R1, credit   | Q1, credit   |             | Slice 5 reserved for |
|        |          | deny         | deny         |             | tile 1               |
+--------+----------+--------------+--------------+-------------+----------------------+
| k+1    | 1        | squashed     | squashed     | T1, denied  | No grant, slice 5    |
|        |          |              |              |             | reserved             |
+--------+----------+--------------+--------------+-------------+----------------------+
| k+2    | 1        | R1, granted  | Q1, denied   | squashed    | Reservation ends     |
+--------+----------+--------------+--------------+-------------+----------------------+
| k+3    | 0        |              | squashed     | T1 replay   | Tile 3 credit deny   |
+--------+----------+--------------+--------------+-------------+----------------------+

Tile 1 receives the credit although tile 3 presents in the cycle in which it
returns. Without the reservation a credit-denied tile could starve while
another tile streams to the same slice (Design Review, S2).

10.8 Counter changes in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A grant reaches its slice's counter in the cycle after it is made, with its
select, and a grant, a crd_up pulse and a give-back can meet on one counter in
that cycle. The counter takes all of them. A return is dropped only when the
result would exceed 16, and the slice's credit error bit is then set. A counter
at 16 that takes a grant and a return in the same cycle stays at 16 without an
error. A counter never exceeds 16 and never falls below 0.

10.9 Map change
~~~~~~~~~~~~~~~

The map changes only by this sequence:

1. Write 0 to map_valid in every tile. From the response on, the tile's
   ing_ready stays low.
2. Read status in every tile until bit 0 (idle) is 1 in every tile.
3. Write the same partitions, masks and remap to every tile.
4. Write 1 to map_valid in every tile.

Requests accepted before step 1 use the old map, and requests accepted after
step 4 the new one. A map write while map_valid is still 1 is refused with an
error and changes nothing. A map written before every tile is idle leaves the
slice and address of the requests still in flight undefined (Design Review,
R6).

10.10 Resets in mid-traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset, a ring reset and a cold reset in mid-traffic have the outcomes of
sections 8.2 to 8.4, and overlapping resets act as a cold reset (section 8.5).
An access in the first cycle after any of them ends is handled normally
(section 8.7).

10.11 Ring accesses during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ring access to a tile or to node 8 that is pending when a core reset starts
waits, because the core side of the node does not act during the reset. It
completes after the reset ends, and its response follows within t_rsp_tile or
t_rsp_top ring_clk cycles, plus three, after the ring_clk cycle that holds the
first cycle in which core_rst is low. Section 8.6 gives when ring_req_ready
takes a new access around the reset. The core side of every node is reset only
by a cold reset, so an access that completes after the reset finds the
configuration kept. A ring reset during such an access loses it (section 8.3).

Every access is performed exactly once, in the first clk cycle outside a
core reset in which the tile or node 8 sees the synchronized request. For a
tile that is at most three clk cycles after the ring_clk edge that takes the
request's data word, so a read of status, credit[s] or a credit error
register while traffic runs returns the value of that cycle.

--------------------------------
11 Cycle counts fixed by the RTL
--------------------------------

The RTL fixes the cycle counts of the table. They were read from simulations
of the RTL with clk at 888.9 ps and ring_clk at 10 ns. Testbenches check them
but do not rely on them to start an access. t_node and t_rsp_tile assume that
the core side answers within one ring_clk cycle, which holds at these clocks.

+--------------+----------+--------------------------+--------------------------+-------+
| Symbol       | Clock    | From                     | To                       | Value |
+==============+==========+==========================+==========================+=======+
| t_sync       | clk      | first clk edge at which  | first cycle in which the | 2     |
|              |          | rst_n is sampled low     | tiles' core_rst is high  |       |
|              |          | (high)                   | (low)                    |       |
+--------------+----------+--------------------------+--------------------------+-------+
| t_ready      | clk      | first cycle in which a   | first cycle in which its | 2     |
|              |          | tile's core_rst is low   | ing_ready can be high,   |       |
|              |          |                          | with map_valid 1         |       |
+--------------+----------+--------------------------+--------------------------+-------+
| t_ring_sync  | ring_clk | first ring_clk edge at   | first cycle in which the | 2     |
|              |          | which ring_rst_n is      | tiles' ring_rst is high  |       |
|              |          | sampled low (high)       | (low)                    |       |
+--------------+----------+--------------------------+--------------------------+-------+
| t_ring_ready | ring_clk | first ring_clk edge at   | first cycle in which     | 3     |
|              |          | which ring_rst_n is      | ring_req_ready is high,  |       |
|              |          | sampled high             | with the core domain out |       |
|              |          |                          | of reset                 |       |
+--------------+----------+--------------------------+--------------------------+-------+
| t_node       | ring_clk | cycle of the request's   | cycle of the response    | 7     |
|              |          | data word on the         | header on its ring_out,  |       |
|              |          | addressed tile's ring_in | at most                  |       |
+--------------+----------+--------------------------+--------------------------+-------+
| t_rsp_tile   | ring_clk | transfer of an access to | ring_rsp_valid, at most  | 18    |
|              |          | nodes 0 to 7             |                          |       |
+--------------+----------+--------------------------+--------------------------+-------+
| t_rsp_top    | ring_clk | transfer of an access to | ring_rsp_valid, at most  | 4     |
|              |          | node 8                   |                          |       |
+--------------+----------+--------------------------+--------------------------+-------+
| t_rsp_err    | ring_clk | transfer of an access to | ring_rsp_valid           | 1     |
|              |          | nodes 9 to 15, or with   |                          |       |
|              |          | address bits 11 to 9 not |                          |       |
|              |          | zero                     |                          |       |
+--------------+----------+--------------------------+--------------------------+-------+

Because rst_n and ring_rst_n are asynchronous, a release in the silicon can be
taken one cycle later than these counts.
