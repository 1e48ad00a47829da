Sign-off on the 268 um die
==========================

Run ``make signoff`` was made from a clean clone of commit ``7f6d44a`` with ``SIGNOFF_THREADS=10 SIGNOFF_RECORD=1``, in an empty build folder. It built every level from synthesis to GDS, with the partitions side by side on four cores each and the top on eight. It then ran the landing gates and the routed-netlist equivalence, one whole sign-off of each level with ``--record``, the own checks and the hand-off. The figures in ``runs/signoff.csv`` come from this run. The whole run took about 75 minutes.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Static drop (VDD, VSS)
   * - ``luteq_eq_wide``
     - FAIL (ir alone)
     - +3.1 ps
     - +9.5 ps
     - 0.617%, 0.424% (limit 0.5%)
   * - ``luteq_eq_tall``
     - PASS
     - +12.9 ps
     - +8.2 ps
     - 0.315%, 0.237%
   * - ``luteq_upd``
     - PASS
     - +4.9 ps
     - +8.9 ps
     - 0.301%, 0.273%
   * - ``luteq``
     - FAIL (ir, drc, levels)
     - 0.0 ps (a lockup latch that borrows time)
     - +15.3 ps
     - 2.876%, 2.715% (limit 2.5%)

The top's drc check failed only because the pending row for the old M4 via markers was still listed; the deck found nothing under it on the 146 windows it sampled, and the row has been removed. The top met its goal of at most 72,000 um2 (71,824 um2).

Excerpts::

  FAIL  signoff_luteq_eq_wide  359 s, SIGNOFF FAIL luteq_eq_wide (not signed off): 26 passed; failed: ir
        drop/VDD 0.61671 % (at most 0.5), 4.32 mV at memory_clock_tap_9 (65.934, 26.19)
  SIGNOFF PASS luteq_eq_tall: 27 passed
  SIGNOFF PASS luteq_upd: 27 passed
  SIGNOFF FAIL luteq (not signed off): 26 passed; failed: ir, drc, levels
        drop/VDD 2.8763 % (at most 2.5), 20.1 mV at u_eq2 (231.108, 103.338)
        pending/* nothing fails under the pending row luteq:drc: remove the row

The script marked the tall and update levels as failing because it compared the whole verdict line, which names the level, with ``SIGNOFF PASS``. That was corrected after the run.

Own checks
----------

Seven of eight passed. Flat timing met setup and hold at both corners (worst setup 0.0 ps at SS in the top's latch, worst hold +8.1 ps at FF, crossings hold +38.0 ps). Bank paths, SLVT share (13.84%), floorplan, reset propagation and scan shift passed. The clock tree check failed on skew inside ``u_eq3`` (the wide equalizer) at the slow corner, 65.5 ps against 60 ps with sign-off's parasitics, where the flow's extraction reads 56.0 ps. Insertion was 526.1 ps at SS and 313.0 ps at FF, skew across the hierarchy 88.8 and 65.4 ps. The summed drop failed with the top's figures above.

Top drop
--------

The solver puts each hardened partition's current on the supply-pin nodes nearest the partition's centre row. The tall arms' M5 pins run along the arm, so their centre row crosses only about 18 pins, and the highest currents ran in the M9 straps between those nodes and the nearest bumps. With the bumps on a 24 um grid, and the layout unchanged, an ir run alone (run ``ir_top24``) read 0.21157% on VDD and 0.654% on VSS. The figure depends strongly on where bumps fall relative to those nodes, so it is a property of the solver's model as much as of the mesh. No whole sign-off has run with the 24 um grid yet.

Wide equalizer drop
-------------------

The voltage map of the wide equalizer is below 1.5 mV everywhere but one spot of 4.3 mV at the left end of the row segments right of slice 3's memory. The M5 strap at that edge overlaps the rails by 0.15 um and got a via on one row out of nine, so the rails there are fed from the next strap 2.7 um in, and the memory clock tap of slice 9 and a leaf buffer of the tree stand at that end. The segment right of slice 7 has the same geometry. The fix that was worked out is a strap offset for the wide outline that puts a full strap near every segment edge, or vias forced at those edges. Neither was run.

Hold buffers
------------

Hold buffers left in each routed layout (``make hold-buffers``, same layouts): wide 2,915, tall 2,126, update 2,357, top 4,330. At the top, 1,897 endpoints take them. 466 are scan-in pins of the top's own registers (window copies and framing), and most of the rest lie in the top's own logic and at its input ports. The top's own registers arrive between 450 and 531 ps at SS. Their balance was not changed in this run.
