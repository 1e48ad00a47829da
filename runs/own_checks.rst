Own checks on the routed levels
===============================

The project's own scripts measure what the sign-off command does not: flat timing across the hierarchy, clock insertion and skew from the corner pin, each quadrant's path to its farthest master bank, the SLVT share, the static drop summed over the levels, the floorplan against its targets, the four-state reset of the netlists and the scan shift through every chain. ``make own-checks`` runs them and writes ``build/scripts/own_checks.txt``. This record gives the run on the flow's final results of ``layout_final`` (``make own-checks CHECK_SOURCE=flow``, run ``own_checks_flow``), which read each level's routed netlist and its one extracted SPEF for both corners, with ``read_spef -path`` for every partition instance. The sign-off runs of the same layouts extract their own parasitics, and the drop summed over the levels reads their reports.

================ ====== ============================================================================================
Check            Result Figures (ps unless noted)
================ ====== ============================================================================================
flat timing      fail   func SS setup -2.3 (config inputs), hold +27.7; func FF setup +115.3, hold +10.7; shift FF hold
                        +10.7; ports with the neighbours 80 ps off: setup -82.3, hold -53.5
clock tree       fail   insertion 506.5 (SS) and 307.5 (FF); skew across the hierarchy 88.2 and 64.4; skew within
                        ``luteq_eq_tall`` 74.1 (SS) and ``luteq_eq_wide`` 64.4 (SS)
bank paths       pass   farthest bank setup +33.7, +28.6, +48.6 and +22.7 at SS for EQ0 to EQ3; hold +18.9 to +25.6 at FF
SLVT share       pass   11.70% of 150,095 cells (top 9.6%, tall 9.3%, wide 10.2%, update 17.6%)
floorplan        fail   starting utilization 41.0% (tall) and 40.8% (wide) against 63%; 15 to 16 other items pass
reset            pass   no control output unknown after reset, at every level
scan shift       pass   8 chains at every level, flush and a random pattern; 2,643 to 2,649 flops a chain at the top
================ ====== ============================================================================================

Flat timing
-----------

Every partition crossing meets setup and hold at both corners. The worst class at the slow corner is a partition's last scan flop into the top's lockup latch at 0.0 ps, where the latch borrows time, and the worst hold over any crossing is +36.5 ps at the fast corner. The 26 classes of crossings (each partition to each neighbour and to the top, and back) are listed in ``build/scripts/flat/flow/func_SS.txt``.

The flat setup miss lies on the top's configuration inputs (``config_in_data[31]`` into ``u_config.in_second[31]``, -2.3 ps, 12 endpoints). Port budgets count from the register nearest the mean clock arrival. In the flat session that mean is taken over every register of the hierarchy, while the top's own sign-off takes it over the registers that the top's netlist holds, so the two choose different reference registers. Sign-off of the top is the judge of its port budgets. The flat figure is listed because it is what the script measured.

With the neighbours' clocks moved 80 ps off the mean arrival, as the integration notes allow them, the ports miss by up to 82.3 ps in setup (configuration inputs, slow corner) and 53.5 ps in hold (sample inputs and decision outputs, fast corner). At the mean arrival itself the ports keep at least 26.5 ps of hold. A layout with the range in the flow constraints missed setup by 158 ps (record Port paths and the last layout changes), so the range is open.

Clock tree
----------

Insertion from the corner pin stays within 650 ps at both corners, and skew across the hierarchy within 120 ps. At the slow corner the trunk takes 168.9 to 263.9 ps to the partition pins (the plan's split gives it 280 ps) and the partition trees 188.2 to 327.7 ps (320 ps planned), so the tall equalizer's tree is 7.7 ps over its share while the sum keeps 143.5 ps of the 650 ps.

Skew within a partition misses its 60 ps at the slow corner in both equalizers. The latest sinks are the register files' clock pins. Each memory has its own BUFx16f beside its pins, driven from the net above the nearest leaf, and its 50 fF of clock pins make it slower than a leaf buffer, so the memories arrive about 30 to 45 ps after the latest register (estimated after the tree of ``luteq_eq_tall``):

::

  u_eq2 (luteq_eq_tall)  tree min/mean/max 253.6/267.4/327.7  skew 74.1
         earliest u_eq2/u_eq.g_slice[9].u_slice.y_e7[5]$_DFF_P_/CLK,
         latest u_eq2/u_eq.g_slice[0].u_slice.u_lookup.u_copy.u_macro/rclk

A trial that moved each memory buffer to the clock net nearby that best narrowed the spread of arrivals brought the estimated spread of ``luteq_eq_tall`` after the tree from 74.6 to 64.4 ps, still over the limit, and was not taken into the flow. At the fast corner every partition is within 60 ps (51.8 ps worst).

Not run
-------

The drop summed over the levels needs the sign-off reports of every level and is given in the record First sign-off of every level. The floorplan check read the placed DEFs; the utilization miss is listed in ``signoff/pending``.

Run on the reinforced grids
---------------------------

The same checks on the flow's final results of run ``grid_reinforced`` (run ``own_checks_grid``, about 5 minutes), after the partitions' and the top's grids changed and the top's routed repair aimed 12 ps above zero:

================ ====== ============================================================================================
Check            Result Figures (ps unless noted)
================ ====== ============================================================================================
flat timing      fail   func SS setup -12.8 (configuration outputs), hold -3.2 (from ``config_out_ready``); every
                        crossing met, worst crossing hold +36.4 at FF; ports with the neighbours 80 ps off: setup
                        -92.8, hold -83.2
clock tree       fail   insertion 572.0 (SS) and 344.7 (FF); skew across the hierarchy 95.7 and 76.2; skew within
                        ``luteq_eq_wide`` 80.2 and ``luteq_eq_tall`` 78.0 (SS), 61.6 (tall, FF); UPD 30.8
bank paths       pass   farthest bank setup +25.2, +9.6, +12.4 and +27.1 at SS for EQ0 to EQ3
SLVT share       pass   11.74% of 151,344 cells (top 8.7%, tall 9.2%, wide 10.3%, update 18.4%)
IR sum           pass   2.409% on VDD at ``u_eq0`` and 2.137% on VSS at ``u_eq2`` (limit 3% per rail)
floorplan        fail   starting utilization 40.7% (tall) and 41.0% (wide) against 63%; UPD 57.9%
reset            pass   no control output unknown after reset, at every level
scan shift       pass   8 chains at every level, flush and a random pattern; 2,643 to 2,649 flops a chain at the top
================ ====== ============================================================================================

The flat misses at the slow corner sit on the top's configuration ports (budgets from the mean over every level's registers, where the top's sign-off reads +56.2 ps at ``config_out_data[28]`` and +20.4 ps of hold from ``config_out_ready``), at ``scan_out[1]`` (-4.1 ps), and on two paths inside ``luteq_upd`` into ``u_registers.dropped`` (-4.9 and -4.4 ps), which the partition's own sign-off passes with +15.3 ps over the level. The machine's notes give 4 to 6 ps as the usual gap between a block alone and flat. The trunk now takes 318.2 ps to the partition pins against the plan's 280 ps, and the tall trees up to 336.6 ps against 320 ps, while insertion keeps 78 ps of the 650 ps. Until this run the scan shift check printed its verdict after the level's name, which the summary does not read, so a first try of this run reported it as giving no verdict.
