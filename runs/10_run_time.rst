.. ============================================================================
.. 10_run_time.rst    Parallel make signoff and its critical path
.. ============================================================================

===================================================
Run 10: parallel make signoff and its critical path
===================================================

`make signoff` built both levels and then ran both sign-off runs and the
own checks one after another, about 12 hours from an empty build with the
stage times recorded in runs 06 to 09. It now runs as one parallel make in
which every stage and check starts once what it reads is built. No build
was run for this record. The figures below are the recorded stage times
put on the new schedule.

1 Faults of the serial target
=============================

`make -n signoff` on an empty build folder stopped before the top's scan
chains, because no rule made the tile's FF view. A parallel make would
stop there too, since only the order of the serial goals let the view
exist in time.

.. code-block:: text

   make[1]: *** No rule to make target '.../swz_tile/swz_tile_ff.lib', needed by '.../swz_top/6_stitch.stamp'.  Stop.
   signoff: the build stopped, no check was run

The same plan ran the placed abstract after `views-tile`, since the top's
floorplan named swz_tile.lef and swz_tile_ss.lib, which the abstract rule
owned. From an empty build the placed LEF and SS view would have replaced
the routed ones, and the top would have been built and signed off on them.
The routed views now own those names (and the TT and FF files), and the
abstract leaves a marker. The top's floorplan therefore waits for the
routed tile, as it did in the runs that closed the top (run 06 read the
routed tile's views). `make place-top` on an empty build now routes the
tile first. `make abstract-tile` still writes the placed views for early
work, under the same names.

2 Schedule
==========

Each stage keeps one pinned thread count, because placement and routing
may come out differently on another count. The pins are eight threads for
the tile and twelve for the top, the counts of run 11, which rebuilds both
levels from an empty build. Runs 06 to 09 used six for the tile and eight
for the top, and the figures below are theirs. The three
views of a level run side by side, at four threads each for the tile and
two for the top. Each check writes its log with its wall time, peak memory
and exit status, and a failing check stops none of the others. The tile's
own checks run one after another, as do the top's, since some share a
report file.

The top's sign-off is not split. A run with `--only` is no sign-off
(SIGNOFF PARTIAL), so the verdict of split groups would have to be put
together by the project. It would also gain little. In run 09 the routing
check worked from the first minutes to the end, with its ten router
sessions (four threads each) one after another from 09:21 to 12:12, while
every other check had ended after 10,523 s of the 11,285 s.

The table gives the critical path from an empty build, with the wall time
and peak memory that the named run recorded in the stage's log. Where the
thread count differs from that run's, the recorded time is kept.

+----------------------------------------+----------+---------------+--------------+--------+
| Stage on the critical path             | Threads  | Wall time     | Peak memory  | Run    |
+========================================+==========+===============+==============+========+
| tile synthesis                         | 1        | 1 min         | 0.5 GB       | 08     |
+----------------------------------------+----------+---------------+--------------+--------+
| tile floorplan to detailed placement   | 6        | 6 min 38 s    | 0.9 GB       | 08     |
+----------------------------------------+----------+---------------+--------------+--------+
| tile scan chains, tree, global route   | 6        | 18 min 43 s   | 1.6 GB       | 08     |
+----------------------------------------+----------+---------------+--------------+--------+
| tile detailed route                    | 6        | 1 h 18 min    | 11.2 GB      | 08     |
+----------------------------------------+----------+---------------+--------------+--------+
| tile ECO and final                     | 6        | 5 min 47 s    | 2.0 GB       | 08     |
+----------------------------------------+----------+---------------+--------------+--------+
| tile views SS, TT, FF side by side     | 3 x 4    | 1 min 23 s    | 1.0 GB each  | 08     |
+----------------------------------------+----------+---------------+--------------+--------+
| top floorplan to placement             | 8        | 13 min 41 s   | 3.9 GB       | 06     |
+----------------------------------------+----------+---------------+--------------+--------+
| top scan chains and clock tree         | 8        | 16 min 43 s   | 1.4 GB       | 06     |
+----------------------------------------+----------+---------------+--------------+--------+
| top global route and repair            | 8        | 18 min 24 s   | 3.2 GB       | 06     |
+----------------------------------------+----------+---------------+--------------+--------+
| top detailed route                     | 8        | 2 h 55 min    | 29.2 GB      | 07     |
+----------------------------------------+----------+---------------+--------------+--------+
| top routed ECO                         | 8        | 1 h 40 min    | 31.1 GB      | 09     |
+----------------------------------------+----------+---------------+--------------+--------+
| top final                              | 8        | 19 min 20 s   | 11.5 GB      | 09     |
+----------------------------------------+----------+---------------+--------------+--------+
| top GDS                                | 1        | 56 s          | not recorded | 09     |
+----------------------------------------+----------+---------------+--------------+--------+
| top sign-off                           | -j 8     | 3 h 8 min     | not recorded | 09     |
+----------------------------------------+----------+---------------+--------------+--------+
| IR maps                                | 1        | 1 min         | not recorded | 09     |
+----------------------------------------+----------+---------------+--------------+--------+
| critical path                          |          | 10 h 46 min   |              |        |
+----------------------------------------+----------+---------------+--------------+--------+

The tile's views were recorded at six threads, one at a time (79 to 83 s).
The top's detailed route took 2 h 37 min from its start to the end of its
extraction, where its log stops. Its SPEF and reports came from a separate
session that ended 17 minutes later, and that time is counted. The IR maps
were written within 31 s, and their start was not recorded.

The next table lists what runs beside the critical path. The jobs of
about 30 GB follow one another on the path itself.

+-----------------------+------------------------------------------------+-------------+
| Beside                | Jobs                                           | Threads     |
+=======================+================================================+=============+
| the tile's build      | top synthesis (1 min), reset simulation        | 6 + 2       |
+-----------------------+------------------------------------------------+-------------+
| the top's floorplan   | tile GDS, tile sign-off (40 min, run 08), then | 8 + 6 + 3   |
| to global route       | the tile's own checks, scan shift (79 s,       |             |
|                       | Verilator at three jobs) first                 |             |
+-----------------------+------------------------------------------------+-------------+
| the top's route, ECO  | nothing                                        | 8           |
| and final             |                                                |             |
+-----------------------+------------------------------------------------+-------------+
| the top's sign-off    | top GDS and views (3.5 GB each, run 09), then  | 8 + 6, then |
|                       | the top's own checks (scan shift 5 min 29 s)   | 8 + 3 + 2   |
|                       | and flat timing (two sessions, 15 min 25 s)    |             |
+-----------------------+------------------------------------------------+-------------+

Two phases use fewer than the 15 cores. The tile's build leaves nine free
for 1 h 52 min, and the top's route, ECO and final leave seven free for
4 h 55 min. The 17 threads beside the top's placement last the 79 s of the
tile's scan shift build.

3 Before and after
==================

The table compares the serial target with the parallel one. Both figures
are sums of the recorded stage times, the serial one with about half an
hour for the own checks, whose times were not all recorded.

+------------------------------+------------------------+------------------------+
| Figure                       | serial                 | parallel               |
+==============================+========================+========================+
| wall time from an empty      | about 12 h 8 min       | about 10 h 46 min      |
| build                        |                        |                        |
+------------------------------+------------------------+------------------------+
| tile sign-off                | after both builds      | beside the top's build |
+------------------------------+------------------------+------------------------+
| own checks                   | after both sign-offs   | beside the top's build |
|                              |                        | and sign-off           |
+------------------------------+------------------------+------------------------+
| views of three corners       | one after another      | side by side           |
+------------------------------+------------------------+------------------------+
| `make -n` from an empty      | stops at the tile's FF | lists every stage and  |
| build                        | view                   | check                  |
+------------------------------+------------------------+------------------------+

The schedule was also run once with every tool replaced by a wait of a
hundredth of its recorded time (2 h 37 min for the top's detailed route).
It ended after 381 s, 10 h 35 min at full scale, with every check in its
own log and the summary lines of before.

4 Not met
=========

The schedule reaches neither six hours nor seven. Three spans hold the
path above them: the tile's chain to its views (1 h 52
min), the top's stages from floorplan to final (5 h 43 min) and the top's
sign-off (3 h 8 min). None of them can start before the one ahead
of it ends. Reading the placed tile's views in the top's stages up to
global route, from a folder of their own, would move those stages beside
the tile's build and give about 9 h 57 min. That changes the inputs of
the top's placement, tree and repair from those of the runs that closed
it, and was not done. Eight threads for the top's router were kept
because their memory is known (29.2 and 31.1 GB). Its time at more threads
has not been measured. With the placed views and the top's route and ECO
at half their time, the path would still stay above 7.5 hours.

`make signoff` itself was not run, nor any stage at the new view thread
counts. The peak memory of both sign-off runs and of the own checks was
never recorded. Their logs now hold it, and `make run-times` lists every
stage and check of a build with its start, wall time, peak memory and
threads.
