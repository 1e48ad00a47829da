Boundary decision hold budget
=============================

The first whole sign-off of ``luteq_eq_tall`` failed hold at every corner on 8 or 9 endpoints, by up to 29.7 ps, all from ``boundary_prev_in`` and ``boundary_next_in`` to their capture flops. The flow's own report of ``luteq_eq_wide`` showed the same paths at -17 ps. A boundary decision leaves the neighbour's slicer unregistered and may use 80% of the period, so the receiver's capture flop has 20% of the period for setup and hold together. With a minimum input delay of zero against the mean clock arrival, and capture flops clocked about 27 ps after that mean, setup was already at zero slack on these paths (arrival 904.1 ps, required 904.1 ps), so hold buffers had no room.

A decision cannot reach the port with the clock: it leaves the source's E5 register through the tentative slicer. The budget now states that as a contract. The source guarantees 10% of the period (70.9 ps) from its mean clock arrival (an output delay of -70.9 ps for hold on ``boundary_first_out`` and ``boundary_last_out``), and the receiver counts on it (a minimum input delay of 70.9 ps on ``boundary_prev_in`` and ``boundary_next_in``), in both modes. The partition configurations allow the same budget, and flat timing across the levels is what proves it.

================= ========================== ==================================================================== =============
Level             Before (hold, sign-off)    After (setup and hold, sign-off)                                     Router
================= ========================== ==================================================================== =============
``luteq_eq_wide`` -18.1 ps (``route_final``) +19.5 ps and +10.4 ps at every mode and corner (``boundary_budget``) 0 violations
``luteq_eq_tall`` -29.7 ps                   not measured                                                         31 violations
================= ========================== ==================================================================== =============

The tall outline no longer routes clean. The router's first pass stopped at 31 violations, and the post-route repair kept them: 10 shorts, cut spacing on V4 and end-of-line rules, all at x = 42.9 to 43.0 um, the back edge of the outer SRAM column, between y = 62 and 144 um. The run before the budget change, with the same floorplan, had none there. The final report's extraction then stops on the shorts. This is open.
