Timing repair on the placement
==============================

The committed flow repaired only design rules before the clock tree, and the placer kept the buffers of its own timing passes. Run ``narrow_place`` placed the three partitions with scan flops at SS in the 53.5 um outlines and missed the placed target of -35 ps by far in both equalizer outlines.

========================= =============== ================= ============== ============== ====================
Level                     ``narrow_place``                  ``narrow_repair``             ``arm_209_place``
------------------------- --------------------------------- ----------------------------- --------------------
                          WNS (ps)        TNS (ps)          WNS (ps)       TNS (ps)       WNS (ps)
========================= =============== ================= ============== ============== ====================
``luteq_eq_wide``         -262.7          -1,086.4          0 (+15.9)      0              0 (+20.3)
``luteq_eq_tall``         -275.2          -20,594.6         -15.9          -102.2         0 (+28.6)
``luteq_upd``             -5.2            -16.2             0 (+26.7)      0              0 (+13.6)
========================= =============== ================= ============== ============== ====================

A figure in brackets is the worst endpoint's slack where the total is met. ``arm_209_place`` is the final outline and, for ``luteq_upd``, the netlist synthesized again after an RTL change.

Cause
-----

Both worst paths run from ``reduced_e2`` to ``sum_e3`` in a slice's FFE, through six full adders of the kit's single-drive cell. Their delay grows quickly with load: 143 ps into 7.1 fF against 48 ps into 0.6 fF. In the wide outline the adders of slice 3 sat on both sides of an SRAM pair, so one hop went around the pair (5.7 fF of wire). Wires and buffers took 420 ps of the path, where the shortest wires would take 19 ps:

::

  _23486_/CON   FAx1_ASAP7_75t_R   (47.20, 51.30)
  _23487_/CI    FAx1_ASAP7_75t_L   (65.93, 37.53)

In the tall outline the worst path ran through an inverter pair that the placer's own timing pass had inserted at the far end of the arm, and never moved back:

::

  _24044_/SN      FAx1_ASAP7_75t_L     (14.20,  51.03)
  rebuffer4246/A  INVx1_ASAP7_75t_L    (16.96, 180.90)
  rebuffer4247/A  INVx2_ASAP7_75t_SL   (39.58, 183.06)
  _24045_/CI      FAx1_ASAP7_75t_L     (39.69,  26.46)

The tall outline also missed on the tap registers' broadcast to all ten slices (``u_taps.active_negative`` to ``reduced_e2``, 318 ps of buffers, -173 ps) and on ``scan_en`` (-50 ps), none of which had been repaired.

Fix
---

The placer now weights nets by timing but keeps none of its own repairs (``GPL_KEEP_OVERFLOW = 0``). Design rules are repaired as before, and setup is repaired on the legal placement in ``POST_DETAIL_PLACE_TCL`` (``place_repair.tcl``), followed by detailed placement. The first run of that step lacked ``set_dont_use`` and sized into 9,270 barred cells in ``luteq_upd`` (``INVxp33``, ``HB1xp67`` and kin), so it was run again with the list. The floorplan's own repair had the same gap, which showed at the top (3,078 barred cells), and ``PRE_FLOORPLAN_TCL`` now sets the list there too.

In ``arm_209_place`` setup repair resized 23,000 to 35,000 cells per level, nearly all of them to another threshold voltage, and added 960 to 2,000 buffers. The SLVT share is 12.9% (``luteq_upd``), 7.7% and 7.9% (the equalizer outlines), against the limit of 25%. Hold slack with ideal clocks is -8.6 to -10.8 ps and is left to the repair after the clock tree.

What remains
------------

At 209 um the FFE paths keep about 20 ps, but synthesis left only 4 ps on its own estimate. A copy of the tap registers for each pair of slices, and an E3 sum that is fewer than six full adders deep, would give the placement margin where the outline is tight. The ``scan_en`` trees meet their half-period input delay only with SLVT buffers (eight stages in ``luteq_upd``, 29.5 ps to spare). The input delay was left as the constraints give it, for the reasons in ``top_on_abstracts``.
