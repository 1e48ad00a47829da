FFE tap count from the first synthesis
======================================

The plan sets ``TAPS`` once, after the first synthesis, to the value from 4 to 9 that brings each equalizer nearest 64,000 cells. The equalizer was synthesized at the slow corner with LVT and SLVT cells, registers kept as written, against the 709 ps clock. Counts include the ten register files and the twelve clock gates.

===== ======= ========= ============================ ================
TAPS  Cells   Registers Area with register files um2 Slack (estimate)
===== ======= ========= ============================ ================
6     13,475  2,797     4,873.5                      1 ps
8     16,481  3,101     5,338.9                      1 ps
9     17,863  3,293     5,576.4                      0 ps
===== ======= ========= ============================ ================

Every setting is far below 64,000 cells, so ``TAPS`` is 9, the largest accepted value. The plan's estimate assumed about 0.11 um2 a cell; this netlist averages about 0.16 um2 a cell without the register files, because synthesis maps the Booth rows and compressor trees onto full adders and complex gates. No logic was added to approach the estimate. The later netlists of ``make synth-luteq_eq_wide`` at 9 taps hold 17,684 cells (run ``outline_from_synthesis``), after small RTL changes.

The update partition came to 30,164 cells against about 39,000 planned, and the top's own logic to 7,009 against about 18,000.
