Port budgets against sign-off's reference register
==================================================

Every level sets its port delays against the mean clock arrival at its registers, with ``-reference_pin`` on the register that sign-off's helper finds nearest that mean. The flow's final reports, the landing gates and the flat timing run of the lane read these budgets in the router's timer. Their port slacks disagreed with sign-off's by up to 36 ps. This run finds the causes, changes the final reports and the flat run, and reads both again on the existing routed layouts. No layout stage was run again, and no sign-off was run.

Causes
------

The router counts an output delay with a reference pin as a capture clock, from the reference register's early arrival for setup and its late one for hold, with credit for the clock path that the two share. Sign-off's timer counts every delay with a reference pin from the late arrival for setup and the early one for hold, with no credit. At the slow corner the two arrivals of a register lie about 38 ps apart, so each output of a partition read about 28 ps worse in the flow for setup and about 30 ps worse for hold. The path to ``boundary_first_out[3]`` of ``luteq_eq_wide`` shows it. The flow's final report reads::

   232.06  941.06   clock network delay (propagated)
   -21.00  920.06   clock uncertainty
     8.88  928.95   clock reconvergence pessimism
  -354.50  574.45   output external delay
           -16.80   slack (VIOLATED)

A session of OpenROAD on sign-off's own extraction and libraries, which reproduced sign-off's +15.29 ps at the port and +11.86 ps over the level, reads::

   976.96 ^ u_eq.g_slice[7].u_slice.pattern_e8[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -21.00  955.96   clock uncertainty
     0.00  955.96   clock reconvergence pessimism
  -354.50  601.46   output external delay
            15.29   slack (MET)

The router was then given sign-off's register as the reference, on the flow's extraction and on sign-off's. It read -20.3 ps and -16.6 ps, so the choice of register moves the port by only a few picoseconds and the counting accounts for the rest.

The register was chosen differently too. In the router the helper counts the ten register files' clock pins into the mean, which sign-off leaves out (3,303 pins against sign-off's 3,293). The flow's extraction also puts the registers' clock arrivals 1.6 ps later on average than sign-off's, with a spread of 2.7 ps either way. With the repair's two corners loaded, one register serves both, where sign-off chooses one at each corner.

The flow's final report times ``scan_en`` under the flow's constraints, at 709 ps with half the period outside. That gave ``luteq_eq_tall`` its -3.2 ps at the slices' clock-gate SE pins. Sign-off holds ``scan_en`` at 0 in mode func and at 1 in mode shift, at 10 ns.

The flat run takes the mean over every register of every level, where the top's sign-off reads the partitions as macros and counts the top's own 3,032 port registers. It also counts its outputs as the router does.

Fixes
-----

``scripts/port_reference.tcl`` chooses sign-off's reference in a session with one corner loaded. Of the clock's registers outside macros and clock gates, it takes the rising-edge one whose arrival, midway between early and late, lies nearest the mean of them all. Every recorded delay with a reference pin is then set again against the clock edge itself, with the reference's late arrival (maximum) or early arrival (minimum) added for an input and taken off for an output. It stops with an error where no register qualifies or a register has no arrival.

The final report (``flow/scripts/report_final.tcl``) reads the sign-off mode's own constraints in place of the flow's, so ``scan_en`` is held as each mode holds it. Mode func is timed in the report's session, and mode shift in a second session that the report starts. Each section begins with a line ``mode NAME``. The layout's stages still read the flow's constraints with ``scan_en`` free, so repair sees the hold of the shift paths. The slack gate (``scripts/route_gates.py``) judges setup and hold of both modes at both corners, and fails where a mode is missing, given twice or has no slack line. On the original report logs, which have no mode lines, it failed with "no mode func in report_final_slow.log" at each corner and mode.

The flat run (``scripts/flat_timing.tcl``) chooses the reference among the top's own registers, those whose names hold no partition instance, and sets its delays again in the same way before it moves them for the neighbours' range.

Results
-------

Final reports and landing gates, worst slack in ps. Before is the flow's own reports of the routed layouts. After is this run (``make build/pnr/LEVEL/final_CORNER.rpt``, ``make gates-LEVEL``). Sign-off is run grid_reinforced.

=============== ============= ====== ====== ======== ======
Level           Check         Before After  Sign-off Gate
=============== ============= ====== ====== ======== ======
luteq_eq_wide   func SS setup -16.8  +10.4  +11.9    pass
luteq_eq_wide   func SS hold  +28.0  +28.0  +27.4    pass
luteq_eq_wide   func FF setup +70.2  +70.1  +69.5    pass
luteq_eq_wide   func FF hold  +6.5   +10.3  +9.7     pass
luteq_eq_wide   shift SS hold        +28.0  +27.4    pass
luteq_eq_wide   shift FF hold        +10.3  +9.7     pass
luteq_eq_tall   func SS setup -3.2   -0.6   +1.7     fail
luteq_eq_tall   func SS hold  +30.1  +30.1  +30.4    pass
luteq_eq_tall   func FF setup +60.0  +60.1  +59.8    pass
luteq_eq_tall   func FF hold  +10.4  +10.3  +8.7     pass
luteq_eq_tall   shift SS hold        +30.1  +30.4    pass
luteq_eq_tall   shift FF hold        +10.3  +8.7     pass
=============== ============= ====== ====== ======== ======

Before, the reports had no shift mode. Shift setup is over 4.6 ns in every reading. The wide level's gates pass (9 of 9). The tall level's slack gate still fails at ``u_eq.u_refresh.write_data[21]`` by 0.6 ps, 2.3 ps below sign-off. The flow chose ``u_eq.g_slice[8].u_slice.u_ffe.reduced_e2[69]`` at SS, where sign-off chose ``u_eq.g_slice[2].u_slice.u_ffe.sum_e3[16]``, because the flow's extraction places the arrivals differently. At ``luteq_eq_wide`` the flow chose ``u_eq.g_slice[4].u_slice.u_ffe.sum_e3[17]`` against sign-off's ``u_eq.g_slice[7].u_slice.pattern_e8[0]``.

Flat timing against the top's sign-off at the top's ports, worst slack in ps. Before is run own_checks_grid, after is this run (``make flat-timing CHECK_SOURCE=flow CHECK_LAYOUTS=/work/main/build/pnr``), and sign-off is run grid_reinforced.

======================= ====== ====== ======== ====== ====== ========
Port paths, mode func   SS     SS     SS       FF     FF     FF
                        before after  sign-off before after  sign-off
======================= ====== ====== ======== ====== ====== ========
input setup             +30.0  +11.6  +5.3     +137.3 +129.2 +124.7
output setup            -12.8  +54.2  +56.2    +138.4 +175.5 +170.0
input hold              -3.2   +17.1  +18.2    +2.7   +6.9   +9.9
output hold             +110.2 +138.4 +134.0   +40.5  +65.3  +60.2
======================= ====== ====== ======== ====== ====== ========

Mode shift gives the same hold slacks, and setup over 4.5 ns. The flat reference is the mean of 3,032 registers, the count of sign-off's sinks at the top. The flat mean at SS is 533.9 ps, where sign-off's reference register lies at 539.5 ps. The flat run reads the partitions as netlists with their own parasitics, where sign-off reads them by their Liberty, so the top's tree is loaded differently. The 5.6 ps shift of the reference accounts for most of the remaining difference, up to 6.3 ps on input setup at SS. The flat run still fails on a setup path inside ``luteq_upd`` (-4.9 ps into ``u_registers.dropped[2]``), which its own sign-off passes, and on the neighbours' range of 80 ps (setup -68.4 ps, hold -73.1 ps).

The neighbours' range that the ports meet, derived in the specification's section Timing budgets, runs from 6 ps before to 5 ps after the reference. The integration notes state it in place of the 80 ps.

Not checked
-----------

- The flow's layout stages were not run again, so repair has not yet been seen under these readings. Its sessions load two corners and keep the router's counting with the helper's register, which is pessimistic for outputs and gives inputs the common-path credit that sign-off does not.
- ``luteq_upd`` and the top's final reports and gates were not run again.
- The flat check still moves the port delays by 80 ps (``CHECK_PORT_RANGE``), not by the stated range, and was not run at 5 or 6 ps.
- The flow's extraction was not brought to sign-off's, so each session can choose another reference register than sign-off and read a few picoseconds apart.
