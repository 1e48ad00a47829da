Release runs
============

Release 1.1
-----------

Release 1.1 is commit ``424830d``, which holds the sign-off record of run ``make signoff`` at ``2601e33`` (record Sign-off with the neighbours' ranges closed). The clean clone of that run was brought to it, its design files being those of ``2601e33``, and make found every layout up to date. The release bars were then applied to every level, whole on ten cores, one at a time, the top first.

=================== ============================== ========
Level               Verdict under the release bars Time
=================== ============================== ========
``luteq``           SIGNOFF PASS, 30 passed        4,694 s
``luteq_eq_wide``   SIGNOFF PASS, 28 passed        688 s
``luteq_eq_tall``   SIGNOFF PASS, 28 passed        749 s
``luteq_upd``       SIGNOFF PASS, 28 passed        1,420 s
=================== ============================== ========

Excerpts::

  SIGNOFF PASS luteq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS luteq_eq_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS luteq_eq_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS luteq_upd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every own check passed in the run whose record the release holds. What the release does not cover: the register files' power and timing, which rest on estimates (integration notes, section Estimates), and the equivalence of mutants 100 and 105 of ``luteq_upd``, whose proofs are undecided (record Mutants), while sign-off's mutant bars pass.

Release 1.0
-----------

The release bars (``signoff run --release``) were applied to every level in the clean clone of run ``make signoff`` at ``044b071`` (record Sign-off at every level), after it had been brought to commit ``42f69ea``, which adds only that run's sign-off record. The design files are those of ``044b071``, and make found every layout up to date, so the runs judged the layouts of that run. Each ran whole on ten cores with its own output folder, one at a time. A release compares its figures with the committed record instead of writing it.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict under the release bars
     - Time
   * - ``luteq_eq_wide``
     - SIGNOFF PASS, 28 passed
     - 650 s
   * - ``luteq_eq_tall``
     - SIGNOFF PASS, 28 passed
     - 836 s
   * - ``luteq_upd``
     - SIGNOFF PASS, 28 passed
     - 1,759 s
   * - ``luteq``
     - SIGNOFF PASS, 30 passed
     - 3,695 s

At a release the extra partition bench of ``luteq_upd`` does not count. Its coverage and mutants still passed without it. The first three runs overlapped a trial of continuous integration in a fresh clone, so their times are longer than those of the run at ``044b071``.

Excerpts::

  SIGNOFF PASS luteq_eq_wide: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS luteq_eq_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS luteq_upd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS luteq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

What the release does not cover: the project's own checks, of which flat timing and the clock tree fail on the neighbours' ranges and the trunk's share (record Sign-off at every level), and the register files' power and timing, which rest on estimates (integration notes, section Estimates).
