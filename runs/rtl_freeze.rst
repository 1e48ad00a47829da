RTL freeze
==========

The RTL of every level is frozen at commit ``b055b70`` (Register the configuration streams at the top's ports), the last commit that changes ``rtl/``, ``design.json`` or ``designs/``. From here on a change to the RTL needs a reason from a report, a review or a failing test, and the record of that change names it.

The last change registered the configuration engine's ports, which the top's setup report called for (record Registered configuration ports). The runs after it found no cause for another RTL change. Their misses lie in layout and constraints (records Port paths and the last layout changes and Own checks on the routed levels).

State at the freeze
-------------------

=================== ============================ ========================= ==========================================
Level               Lines and branches covered   Mutants caught            Run
=================== ============================ ========================= ==========================================
``luteq``           99.708% and 99.286%          29 of 30, 20 of 20        ``coverage_final`` (record Coverage at every level)
``luteq_eq_wide``   100% and 100%                30 of 30, 19 of 20        first whole sign-off
``luteq_eq_tall``   100% and 100%                28 of 30, 19 of 20        first whole sign-off
``luteq_upd``       100% and 98.592%             29 of 30, 17 of 20        ``coverage_final`` (record Coverage at every level)
=================== ============================ ========================= ==========================================

Every level's synthesized and routed netlists prove equal to this RTL (``make equiv-LEVEL`` and ``make equiv-final-LEVEL`` on run ``layout_final``). The testbench passes all eight runs at every level, and the workload run delivers 40 symbols a cycle. No coverage exclusion is used. The two points left unreached are the saturation of two 24-bit counters, which take millions of cycles to reach.
