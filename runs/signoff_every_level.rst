Sign-off at every level
=======================

Run ``make signoff`` was made from a clean clone of commit ``044b071`` in an empty build folder, with ``SIGNOFF_THREADS=10 SIGNOFF_RECORD=1``. Its first start also set ``SIGNOFF_RELEASE=1``, and sign-off refused all four runs at once, since a release compares its figures with the committed record and cannot write it (``SIGNOFF ERROR: CI and releases compare figures with the record``). The script now refuses the pair itself. The second start reused the layouts of the first, which make found up to date, and ran the landing gates, the routed-netlist equivalence, one whole sign-off of each level with ``--record``, the own checks and the hand-off. The figures in ``runs/signoff.csv`` at commit ``42f69ea`` come from it.

Against the run at ``7f6d44a`` (record Sign-off on the 268 um die) the wide arm has strap pairs at its row ends (record Supply straps at the wide arm's row ends), the top has its hold change on the routed database (record Hold change on the routed top), and the top's bumps stand on the 24 um grid.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup SS / TT / FF
     - Hold FF
     - Static drop VDD, VSS
     - Sign-off time
   * - ``luteq_eq_wide``
     - SIGNOFF PASS
     - +9.7 / +50.8 / +63.9 ps
     - +9.1 ps
     - 0.179%, 0.189%
     - 656 s
   * - ``luteq_eq_tall``
     - SIGNOFF PASS
     - +12.9 / +61.4 / +72.9 ps
     - +8.2 ps
     - 0.315%, 0.237%
     - 683 s
   * - ``luteq_upd``
     - SIGNOFF PASS
     - +4.9 / +59.3 / +82.1 ps
     - +8.9 ps
     - 0.301%, 0.273%
     - 1,286 s
   * - ``luteq``
     - SIGNOFF PASS
     - 0.0 / +77.8 / +129.8 ps
     - +2.3 ps
     - 2.102%, 2.109%
     - 4,048 s

Setup and hold are those of mode ``func``. In mode ``shift`` hold at FF is the same path at every level, and setup at SS keeps more than 4.1 ns. The top's setup at SS is the lockup latch after ``u_eq0/scan_out[1]``, which borrows time. The top met its goals (71,824 um2 of die, 40 symbols a cycle) and its level check read PASS from each partition's run. The layouts took 349, 372 and 506 s side by side on four cores each, and the top 248 s on eight.

Excerpts::

  SIGNOFF PASS luteq_eq_wide: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS luteq_eq_tall: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS luteq_upd: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS luteq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  ir drop/VDD 2.1016 % (at most 2.5), 14.7 mV at u_eq2 (231.108, 103.338)
  hold/func/FF 0.00229 ns (at least 0), config_in_data[3] to u_config.in_first[3]$_DFFE_PP_/D

Own checks
----------

Six of eight passed.

================= ====== ==========================================================================================
Check             Result Figures
================= ====== ==========================================================================================
flat timing       fail   setup 0.0 ps (latch) and hold +16.7 ps at SS, setup +126.2 and hold +1.5 ps at FF; with the neighbours at their ranges, port hold -23.8 ps at FF and port setup -0.4 ps at SS
clock tree        fail   insertion 563.6 ps SS and 351.8 ps FF, skew across the hierarchy 66.6 and 58.7 ps, within a partition at most 52.5 and 35.3 ps; trunk 324.6 ps over the plan's 280
bank paths        pass   setup +37.5, +29.3, +21.1 and +29.0 ps at SS for EQ0 to EQ3, hold at least +17.1 ps at FF
SLVT share        pass   12.31% of 150,037 cells
IR sum            pass   2.417% on VDD and 2.345% on VSS, against 3% per rail
floorplan         pass   15, 19, 19 and 14 checks passed
reset xprop       pass   no control output unknown after reset at any partition
scan shift        pass   8 chains at every level, flush and a random pattern
================= ====== ==========================================================================================

The flat timing misses are the neighbours' ranges, not the lane's own budgets, which sign-off met. The sample inputs meet hold with timing recovery's registers up to 19.2 ps before the reference at FF, where the integration notes had given 43 ps, and the configuration inputs meet setup with the controller's registers up to 1.6 ps after it at SS, against 2 ps. The top's flow closes its sample inputs against a range of 50 ps, but its routed repair took its last round back (record Hold change on the routed top), and the change on the routed database reads the functional budgets. The previous layout met both ranges.

In the clock tree, the tree builder balances each partition's registers, so a partition with a shorter tree gets a later pin. The tall arms' trees take at most 239.0 ps and the wide arms' 294.1 ps at SS, so the tall pins arrive 310.1 and 324.6 ps after the corner pin, and the wide ones 258.8 and 268.8 ps. The plan's split of 280 ps for the trunk and 320 ps for the tree holds for the wide arms, whose trees are the longest, and the insertion of 563.6 ps is within 650 ps.

Hold buffers
------------

From ``make hold-buffers`` on the run's layouts: wide 2,104, tall 2,126, UPD 2,357 and top 4,444. The record Top hold buffers traces the top's to their endpoints.

Measured results
----------------

The update latency bench on the routed netlists of the four levels (``make latency-netlist`` in the clone after the run) gave 5 cycles for all 64 pairs against the bound of 7, with 293 updates written and matched. The integration notes give the table, the farthest-bank paths and the pin positions from this run.

Not checked here: the release bars (``signoff run --release``), which run after the record is committed.
