Hold repair on the routed partitions
====================================

Each equalizer partition receives its neighbours' boundary decisions on ``boundary_prev_in`` and ``boundary_next_in`` (four bits each) and captures them in ``u_eq.previous_e6`` and ``u_eq.next_e6``. The first whole sign-off of ``luteq_eq_tall`` (run ``signoff_eq_tall_first``) met setup by 0.045 ps and missed hold at every corner on these eight endpoints, by up to 29.7 ps. The hold change in ``flow/scripts/eco_hold.tcl`` works on the flow's final database and is run by the targets ``eco-<level>`` of ``flow/eco.mk`` (``make -f flow/eco.mk eco-luteq_eq_tall``), which write ``final.odb``, ``final.def``, ``final.gds`` and ``final.png`` to ``build/pnr-eco/<level>/``. The stream is merged from the new DEF in the same way as in the flow's final stage, with the register files' empty layouts allowed.

The change
----------

Endpoints that miss hold at any of the slow, typical and fast corners are taken from the extracted layout, with the port budgets counted from the built tree. A register endpoint first gets the SLVT twin of its scan flop where that widens the window between setup and hold, since the twin has the same footprint and a shorter setup time. An output port is repaired in front of the buffer that drives it. Up to two delay cells (``BUFx2`` or ``BUFx4`` at any threshold voltage) are then put in front of the pin, each of the kind that leaves the best hold slack while setup keeps 5 ps. Where no cell fits, the buffer that drives the pin alone moves to a slower threshold voltage. The new cells are legalized with every other cell locked, the changed nets are routed again, and filler cells are put back. The script takes about 20 s and the whole target about a minute.

Cause
-----

Under the first budget the boundary inputs arrived at most 80% and at least 0% of the period after the mean clock arrival. The capture flops sit behind the advance clock gate, about 37 ps (slow) and 27 ps (fast) after the mean arrival. The flow's repair after the clock tree found that these eight endpoints could only be repaired by taking setup slack, and took its buffers back. The repair on the routed layout left them for the same reason. At the slow corner the window at the flop does not close:

========================================================== ==========
Part of the window, ``u_eq.previous_e6[3]``, slow corner   ps
========================================================== ==========
Period less the maximum input delay                        141.8
Setup and hold uncertainty                                 -29.0
Setup and hold time of the RVT scan flop                   -39.7
Derate on the reference register's clock path              -39.7
Derate on the capture flop's clock path                    -38.0
Left for the path                                          -4.6
========================================================== ==========

The reference register and the capture flop share the top of the tree, but no common-path credit is given against a reference pin. On the routed layout setup and hold added up to -4.2 to -5.5 ps on each of the eight endpoints. A delay cell is also about 45% faster at the fast corner than at the slow one, while the hold miss stays near 25 ps, so a delay that fits under the slow setup covers only half of the fast miss.

Results
-------

With the first budget, the SLVT twins widened the slow window by 8 to 13 ps, and seven delay cells and four slower input buffers took the slow miss of ``luteq_eq_tall`` from -29.7 to -2.9 ps. The fast and typical misses were about halved and setup kept 5.3 ps. In ``luteq_eq_wide`` the boundary flops had been repaired for setup to 0 ps, so after the twins no delay cell fitted, and only the input buffers could be slowed.

The constraints now give the boundary inputs a minimum of 10% of the period, which their source guarantees, and the boundary outputs a minimum of -10%. Against them the inputs of ``luteq_eq_tall`` meet hold, and its eight boundary outputs missed hold at the fast corner by up to 25.9 ps. The change put two delay cells in front of each output buffer (16 cells, 1.6 um2), after which every slack check passed. ``luteq_eq_wide`` had been laid out again with the new budget and missed nothing, so the change left it as it was. The layout of ``luteq_eq_tall`` laid out again (run ``boundary_budget``) did not route clean, so its changed layout is the one routed with the first budget.

Sign-off of slack, electrical rules and routing (slack in ps):

=================== ================================ ======== ======== ======== ======== ======== ========
Level               Layout and budget                Setup SS Hold SS  Setup TT Hold TT  Setup FF Hold FF
=================== ================================ ======== ======== ======== ======== ======== ========
``luteq_eq_tall``   routed, first budget             0.0      -29.7    42.3     -26.2    60.6     -26.5
``luteq_eq_tall``   changed, first budget            5.3      -2.9     41.8     -10.7    62.3     -14.5
``luteq_eq_tall``   changed, new budget              5.3      22.4     45.6     16.4     62.6     5.4
``luteq_eq_wide``   routed again, new budget         19.5     32.5     53.3     19.9     65.0     10.4
=================== ================================ ======== ======== ======== ======== ======== ========

The router ended with no violations, and the routing and electrical checks passed on every changed layout. The worst path before the change, from the first budget's hold report:

::

  boundary_prev_in[3] launched at the reference register   249.8 ps
  data at the capture flop                                  272.1 ps
  capture clock, late                                       286.7 ps
  plus 8.0 ps uncertainty and 7.1 ps hold time              301.8 ps

``luteq_upd`` meets hold at every corner (5.1 ps at the worst) and misses setup at the slow corner by 1.2 ps on eight ``update_pattern`` inputs, so it got no hold change.

What remains
------------

The shift constraints changed while the first-budget check of ``luteq_eq_tall`` ran, so its shift mode was timed against the new budget, and its shift figures are left out of the table. Only slack, electrical rules and routing were checked: LVS, DRC, antennas and the other checks of a whole sign-off were not run on the changed layouts. The delay chains in front of ``boundary_first_out`` keep 22 to 27 ps of hold, more than they need, because each stage is chosen for the best hold while setup keeps its margin. The setup miss of ``luteq_upd`` is left for a setup repair.
