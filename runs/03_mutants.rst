.. ============================================================================
.. 03_mutants.rst    Mutant survivors and the bench changes they caused
.. ============================================================================

=========================================
Run 03: mutants of the top's function
=========================================

``signoff run signoff/swz_top.toml --only mutants -j 8`` drew 30 mutants over
all modules and 20 in control logic, on the RTL and bench of commit 55c2466.
It passed the bars but left three survivors.

.. code-block:: text

   pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   pass control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
   note: survivor 11 (all): rtl/swz_ingress_queue.sv:90: '!pop' stuck at 1 ...
   note: survivor 13 (all): rtl/swz_clock_gate.sv:12: ... clk inverted at pin CLK of ...u_entry_gate.u_icg
   note: survivor 110 (control): rtl/swz_ring_node.sv:123: ... ring_out_valid stuck at 1

Survivor 11 holds one queue entry less and lets ing_ready rise a cycle late
after a backlog. The bench now requires ing_ready in the cycle after each of the
cluster's egresses (the egress shows that the skid entry is empty, so the queue
pops), outside map changes and resets. Survivor 13 captures a queue entry on
the falling edge. The bench drove every input right after the rising edge, so
both edges saw the same data. Inputs now change at 60% of their clock's
period. Seed 2 then left two survivors in the reservation and order registers,
and the credits and contention runs now run every slice out of credit and put
every pair of clusters on every slice.

Survivor 110 remains. Tile 0 then marks every idle ring word valid, with
ring_first low, so words that belong to no frame travel from tile 0 to the
master. Every node and the master decode a frame only from a word with
ring_first and take the next word as its data, and the data word of every frame
follows its header in the next cycle, so no frame, response or response time
changes at the ports of swz_top. The ring ports were compared cycle by cycle
between the mutated and the real design in the ring, reset and overflow runs
and were identical. The mutant is equivalent at the top's ports, but tile 0's
ring_out breaks the rule that ring_valid is low between frames (Port and
Register Interface, section 4.7), which only the tile's ports show.

The table gives the figures before and after the bench changes of commit
fa6f000.

+--------------------+----------------+----------------+
| Draw               | Before         | After          |
+====================+================+================+
| seed 1, all        | 28 of 30       | 30 of 30       |
+--------------------+----------------+----------------+
| seed 1, control    | 19 of 20       | 19 of 20       |
+--------------------+----------------+----------------+
| seed 2, all        | 29 of 30       | 30 of 30       |
+--------------------+----------------+----------------+
| seed 2, control    | 19 of 20       | 20 of 20       |
+--------------------+----------------+----------------+
| coverage, lines    | 98.9%          | 98.9%          |
+--------------------+----------------+----------------+
| coverage, branches | 97.5%          | 97.5%          |
+--------------------+----------------+----------------+

A mutants run takes about 9 minutes on eight cores.

The tile's own configuration draws its mutants from the tile's modules and
runs them through the top's bench, where the tile is tested as it stands
(``signoff run signoff/swz_tile.toml --only lock,design,bench,mutants``, on
commit 11688f0). It caught 30 of 30 over all modules and 17 of 20 in control
logic, above both bars, in 195 s.

.. code-block:: text

   survivor 102 (control): rtl/swz_tile_config.sv:176: u_config.perform stuck at 1 ...
   survivor 104 (control): rtl/swz_tile_config.sv:73: '!access_ack' stuck at 1 ...
   survivor 105 (control): rtl/swz_tile_config.sv:73: '!access_ack' stuck at 1 in 'request_synced & !access_ack' ...

Survivors 104 and 105 make the configuration side perform the access in every
clk cycle while the synchronized request is high, until the acknowledge has
made the round trip. Writes repeat without effect, and a read returns the value
of the last of these cycles. The ring run now ends with a read that must be
taken once. Each tile in turn is held behind a stalled slice of its own with
room left in its queue, and its status is read while its cluster transfers one
more request about 4.7 ns after the node raises the request. The read must
return the level from before that transfer, and a second read the level after
it. The tile takes the value 2.0 ns after the request rises. A tile that
repeats the access goes on until 8.3 ns after it, so it returns the new level,
as in the mutants check's run of mutant 104.

.. code-block:: text

   NOTE single read: tile 0 read level 2, level 3 from 4.71 ns after the request rose
   ERROR 58034.451 ns, cycle 65288: tile 0 status read returned level 3, reached 4.71 ns after the request rose; expected 2

The check holds the tile to the cycle in which the RTL takes a read, which
the Port and Register Interface (section 10.11) now states: every access is
performed exactly once, in the first clk cycle in which the tile sees the
synchronized request.

Survivor 102 reloads only access_error in every cycle, while access_rdata still
loads once. The error flag follows from the register, the write flag and the
write data, which the node holds from the request to the response, and from
map_valid. An access changes map_valid only by a write to map_valid, which is
never refused. A cold reset also clears map_valid, but the ring reset that
comes with it loses the response. The response header therefore carries the
same flag, and the mutant is equivalent at the ports of swz_top. It differs
only inside the tile, where the flag now changes between accesses, outside the
handshake that its crossing relies on. Survivor 110 at the top is alike.

A check bound to swz_tile, which required every valid ring word to belong to a
two-word frame, failed the ring run with mutant 110 put into a copy of the RTL.
It was taken out of the bench again. The design check refuses it, because the
bench must not reach inside the design, and the mutants check simulates each
mutant in one flattened module in which neither the tiles' ports nor the
configuration's registers exist.

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/swz_top_tb.sv:2629 bind swz_tile

With mutant 102 (the error flag alone) or 110 put into a copy of the RTL, all
12 runs pass. The two stay listed as weaknesses of the bench. Assertions in
swz_ring_node and swz_tile_config, or a bench at the tile's own ports, would
see them, although the mutants check reads the RTL without its assertions.

The table gives both configurations, seed 1, before and after the single read
check, on the RTL of commit 73fa1cf.

+------------------------------+----------------+----------------+
| Figure                       | Before         | After          |
+==============================+================+================+
| top, all                     | 30 of 30       | 30 of 30       |
+------------------------------+----------------+----------------+
| top, control                 | 19 of 20       | 19 of 20       |
+------------------------------+----------------+----------------+
| tile, all                    | 30 of 30       | 30 of 30       |
+------------------------------+----------------+----------------+
| tile, control                | 17 of 20       | 19 of 20       |
+------------------------------+----------------+----------------+
| bench, 12 runs, wall time    | 8.4 s          | 10.5 s         |
+------------------------------+----------------+----------------+

The tile's mutants check took 415 s with two jobs, and the top's 1083 s. Both
configurations run their mutants in CI.

Ring rules at the tile's ports
==============================

The tile's configuration has an extra bench, tb/swz_tile_ring_tb.sv, in
which the tile alone is the design. It drives the tile's ring_in with
accesses to it, frames for other nodes and core, ring and cold resets in
mid-access, and swz_ring_hop_check holds its ring ports to the Port and
Register Interface, section 4.7. Every valid word must belong to a two-word
frame, a word for another node must leave on ring_out one cycle later
unchanged, and a response header must repeat its request and carry the
error flag that the rules of section 6.3 give for the access as the tile
performed it. It ends with BENCH PASS or BENCH FAIL and has a watchdog.

The check cannot look at the tiles inside swz_top. In a copy of the project
the design check of the tile's configuration refused a check wired to the
nets of swz_top, and a bind into swz_top from a trial file:

.. code-block:: text

   fail bench/inside: 8 places where the bench reaches inside the design: tb/swz_top_tb.sv:2596 dut.tile_cold_rst, tb/swz_top_tb.sv:2597 dut.ring_rst, tb/swz_top_tb.sv:2599 dut.ring_valid, tb/swz_top_tb.sv:2600 dut.ring_first, tb/swz_top_tb.sv:2601 dut.ring_data and 3 more
   fail bench/inside: 1 places where the bench reaches inside the design: tb/swz_tile_ring_checks.sv:29 bind swz_top

A first version put the ring bench into the top's bench as a ninth tile,
enabled by a define in the tile's design file. The tile's sign-off then
failed its power check, which measured the ninth tile, whose clock stands
still in the workload. The extra bench replaced it, and the top's bench is
as before.

Mutant 102 shows at the ports only when a cold reset clears map_valid between
the access and its response header, which can still leave the tile in the
first cycle in which ring_rst is high. With ring_clk at the specification's
10 ns a cold reset reaches cold_rst about one ring_clk cycle before ring_rst,
as the top delivers it, so the ring bench runs ring_clk at 10 ns. Three
trials write a locked register while map_valid is 1 and move the resets by
one ring_clk cycle each. The run fails unless a response header has left
after the cold reset cleared map_valid, and one did:

.. code-block:: text

   NOTE tile 3 ring ports: response header e602 left after a cold reset reached the tile, error 1 checked
   SUMMARY tile ring bench: tile 3, 380 responses, 1 response headers after a cold reset, 0 errors

The bad inputs are tests/cases/ring_error_flag_reload.patch, which reloads
access_error in every clk cycle as mutant 102 does, and
tests/cases/ring_idle_word_valid.patch, which puts the change of mutant 110
into every node. ``make own-selftest-ring`` applies each to a copy of the RTL
and runs the ring bench on it (``tests/run_bench.sh`` with BENCH_TOP and
BENCH_FILES), which must fail with these lines. CI runs it with the own
checks.

.. code-block:: text

   ERROR 49853.700 ns: tile 3 ring ports: response header c602 has error 0 for a write of register 002 with data dc85, expected 1 (cold reset after the access)
   ERROR 133.700 ns: tile 3 ring ports: ring_out word 0000 valid outside a frame

The tile's full sign-off of run 11 counts the extra bench:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2756 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release

All 30 mutants were caught (27 by a failing run, 3 by a hang) and all 20
control mutants. At a release only the design's own bench counts, and there
mutant 102 survives again, at 95% against the bar of 70%.

The top's mutants check was run with the ninth-tile version of the tile's
bench, which did not touch the top's bench
(``signoff run signoff/swz_top.toml --only lock,design,bench,mutants -j 2``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1044 s
           note: survivor 110 (control): rtl/swz_ring_node.sv:123: u_ring_master.ring_out_valid stuck at 1 in 'ring_in_valid & !consume', in the logic of g_tile[0].u_tile.u_ring_node.ring_out_valid
   all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Survivor 110 remains at the top, because the top's bench sees only the top's
ports, at which the mutant is equivalent. The same change in every node fails
the ring bench (the second case above). The proved equivalents are mutants 26
and 104 of the top's draw.

+------------------------------+----------------+----------------+
| Figure                       | Before         | After          |
+==============================+================+================+
| top, all                     | 30 of 30       | 30 of 30       |
+------------------------------+----------------+----------------+
| top, control                 | 19 of 20       | 19 of 20       |
+------------------------------+----------------+----------------+
| top survivors                | 110            | 110            |
+------------------------------+----------------+----------------+
| tile, all                    | 30 of 30       | 30 of 30       |
+------------------------------+----------------+----------------+
| tile, control                | 19 of 20       | 20 of 20, 19   |
|                              |                | by its own     |
|                              |                | bench alone    |
+------------------------------+----------------+----------------+
| tile survivors               | 102            | none, 102 at a |
|                              |                | release        |
+------------------------------+----------------+----------------+

Not checked: the ring check judges neither t_node nor the data word of a
read (the bench's register model compares that), and the tiles inside
swz_top are still not checked at their ports. Whether gatesim also runs the
extra bench was not looked at.
