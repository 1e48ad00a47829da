Outlines from the synthesized partitions
========================================

The plan sized the outlines from estimated cell counts. The partitions now synthesize from complete RTL (``TAPS`` = 9), so the outlines were sized again from the netlists, for the starting utilization of the specification (section Floorplan): 63% for the equalizer and 56% for the update partition.

Synthesis
---------

Run ``synth_partitions`` (the netlists of ``make synth-<level>``; the top with the partitions as black boxes).

============= ======= ========= ========================= ============================
Level         Cells   Registers Area with SRAMs (um2)     Slack on the layout estimate
============= ======= ========= ========================= ============================
``luteq_eq``  17,684  3,293     5,560.4                   4 ps
``luteq_upd`` 30,164  5,002     7,729.7                   2 ps
``luteq``     7,009   2,902     1,174.6 (own cells)       3 ps
============= ======= ========= ========================= ============================

Starting utilization
--------------------

Utilization is taken from the floorplan database, after the scan swap and the tie cells: standard cells, taps and SRAMs over the core rows, the sum that sign-off reports as ``utilisation_pct``. Run ``arm_209_place``, at its floorplan:

================= ============ ========== ============ =========== ============ ===========
Level             Outline (um) Core (um2) Cells (um2)  Taps (um2)  SRAMs (um2)  Utilization
================= ============ ========== ============ =========== ============ ===========
``luteq_eq_wide`` 209 x 76     15,188.9   3,077.5      93.4        2,809.0      39.4%
``luteq_eq_tall`` 76 x 209     15,247.1   3,077.5      123.8       2,809.0      39.4%
``luteq_upd``     125 x 125    15,019.2   4,487.1      160.4       3,745.3      55.9%
================= ============ ========== ============ =========== ============ ===========

The update partition sets the rest. Its cells and SRAMs (8,232 um2) with taps at 1.1% of the core need 14,990 um2 of core at 56%, a side of 122.4 um, so the outline is 125 um square.

At 63% the equalizer needs 9,440 um2 of core. With the short side held at 76 um that is an arm about 131 um long, which cannot hold the SRAM arrangement: two columns of five 33.6 um copies with their halos need about 175 um before any row runs between them. The pinwheel also ties the arm to the update partition, since each arm spans the next arm's short side, a channel and the centre: 76 + 8 + 125 = 209 um. The arms are therefore 209 um long and the equalizer starts at 39.4%.

A short side of 53.5 um with 186.5 um arms meets both targets within the pinwheel (run ``narrow_place``: 63.4% and 63.6%, die 268 um). Its placements met the placed target after repair, but a trial global route of the placed tall outline overflowed on 12,485 tracks and the wide one on 2,070. At a 37.3 um column pitch the stacked copies leave 3.7 um gaps, and every wire between the slice logic and the inner strip (refresh data to the outer column, read data of the inner column, the update outputs) crosses the columns there on M2 and M4. The wide outline's rows under its copies shrink to 13 um, and the sample window along the arm crowds them. The same netlists at 209 um overflowed on 23 tracks (wide) and none (tall).

===================== ================ ============== =====================
Outline (run)         EQ utilization   Placed WNS     Trial route overflow
===================== ================ ============== =====================
53.5 x 186.5          63.4%, 63.6%     0, -15.9 ps    2,070 and 12,485
(``narrow_repair``)
76 x 209              39.4%, 39.4%     0, 0           23 and 0
(``arm_209_place``)
===================== ================ ============== =====================

Outlines
--------

=================== ============ ============================================================
Level               Outline (um) Arrangement
=================== ============ ============================================================
``luteq_eq_wide``   209 x 76     five back-to-back pairs at 41.8 um (two slices of 20.9 um),
                                 25.1 um gaps, 12.5 um strips at the ends
``luteq_eq_tall``   76 x 209     two columns of five at 41.8 um, 16.2 um inner strip
``luteq_upd``       125 x 125    four groups of four, pins toward the centre
``luteq``           313 x 313    10 + 76 + 8 + 125 + 8 + 76 + 10 um across the die
=================== ============ ============================================================

The pairs follow the slices, so their pitch is 41.8 um rather than the plan's 40.8 um. The die is 97,969 um2. The refresh pins of an arm span the 125 um of inner edge that faces the update partition.

The starting utilization of the equalizer stays at 39.4%, and the floorplan check fails it on both outlines (40.7% after placement, against 55% to 73%). Reaching 63% needs another SRAM arrangement or another target. A tall outline with more than 3.7 um between stacked copies and the wide one with more room under its pairs were not tried in between.
