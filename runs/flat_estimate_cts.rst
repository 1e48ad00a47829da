Flat estimate after the partitions' clock trees
===============================================

The flat timing, clock tree and SLVT scripts were first run on the clock-tree databases of every level (the partitions' ``4_cts`` and the top's, before routing), with placement parasitics estimated from the DEFs. Every figure here is an estimate: no level had been routed, the register files have typical views with a 10% derate, and the top's tree was the one built on the partitions' placed views.

Clock, slow corner, from the corner pin (run ``flat_estimate_cts``):

================= ========================== ========= ================ =======================
Level             Own tree min/mean/max (ps) Skew (ps) Top's trunk (ps) Flat insertion max (ps)
================= ========================== ========= ================ =======================
``luteq_eq_tall`` 253 / 281 / 363            110       248, 278         609, 641
``luteq_eq_wide`` 256 / 271 / 342            86        244, 294         568, 616
``luteq_upd``     213 / 233 / 271            58        329              583
================= ========================== ========= ================ =======================

The largest insertion, 641 ps, is inside the 650 ps limit, but the skew across the hierarchy is 159 ps against 120, the equalizer trees exceed the 320 ps budget and 60 ps of skew, and the latest sink of every equalizer is a lookup register file's read clock. The routed partitions that followed hang every register file on its own buffer beside its pins (run ``route_final``), which this estimate predates.

Each quadrant's worst flat path to its farthest master bank, functional mode, slow corner:

========= ====================== ========== =========
Quadrant  Farthest bank          Setup (ps) Hold (ps)
========= ====================== ========== =========
``u_eq0`` ``g_bank[12]``, 212 um 45.0       41.6
``u_eq1`` ``g_bank[8]``          45.4       49.6
``u_eq2`` ``g_bank[0]``          31.4       51.6
``u_eq3`` ``g_bank[4]``          27.3       48.1
========= ====================== ========== =========

At the fast corner the quadrant paths keep 8 to 10 ps of hold. "Farthest" is the largest Manhattan distance from the mean of the equalizer's update output pins to the centre of a bank, and a path is followed stage by stage from the update outputs to that bank's write. The whole flat run failed: setup -249 ps on a lockup latch into the update partition's scan input, and hold -76 ps from ``config_in_data`` into the configuration engine. SLVT was 10.3% of 136,052 cells over the hierarchy.

None of this has been repeated on the routed, extracted layouts.
