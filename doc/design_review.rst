.. ============================================================================
.. design_review.rst  Findings of the design reviews and their fixes
.. ============================================================================

=========================
YAOUNDE-SWZ Design Review
=========================

----------
1 Findings
----------

The plan of the write-request crossbar was reviewed before design work by
working concrete cases through it. Findings R1 to R12 come from the review of
the plan and S1 to S6 from the review of the fixed plan. Every finding has a
failing case. The YAOUNDE-SWZ Write-Request Crossbar Specification and the Port
and Register Interface carry the fixes.

The table gives each finding with its severity, the fix or the reason for none,
and the model, testbench run or record that covers it. The testbench runs are
those of the Specification, section 12.2.

+------+--------------------------+-----------+----------------------------+------------------+
| No.  | Failing case             | Severity  | Fix or reason for none     | Covered by       |
+======+==========================+===========+============================+==================+
| R1   | Tiles 1 and 2 ask for    | serious   | A deny is a counted        | Both protocol    |
|      | slice 5 and tile 1 wins. |           | request that is not        | models,          |
|      | Read as a deny, tile 2's |           | granted, and only a deny   | contention run   |
|      | squashed request         |           | sets the squash. The tile  | with a           |
|      | squashes its replay,     |           | swaps B and P when P is    | bounded-grant    |
|      | which squashes the next, |           | valid and gnt_ok is low,   | assertion        |
|      | and tile 2 is never      |           | and a skid entry behind a  |                  |
|      | granted again.           |           | registered enable never    |                  |
|      |                          |           | overflows.                 |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| R2   | With N = 11 a core reset | serious   | Only a cold reset resets   | core_reset run   |
|      | restored N = 12 and the  |           | the configuration.         | on an N = 11 map |
|      | identity remap. One      |           | map_valid is 0 after a     |                  |
|      | address in twelve went   |           | cold reset and holds       |                  |
|      | to a fused slice, its    |           | ing_ready low until the    |                  |
|      | credits ran out, and     |           | map is loaded.             |                  |
|      | every cluster stalled.   |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| R3   | A stalled slice held 16  | serious   | Only a cold reset resets   | core_reset run   |
|      | sectors, and a core      |           | the counters and the       | with a stalled   |
|      | reset set its counter    |           | credit return path. They   | slice, message   |
|      | back to 16. It was sent  |           | count returns during a     | model with core  |
|      | 16 more, and a sector    |           | core reset, and discarded  | resets           |
|      | dropped at egress lost   |           | grants give their credits  |                  |
|      | its credit.              |           | back.                      |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| R4   | ing_ready was loaded     | serious   | Every port handshake       | core_reset,      |
|      | with 1 at the edge at    |           | flip-flop takes its reset  | ring_reset and   |
|      | which core_rst arrived,  |           | one stage ahead of the     | cold_reset runs, |
|      | so a transfer completed  |           | logic behind it and        | with the port    |
|      | at the edge that cleared |           | releases it no earlier.    | assertion and an |
|      | the queue.               |           |                            | access in the    |
|      |                          |           |                            | first cycle      |
|      |                          |           |                            | after each reset |
+------+--------------------------+-----------+----------------------------+------------------+
| R5   | The rule to come nearest | serious   | The outline follows from   | First synthesis  |
|      | 26,000 instances chose   |           | the synthesized area at    | record, tile     |
|      | depth 6, which put a     |           | the chosen depth and the   | utilization      |
|      | fixed 45 x 135 um tile   |           | growth, so utilization     | check            |
|      | at 58 to 67% after       |           | stays at 54%. Nothing is   |                  |
|      | growth.                  |           | added to reach a size.     |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| R6   | The queue level read 0   | minor     | A status idle bit covers   | map_change run   |
|      | while seven requests sat |           | queue, stages, launch      |                  |
|      | in the stages, and a     |           | stage and egress, and the  |                  |
|      | change of N lost the     |           | map changes only through   |                  |
|      | request in S2.           |           | map_valid.                 |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| R7   | The core domain enters   | minor     | ring_req_ready follows the | core_reset run   |
|      | reset about 4 ns after   |           | core reset by up to three  |                  |
|      | rst_n falls, but the     |           | ring_clk cycles, as the    |                  |
|      | ring master sees it only |           | Port and Register          |                  |
|      | 20 to 30 ns later.       |           | Interface, section 8.6,    |                  |
|      |                          |           | gives.                     |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| R8   | The 24-bit masks did not | minor     | Each mask is split into a  | ring run         |
|      | fit a 16-bit ring        |           | lo and a hi register.      |                  |
|      | access.                  |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| R9   | Only tiles answered      | minor     | Node 8 is the top's        | overflow run     |
|      | frames, so the top's     |           | register space, which the  |                  |
|      | sticky credit error      |           | ring master answers.       |                  |
|      | could not be read.       |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| R10  | Lane 0 reaches tile 7    | minor     | bc_in arrives at 60% of    | First global     |
|      | over 435 to 545 um,      |           | the period, grants and     | route and placed |
|      | about 406 ps on M2,      |           | resets at 40%. The far     | timing of the    |
|      | against a 40% input      |           | lanes use M4 and M6, and   | top, flat timing |
|      | budget of 355.6 ps.      |           | the spine height is set    |                  |
|      |                          |           | from the first global      |                  |
|      |                          |           | route.                     |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| R11  | The top's inventory      | minor     | Each level's inventory is  | First synthesis  |
|      | comes to about 28,000    |           | stated, and the planned    | and placement    |
|      | instances against        |           | sizes are corrected to the | records          |
|      | 12,500, and the tiles to |           | measured ones. The tiles   |                  |
|      | about 16,500 against     |           | are not filled.            |                  |
|      | 26,000.                  |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| R12  | A 25 ps port buffer      | minor     | The top's LVT port buffer  | Port budgets of  |
|      | share is less than an    |           | takes 30 ps of each input  | the top at       |
|      | LVT BUFx2 at SS (about   |           | budget and 40 ps of each   | sign-off, flat   |
|      | 35 ps), and left the     |           | output budget.             | timing           |
|      | egress ports about 12 ps |           |                            |                  |
|      | short.                   |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| S1   | In a core reset during   | serious   | Grants are disabled while  | core_reset run   |
|      | traffic a grant could be |           | the tiles' port core_rst   | with repeated    |
|      | suppressed at egress     |           | is high, and every select  | resets, message  |
|      | without its credit       |           | suppressed at egress gives | model            |
|      | coming back. Repeated    |           | its credit back.           |                  |
|      | resets drained the       |           |                            |                  |
|      | slice's credits for      |           |                            |                  |
|      | good.                    |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| S2   | A credit-denied tile     | serious   | A slice with credit denies | credits run,     |
|      | presents only in every   |           | is reserved for the least  | cycle model      |
|      | second cycle, so a tile  |           | recently granted of the    |                  |
|      | streaming to the same    |           | denied tiles until that    |                  |
|      | slice could take every   |           | tile is granted it.        |                  |
|      | returned credit and      |           |                            |                  |
|      | starve it.               |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| S3   | An access to nodes 9 to  | minor     | The master answers nodes 9 | ring run         |
|      | 15 sent a frame that no  |           | to 15 with an error and    |                  |
|      | node takes off the ring, |           | sends no frame.            |                  |
|      | and the ring hung.       |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| S4   | Response and write       | minor     | The header holds the       | ring run         |
|      | flags, a 4-bit node and  |           | response, write and error  |                  |
|      | a 12-bit register made   |           | flags, the node in bits 12 |                  |
|      | an 18-bit header for a   |           | to 9 and a 9-bit register. |                  |
|      | 16-bit word.             |           | The master answers address |                  |
|      |                          |           | bits 11 to 9 not zero with |                  |
|      |                          |           | an error.                  |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| S5   | Overlapping resets       | serious   | Every slice is reset on    | cold_reset run   |
|      | refilled the counters to |           | every cold reset, a rule   |                  |
|      | 16 while slices still    |           | of the environment that    |                  |
|      | held sectors, so a slice |           | the testbench's slice      |                  |
|      | could be sent more than  |           | model asserts.             |                  |
|      | 16.                      |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| S6   | The top's planned 28,000 | minor,    | None needed. The sign-off  | Run 04: the      |
|      | placed instances exceed  | not       | size check bounds the      | top's            |
|      | the 25,000 planned cells | upheld    | logic cells of the         | synthesized      |
|      | of its sign-off limits.  |           | synthesized netlist,       | netlist holds    |
|      |                          |           | buffers and ties aside, at | 14,276 cells,    |
|      |                          |           | 1.5 times the planned      | 477 of them      |
|      |                          |           | figure. The port buffers   | buffers, against |
|      |                          |           | and spine repeaters are    | a bound of       |
|      |                          |           | inserted after synthesis.  | 37,500.          |
+------+--------------------------+-----------+----------------------------+------------------+

1.1 One-hot request slice
~~~~~~~~~~~~~~~~~~~~~~~~~

Findings T1 and T2 come from the review of the one-hot request slice, a change
of the tile's interface, and are given in the table.

+------+--------------------------+-----------+----------------------------+------------------+
| No.  | Failing case             | Severity  | Fix or reason for none     | Covered by       |
+======+==========================+===========+============================+==================+
| T1   | The tile gains 38        | serious   | The tile's floorplan takes | Die area goals   |
|      | flip-flops (19 in B and  |           | the frozen outline of      | of the tile and  |
|      | 19 in P) and 19 ports.   |           | 155.520 x 51.840 um, and   | the top at       |
|      | Its floorplan derives    |           | section 7.1 says so. Its   | sign-off, tile   |
|      | the outline from the     |           | inner edge then needs 17.5 | utilization      |
|      | synthesized area, which  |           | pin sites per um of the    | check            |
|      | at freeze left 2.9 um²   |           | 24.3 that section 7.2      |                  |
|      | of placed area before    |           | gives, and the added cells |                  |
|      | the next row pair        |           | raise run 11's final       |                  |
|      | (Specification, section  |           | utilization of 53.3% by    |                  |
|      | 7.1). The new flops with |           | about 0.2 points, inside   |                  |
|      | their scan cells and     |           | the check's band of 53 to  |                  |
|      | tree allowance, and the  |           | 55%.                       |                  |
|      | 19 port buffers, take at |           |                            |                  |
|      | least 16.1 um². The tile |           |                            |                  |
|      | then grows to 157.248 x  |           |                            |                  |
|      | 52.380 um (8,236.7 um²   |           |                            |                  |
|      | against the frozen       |           |                            |                  |
|      | 8,062.2 um²), and the    |           |                            |                  |
|      | top to 647.136 x 239.760 |           |                            |                  |
|      | um (155,157 um² against  |           |                            |                  |
|      | 153,500.2 um²).          |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| T2   | Sections 7.2 and 7.4 of  | minor     | Both figures are derived   | Top's next       |
|      | the Specification keep   |           | again. The spine keeps its | global route     |
|      | figures derived from the |           | height, because run 06     |                  |
|      | old pin counts. With     |           | found M4 at 37% and M6 at  |                  |
|      | 2,710 inner pins over    |           | 19% usage.                 |                  |
|      | 139 um the edge needs    |           |                            |                  |
|      | 19.5 pins per um, not    |           |                            |                  |
|      | 19.4. Beside the         |           |                            |                  |
|      | allocator the 2,608 lane |           |                            |                  |
|      | wires and four tiles' 25 |           |                            |                  |
|      | request, 13 grant and 3  |           |                            |                  |
|      | credit wires make 2,772  |           |                            |                  |
|      | wires, which fill 76 um, |           |                            |                  |
|      | not about 2,700 and 74   |           |                            |                  |
|      | um.                      |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+

1.2 Allocation path after release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 missed the top's setup on the allocation path (run 17). The
change that followed plans that path from the floorplan up: the pick
restructure of the Specification, section 4.7, and the repeated request and
grant wires of section 8.6. Findings A1 to A5 come from the review of the
plan of that change, which first mirrored the east tiles and kept a 35 ps gate
at global route. Findings P1 to P4 come from a review of the change as built,
given only the requirements and the Specification. The table gives them.

+------+--------------------------+-----------+----------------------------+------------------+
| No.  | Failing case             | Severity  | Fix or reason for none     | Covered by       |
+======+==========================+===========+============================+==================+
| A1   | Mirroring tiles 2, 3, 6  | serious   | The tiles keep R0 and MX.  | Run 18's global  |
|      | and 7 (MY) to shorten    |           | The request distance is    | route report,    |
|      | the far request wires by |           | cut by planned repeaters   | far lane bits    |
|      | 78 um moves lane 0's tap |           | with their hops on M6      | beside the       |
|      | for tile 3 from about    |           | (Specification, section    | allocation path  |
|      | 482 to 637 um, so its    |           | 8.6) and the pick          |                  |
|      | trunk grows from 479.5   |           | restructure (section 4.7). |                  |
|      | to 633 um, and lanes 1,  |           | A second copy of the       |                  |
|      | 2, 5 and 6 grow from 320 |           | request registers at the   |                  |
|      | to 475 um. At run 17's   |           | other end of the tile's    |                  |
|      | 62 ps per 80 um the far  |           | inner edge stays in        |                  |
|      | lane bits would miss by  |           | reserve and needs its own  |                  |
|      | about 90 ps.             |           | review.                    |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| A2   | The tile width (155.520  | serious   | No mirroring.              | check_macros (R0 |
|      | um) and every tile       |           |                            | and MX only) and |
|      | origin are multiples of  |           |                            | the floorplan    |
|      | the M3 (36 nm) and M5    |           |                            | target check in  |
|      | (48 nm) pitches only at  |           |                            | CI               |
|      | R0 and MX. At MY or R180 |           |                            |                  |
|      | each of the 16,140 pins  |           |                            |                  |
|      | lands 27 nm off the M3   |           |                            |                  |
|      | tracks and 36 nm off the |           |                            |                  |
|      | M5 tracks, half a pitch, |           |                            |                  |
|      | and no shift of the tile |           |                            |                  |
|      | fixes both layers.       |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| A3   | Runs 12 to 14 took the   | serious   | The pick restructure goes  | Equivalence run  |
|      | allocation path from     |           | in whatever global route   | (1,192 of 1,192  |
|      | +0.2 ps at global route  |           | shows, proved equivalent   | register bits),  |
|      | to -41.9 ps at sign-off, |           | to release 1.0's           | locked benches   |
|      | a loss of 42.1 ps. A     |           | allocator. Detailed        | and mutants of   |
|      | gate of +35 ps at global |           | routing starts only with   | both levels, run |
|      | route would end near -7  |           | at least 55 ps of slack at | 18's global      |
|      | ps, and the grant        |           | global route on the        | route report     |
|      | selects need 11.3 ps     |           | allocation and grant-      |                  |
|      | more from the same flip- |           | select paths.              |                  |
|      | flops.                   |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| A4   | The top's clock tree and | minor     | No mirroring, so the       | check_macros and |
|      | placement scripts take   |           | scripts stand. The new     | the floorplan    |
|      | any tile that is not at  |           | repeater placement finds a | target check     |
|      | MX for a north tile, so  |           | tile's row by its          |                  |
|      | a tile at R180 would get |           | position.                  |                  |
|      | its clock buffers and    |           |                            |                  |
|      | escape bands on the      |           |                            |                  |
|      | wrong side without an    |           |                            |                  |
|      | error.                   |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| A5   | M7 is vertical in the    | minor     | The request and grant hops | Length by layer  |
|      | kit and M8 carries power |           | run their horizontal spans | of every request |
|      | only, so the horizontal  |           | on M6 (Specification,      | and grant net at |
|      | spans of 160 to 240 um   |           | section 8.6), with M7 at   | global route     |
|      | can run only on M2, M4   |           | most for crossings of the  | (run 18)         |
|      | or M6.                   |           | spine.                     |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| P1   | The global route stage's | serious   | The report reads both as   | Run 18's global  |
|      | new report of the three  |           | properties of the path.    | route            |
|      | long path groups asked   |           | The stage runs to its end. |                  |
|      | each timing path for its |           |                            |                  |
|      | start and end points by  |           |                            |                  |
|      | methods that this        |           |                            |                  |
|      | OpenROAD does not have.  |           |                            |                  |
|      | The stage stopped before |           |                            |                  |
|      | writing its database. CI |           |                            |                  |
|      | stops at global          |           |                            |                  |
|      | placement and did not    |           |                            |                  |
|      | see it.                  |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| P2   | Resistance-aware global  | serious   | The hops' horizontal spans | Length by layer  |
|      | routing picks its low-   |           | are moved to M6 in the     | of every request |
|      | resistance nets by its   |           | router's own segments      | and grant net at |
|      | own slack measure and    |           | after the route, within    | global route     |
|      | skips nets with positive |           | the M6 capacity of each    | (run 18)         |
|      | slack. With the critical |           | routing cell               |                  |
|      | share derived to cover   |           | (Specification, section    |                  |
|      | every hop (66%), 7.0% of |           | 8.6). The derived share is |                  |
|      | the request hops' length |           | dropped.                   |                  |
|      | and 42.2% of the grant   |           |                            |                  |
|      | hops' ran on M6, and     |           |                            |                  |
|      | tile 4's hops took about |           |                            |                  |
|      | 39 ps each, near the M4  |           |                            |                  |
|      | figure of section 8.6.   |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| P3   | req_valid feeds one      | serious   | The lane enable gets a     | Run 18's global  |
|      | request AND in each of   |           | repeater of its own beside | route report of  |
|      | the 24 slices and also   |           | the pin, so the pin drives | the allocation   |
|      | the spine's lane enable, |           | 4.5 fF. The grant OR and   | path             |
|      | and its tile pin carried |           | the next squash are mapped |                  |
|      | 8.5 to 10.6 fF against   |           | as a module of their own,  |                  |
|      | the 4 fF of the tile's   |           | which ABC no longer maps   |                  |
|      | constraints. At global   |           | for area.                  |                  |
|      | route with ideal clocks  |           |                            |                  |
|      | tile 4's req_valid path  |           |                            |                  |
|      | to squash[0] missed by   |           |                            |                  |
|      | 71.7 ps, a req_slice     |           |                            |                  |
|      | path had +42.9 ps.       |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+
| P4   | The request AND of       | minor     | The AND stays outside on   | Specification,   |
|      | req_valid and the slice  |           | purpose, so that req_valid | section 4.7      |
|      | bit lies outside the     |           | drives one gate per slice  |                  |
|      | kept pick module, while  |           | rather than each pick gate |                  |
|      | the Specification said   |           | that reads it. Section 4.7 |                  |
|      | that every gate reading  |           | now says so.               |                  |
|      | request bits lies inside |           |                            |                  |
|      | it.                      |           |                            |                  |
+------+--------------------------+-----------+----------------------------+------------------+

