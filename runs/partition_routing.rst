Clock trees and routing of the partitions
=========================================

The three partitions of ``arm_209_place`` were taken through the clock tree, global and detailed routing, fill and the GDS merge at both corners (slow and fast). The runs that decided something are ``cts_memories``, ``grt_density20``, ``grt_reserve``, ``route_pin_access``, ``route_halo`` and ``route_final``, with the sign-off checks of ``route_final_signoff``.

Clock tree
----------

The tree is built with the memory clock pins taken off the clock, a skew limit of 60 ps and clock wires estimated on M5. After the tree the constraints are read again, so that port budgets count from the mean clock arrival, and setup and hold are repaired with a hold margin of 10 ps. Every net of the tree above the leaves carries a rule of double width and spacing on M4 and up.

Hanging each memory on the nearest leaf of the register tree failed in two ways. In ``luteq_eq`` nearly every register sits behind a slice's clock gate, so the first leaves found were gated ones, and when gated leaves were excluded the few free leaves lay up to 65 um from the memories. Each memory clock pin also loads 25 fF (0.025 pF in the memory's view), so a memory adds 50 fF to its leaf. With a small buffer of its own beside the pins (run ``cts_memories``), the memories of ``luteq_eq_wide`` were still clocked 110 to 160 ps after the registers:

::

  slow registers 3303 min 247.9 median 250.6 max 386.6 mean 251.5
  u_eq.g_slice[0].u_slice.u_lookup.u_copy.u_macro/rclk 360.7 412.6

Each memory now gets a 16x buffer 2 um from its clock pins, driven from the net above the nearest ungated leaf, and the tree is evened out again with the memories on it. On the routed layouts (extracted, slow corner, mean of early and late arrival):

================== ========================== ==================== ====================
Level              Registers min / mean / max  Memories min / max   Insertion budget
================== ========================== ==================== ====================
``luteq_eq_tall``  246.7 / 270.6 / 308.6 ps   278.0 / 308.6 ps     320 ps
``luteq_upd``      199.9 / 209.9 / 231.9 ps   223.4 / 231.4 ps     320 ps
================== ========================== ==================== ====================

Global route
------------

The first global routes overflowed on 46 tracks (``luteq_eq_wide``), 1 (``luteq_eq_tall``) and 150 (``luteq_upd``), all on horizontal layers and by one or two tracks an edge. The congestion maps put them in the middle band of ``luteq_upd`` between its memory groups, and under the memory pairs of ``luteq_eq_wide``, whose long axis runs along the two horizontal layers M2 and M4. The placements packed the logic into the middle of each outline and left its ends empty. A lower target density (``PLACE_DENSITY_LB_ADDON`` from 0.20 to 0.10) spread it, and the reserve held back on every layer was lowered from 25% to 15%, on top of what rails, macros and blockages already take.

=============================== ================= ================= ===========
Run                             ``luteq_eq_wide`` ``luteq_eq_tall`` ``luteq_upd``
=============================== ================= ================= ===========
density 0.20, reserve 25%       46                1                 150
density 0.10, reserve 25%       33                2                 96
density 0.10, reserve 15%       14                1                 4
macros moved (below), final     8                 1                 1
=============================== ================= ================= ===========

The overflow did not reach 0. What remains lies at single edges beside the memories, and every edge still has free tracks, so the layouts went on to detailed routing, which judged them.

Detailed route
--------------

The first detailed route stopped before it began: 1,288 memory pins had no access point, because the macros stood on the row grid and their M4 pins fell between tracks. Macros are now placed at the nearest row position that puts their pins on tracks (``route_pin_access``). The next route left 1,677 violations in ``luteq_eq_tall``, nearly all on M4 in the 24 nm between the inner memory column's pins and the ends of its supply bars:

::

  Lef58SpacingEndOfLine  srcs: net:_03874_ net:VDD
  bbox = (59.7740, 5.4800) - (59.7970, 5.5680) on Layer M4
  VIA45 59797 5509 59843 5555   (the via beside pin rdata_out[8], 59798 to 59822)

The vertical track above the pin ran 2 nm inside the pin's outer end, and the via's M4 enclosure reached 23 nm further in, 1 nm short of the spacing to the bars. Macros are now also moved along x, by whole sites, until a track of the layer above lies at the pin's outer end or up to 6 nm outside it. ``luteq_eq_tall`` then routed with no violations, and ``luteq_upd`` with none throughout.

``luteq_eq_wide`` kept 58 violations on M5 and V4, all in the pin columns of the memories of slices 2 and 4, where the track lay 6 nm outside the pins. The three other west-facing memories had the track at the pins' end and none. Rows 2.16 um off the macros instead of 1.08 um changed nothing (58 again), and were taken back. With the nearest position that puts the track at the pins' end (``MACRO_VIA_AT_END``, set for this outline alone), those two memories moved by 0.378 um and -0.054 um and the outline routed with no violations.

=================================== ================= ================= ===========
Detailed route violations           ``luteq_eq_wide`` ``luteq_eq_tall`` ``luteq_upd``
=================================== ================= ================= ===========
pins on tracks                      35                1,677             0
via at or near the pins' end        58                0                 0
via at the pins' end (wide only)    0                 0                 0
=================================== ================= ================= ===========

Decap cells placed after routing shorted to M1 pin access in eight nets of ``luteq_eq_tall``, which only extraction showed. The fill after routing now takes filler cells alone. Setup fell by up to 10 ps from global routes to extracted wires (``luteq_upd``: -9.6 ps, 281 ps total), so timing is repaired once more on the routed layout, which closed it.

Results
-------

Run ``route_final``, extracted wires, one corner a session:

================== ============ ============ ============ ============ ========== ==========
Level              Setup slow   Setup fast   Hold slow    Hold fast    Violations Area (um2)
================== ============ ============ ============ ============ ========== ==========
``luteq_eq_wide``  -3.0 (-15.6) +58.6        -17.1        -17.0        0          6,460
``luteq_eq_tall``  +5.0         +61.6        -27.0        -25.1        0          6,423
``luteq_upd``      -0.0 (-0.1)  +95.6        +18.1        +7.1         0          9,091
================== ============ ============ ============ ============ ========== ==========

Worst slack in ps, with the total in brackets where it is negative. ``route_final`` ran ``make place-<level> final-<level>`` with ``PNR_CORES=3`` for ``luteq_eq_tall`` and ``luteq_upd`` and ``PNR_CORES=4`` for ``luteq_eq_wide``, and the views with ``make abstract-<level> PNR_CORES=1``.

The sign-off slack and electrical checks were run once on each routed partition. Electrical checks pass on all three (13 of 13 items). Slack:

================== ===================== =====================================
Level              Setup (ps)            Hold (ps), worst mode and corner
================== ===================== =====================================
``luteq_eq_wide``  -2.5 (4 endpoints)    -18.1 (8 endpoints, every corner)
``luteq_eq_tall``  +5.3                  -29.7 (8 endpoints, every corner)
``luteq_upd``      -1.2 (8 endpoints)    +5.1
================== ===================== =====================================

Every failing endpoint of the equalizer is a boundary register, fed from ``boundary_prev_in`` or ``boundary_next_in``.

What still fails
----------------

Hold misses in ``luteq_eq`` only at the boundary registers (``previous_e6``, ``next_e6``), by 16 to 27 ps at both corners. Their inputs carry 80% of the period as input delay and none as minimum, so the receiver's window is 142 ps for setup, setup time, uncertainty, hold and the OCV between the port's reference register and the capturing one. Setup on the same registers has 0 to 19 ps, so the repair cannot add the delay that hold asks for. The budget of the boundary decisions has to change, or the capture move to registers clocked nearer the mean arrival, at flat timing across the hierarchy.

``luteq_eq_wide`` misses setup at the slow corner by 3.0 ps on four endpoints after the repair on the routed layout, and ``luteq_upd`` by under 0.1 ps. The global route did not reach an overflow of 0 (table above). The floorplan check still fails the equalizer's starting utilization (40.8% to 40.9% against 55% to 73%), as accepted. The sign-off runs were limited to slack and electrical checks.
