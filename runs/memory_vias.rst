Vias onto the memories' supply bars
===================================

Every register file takes its supply on horizontal M4 bars 96 nm tall, and the partition's vertical M5 straps cross them. The memories have no layout in the streams, so the deck sees only the M4 of the vias that join the straps to the bars. This record gives the cause of the top's DRC markers on those vias (``luteq:drc`` in ``signoff/pending``, record Supply grids sized from the first drop run), the change to both partition grids, and the runs on the new layouts (run ``memory_vias``: each partition built again from ``2_4_floorplan_pdn``, then ``signoff run --only ir`` of each, one at a time).

Cause
-----

The grid generator sizes the M4 of a generated via in one of two ways. Where its row of cuts spans the crossing as far as the strap allows, the M4 is the row of cuts with 11 nm at each end and 24 nm tall. Where the row is shorter than the crossing would take, the via's M4 and M5 are drawn over the whole crossing, which on a bar is 96 nm tall, an even multiple of the 24 nm width (``M4.W.3``). Under a 0.408 um strap a full crossing takes seven cuts and stays 24 nm tall, but a strap that covers only the end of a bar leaves a shorter crossing, and its via is filled. At the bar's end on the memory's pin side that via reaches 24 nm from the wires at the signal pins (``M4.S.2``). Under the update partition's 0.216 um straps the kit's rule for that width (``M5_M4widePWR0p864``) makes two rows of long cuts padded to the bar, and every generated via of two or three cuts (tried at cut pitches of 58 to 85 nm) was filled as well.

The routed databases of the previous layouts, read in the probe described below:

================= ============ ============= ======================= ============================
Partition         Vias on bars M4 96 nm tall Vias filled             M4 gaps under 40 nm
================= ============ ============= ======================= ============================
``luteq_eq_wide`` 2508         220           ``VIA45_1_2`` to ``_6`` 210, smallest 24 nm
``luteq_eq_tall`` 2640         0             none                    0
``luteq_upd``     3364         3326          ``via4_5_216_96_2_1``,  0
                                             ``VIA45_1_3``
================= ============ ============= ======================= ============================

The tall equalizer was clean only because no strap of its present outline ends over a bar. That depends on where the macros fall under the straps' 2.976 um pitch, so the new outline could bring the markers there too.

Fix
---

Both grids now do the following:

- V4 is blocked for signal nets over the last 0.1 um of each bar, at both ends. The bar there is supply metal, so no signal via could use it. The grid generator keeps its vias off the blockage, so no via covers a bar's end and every crossing left is whole. The blockage leaves the supply nets out because the router otherwise counts the cut spacing from the grid's next via to it (36 in the update partition).
- The memory grid joins M4 to M5 with one row of cuts (``-max_rows 1``) and without the kit's wide-strap rule (``-dont_use_vias``).
- The update partition's M5 straps are 0.312 um wide, at the same 1.488 um pitch. The first form of this fix took one cut at each crossing there, and sign-off read 0.539% on VDD and 0.506% on VSS, over the partition's 0.5% share, because the solver counts V4 cuts at 11.8 ohm each. A 0.312 um strap takes a row of five cuts with a 24 nm M4.

Both the equalizers' 0.408 um and the update partition's 0.312 um straps give unfilled rows, but 0.216 um does not. A new strap width must be checked before a layout run. Its vias are in ``2_4_floorplan_pdn.odb``, and ``drt::check_drc`` on that database shows the router's count for the grid alone.

Results
-------

The drop before is that of each partition's whole sign-off in run ``grid_reinforced``. After it is ``signoff run --only ir`` on the new layouts (run ``memory_vias``, folders ``build/so_ir_LEVEL``).

================= ========================= ============= ===================== ===================== ================
Partition         Via on a bar, after       M4, after     Drop VDD / VSS before Drop VDD / VSS after  Router DRC after
================= ========================= ============= ===================== ===================== ================
``luteq_eq_wide`` ``VIA45_1_7_58_58``, 2200 394 x 24 nm   0.189% / 0.175%       0.192% / 0.178%       0
``luteq_eq_tall`` ``VIA45_1_7_58_58``, 2640 394 x 24 nm   0.189% / 0.134%       0.189% / 0.134%       0
``luteq_upd``     ``VIA45_1_5_58_58``, 3140 278 x 24 nm   0.296% / 0.239%       0.301% / 0.273%       0
================= ========================= ============= ===================== ===================== ================

::

  luteq_eq_wide drop/VDD 0.19186 % (at most 0.5), 1.34 mV at clkbuf_leaf_4__03932_ (52.65, 70.47)
  luteq_eq_tall drop/VDD 0.189 % (at most 0.5), 1.32 mV at memory_clock_buffer_5 (64.692, 120.69)
  luteq_upd     drop/VDD 0.30086 % (at most 0.5), 2.11 mV at g_bank[11].u_bank.u_ram.u_macro (75.136, 104.64)
  luteq_upd     drop/VSS 0.27343 % (at most 0.5), 1.91 mV at g_bank[10].u_bank.u_ram.u_macro (89.878, 104.64)

The probe reads each partition's ``final.gds`` in KLayout: the V4 cuts inside the bars (placed from the DEF and the memories' LEF), the merged M4 over them, and a projection check of their gaps to every other M4 shape up to 200 nm. It reported the counts of the first table on the old streams. On the new ones every via on a bar has a 24 nm M4, and the smallest horizontal gap to other M4 is 148 nm (``luteq_eq_wide``), 108 nm (``luteq_eq_tall``) and 158 nm (``luteq_upd``). The probe is not part of the project.

Worst slack in the flow's final reports (``final_slow.rpt``, ``final_fast.rpt``), before / after, in ps. Each partition was placed and routed again from the floorplan, so the changes are those of a new placement:

================= ================== ================== ================== ==================
Partition         Setup slow         Hold slow          Setup fast         Hold fast
================= ================== ================== ================== ==================
``luteq_eq_wide`` -16.8 / +5.4       +28.0 / +27.2      +70.2 / +67.0      +6.5 / +5.5
``luteq_eq_tall`` -3.2 / -6.8        +30.1 / +31.1      +60.0 / +60.9      +10.4 / +10.4
``luteq_upd``     +3.2 / +5.5        +10.6 / +11.0      +95.8 / +89.2      +10.1 / +10.0
================= ================== ================== ================== ==================

Not checked
-----------

The top was not built again, and its DRC, LVS and summed drop (own checks, 3% per rail) were not run; its merge needs the partitions' ``*_in_top.gds`` and abstracts made again from these layouts, which this run did not do. The partitions' own ``drc``, ``lvs`` and ``slack`` checks were not run. The equalizers' drop was read on layouts built before the blockage left the supply nets out. The builds after that change have the same components, supply wiring and signal routing in their DEF, so the figures stand for them.

The update partition's drop on VSS rose by 0.034 points, to 0.273% at ``g_bank[10]``, and its effect on the top's sum was not read. The first ``--only ir`` run on its final layout stopped with an error (the bench does not build: no output), and the same command run again passed. The wider straps cover 42% of M5 against 29% before. Its detailed route took 453 s against 107 s, passed through 4715 violations at its twentieth pass before ending clean, and the router's stricter reading counts 1645 cuts at tight line ends against 771.

The tall equalizer's flow report misses setup by 6.8 ps at ``boundary_first_out[1]``, a port path of the class listed as ``gates_luteq_eq_tall``, which sign-off passed on the earlier layout. Sign-off's slack check was not run on the new layouts.
