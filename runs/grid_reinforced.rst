Supply grids sized from the first drop run
==========================================

The first whole sign-off (record First sign-off of every level) failed the static drop at the update partition (0.876% on VDD and 0.983% on VSS against 0.5%) and at the top (20.3% and 18.7% against 2.5%). This record gives the cause, the grids that replaced the planned ones, and the runs on the new layouts (run ``grid_reinforced``: every level built again from the floorplan, then one whole sign-off of each level, one at a time, with ``--record``).

Cause
-----

The lane draws 0.616 W, about 6.3 W/mm2, where the plan expected about 1.3 W/mm2 from the memories and the clock. The power check adds the specification's 1.1 and 0.7 mW to the register files' own Liberty power (7.73 mW each), so each memory counts 8.4 to 8.8 mW and the memories draw about 80% of each partition's power. The requirements take 1.1 and 0.7 mW a memory. The grids are sized to the higher figure, and the mismatch stands in ``signoff/pending`` as ``limits_macro_power``.

At that density the top's M8 and M9 straps (1.6 um at a 20 um pitch, about 5 ohm a square for each rail) left 13% of drop in the top's own channels. The rest came from the way the solver loads a hardened block: it places each partition's whole current on the nodes of its supply pins nearest the block's centre row, so 153 mA of an equalizer flowed along 0.12 um M5 pins to the nearest M6 strap of the top, up to 2.7 um away. In the update partition the worst nodes were the register files, whose current reaches the M5 straps through one V4 cut at each crossing of their M4 bars.

The grids were judged before any layout run by sessions of the same solver (``analyze_power_grid``) on the routed databases of the first pass, with the first run's power of every instance and the grid built again by ``pdngen`` with trial widths and pitches. Those sessions read the first layout's 19.95% at the top, against sign-off's 20.3%.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``luteq_eq_*``
     - M5 pins 0.12 um at 2.976 um
     - M5 pins 0.408 um at 2.976 um
   * - ``luteq_upd``
     - M5 0.12 um at 2.976 um, M6 pins 0.288 um at 5.4 um
     - M5 0.216 um at 1.488 um, M6 pins 0.608 um at 2.7 um
   * - ``luteq``
     - M6 0.288 um at 5.4 um, M7 0.544 um at 10.8 um, M8 and M9 1.6 um at 20 um, bumps on a 50 um grid with 5 points a pad
     - M6 0.416 um and M7 0.544 um at 2.7 um, M8 and M9 1.8 um at 6 um, bumps on a 35 um grid centred on the die with 9 points on each of the 2 or 3 straps under a pad

The M6 straps of the top stand at an offset of 0.7 um. At 1.5 um the router left 24 spacing faults at the pins along the south edge of ``u_eq3``, where a channel M5 strap ran on to an M6 pair 0.16 um short of the edge. The pin clearance step after the grid took a row's full-width M1 to M2 via array, and the M3 pads of a strap's via stacks, for vias of the strap it cut back, which left two rows of each channel cut off from the grid (``PSM-0069`` in the flow's final report). It now removes only shapes centred on the strap. The routed repair runs in two passes: the first may remove buffers with the port buffers held, the second resizes the port buffers and removes none. The top's routed repair aims 12 ps above zero, since sign-off read 7.5 ps less than the flow on its configuration inputs.

Results
-------

Own solver sessions on the new routed layouts, with the first run's power:

================= ============= =============
Level             VDD before    VDD after
================= ============= =============
``luteq_eq_wide`` 0.29%         0.21%
``luteq_eq_tall`` 0.22%         0.19%
``luteq_upd``     0.88%         0.27%
``luteq``         19.95%        2.20% (VSS 1.99%)
================= ============= =============

Sign-off of ``luteq_upd`` on the new layout (whole run, SIGNOFF PASS, 27 minutes):

::

  PASS  ir           3 of 3 items passed
        pass drop/VDD: 0.29643 % (at most 0.5), 2.07 mV at clkbuf_leaf_29_clk (29.106, 32.13)
        pass drop/VSS: 0.239 % (at most 0.5), 1.67 mV at g_bank[10].u_bank.u_ram.u_macro (89.878, 104.64)
  figures: power_mw=165.79 setup_slack_ns=0.015348 hold_slack_ns=0.007978
  SIGNOFF PASS luteq_upd: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Whole sign-off of every partition on the new layouts, one at a time on six cores:

================= ============ ========== ======================= ============ ================== ===================== ==========
Level             Verdict      Time (min) Setup SS / TT / FF (ps) Hold FF (ps) Shift hold FF (ps) Drop VDD / VSS        Power (mW)
================= ============ ========== ======================= ============ ================== ===================== ==========
``luteq_eq_wide`` SIGNOFF PASS 23.1       +11.9 / +53.7 / +69.5   +9.7         +9.7               0.189% / 0.175%       107.6
``luteq_eq_tall`` SIGNOFF PASS 21.3       +1.7 / +42.2 / +59.8    +8.7         +8.7               0.189% / 0.134%       107.8
``luteq_upd``     SIGNOFF PASS 27.3       +15.3 / +73.1 / +97.0   +8.0         +8.0               0.296% / 0.239%       165.8
================= ============ ========== ======================= ============ ================== ===================== ==========

Against the first pass, setup at the slow corner moved by +4.2 (wide), -5.2 (tall) and -1.7 ps (update), and hold at the fast corner lost 0.8 to 4.0 ps. The equalizers' M5 straps, now 0.408 um, cover 27% of the M5 layer against 8% before. Mutants: wide 30 of 30 and 19 of 20, tall 28 of 30 and 19 of 20, update 29 of 30 and 17 of 20. The tall draw still left the compressor-tree survivor, which the bench's later ``tap_offset`` test catches (record Mutants).

The top's first whole run on these layouts passed 26 checks, static drop among them, and failed LVS:

::

  FAIL  lvs          6 of 7 items passed, 3667 s
        fail shorts: 1 shorts: VDD to VSS to _00005_ to _00044_ (the database has no metal on M4 at 306.132 307.230 um)

Each level's router names a generated via by its rows, columns and spacing alone. A partition's ``VIA45_1_2_58_58``, built for its wider straps, had other enclosures than the top's via of that name, and the stream merge laid both in one cell. On the top's channel strap stacks the M4 grew to 128 x 96 nm and touched a signal wire 24 nm away. The run was stopped, the partitions' streams are now copied with their via cells renamed before the top merges them (``scripts/prefix_gds_vias.py``), and in the new merge every via cell holds one rectangle on each metal layer.

The second whole run (88 minutes on twelve cores) failed DRC alone:

::

  PASS  ir           2 of 2 items passed, 1829 s
  PASS  lvs          7 of 7 items passed, 2904 s
  FAIL  drc          3 of 5 items passed, 5236 s
        fail rule/M4.S.2: 36 of 'Min. horizontal spacing between M4 : 40nm' at (39.46, 78.25) in luteq, ...
        fail rule/M4.W.3: 770 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (96.79, 102.86) in luteq, ...
        note: the deck ran on 205 of the die's 1024 windows; --seed draws others
  PASS  levels       3 of 3 items passed, 0 s
  SIGNOFF FAIL luteq (not signed off): 28 passed; failed: drc

======================= ===============================================
Figure                  Top, second run
======================= ===============================================
Setup SS / TT / FF      0.0 (a lockup latch that borrows) / +44.1 / +110.3 ps
Hold FF, shift hold FF  +9.9 / +9.9 ps
Drop VDD / VSS          2.22% at ``u_eq0`` / 2.00% at ``u_eq2`` (share 2.5%)
Power                   618.8 mW
Mutants                 29 of 30, 20 of 20
Coverage                99.7% of lines, 99.3% of branches
======================= ===============================================

Every DRC marker lies inside a partition, on the M4 of a via from the partition's M5 straps to a register file's M4 supply bar. The bars are 96 nm tall. For the 0.216 um straps of ``luteq_upd`` the kit's via rule for that width (``M5_M4widePWR0p864``) covers the whole bar, and for the equalizers' 0.408 um straps the router's generated via does the same, so the M4 is 96 nm tall, an even multiple of the 24 nm minimum width, and stands 24 nm from the wires at the memories' signal pins. With the 0.12 um straps of the first pass the via's M4 was 24 nm tall. The partitions' own DRC, which samples 205 of its windows, found none of these markers, although the vias stand in their streams too. The miss is listed as ``luteq:drc``; the vias need an M4 enclosure of an odd multiple of 24 nm, or straps over the memories that keep the narrow via.

The drop summed over the levels (``make own-checks CHECK_SOURCE=flow``, run ``own_checks_grid``) reads 2.409% on VDD at ``u_eq0`` and 2.137% on VSS at ``u_eq2``, against 3% per rail.

Weaknesses
----------

The top's figure depends on where the solver places each partition's current. With the whole current of a block on its centre row, the drop at a partition reads the few straps nearest that row: widening the top's M6 straps from 0.288 to 0.608 um, which moved their centres by 0.16 um, made the own sessions' figure at ``u_eq2`` worse by 1.0 point. The load inside a partition is spread over its area, and each partition's own run judges that spread against its own pins.

The equalizers' flow reports disagree with sign-off on two port paths (listed as ``gates_luteq_eq_wide`` and ``gates_luteq_eq_tall``): the flow reads -16.8 ps at ``boundary_first_out[3]`` where sign-off reads +15.3 ps, because the two sessions take the port budget from different registers near the mean clock arrival, and -3.2 ps from ``scan_en`` to the slices' clock gates, which only the flow's constraints time at 709 ps.
