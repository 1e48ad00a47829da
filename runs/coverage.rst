Coverage at every level
=======================

The sign-off coverage check counts the lines and branches of each level's RTL over the eight testbench runs that the level's design file lists, and asks for 90% of each. A module's instances count as one, so ``luteq_eq`` is measured over all four equalizers (``dut.u_eq*``) at both equalizer levels, which therefore count the same 145 lines and 51 branches. The top and the tall equalizer had passed before (run ``mutants``). The wide equalizer and the update partition had not been run.

First runs
----------

Each level ran alone with ``signoff run signoff/LEVEL.toml --only coverage -j 2 --out build/cov/LEVEL``. All four passed.

================= ============================ ============================ =========================
Level             Lines                        Branches                     Output folder
================= ============================ ============================ =========================
``luteq``         99.708% (684 of 686)         98.929% (277 of 280)         ``build/cov/luteq``
``luteq_eq_wide`` 100% (145 of 145)            100% (51 of 51)              ``build/cov/luteq_eq_wide``
``luteq_eq_tall`` 100% (145 of 145)            100% (51 of 51)              ``build/cov/luteq_eq_tall``
``luteq_upd``     100% (233 of 233)            98.592% (70 of 71)           ``build/cov/luteq_upd``
================= ============================ ============================ =========================

The top's ``uncovered.txt`` listed three points:

::

  rtl/luteq_config_engine.sv:144  luteq_config_engine  cond_then  state_next = preload_in ? WAIT_DATA : EXECUTE;
  rtl/luteq_config_engine.sv:297  luteq_config_engine  if         end else if (discard_sum[COUNTER_BITS]) begin
  rtl/luteq_upd_registers.sv:158  luteq_upd_registers  cond_then  assign dropped_total_next = dropped_sum[COUNTER_BITS] ? '1 : dropped_sum[COUNTER_BITS-1:0];

The update partition listed the last of them alone. The equalizer levels listed nothing.

Added stimulus
--------------

Line 144 is the engine's move from waiting for preload data to a new preload, taken when the header that cuts a partial packet is itself a preload header. Every partial packet of the testbench was cut by a read-counter header, so this arm never ran. A copy of the engine with that line changed to ``state_next = EXECUTE`` passed all eight runs of the testbench as it was.

The run ``tap_change`` now ends, with the frames stopped, with two preloads that are each cut by the header of the next preload, once straight after the header and once after one data word. Both following preloads complete. Besides the per-word checks against the reference model and the testbench's own packet model, the run checks that the discarded-word counter (read before and after) rises by exactly 3, that both complete preloads are answered OK, and that the two readbacks return the preloaded mean and hit count. The copy of the engine with line 144 changed failed the extended ``tap_change`` at cycle 2075 (``config_in_ready 0, model 1``), and the unchanged RTL passed all eight runs. These two trials ran in the simulator, outside the sign-off command. The run is 93 cycles longer (2,178 cycles).

No other run changed, and no exclusion was added.

Points left unreached
---------------------

Two points stay uncovered, both the saturation of a 24-bit counter. Either can be reached from the ports, so neither is excluded, and both lie inside the 10% that the bar leaves.

=============================== ======================================== ====================================================
Point                           Needs                                    Why it is not run
=============================== ======================================== ====================================================
discarded-word counter, line    2^24 - 1 discarded words, with at most   more than 16.7 million cycles
297 of the configuration engine one word accepted a cycle
dropped-update counter, line    2^24 - 1 dropped updates, at most 40 a   at least 419,431 cycles at full rate, about three
158 of the update registers     cycle                                    times the whole testbench (142,000 cycles in 11 s)
=============================== ======================================== ====================================================

The whole testbench ran in 11.0 s in the final top run (figure ``rtl_simulation_s``), against the 40 s that the bench check allows, so the dropped-update saturation alone would take most of that budget.

Final runs
----------

Each level ran alone with ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 2 --out build/cov/LEVEL_final``.

================= ==================== ==================== ========== ============== =======
Level             Lines                Branches             Mutants    Control        Time
================= ==================== ==================== ========== ============== =======
``luteq``         99.708% (684 of 686) 99.286% (278 of 280) 29 of 30   20 of 20       27 min
``luteq_upd``     100% (233 of 233)    98.592% (70 of 71)   29 of 30   17 of 20       19 min
``luteq_eq_wide`` 100% (145 of 145)    100% (51 of 51)      30 of 30   19 of 20       20 min
================= ==================== ==================== ========== ============== =======

Lock, design and bench passed at each level that ran, with all eight runs passing. The whole testbench took 11.0 s in the top run, 10.8 s in the update partition's run and 13.8 s in the wide equalizer's run (figure ``rtl_simulation_s``). The first final run of the wide equalizer ended during the bench check, after 12.8 minutes, with no verdict and no report, and the second, with the same command, passed. The cause was not found.

The final run of ``luteq_eq_tall`` was not made, so its bench, coverage and mutants with the extended ``tap_change`` are unchecked. Its first coverage run passed at 100% of lines and branches with the testbench before the change. The change adds packets at the end of ``tap_change``, well inside its watchdog, so by reasoning it can make a run fail that passed before but cannot make a failing run pass.

The survivors of the top and the update partition were judged here by reading the RTL, not by a proof, and none of them can be reached by a test that keeps to the interface specification. The wide equalizer's survivor is the one that the record Mutants reasons about, and that reasoning was not repeated.

================= =================================================================== =================================================
Level             Survivor                                                            Outcome
================= =================================================================== =================================================
``luteq``         sweep compare ``cycle < 64`` of the update partition, ``cycle[5]``  equivalent
                  inverted
``luteq_upd``     reset of bank 7's ``modify_select_last`` lost                       reached only by a partition reset of one cycle
``luteq_upd``     sweep compare ``cycle < 64`` inverted                               equivalent at the ports
``luteq_upd``     reset of the register bus's ``request_valid`` lost                  reached only by a request during the sweep
``luteq_upd``     bank 2's read enable stuck at 1                                     equivalent, idle reads only
``luteq_eq_wide`` reset term of slice 0's stage enable (``advance | ~reset_n``) stuck reasoned in record Mutants, not proved
                  at 0
================= =================================================================== =================================================

The sweep counter is 7 bits wide, so ``cycle < 64`` depends on ``cycle[6]`` alone and an inverted bit 5 changes no write. With the whole compare inverted, the update partition sweeps words 0 to 63 in cycles 64 to 127 instead of 0 to 63, still with zero stages, and every word is zero by cycle 128 as before. Nothing reads a bank before cycle 128.

Without its reset, ``modify_select_last`` takes ``~preload & hit_modify`` in the first reset cycle, which can be 1, and 0 from the second, because ``modify_write`` is reset at the first edge. The sweep begins only after the partition's reset, and the top holds that reset for at least two cycles (Interface and behaviour, section Reset and sweep), so the first sweep write never sees the stale select. A partition reset of one cycle, which the top never gives, would write a nonzero entry.

Without its reset, the register bus's ``request_valid`` follows ``reg_request_valid`` through the reset and the sweep. The top's configuration engine issues no request before cycle 128, and every register that a request could load is still held in reset, so the difference is never seen from the lane's ports.

With the read enable stuck at 1, bank 2 also reads while idle. Each operation still reads at its own edge, and data read while idle reaches a write, a readback or the refresh only through flags that are low in those cycles.

The top draw also held three mutants that the check proved equivalent and replaced, and the update partition's draw one that it set aside by its RAM rule (bank 1's refresh flag stuck at 0 in one address bit of the refresh selection).

Not run
-------

The final run of ``luteq_eq_tall`` (``signoff run signoff/luteq_eq_tall.toml --only lock,design,bench,coverage,mutants -j 2 --out build/cov/luteq_eq_tall_final``) is open. Gate-level simulation, equivalence and every layout check were outside this record. The saturation points above were not simulated.
