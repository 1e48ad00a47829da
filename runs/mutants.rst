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

The tall draw on the layouts of run ``grid_reinforced`` left a third survivor, an input of the ``a & c`` term of layer 1, column 8, full adder 4 of slice 0's partial-product compressor (``rtl/luteq_eq_compress.sv`` line 55) stuck at 1. That input is bit 8 of the tap offset that the Booth rows' negative digits add (32 plus 4 to the power of the digit for each negative digit), and every earlier tap set, ``tap_codes`` among them, gave an offset with bit 8 set, under which the stuck input changes nothing. The ``tap_offset`` test applies two tap sets with offsets of 91 and 99 (``{32, -6, 48, -12, 6, 0, -4, 2, 0}`` and ``{40, -10, 56, -16, 8, -6, 4, -2, 1}``) for 300 cycles each of random traffic. With a first tap of 32 the adder's input b is always 0, and with a second tap of -6 its input c is 1 for about half the samples, so a wrong carry adds 512 to the sum and moves y by 8. The test fails if an offset has bit 8 set or if a set judges fewer than 200 frames of symbols.

With it, the tall level's bench, coverage and mutants (``signoff run signoff/luteq_eq_tall.toml --only lock,design,bench,coverage,mutants -j 2`` in a separate folder) pass, the survivor is caught by ``test=tap_offset``, and the level catches 29 of 30 and 19 of 20. With the stuck input applied by hand to a copy of the RTL, ``tap_offset`` fails at cycle 226 on a decision that differs from the model's. The check that the test's offsets keep bit 8 low was seen to fail on a ``tap_codes`` set. The guard on the number of judged symbols was not seen to fail.
