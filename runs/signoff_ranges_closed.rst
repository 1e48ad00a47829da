Sign-off with the neighbours' ranges closed
===========================================

``make signoff`` ran on a clean clone of commit ``2601e33`` (``SIGNOFF_THREADS=10``, ``SIGNOFF_RECORD=1``). It carries the routed top's change against the neighbours' ranges (record Neighbours' ranges closed on the routed top) and the clock check that counts the trunk to the longest tree (record Trunk and tree split of the clock). The partitions' design files are those of ``044b071``, and their layouts came out byte for byte the same as in that run. Every step passed, and all eight own checks pass for the first time::

  PASS  signoff_luteq_eq_wide  786 s, SIGNOFF PASS luteq_eq_wide: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  PASS  signoff_luteq_eq_tall  854 s, SIGNOFF PASS luteq_eq_tall: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  PASS  signoff_luteq_upd  1259 s, SIGNOFF PASS luteq_upd: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  PASS  signoff_luteq  4163 s, SIGNOFF PASS luteq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  own_checks  286 s
  PASS  handoff  6 s
  sign-off: 18 passed, 0 failed

Its sign-off record is commit ``424830d``. Only the top's figures changed from ``044b071``.

========================= ============= ============= ============= ==============
Sign-off, mode func       luteq_eq_wide luteq_eq_tall luteq_upd     luteq
========================= ============= ============= ============= ==============
setup at SS               +9.7 ps       +12.9 ps      +4.9 ps       0.0 ps (latch)
hold at FF                +9.1 ps       +8.2 ps       +8.9 ps       +4.5 ps
drop VDD / VSS            0.179/0.189%  0.315/0.237%  0.301/0.273%  2.102/2.109%
cell area                 3,536 um2     3,506 um2     5,102 um2     2,498 um2
hold buffers              2,104         2,126         2,357         4,444 and 70
========================= ============= ============= ============= ==============

The top's hold at FF was +2.3 ps at ``044b071``, and its cell area 2,478 um2. Its hold buffers are those that repair left (``make hold-buffers``), beside the routed change's 70 delay cells.

Own checks
----------

======================== ================================================================================
Check                    Result
======================== ================================================================================
flat timing              setup 0.0 / hold +15.6 ps at SS, setup +126.5 / hold +3.9 ps at FF, both modes; at the neighbours' ranges port setup +3.1 ps (SS), port hold +1.9 ps (FF)
clock tree               insertion 563.6 / 351.8 ps, skew across the hierarchy 66.6 / 58.7 ps, within a partition at most 52.5 / 35.3 ps, trunk 269.5 / 188.7 ps, tree 294.1 / 163.1 ps (SS / FF)
bank paths               SS setup +37.5, +29.3, +21.1, +29.0 ps (EQ0 to EQ3), FF hold at least +17.1 ps
SLVT share               12.48% of 150,105 cells (top 8.7%, was 7.3%)
IR sum                   2.417% VDD, 2.345% VSS at ``u_eq2``
floorplan, reset, scan   passed at every level
======================== ================================================================================

The ranges met, in ps: timing recovery 44.9 before and 46.1 after, the FEC 95.6 and 90.0, the configuration stream 3.9 and 7.9, scan 23.9 and 28.1, against 43, 80, 2 and 21 on either side.

Times
-----

The partitions' layouts took 533, 543 and 764 s side by side and the top's 426 s, against 349, 372, 506 and 248 s at ``044b071``. Two equivalence jobs of two threads each ran beside them (record Mutants), so the machine was loaded past its 15 cores while the partitions were laid out, and the top's routed change now runs twice. The sign-off runs took 786, 854, 1,259 and 4,163 s.

Not checked
-----------

- The pictures in ``doc/images`` of the partitions were not drawn again, since their streams are the files of ``044b071``. The top's was drawn from this run's stream.
- The update bound was run again on the routed netlists of ``2601e33`` in the working build (``make latency-netlist``, the same files as this run's, compared byte for byte for the top's DEF): 5 cycles for every pair. The bank paths are the own checks' of this run.
