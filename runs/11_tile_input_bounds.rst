.. ============================================================================
.. 11_tile_input_bounds.rst    Tile rebuilt and signed off at its input bounds
.. ============================================================================

=======================================================
Run 11: tile rebuilt and signed off at its input bounds
=======================================================

Run 09 timed the tile's inputs with an ideal edge, and its views set no
transition limit on them, while the top's lane taps and grant nets brought
80 to 375 ps to 6,446 of the tiles' pins. Flat timing then found 1,310 setup
misses at spine lanes, grant selects and ing_valid that the views passed.
This run times the tile at the bounds that section 8.5 of the specification
derives, 100 ps on the spine lanes and 50 ps on every other data input, and
carries the bounds into the views. The tile was rebuilt from an empty build
by `make TILE_THREADS=8 TILE_VIEW_THREADS=4 final-tile views-tile` and
signed off in full.

1 Constraints and views
=======================

The tile's SDC drives every input through a BUFx4 and loads it with the
wire that gives its bound at SS, 32 fF on the lanes and 14.5 fF elsewhere.
Sign-off's sdc check asks for set_driving_cell on every input, so the bound
is set by the driver's load rather than by set_input_transition. A one-off
sta session that read the routed tile of run 08 with this SDC gave -28.2 ps
on gnt_sel_src into the egress flops, -7.2 ps on core_rst and -1.1 ps on
ing_valid, and +23.9 ps on the lanes. With 32 fF on every input it gave
-58.8 ps, which is why the edge inputs carry the smaller load of their
shorter nets.

Each corner's view is now written twice in one session, with every data
input at its bound and with an ideal edge, and the two models are merged
line by line. Setup and recovery come from the bound and hold and removal
from the ideal edge, where each is largest, and every data pin gets its
bound as max_transition. The SDC's input drivers and loads are left out
while the views read it, since write_timing_model would add the loads to
the pins' capacitance. The placed views and the placed abstract use the
same script.

.. code-block:: text

   wrote .../swz_tile/swz_tile_ss.lib, 2662 inputs with a max_transition
   pin("gnt_sel_src[0]")  max_transition : 50.0;  capacitance : 2.0292;

2 Stages
========

The table gives the flow's own reports at each stage, at SS for setup and FF
for hold. Clocks are ideal before the clock tree.

+----------------------+-----------+----------+----------+----------------+
| Stage                | Setup WNS | Setup    | Hold WNS | Wall time at 8 |
|                      | (ps)      | TNS (ps) | (ps)     | threads        |
+======================+===========+==========+==========+================+
| detailed placement   | +1.9      | 0.0      | not run  | 65 s           |
+----------------------+-----------+----------+----------+----------------+
| clock tree           | +0.2      | 0.0      | +5.9     | 245 s          |
+----------------------+-----------+----------+----------+----------------+
| global route         | -3.0      | -7.4     | +6.0     | 475 s          |
+----------------------+-----------+----------+----------+----------------+
| detailed route       | -3.3      | -9.3     | +0.1     | 51 min 26 s    |
+----------------------+-----------+----------+----------+----------------+
| ECO                  | +2.1      | 0.0      | +4.3     | 157 s          |
+----------------------+-----------+----------+----------+----------------+

The worst setup paths at every stage run from gnt_sel_src through the
crossbar's select decode into the egress flops, the path that the bound
hurts most. The detailed route took 51 minutes at eight threads with 11.9
GB and ended with no marker. The stages from synthesis to the three views
add up to 1 h 18 min with the views side by side, against 1 h 52 min at six
threads in run 08.

+------------------------------+------------------+------------------+
| Figure                       | run 08           | run 11           |
+==============================+==================+==================+
| setup WNS at SS after ECO    | +2.3 ps          | +2.1 ps          |
+------------------------------+------------------+------------------+
| hold WNS at FF after ECO     | +2.2 ps          | +4.3 ps          |
+------------------------------+------------------+------------------+
| worst slew (limit 320 ps)    | 278.0 ps         | 293.9 ps         |
+------------------------------+------------------+------------------+
| cells                        | 25,816           | 25,504           |
+------------------------------+------------------+------------------+
| utilization                  | 53.6%            | 53.3%            |
+------------------------------+------------------+------------------+
| SLVT share                   | 7.6%             | 7.8%             |
+------------------------------+------------------+------------------+

3 Sign-off
==========

The full sign-off run with --record (`signoff run signoff/swz_tile.toml -j 4
--record`, 46 minutes beside the top's build) passed every check and wrote
the tile's rows of runs/signoff.csv.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 653 s
   PASS  power        4 of 4 items passed, 1234 s
   PASS  bench        16 of 16 items passed, 1671 s
   PASS  ir           2 of 2 items passed, 2097 s
   PASS  drc          3 of 3 items passed, 2601 s
   PASS  gatesim      24 of 24 items passed, 2612 s
   PASS  mutants      2 of 2 items passed, 2756 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS swz_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off reads setup slack +1.9 ps and hold slack +4.1 ps, 3.706 mW on the
workload at TT, and a worst static drop of 0.13% on either rail against the
tile's 0.6%. The deck ran on 36 of the 96 windows and judged no marker
outside the 13 rules that stock blocks also break. The goals check, new
with the outline goal on die area, passes. The bench now counts 16 items
with the ring bench of the tile alone (run 03), and the mutants check
caught all 30 and all 20 control mutants, 95% of the control mutants by the
design's own bench alone.

The first attempt at this sign-off ran with the ring check as a ninth tile
in the top's bench. The power check then measured that tile, whose clock
stands still in the workload, and failed (no clock of mode func runs in the
workload). The ring bench became an extra bench with the tile alone as its
design, and the run above was made after that change.

4 Not done
==========

The top has not yet been rebuilt and signed off on these views, so flat
timing at the bounds, the comparison of the ten worst endpoints of each
kind by view and flat, and the question of clock reconvergence credit
inside a view are still open (run 12).
