Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and runs the whole testbench on each.

Top level, seven runs (``signoff run signoff/luteq.toml --only coverage,mutants``, 13.5 minutes on four jobs): coverage and mutants passed, with four survivors.

======================================================================= ===============================================
Survivor                                                                Outcome
======================================================================= ===============================================
a Booth row of tap 8 in slice 0 of EQ1, bit 5 stuck at 0                killed by ``tap_codes`` (decision of symbol 10)
Booth recoding of active tap 1 in EQ1, ``~two`` stuck at 1              killed by ``tap_codes`` (active tap readback)
sweep compare ``cycle < 64`` with ``cycle[5]`` inverted                 equivalent, see below
tap write enable of EQ2 with ``request_valid & request_write`` inverted killed by ``tap_codes`` (shadow tap 6 readback)
======================================================================= ===============================================

The sweep counter is 7 bits wide, and ``cycle < 64`` is exactly ``cycle[6] == 0``, so inverting bit 5 gives the same value for all 128 counts. The banks are written in the same cycles with the same words under any input.

``tap_codes`` applies eight tap sets whose codes (-128, 127, 22, 35, 73, -75, -37, -20) give every Booth digit every triplet at every tap, with random full-range samples, half the sets applied in traffic and half during an idle with refused tap writes, and reads back entries, step, counters and the shadow and active taps of every equalizer after each set. It checks its own stimulus (every triplet used for at least 100 frames at every tap, at least 36 BUSY answers).

Equalizer level, run in a fresh clone before ``tap_codes`` existed: 23 of 30 (``luteq_eq_wide``) and 22 of 30 (``luteq_eq_tall``) caught, against a bar of 85%. The survivors sat in the Booth rows and the compressor tree, where a single-bit fault seldom moves a decision. With ``tap_codes`` the ``luteq_eq_wide`` draw passes both bars, with one control survivor left: the reset term of slice 0's stage enable (``advance | ~reset_n`` with ``~reset_n`` stuck at 0). Reading the RTL suggests that it has no effect at the ports, because the stage valids are cleared elsewhere and the history that the first frame reads is qualified by them, so the uncleared data registers are overwritten before a frame that uses them leaves. That was reasoned, not proved, and the mutant stands as a survivor.

The ``luteq_eq_tall`` draw with ``tap_codes`` also passes both bars. Besides the same control survivor, it leaves ``eq_index[1]`` stuck at 0 in ``eq_index == 3``. The tall outline holds EQ0 and EQ2, whose ties are 0 and 2, and neither equals 3 with or without bit 1, so this mutant changes nothing in either instance.
