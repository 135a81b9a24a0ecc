.. ============================================================================
.. runs.rst    Table of implementation runs
.. ============================================================================

====
Runs
====

The table lists every implementation run that decided something. Slack is at
the SS corner for setup and the worse of SS and FF for hold, with 5% derates
and 25 ps and 8 ps of uncertainty. Before the clock tree the clocks are ideal.
Each run has a record of its own in this folder.

+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| Run | Level | Commit  | Stage reached   | WNS (ps) | TNS (ps)    | Hold WNS | Overflow | DRC count | Area          |
|     |       |         |                 |          |             | (ps)     |          |           |               |
+=====+=======+=========+=================+==========+=============+==========+==========+===========+===============+
| 01  | tile  | 524a7fe | detail          | -0.0     | 0.0         | not run  | not run  | not run   | 49.8% of      |
|     |       |         | placement,      |          |             |          |          |           | 150.8 x 50.2  |
|     |       |         | depth 4         |          |             |          |          |           | um            |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 02  | tile  | e459d17 | detail          | +2.4     | 0.0         | +4.0     | not run  | not run   | 50.8% of      |
|     |       |         | placement       |          |             |          |          |           | 155.5 x 51.8  |
|     |       |         |                 |          |             |          |          |           | um            |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 02  | tile  | e459d17 | clock tree      | +3.6     | 0.0         | +5.9     | not run  | not run   | 53.5%         |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 02  | tile  | e459d17 | global route    | +0.1     | 0.0         | +6.0     | 0        | not run   | 53.6%         |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 02  | tile  | e459d17 | detailed route  | -9.2     | -53.1       | +0.4     | 0        | 0 router  | 53.6%         |
|     |       |         |                 |          |             |          |          | markers   |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 04  | top   | e459d17 | placement       | -208.0   | -825.0      | not run  | not run  | not run   | 48.8% of      |
|     |       |         |                 |          |             |          |          |           | 640.2 x 239.8 |
|     |       |         |                 |          |             |          |          |           | um            |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 04  | top   | e459d17 | global route    | -507.0   | -486,387.9  | not run  | 4,498    | not run   | 48.8%         |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 04  | top   | 11688f0 | placement       | +19.5    | 0.0         | not run  | not run  | not run   | 48.8%         |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 04  | top   | 11688f0 | global route    | -536.0   | -492,612.5  | not run  | 4,580    | not run   | 48.8%         |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 05  | tile  | 73fa1cf | sign-off,       | +6.3     | 0.0         | +0.8     | not run  | 0         | 53.6% of      |
|     |       |         | earlier ECO     |          |             |          |          |           | 155.5 x 51.8  |
|     |       |         |                 |          |             |          |          |           | um            |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 05  | tile  | 73fa1cf | ECO, flavour    | +2.0     | 0.0         | +0.7     | not run  | not run   | 53.6%         |
|     |       |         | swaps           |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 05  | tile  | 73fa1cf | sign-off        | +2.1     | 0.0         | +0.8     | not run  | 0         | 53.6%         |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 06  | top   | 240d5ce | placement,      | -282.9   | -13,268.0   | not run  | not run  | not run   | 640.2 x 239.8 |
|     |       |         | lane bands      |          |             |          |          |           | um            |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 06  | top   | 240d5ce | clock tree,     | -154.9   | -2,745.3    | -0.1     | not run  | not run   | 51,373 cells  |
|     |       |         | repaired        |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 06  | top   | 240d5ce | global route,   | -184.5   | -3,573.9    | -1.0     | 0        | not run   | 51,787 cells  |
|     |       |         | repaired        |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 08  | tile  | 564260f | detailed route  | -14.3    | -125.8      | +2.8     | 0        | 0 router  | 53.6%         |
|     |       |         |                 |          |             |          |          | markers   |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 08  | tile  | 564260f | ECO, flavour    | +2.3     | 0.0         | +2.2     | not run  | not run   | 53.6%         |
|     |       |         | swaps           |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 08  | tile  | 564260f | sign-off,       | +2.2     | 0.0         | +2.3     | not run  | 0 judged  | 53.6% of      |
|     |       |         | SIGNOFF PASS    |          |             |          |          |           | 155.5 x 51.8  |
|     |       |         |                 |          |             |          |          |           | um            |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 07  | top   | 582a35a | detailed route  | -169.7   | -5,967.4    | -22.6    | 0        | 0 router  | 51,787 cells  |
|     |       |         |                 |          |             |          |          | markers   |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 09  | top   | da51ae7 | ECO, repaired   | -92.1    | -1,181.8    | -4.8     | not run  | 0 router  | 52,588 cells  |
|     |       |         | and rerouted    |          |             |          |          | markers   |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 09  | top   | da51ae7 | sign-off, FAIL  | -92.1    | -1,182      | -5.3     | not run  | drc pass, | 48.0% of      |
|     |       |         |                 |          |             |          |          | 8 shorts  | 640.2 x 239.8 |
|     |       |         |                 |          |             |          |          |           | um            |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 11  | tile  | 20da092 | clock tree      | +0.2     | 0.0         | +5.9     | not run  | not run   | 53.3%         |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 11  | tile  | 20da092 | global route    | -3.0     | -7.4        | +6.0     | 0        | not run   | 53.3%         |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 11  | tile  | 20da092 | detailed route  | -3.3     | -9.3        | +0.1     | 0        | 0 router  | 53.3%         |
|     |       |         |                 |          |             |          |          | markers   |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 11  | tile  | 20da092 | ECO             | +2.1     | 0.0         | +4.3     | not run  | not run   | 53.3%         |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 11  | tile  | 20da092 | sign-off,       | +1.9     | 0.0         | +4.1     | not run  | 0 judged  | 53.3% of      |
|     |       |         | SIGNOFF PASS    |          |             |          |          |           | 155.5 x 51.8  |
|     |       |         |                 |          |             |          |          |           | um            |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 12  | top   | 5e96622 | clock tree,     | -17.6    | -26.3       | -4.1     | not run  | not run   | 73,627 cells  |
|     |       |         | useful skew     |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 12  | top   | 5e96622 | global route,   | -31.6    | -40.7       | +4.7     | 0        | not run   | 73,683 cells  |
|     |       |         | repaired        |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 12  | top   | 70fb19e | detailed route  | -42.9    | -2,219.9    | -8.5     | 0        | 0 router  | 49.6%         |
|     |       |         |                 |          |             |          |          | markers   |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 13  | top   | aa44cf0 | routed ECO,     | not      | not         | not      | not run  | router    | 49.6%         |
|     |       |         | stopped by      | reached  | reached     | reached  |          | stopped   |               |
|     |       |         | DRT-1231        |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 13  | top   | 12d0e81 | routed ECO      | -45.9    | -335.6      | +5.4     | not run  | 0 router  | 49.6%         |
|     |       |         |                 |          |             |          |          | markers   |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 13  | top   | 12d0e81 | final, flat     | -43.7    | -1,548.4    | +5.4     | not run  | sign-off  | 49.6% of      |
|     |       |         | timing          | flat     | flat        | flat     |          | routing   | 640.2 x 239.8 |
|     |       |         |                 |          |             |          |          | check not | um, 74,855    |
|     |       |         |                 |          |             |          |          | ended     | cells         |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 14  | top   | 6ff4b6d | threshold-      | -41.9    | -166.6      | +5.4     | not run  | no wire   | 74,855 cells, |
|     |       |         | voltage ECO,    |          |             |          |          | changed   | 6.0% SLVT     |
|     |       |         | flops too (14a) |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 14  | top   | 6ff4b6d | sign-off of     | -41.9    | -166.6      | +5.4     | not run  | 0 judged, | 49.6% of      |
|     |       |         | 14a, SIGNOFF    |          |             |          |          | no router | 640.2 x 239.8 |
|     |       |         | FAIL, 25 passed |          |             |          |          | marker    | um            |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 14  | top   | e9c8ddf | threshold-      | -41.9    | -219.9      | +5.4     | not run  | no wire   | 74,855 cells, |
|     |       |         | voltage ECO,    |          |             |          |          | changed   | 6.0% SLVT     |
|     |       |         | flops kept      |          |             |          |          |           |               |
|     |       |         | (14b), final    |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 14  | top   | e9c8ddf | flat timing of  | -39.7    | -1,004.1    | +5.4     | not run  | not run   | 49.6%         |
|     |       |         | 14b             | flat     | flat        | flat     |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 14  | tile  | 6ff4b6d | sign-off,       | +1.9     | 0.0         | +4.1     | not run  | 0 judged  | 53.3% of      |
|     |       |         | SIGNOFF PASS,   |          |             |          |          |           | 155.5 x 51.8  |
|     |       |         | views rewritten |          |             |          |          |           | um            |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 15  | top   | e9c8ddf | sign-off of     | -41.9    | -219.9      | +5.4     | not run  | drc pass, | 49.6% of      |
|     |       |         | 14b, FAIL on    |          |             |          |          | routing   | 640.2 x 239.8 |
|     |       |         | clocks          |          |             |          |          | not read  | um            |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 15  | tile  | de8c01d | ECO, empty      | +2.1     | 0.0         | +4.3     | not run  | not run   | 53.3%         |
|     |       |         | build           |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 15  | top   | de8c01d | global route,   | -54.6    | -279.2      | +2.6     | not read | not run   | 76,250 cells  |
|     |       |         | empty build,    |          |             |          |          |           |               |
|     |       |         | 25% slew margin |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 16  | tile  | 96adf49 | detailed route, | -11.5    | -98.8       | +1.1     | 0        | 0 router  | 53.9%         |
|     |       |         | one-hot slice   |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 16  | tile  | 96adf49 | final           | +2.7     | 0.0         | +6.0     | 0        | not run   | 53.9%, 25,843 |
|     |       |         |                 |          |             |          |          |           | cells         |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 16  | tile  | 384d66b | sign-off,       | +2.8     | 0.0         | +6.0     | not run  | 0 judged  | 53.9% of      |
|     |       |         | SIGNOFF PASS    |          |             |          |          |           | 155.5 x 51.8  |
|     |       |         |                 |          |             |          |          |           | um            |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 16  | top   | 384d66b | global route,   | -31.5    | -151.5      | -9.9     | 0        | not run   | 74,605 cells  |
|     |       |         | one-hot slice,  |          |             |          |          |           |               |
|     |       |         | skew chains     |          |             |          |          |           |               |
|     |       |         | per square      |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 16  | top   | 384d66b | detailed route  | -65.2    | -9,506.2    | -31.8    | 0        | 0 router  | 49.7%         |
|     |       |         | (own report)    |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 16  | top   | e5088b9 | routed ECO      | -34.5    | -479.6      | +4.1     | 0        | 0 router  | 49.7%         |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 16  | top   | e5088b9 | threshold-      | -16.7    | -67.7       | +0.5     | 0        | no wire   | 74,766 cells, |
|     |       |         | voltage ECO and |          |             |          |          | changed   | 5.3% SLVT     |
|     |       |         | final           |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 16  | top   | e5088b9 | flat timing     | -15.5    | -437.5      | +5.5     | not run  | not run   | 49.7%         |
|     |       |         |                 | flat     | flat        | flat     |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 16  | top   | e5088b9 | sign-off,       | -16.7    | -67.7       | +0.9     | not run  | drc pass, | 49.7% of      |
|     |       |         | SIGNOFF FAIL,   |          |             |          |          | routing   | 640.2 x 239.8 |
|     |       |         | 27 passed       |          |             |          |          | pass      | um            |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 17  | tile  | ea21943 | final, make     | +2.7     | 0.0         | +6.0     | 0        | not run   | 53.9%, 25,843 |
|     |       |         | signoff from an |          |             |          |          |           | cells         |
|     |       |         | empty build     |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 17  | tile  | ea21943 | sign-off,       | +2.8     | 0.0         | +6.0     | not run  | 0 judged  | 53.9% of      |
|     |       |         | SIGNOFF PASS    |          |             |          |          |           | 155.5 x 51.8  |
|     |       |         |                 |          |             |          |          |           | um            |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 17  | top   | ea21943 | routed ECO,     | -48.7    | -515.1      | +4.1     | 0        | 0 router  | 49.7%         |
|     |       |         | delay cells     |          |             |          |          |           |               |
|     |       |         | ahead of pin    |          |             |          |          |           |               |
|     |       |         | buffers         |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 17  | top   | ea21943 | threshold-      | -17.6    | -58.1       | +0.5     | 0        | no wire   | 74,766 cells, |
|     |       |         | voltage ECO and |          |             |          |          | changed   | 5.3% SLVT     |
|     |       |         | final           |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 17  | top   | ea21943 | flat timing     | -16.4    | -396.7      | +4.9     | not run  | not run   | 49.7%         |
|     |       |         |                 | flat     | flat        | flat     |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 17  | top   | e6d74de | sign-off,       | -17.6    | -58.1       | +0.9     | not run  | drc pass, | 49.7% of      |
|     |       |         | SIGNOFF OPEN,   |          |             |          |          | routing   | 640.2 x 239.8 |
|     |       |         | 29 passed,      |          |             |          |          | pass      | um            |
|     |       |         | slack open      |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 18  | top   | 4c2a35f | 18a: global     | -52.1    | -2,750.1    | +1.1     | 0        | not run   | 49.7%         |
|     |       |         | route,          |          |             |          |          |           |               |
|     |       |         | resistance-     |          |             |          |          |           |               |
|     |       |         | aware, raw      |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 18  | top   | 4c2a35f | 18b: global     | -1.1     | -1.1        | -2.2     | 0        | not run   | 49.8%         |
|     |       |         | route, hops     |          |             |          |          |           |               |
|     |       |         | moved to M6     |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 18  | top   | a2301fd | 18c: global     | -27.9    | -53.4       | -1.5     | 0        | not run   | 49.8%         |
|     |       |         | route           |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 18  | top   | b90ef33 | 18c': global    | -27.9    | -58.3       | -1.5     | 0        | not run   | 49.8%         |
|     |       |         | route           |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 18  | top   | f388ed1 | 18d: global     | -23.1    | -58.2       | -1.6     | 0        | not run   | 49.7%         |
|     |       |         | route           |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 18  | tile  | d34cd7b | 18e: final      | +2.1     | 0.0         | +6.0     | 0        | not run   | 53.9%         |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 18  | top   | f388ed1 | 18e: global     | -32.7    | -284.0      | -7.7     | 0        | not run   | 49.8%         |
|     |       |         | route           |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 18  | top   | f388ed1 | 18f: global     | -32.7    | -284.0      | -7.7     | 0        | not run   | 49.8%         |
|     |       |         | route           |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 18  | tile  | d34cd7b | 18e: sign-off,  | +2.6     | 0.0         | +5.8     | not run  | drc pass, | 53.9%         |
|     |       |         | SIGNOFF PASS,   |          |             |          |          | routing   |               |
|     |       |         | 28 passed       |          |             |          |          | pass      |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 18  | top   | f388ed1 | 18g: global     | -16.8    | -56.9       | +2.6     | 0        | not run   | 49.7%         |
|     |       |         | route           |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 19  | top   | f388ed1 | 18g: routed ECO | -12.5    | -190.5      | +2.9     | 0        | 0 router  | 49.7%         |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 19  | top   | f388ed1 | 18g: threshold- | -8.7     | -12.1       | +3.9     | 0        | 0 router  | 49.7%         |
|     |       |         | voltage ECO     |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 19  | top   | 3aacb27 | 19a: global     | -0.6     | -0.6        | +2.6     | 0        | not run   | 49.7%         |
|     |       |         | route           |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 19  | top   | 3aacb27 | 19a: detailed   | -75.7    | -6069.5     | -5.3     | 0        | 0 router  | 49.7%         |
|     |       |         | route           |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 19  | top   | 3aacb27 | 19a: first      | +2.0     | 0.0         | -0.8     | 0        | 0 router  | 49.7%         |
|     |       |         | routed ECO and  |          |             |          |          |           |               |
|     |       |         | threshold-      |          |             |          |          |           |               |
|     |       |         | voltage ECO     |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 19  | top   | 0ed2cd1 | 19a: second     | -2.8     | -2.8        | +2.0     | 0        | 0 router  | 49.7%         |
|     |       |         | routed ECO to   |          |             |          |          |           |               |
|     |       |         | final           |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 20  | tile  | cf9c31d | sign-off, make  | +2.6     | 0.0         | +5.8     | not run  | 0 judged  | 53.9% of      |
|     |       |         | signoff from an |          |             |          |          |           | 155.5 x 51.8  |
|     |       |         | empty build,    |          |             |          |          |           | um            |
|     |       |         | SIGNOFF PASS    |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 20  | top   | cf9c31d | global route    | -0.6     | -0.6        | +2.6     | 0        | not run   | 49.7%         |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 20  | top   | cf9c31d | detailed route  | -75.7    | -6069.5     | -5.3     | 0        | 0 router  | 49.7%         |
|     |       |         |                 |          |             |          |          | markers   |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 20  | top   | cf9c31d | routed ECO,     | -28.9    | -363.8      | +1.6     | 0        | 0 router  | 49.7%         |
|     |       |         | ring_clk        |          |             |          |          | markers   |               |
|     |       |         | buffers         |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 20  | top   | cf9c31d | threshold-      | +1.0     | 0.0         | +1.2     | 0        | no wire   | 73,251 cells, |
|     |       |         | voltage ECO and |          |             |          |          | changed   | 4.6% SLVT     |
|     |       |         | final           |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 20  | top   | cf9c31d | flat timing     | +5.6     | 0.0         | -0.3     | not run  | not run   | 49.7%         |
|     |       |         |                 | flat     | flat        | flat     |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 20  | top   | cf9c31d | sign-off,       | +1.0     | 0.0         | +1.2     | not run  | drc pass, | 49.7% of      |
|     |       |         | SIGNOFF FAIL,   |          |             |          |          | routing   | 640.2 x 239.8 |
|     |       |         | 28 passed, only |          |             |          |          | pass      | um            |
|     |       |         | pending rows    |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 21  | top   | 7b8cbcb | global route,   | +0.2     | 0.0         | -4.6     | 0        | not run   | 49.8%         |
|     |       |         | views at the    |          |             |          |          |           |               |
|     |       |         | delivered clock |          |             |          |          |           |               |
|     |       |         | edge            |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 22  | tile  | 91afa62 | sign-off, make  | +2.6     | 0.0         | +5.8     | not run  | 0 judged  | 53.9% of      |
|     |       |         | signoff from an |          |             |          |          |           | 155.5 x 51.8  |
|     |       |         | empty build,    |          |             |          |          |           | um            |
|     |       |         | SIGNOFF PASS,   |          |             |          |          |           |               |
|     |       |         | --release PASS  |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 22  | top   | 91afa62 | global route    | +0.2     | 0.0         | -4.6     | 0        | not run   | 49.8%         |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 22  | top   | 91afa62 | detailed route  | -59.9    | -6095.4     | -14.3    | 0        | 0 router  | 49.8%         |
|     |       |         |                 |          |             |          |          | markers   |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 22  | top   | 91afa62 | routed ECO      | -46.5    | -523.5      | +1.6     | 0        | 0 router  | 49.8%         |
|     |       |         |                 |          |             |          |          | markers   |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 22  | top   | 91afa62 | threshold-      | +0.7     | 0.0         | +1.9     | 0        | no wire   | 74,335 cells, |
|     |       |         | voltage ECO and |          |             |          |          | changed   | 4.5% SLVT     |
|     |       |         | final           |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 22  | top   | 91afa62 | flat timing     | -3.0     | -7.5        | +2.0     | not run  | not run   | 49.8%         |
|     |       |         |                 | flat     | flat        | flat     |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 22  | top   | 91afa62 | sign-off,       | +0.4     | 0.0         | +1.9     | not run  | drc pass, | 49.8% of      |
|     |       |         | SIGNOFF FAIL,   |          |             |          |          | routing   | 640.2 x 239.8 |
|     |       |         | 29 passed,      |          |             |          |          | pass      | um            |
|     |       |         | record only     |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+
| 22b | top   | f4ae97a | global route,   | 0.0      | 0.0         | +3.3     | 0        | not run   | 49.8%         |
|     |       |         | own driver at   |          |             |          |          |           |               |
|     |       |         | each slow lane  |          |             |          |          |           |               |
|     |       |         | clock gate      |          |             |          |          |           |               |
+-----+-------+---------+-----------------+----------+-------------+----------+----------+-----------+---------------+

Run 03 is the mutant analysis of the function checks and has no layout. Run
10 is the schedule of `make signoff` from recorded stage times and built
nothing. Run 12's stages up to global route read the tile of run 11. Run
13 continues run 12's database; its sign-off ran in parts (its record,
section 4). Run 14 continues run 13's routed ECO database with stages run
by hand on the commit named (its record, introduction). Run 15's
build folders were lost with the machine before they ended; its figures
were read from the logs as the runs went on. Run 16's top stages from the
routed ECO on ran in a second `make signoff` on commit e5088b9 (its
record, introduction). Run 17 is one `make signoff` from an empty build
on commit ea21943; its top sign-off read the pending rows of e6d74de,
which changed nothing else (its record, introduction).

Run 18 judged the restructured allocation path at global route in builds
18a to 18g, each in a scratch build folder (its record, section 2); only
18g met the gate for detailed routing. Its commit column names the commit that holds each build's
scripts; 18a and 18b ran the RTL of 4c2a35f before its grant OR module,
18d had INVx4 chain starts and SDFHx1 grant flops, and 18e used the tile
of its first build on the new request budget, before d34cd7b's second slew
repair. 18f ran the margin pass at 55 ps, which f388ed1 raises to 70. The
tile's final row is its final stage's own timing, the next its sign-off.

Run 19 continues 18g's routed database through its ECOs with the scripts
of f388ed1, and builds 19a in a scratch build folder from 18g's placement.
19a's first ECO row ran the scripts of 3aacb27, and its second ECO and
final stage those of 0ed2cd1, both on the same routed database.

Run 20 is one `make signoff` from an empty build started on commit
bfee9f6; every project file that its stages read equals commit cf9c31d's
(its record, section 1), and its top sign-off read the pending list of
56d1c22. Run 21 builds the top to global route in a scratch build folder on
run 20's tile, with the tile's views written by commit 7b8cbcb.

Run 22 is one `make signoff` from an empty build on commit 91afa62; only
documents changed while it ran before its final stage (its record, section
1). Its top's record was renewed after the run. Build 22b ran the clock
tree stage of f4ae97a at 4 threads and its global route at 6, in a scratch
build folder from run 22's stitched top; 7ed6989 took that change back.
