First sign-off of every level
=============================

Each level of run ``layout_final`` had one whole sign-off run, one at a time, on six cores (``signoff run signoff/LEVEL.toml -j 6 --record --out build/signoff/LEVEL``): the partitions first and then the top on their routed views. Each run covers both modes (``func`` at 709 ps and ``shift`` at 10 ns) at the slow, typical and fast corners, with extracted parasitics and 5% OCV. The figures went to ``runs/signoff.csv``.

================= ================= ========== ======================= ============ ================== ================= ======================
Level             Verdict           Time (min) Setup SS / TT / FF (ps) Hold FF (ps) Shift hold FF (ps) Drop (worst rail) Mutants (all, control)
================= ================= ========== ======================= ============ ================== ================= ======================
``luteq_eq_wide`` SIGNOFF PASS      36.5       +7.7 / +53.5 / +67.6    +10.5        +10.5              0.292%            30/30, 19/20
``luteq_eq_tall`` SIGNOFF PASS      31.1       +6.9 / +49.7 / +61.5    +12.3        +12.3              0.222%            28/30, 19/20
``luteq_upd``     SIGNOFF FAIL (ir) 42.5       +17.0 / +79.0 / +106.9  +12.0        +12.0              0.983%            29/30, 17/20
``luteq``         FAIL (ir, levels) see below  0.0 / +83.7 / +125.3    +12.4        +12.4              20.3%             29/30, 20/20
================= ================= ========== ======================= ============ ================== ================= ======================

Hold is worst at the fast corner at every level, and the shift mode's hold equals the functional mode's there, because the worst hold endpoints are the same scan inputs in both modes. The shift mode's setup keeps over 4.6 ns at every corner.

Excerpt of the tall equalizer's run:

::

  PASS  equiv        6 of 6 items passed, 293 s
  PASS  lvs          7 of 7 items passed, 310 s
  PASS  slack        36 of 36 items passed, 592 s
  PASS  clocks       10 of 10 items passed, 1461 s
  PASS  coverage     3 of 3 items passed, 1505 s
  PASS  drc          3 of 3 items passed, 1584 s
  PASS  mutants      2 of 2 items passed, 1624 s
  PASS  ir           2 of 2 items passed, 1852 s
  figures: bench_symbols_per_cycle=40 bench_cycles=7586 synth_cells=17674 die_area_um2=15884 core_area_um2=15267
    cell_area_um2=3508 wire_length_um=2.2773e+05 power_mw=107.25 period_ns=0.709 setup_slack_ns=0.006916
    hold_slack_ns=0.012279 timed_endpoints=15288 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS luteq_eq_tall: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Surviving mutants
-----------------

Both equalizer levels keep the control survivor that the record Mutants reasons about, the reset term of slice 0's stage enable (``advance | ~reset_n`` with ``~reset_n`` stuck at 0). The tall level's draw also left ``eq_index[1]`` stuck at 0 in ``eq_index == 3``, which that record shows to change nothing in the tall instances, and a bit of the FFE's compressor tree (``rtl/luteq_eq_compress.sv`` line 55, an input of ``a & c`` in a full adder of layer 1 stuck at 1), which no run caught. That survivor has no better test yet and is listed as open. Both levels pass the bars of 26 of 30 and 14 of 20.

Static drop of the update partition
-----------------------------------

The update partition failed only its static drop, 0.876% on VDD and 0.983% on VSS against its 0.5% share, at two of its register files:

::

  FAIL  ir           0 of 2 items passed, 2488 s
        fail drop/VDD: 0.87629 % (at most 0.5), 6.13 mV at g_bank[13].u_bank.u_ram.u_macro (104.944, 20.4)
        fail drop/VSS: 0.983 % (at most 0.5), 6.88 mV at g_bank[9].u_bank.u_ram.u_macro (104.944, 104.64)
        note: static, with ideal supplies: VDD over its 23 pin shapes on M6; VSS over its 23 pin shapes on M6

The sixteen register files draw their current through the 0.12 um M5 straps that cross their M4 supply bars, from the partition's M6 supply pins. The grid over them has not been reinforced, and the miss stands in ``signoff/pending``.

The top
-------

The top is timed on its partitions' Liberty views. Its first whole run stopped early, with two failures of the project's own making: the parasitics check lost the coupling nodes of six scan-chain tail nets, which shared their names with the tail inverters (``pin scan_chain_1_tail:14 not found`` in the timing log), and the grid check found no supply source for VDD or VSS. The top's final stage now renames such nets, and ``scripts/bump_sources.py`` writes 90 feed points a net under the bumps into the configuration. A second run then failed structure on the 32 lockup latches and on ``config_out_data[26]``, and equiv on the 40 partition scan inputs that the chains reach through the lockup latches. Those are now listed with their reasons, and equiv holds the partitions' scan inputs at 0, since each partition proves equal to its RTL with scan_en at 0 and its scan inputs free. A run of equiv and rtl alone then passed both.

The third run, on the same layout, took 128 minutes, most of them in DRC, and failed the static drop and the levels check, which fails because the update partition's own run fails:

::

  PASS  structure    7 of 7 items passed, 51 s
  PASS  equiv        6 of 6 items passed, 115 s
  PASS  slack        36 of 36 items passed, 216 s
  PASS  rtl          6 of 6 items passed, 264 s
  PASS  grid         7 of 7 items passed, 276 s
  PASS  clocks       10 of 10 items passed, 437 s
  PASS  coverage     3 of 3 items passed, 1618 s
  FAIL  ir           0 of 2 items passed, 2241 s
        fail drop/VDD: 20.311 % (at most 2.5), 142 mV at u_eq2 (264.516, 114.51)
        fail drop/VSS: 18.729 % (at most 2.5), 131 mV at u_eq2 (264.708, 114.51)
  PASS  mutants      2 of 2 items passed, 2356 s

Its setup slack (0.0 ps at the slow corner) is a lockup latch that borrows time, and the figures in the table are the worst slacks of the run's own path reports. The lane draws 0.616 W (the power check counts each partition with its own run's figure), about 6.3 W/mm2 on the 313 um die. The drop is worst at the supply of ``u_eq2``, where the current of a whole equalizer reaches its M5 pins from the top's M6 straps. The mesh above (M8 and M9 at a 20 um pitch) and the path from it into the partitions have not yet been sized for that density, and the miss stands in ``signoff/pending``. The drop summed over the levels therefore misses the 3% per rail as well.

DRC passed on 205 of the die's 1,024 windows, which the deck draws, with 133,235 markers in the 15 rules that stock blocks also break, which it does not judge. LVS passed, tracing the GDS's metal and vias to the cells' and partitions' pins. The own check of the drop summed over the levels (``make ir-sum``) reads 20.533% on VDD and 18.932% on VSS at ``u_eq2`` against 3% per rail.
