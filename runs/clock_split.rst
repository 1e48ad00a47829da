Trunk and tree split of the clock
=================================

The own clock check missed the plan's 280 ps for the trunk at three partition pins on the views of run ``make signoff`` at ``044b071``, while insertion, skew across the hierarchy and skew within each partition met their limits::

  FAIL  clock tree of luteq at SS: insertion 563.6, hierarchy skew 66.6, partition skew 52.5 (u_eq2), trunk 324.6, tree 294.1

Cause
-----

The check took a partition pin's arrival as the trunk. The tree builder balances every sink against the longest tree, which is the wide arms' (294.1 ps at ``u_eq1``), so it delays the pins of the tall arms and of UPD, whose trees take about 240 ps, by the difference. The pins of ``u_eq0``, ``u_eq2`` and ``u_upd`` therefore arrive 54 to 55 ps after the wide arms' pins, and that delay only brings their sinks to the same insertion.

Change
------

Design specification, section Clocking, now counts the trunk's share to the pin of the partition with the longest tree and gives every other pin the balance, the longest tree less its own. ``scripts/clock_tree_report.tcl`` prints each pin's arrival, balance and trunk, and judges the trunk with the balance taken off. Insertion, tree and skew are judged as before. The layout was not changed.

Results
-------

``make clock-tree-flat`` on the views of that run (``CHECK_SIGNOFF`` set to its folder), slow corner, in ps:

========= ===== ===== ======= ===========
Instance  Pin   Tree  Balance Trunk
========= ===== ===== ======= ===========
``u_eq0`` 324.6 239.0 55.1    269.5
``u_eq1`` 258.8 294.1 0.0     258.8
``u_eq2`` 310.1 239.4 54.7    255.4
``u_eq3`` 268.8 291.7 2.4     266.4
``u_upd`` 308.4 240.2 53.9    254.4
========= ===== ===== ======= ===========

::

  PASS  clock tree of luteq at SS: insertion 563.6, hierarchy skew 66.6, partition skew 52.5 (u_eq2), trunk 269.5, tree 294.1
  PASS  clock tree of luteq at FF: insertion 351.8, hierarchy skew 58.7, partition skew 35.3 (u_eq2), trunk 188.7, tree 163.1

The same run with ``CLOCK_LIMITS="trunk 260"`` fails, as it must::

  miss  u_eq0 (luteq_eq_tall): trunk 269.5 ps over 260 (pin 324.6 ps less balance 55.1 ps)
  miss  u_eq3 (luteq_eq_wide): trunk 266.4 ps over 260 (pin 268.8 ps less balance 2.4 ps)
  FAIL  clock tree of luteq at SS: insertion 563.6, hierarchy skew 66.6, partition skew 52.5 (u_eq2), trunk 269.5, tree 294.1

Not done
--------

- The trees were not changed to meet 280 ps at every pin. Lengthening the tall arms' and UPD's trees by about 55 ps, or shortening the wide arms' as much, would do it, and neither is needed for insertion or skew.
