Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it and recomputing its budgets. Rows R1 to R15 are the faults found there. Rows S1 to S5 are later cases that changed the architecture after the plan was fixed. Rows F1 to F4 come from a second review of the plan's move to 53.5 um arms on a 268 um die. Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-cycle gap in ``sample_valid`` with a valid per stage. EQ3 forms the patterns of symbols 38 and 39 of frame k from decisions 0 and 1 of frame k, because frame k+1 is sliced a cycle late. With a free-running lookup read, E9 pairs a frame with the next frame's table word, and held output registers send the same decisions and updates twice.
     - high
     - One frame advance per EQ enables E1 to E11 together in all four EQs. The lookup SRAMs read only at an advance and hold their data, while the refresh write path runs every cycle. Update valids and ``decision_valid`` are qualified by the advance.
     - bench run gaps
   * - R2
     - A pattern with an offset of 24 LSB. Averaging the error measured after the correction settles at 12, so 12 LSB stay uncorrected, or the correction alternates between 0 and -24 on successive refresh passes.
     - high
     - The entry first integrated the corrected error. That fix was replaced under S1, and the entry now averages the uncorrected error, which settles on the full offset.
     - model convergence
   * - R3
     - A preload of pattern 0x2A5 (bank 5) reaches U2 in a cycle in which the refresh reads bank 5. It was dropped, no response came, and ``config_in_ready`` stayed low from then on.
     - high
     - Only updates are dropped. A configuration access that loses to the refresh waits one cycle in U2.
     - bench run table_access
   * - R4
     - The 7-cycle update bound cannot be seen at partition ports, because acceptance is decided in U2 and the write happens at a bank's pins inside UPD.
     - medium
     - The bound is measured by simulation, with monitors on the EQ update ports, the U2 grants and every bank's write pins, for all 64 EQ and bank pairs.
     - update-latency script (``make latency``): every one of the 64 pairs written 5 cycles after leaving the port
   * - R5
     - A tap change in traffic. Taps go one register-bus request at a time (at least 8 requests of 4 cycles at 8 taps), so for about 32 frames the EQs use different taps, and one EQ can hold half a set with no main cursor.
     - medium
     - Shadow taps in every EQ, and one apply carried with a frame to all four, so all 40 symbols of a frame switch together.
     - bench run tap_change
   * - R6
     - The first frame after reset. Advance-gated history registers ignore a synchronous reset, and the window of a frame that the input never gave is presented when the first real frame arrives, so 40 decisions and 40 updates leave with no input behind them. From a four-state power-up the updates carry unknown patterns and turn the banks, and then the copies, unknown.
     - high
     - Reset forces every stage enable on, so history and stage valids clear. A flag cleared by reset holds back the first window until a second frame has arrived, and the first frame is equalized with a zero history.
     - bench run reset_traffic, and the four-state reset simulation on the placed netlists (``make reset-xprop``) and on the routed netlists of every level (``make reset-xprop-final``, run ``own_checks_flow``: no control output unknown after reset)
   * - R7
     - Shift mode with ``scan_en`` held at 1 on the clock gates' test enable. The flow's timer then passes no clock edge through the gates, so shift hold is never repaired, and a hop between gated groups with 40 ps of skew misses hold at the fast corner by about 16 ps.
     - medium
     - The flow's constraints leave ``scan_en`` free. The sign-off modes hold it by case analysis.
     - shift-mode sign-off at the fast corner in the first whole sign-off of every level: hold +10.5 ps (``luteq_eq_wide``), +12.3 ps (``luteq_eq_tall``), +12.0 ps (``luteq_upd``) and +12.4 ps (top), so shift hold is repaired
   * - R8
     - The kit's scan flops have no reset pin, so asynchronously reset control flops cannot be scanned. With a synchronous reset, a handshake can complete at the edge at which the engine resets, so a word is accepted while the logic behind the port is in reset.
     - medium
     - Synchronous reset everywhere but the synchronizer. ``config_in_ready``, ``config_out_valid`` and ``decision_valid`` are qualified by the registered reset.
     - bench run reset_traffic, and the scan chain check (``make scan-shift``) on the placed and the routed netlists
   * - R9
     - Reset in the middle of a preload packet. The controller, which was not reset, offers the next data word in the first cycle after the sweep, the engine parses it as a header, and every later packet stays misaligned.
     - medium
     - Header words carry bit 31. After reset the engine discards words up to the next header and counts them.
     - bench run reset_traffic
   * - R10
     - Macros at the 20.4 um slice pitch leave 12 um gaps, and the top's bands and channels give rows of 4 to 8 um. Rows under 14 um beside a macro get no taps from the flow, and the 400 or so hold buffers of each macro would land in them.
     - medium
     - Back-to-back pairs at a 40.8 um pitch in the wide outline, which leaves 24 um gaps (41.8 um and 25.1 um on the 209 um arm as built). The floorplan script places a tap in every row segment under 14 um, at every level.
     - CI floorplan check (``scripts/check_floorplan.py``: every row segment tapped at every level) and early sign-off on each placed level (tap rule passes)
   * - R11
     - Staggered columns in the tall outline. The second column runs 13 um past the 204 um outline, and pulled inside it leaves 4 um gaps. The inner column's M4 pins face the other column's obstructed back, with only vertical M5 above.
     - medium
     - Two back-to-back columns near the inner edge, the inner one mirrored so that its pins face a strip of at least 14 um along the inner edge.
     - CI floorplan check and early sign-off on each placed level; ``luteq_eq_tall`` placed and routed (run ``route_final``: a final global-route overflow of 1 track, closed by the router with no violation); the 31 violations at the outer column's edge after the boundary budget change went with vias on the pins' ends, and the router leaves none (run ``layout_final``)
   * - R12
     - Boundary pins at both ends of an arm. In the pinwheel an arm's near end faces the die band, so the unregistered path from the previous EQ would detour round the corner through the band.
     - low
     - Pins from the previous EQ on the inner edge beside slices 0 and 1, pins to the next EQ at the far end.
     - CI floorplan check (pin sides) at every level; the seam paths in the flat timing script, where every crossing between neighbouring EQs keeps at least 286 ps of setup and 168 ps of hold at the slow corner (run ``own_checks_flow``)
   * - R13
     - Clock insertion split as 380 ps of trunk and 220 ps of partition tree. A tree for a partition of this size is expected to take about 300 ps in this kit, so the partition share is missed, while the trunk needs only about 200 to 250 ps for its route (estimates).
     - medium
     - Trunk and ring 280 ps, partition tree 320 ps, margin 50 ps.
     - flat clock insertion and skew from the corner pin in the own checks of every ``make signoff``. The tree builder delays the pins of partitions with shorter trees to balance them, so the trunk is counted to the longest tree's pin and each other pin is given the difference (Design specification, section Clocking). On the views of run ``make signoff`` at ``2601e33`` at SS: trunk at most 269.5 ps, trees at most 294.1 ps, insertion 563.6 ps, skew across the hierarchy 66.6 ps and within a partition at most 52.5 ps (record Trunk and tree split of the clock)
   * - R14
     - A 20% share for the top on a partition crossing. 142 ps less 21 ps of uncertainty and 32 ps of OCV on the unshared clock paths leaves 9 ps of wire at 80 ps of skew, and a failure at the 120 ps limit.
     - medium
     - Each side gets 35% with its own uncertainty, which leaves 30% (213 ps) for wire, skew and OCV. Boundary decisions give 50% to the source and 20% to the receiver.
     - flat timing script at both corners in both modes (run ``own_checks_flow``): every crossing meets setup and hold, worst hold +36.5 ps at the fast corner
   * - R15
     - A mesh fed at one point per bump is expected to drop about 2.7% at a density like this one (the SRAMs and clock alone give about 1.3 W/mm2), against a first top share of 2.25% (estimates).
     - medium
     - Feed along the M9 strap segments under each bump, set the mesh pitch from a first IR run, and share the 3% as 2.5% for the top and 0.5% for each partition.
     - sign-off ir at every level: the first whole sign-off read 20.3% at the top and 0.983% at ``luteq_upd``, at 0.616 W from bumps on a 50 um grid, and the grids were then sized from it (record Supply grids sized from the first drop run); on the new layouts the equalizers read 0.189%, ``luteq_upd`` 0.296% and the top 2.22% (run ``grid_reinforced``), and the own sum over the levels 2.409% on VDD and 2.137% on VSS against 3% per rail (run ``own_checks_grid``)
   * - S1
     - Adaptation on a stale correction diverges. The entry integrated the error measured after a correction that lags it by up to a refresh pass, so at large steps the loop overshoots and diverges.
     - high
     - The update carries the uncorrected error, and the entry is its running average, m = m + (u - m) 2^-step, which converges whatever the refresh delay.
     - model convergence, model stale correction, bench run bank_storm
   * - S2
     - Top port delays without a stated clock reference. The 280, 320 and 390 ps budgets did not say against which clock arrival they count, while the neighbours' clocks can arrive up to 120 ps apart from the lane's port registers.
     - medium
     - The delays count from the mean clock arrival at the lane's port registers, and each neighbour must clock its registers within a range of that arrival derived from its budgets: 43 ps for timing recovery, 80 ps for the FEC, 2 ps for the configuration controller and 21 ps for scan (Design specification, section Timing budgets, and Integration notes). Plus or minus 80 ps for every neighbour was first planned and missed by the inputs, whose budgets leave no room for it.
     - flat timing at both ends of each neighbour's range, at SS and FF in both modes, in the own checks of every ``make signoff``; the first check at plus or minus 80 ps (run ``own_checks_flow``) missed setup by 82.3 ps and hold by 53.5 ps, and the ranges above pass in run ``make signoff`` at ``2601e33`` (records Neighbours' ranges closed on the routed top, and Sign-off with the neighbours' ranges closed)
   * - S3
     - Reset asserted asynchronously reaches synchronous logic without timing, and the port handshakes depend on it untimed, so part of the lane can enter reset a cycle before the rest while a handshake completes.
     - high
     - Both edges of ``rst_n`` are synchronized by plain flops. Each level registers the synchronized reset again, and the handshake qualifiers come from that registered reset.
     - bench run reset_traffic, the four-state reset check, and the sign-off crossings check at every level in the first whole sign-off (passed at every level)
   * - S4
     - A tap apply that waits for a frame can mix two tap sets. While the apply waits through an idle, the write of a later set reaches the shadow taps before the copy, and the frame takes part of each set.
     - medium
     - The apply is answered at once and kept pending. Tap writes are answered BUSY until the window set that carries the apply has left stage W2.
     - bench run tap_change
   * - S5
     - The frame valid that arrives with its window is too late for every clock gate. It would have to cross a channel and reach the enables of every gate in four partitions within the cycle.
     - high
     - ``frame_advance`` comes one cycle ahead of the window and is registered in local copies beside the gates, which enable them in the next cycle.
     - placed and routed timing of the partitions (clock-gate enables are timed there): ``luteq_eq_wide`` passes sign-off slack (run ``boundary_budget``)

   * - F1
     - The same power on 71,824 um2 instead of 97,969 um2 raises the power density 1.36 times. With the mesh and bump pitch unchanged, the top's drop of 2.22% would scale to about 3.0%, over its 2.5% share, and the sum over the levels would near 3.5% against 3% per rail.
     - high
     - The outline is taken only with a top drop run on the new die within its share. The bump grid went from 35 to 30 um, which keeps 64 bumps on the smaller die, and the top then read 2.88% at sign-off, because the solver feeds each equalizer's current in at its centre row, away from the bumps. On a 24 um grid (33.9 um between a rail's bumps) it reads within its share. The EQ straps keep their width, since M5 runs along the tall arm and crosses no column of copies. The wide arm's row ends beside its memories get strap pairs of their own (record Supply straps at the wide arm's row ends).
     - sign-off ir at every level on the new outline, and the own sum of the levels' drops against 3% per rail: on the 24 um grid the top read 2.10% and the sum 2.42% on VDD (record Sign-off at every level)
   * - F2
     - At about 530 ps of insertion a decision register launching from the balanced tree meets a 320 ps output delay only if the delay counts from the mean clock arrival at the lane's port registers, not from the corner pin.
     - none
     - Port delays count from the mean arrival at the port registers, as sign-off counts them, and the integration notes give each neighbour the range of clock arrival that its ports meet.
     - flat timing at both ends of each neighbour's range, at SS and FF in both modes, in the own checks of every ``make signoff``. The routed top's change closes the ranges that the integration notes give (43, 80, 2 and 21 ps), and flat timing passes at them (records Port budgets against sign-off's reference register, Neighbours' clock range at the lane's ports, and Neighbours' ranges closed on the routed top)
   * - F3
     - The die is square, so the tall and wide arms share one width, and one failing outline decided for both. Placed timing "nearly met" had no figure.
     - high
     - Both outlines are judged together at one width: no overflow at a trial global route, placed setup at SS within about 5% of the period, and a top drop within 2.5%. After three failing arrangements the narrowest common width that routes would be taken.
     - trial global routes of every arrangement with overflow per layer, placed slack and utilization (record Narrow equalizer arms): both arms route at 53.5 um on M1 to M5, the tall one with its columns at the outer edge and the wide one with its pairs at the inner edge (record Narrow equalizer arms, section Routed on the narrow outline)
   * - F4
     - Five wide-arm pairs at the old 40.8 um pitch span 179.9 um of a 184 um core, leaving about 2 um at each end for slice 0's and slice 9's pins, lookup stages and hold buffers.
     - medium
     - Pairs at twice the slice pitch (37.3 um), about 18 um of rows between pairs and 8 um at each end. R10's tap rule holds for the end strips.
     - floorplan check of the wide outline (every row segment tapped, 19.7 um in front of each pin edge and 9.8 um at the ends) and its routed layout with no router violation (record Narrow equalizer arms)

The first review recomputed and found sound: the 760-bit update and 71-bit refresh widths, the mapping of patterns onto 128 copy words of eight entries and 16 banks of 64 words, the write at T0+5 within the 7-cycle bound, forwarding from two writes for a two-cycle read-modify-write, the 1,024-cycle refresh pass, the pinwheel geometry with 8 um channels and 10 um bands, slice order kept under R180, utilization of 63.5% (EQ) and 55.8% (UPD) from the outlines, windows of 13 to 18 samples over the range of ``TAPS``, and every level under the sign-off capacity. U5 was estimated at about 10 ps over at the slow corner, and the write moves to T0+6 if its early trial misses.
