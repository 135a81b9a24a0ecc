.. ============================================================================
.. 15_top_signoff_empty_builds.rst    Whole top sign-off of 14b, empty builds
.. ============================================================================

==================================================================
Run 15: whole sign-off of the final top of 14b, and empty builds
==================================================================

Run 15 took the final top of run 14 (14b, commit e9c8ddf, with the tile of
run 11) through one whole sign-off run, and rebuilt the design from an
empty build folder twice on commit de8c01d. The machine that held the
first two parts was replaced before they ended, and their build folders
and logs went with it. Their figures below were read from the logs while
the runs went on. No file of the repository changed for this run but
runs/signoff.csv, which the sign-off run's record step wrote.

1 Whole sign-off of 14b
=======================

`signoff run signoff/swz_top.toml -j 12 --record` on the final top of 14b,
from 06:44 UTC, with the pending rows of commit de8c01d (setup at SS,
flat timing, make signoff).

.. code-block:: text

   check        verdict  note
   lock         PASS
   size         PASS
   design       PASS
   structure    PASS
   bench        PASS
   equiv        PASS
   coverage     PASS
   rtl          PASS
   gatesim      PASS
   mutants      PASS     survivor 110, as in run 03
   lvs          PASS
   electrical   PASS     13 of 13
   corners      PASS
   drc          PASS     3 of 3
   power        PASS     56.5103 mW (14a: 56.5117 mW)
   placement    PASS
   crossings    PASS
   exceptions   PASS
   constrained  PASS
   sdc          PASS
   antenna      N/A
   slack        OPEN     29 of 30, setup func SS on its pending row
   clocks       FAIL     slew/func/TT and slew/shift/TT: 60.879 ps (at
                         most 60) at u_allocator.gnt_sel_src[27]$_DFF_P_/CLK,
                         1 of 3,921 clock pins
   routing, ir, macros   not read

The record step wrote the run's figures to runs/signoff.csv, in which only
the power figure changed. The verdict line and the items of routing, ir
and macros were not read before the machine was replaced. With clocks
failing, the verdict is SIGNOFF FAIL whatever those three gave.

2 The clock slew at gnt_sel_src[27]
===================================

In 14b the flop u_allocator.gnt_sel_src[27] is an SDFHx1 in LVT again,
and its clock slew at TT went from 61.049 ps (14a, SLVT flop) to 60.879
ps. The flop's flavour is worth 0.17 ps, so run 14's diagnosis (an SLVT
clock pin loads the tree more) named a real effect that is too small to
be the cause. The clock path to the pin, read on the routed ECO's
database (10_eco), whose clock tree the threshold-voltage ECO did not
change:

.. code-block:: text

   net                    driver                     cell              sinks
   clk_regs tree          clkbuf_4_9__f_clk_regs     BUFx12 LVT
                          clkbuf_leaf_26_clk_regs    BUFx8 LVT
   skew stage 1           allocator_skew_buffer_284  BUFx4 LVT
   allocator_skew_285     allocator_skew_buffer_285  BUFx4 LVT         4

The pin hangs on the second of the two BUFx4 of useful skew that run 12
put in front of every allocator flop. A BUFx4 driving four flops over the
allocator's area gives an edge at the limit at TT. The clock tree stage
sizes the tree's own buffers to its slew target, but the useful-skew
buffers are added after it and only placed and legalized, not sized.

The fix belongs with the useful-skew buffers: each must meet the clock
slew limit at TT with the wire it drives. Either of two changes would
do. In the threshold-voltage ECO, a skew buffer whose sinks' clock slew
lies within 2 ps of 60 ps at TT goes to SLVT, which keeps outline and pins
and so moves no wire; this needs a typical-corner scene in that stage,
which now times SS and FF only. At the clock tree stage, the skew buffers
could be BUFx6f or drive fewer flops each, which costs a new detailed
route. Neither was written in this run; both need a routed top to check.

3 make from an empty build (first attempt)
==========================================

A clean clone of commit de8c01d with an empty build folder ran `make -k -j
8 TILE_THREADS=8 TILE_VIEW_THREADS=4 TOP_THREADS=12 TOP_VIEW_THREADS=2
final-tile views-tile grt-top`, from 06:46 UTC, beside the sign-off run
of section 1 (twelve threads) and a test run of eight threads. It ended
after the top's global route, as asked.

The tile came out as in run 11, figure for figure: detailed route -3.3
ps setup and -9.3 ps TNS, ECO +2.1 ps setup and +4.3 ps hold at FF, 53.3%
utilization, 25,504 cells. Its detailed route took about 60 minutes
against 23 minutes alone (section 4).

The top's global route ran with the 25% slew margin of run 13, section 2,
which had built no layout before:

.. code-block:: text

   stage                    wall time    peak     threads
   top global route         2,304.8 s    3.5 GB   12

   setup at SS, before repair         -136.8 ps
   setup at SS, after repair          -54.6 ps, TNS -279.2 ps, 8 endpoints
   worst endpoint                     g_tile[3] gnt_sel_src[0]
   hold at FF                         +2.6 ps
   cells                              76,250, of which 2,160 slew buffers

Run 12's global route read -31.6 ps on views without the derate addition.
With the derates of run 13 the views are the more pessimistic by 6 to 8
ps on lanes, and the grant selects into tile 3 lead here. The top's
detailed route did not start, because it needs about 32 GB and the
sign-off run of section 1 held 26 GB.

4 make signoff from an empty build (second attempt)
===================================================

On the new machine, `make signoff` started at 15:24 UTC on a clean clone
of commit de8c01d with an empty build folder, with nothing else on the
machine but unit benches of three threads at most. From recorded stage
times its critical path is over nine hours, so it could not end in this
working session. It was run to measure the stages alone, and was stopped
at 16:38 UTC when the top's detailed route had just started, to leave the
machine to CI. Stage times (from each stage's log):

.. code-block:: text

   stage                    threads   wall time    peak
   tile synthesis           1         32.8 s       0.5 GB
   top synthesis            1         27.3 s       0.5 GB
   tile floorplan to pins   8         25.0 s       0.5 GB
   tile global placement    8         71.8 s       0.8 GB
   tile detailed placement  8         28.1 s       1.0 GB
   tile scan stitch         8         19.6 s       0.9 GB
   tile clock tree          8         98.1 s       1.4 GB
   tile global route        8         209.8 s      1.6 GB
   tile detailed route      8         1,397.2 s    11.8 GB
   tile ECO                 8         67.2 s       1.7 GB
   tile final stage         8         70.8 s       2.0 GB
   tile GDS merge           1         5.6 s        0.6 GB
   tile views, SS TT FF     4 each    74.2, 62.9, 62.7 s, side by side, 1.0 GB
   top floorplan to pins    12        46.0 s       0.7 GB
   top placement            12        324.5 s      4.0 GB
   top scan stitch          12        25.9 s       1.4 GB
   top clock tree           12        248.1 s      1.6 GB
   top global route         12        1,678.0 s    3.5 GB
   tile sign-off, whole     -j 6      896.6 s      6.4 GB

The tile's detailed route took 23 min 17 s alone here against 1 h 0 min
under load in section 3. The tile's chain with its views took 37 minutes,
and the top reached the end of its global route 74 minutes after the
start.

The tile's ECO gave +2.1 ps setup at SS and +4.3 ps hold at FF at 53.3%,
as in run 11. The tile's whole sign-off ran beside the top's stages:

.. code-block:: text

   SIGNOFF PASS swz_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   figures: setup_slack_ns=0.001906 hold_slack_ns=0.004075
   power_mw=3.7063 synth_cells=20639

The own checks of the tile that `make signoff` runs all passed:

.. code-block:: text

   xsim                 36 passed, 0 failed
   scan-shift-tile      8 passed, 0 failed
   vt-share-tile        SLVT 7.8% of 25504 cells, limit 25%
   utilization-tile     1 passed, 0 failed
   targets-tile-final   18 passed, 0 failed

The top's global route gave the figures of section 3 exactly: -136.8 ps
at SS before repair, -54.6 ps (TNS -279.2 ps) after, +2.6 ps hold at FF,
76,250 cells, 2,160 slew buffers, and no overflow on any layer (M3 the
fullest at 64.8%).

`make ci` through .ci/run, with an empty HOME, on a clean clone of commit
02daa7d (this run's records on the code of de8c01d) after the empty
build was stopped: "ci: 12 passed, 0 failed" in 9 min 50 s.

5 Not done, and why
===================

- The whole sign-off run of 14b was not read to its end; its verdict is
  FAIL on clocks. No whole run of the top has ended without a failure
  outside signoff/pending.
- The fix of the clock slew at the useful-skew buffers (section 2) was not
  written, since no routed top was left to check it on.
- Neither empty build got past the start of the top's detailed route, so
  `make signoff` has still not run to its end. By the stage times above
  and those of runs 12 to 14, the top's detailed route, routed ECO, final
  stage and sign-off would need about 7 h 30 min more after its global
  route.
- The allocator's RTL change (slice decode in the tile's broadcast
  register) has not been made. It needs its design review, interface,
  documentation and pin placement before it can land.
