Hold change on the routed top
=============================

The top laid out on the wide arm with row-end straps (commit ``376dc25``) missed hold at the fast corner at sign-off on two configuration inputs, in both modes::

  fail hold/func/FF: -0.003594 ns (at least 0), config_in_data[4] to u_config.in_first[4]$_DFFE_PP_/D; 2 of 7868 endpoints miss

The flow's final report read -0.1 ps on the same path. The earlier top, on the previous wide abstract, had met it by 15.3 ps.

Cause
-----

The input delays count from the mean clock arrival at the lane's port registers, which sign-off takes at ``u_framing.input_frame[141]`` (290.2 ps at FF). The tree clocks ``u_config.in_first[4]`` at 353.1 ps, 63 ps later, and its data path from the pin is 68 ps, so hold needs 72 ps and the path has 68. The routed repair of the flow found these endpoints but took its last round back, because that round cost setup elsewhere (``RSZ-9930``). The configuration registers' place in the tree moves with every new top layout, so the margin is not steady from one run to the next.

Change
------

The hold change of the partitions (``flow/scripts/eco_hold.tcl``, record Hold repair on the routed partitions) now also runs on the top's routed database, as a stage of the top's flow between routing and the final stage. It swaps a failing register for its SLVT twin where that widens the window, and puts up to two delay cells in front of it while setup keeps 5 ps at every corner. For the top it reads the functional mode's constraints, selects endpoints with less than 5 ps of hold, and writes the routed stage again, so that the final stage, the stream and every later view take the change.

Trials
------

.. list-table::
   :header-rows: 1

   * - Constraints and corners
     - Endpoints
     - Changes
     - Flow setup at SS
     - Result
   * - flow budgets, three corners
     - 250
     - 248 SLVT flops, 9 delay cells
     - 0.0 ps
     - hold at SS fell from 28.9 to 15.9 ps; not taken
   * - flow budgets, fast corner alone
     - 246
     - 492 delay cells, 246 slower drivers
     - -48.7 ps
     - setup missed at SS; not taken
   * - functional budgets, three corners
     - 2
     - 2 SLVT flops, 2 delay cells
     - 0.0 ps
     - taken

The flow's budgets widen the sample inputs' minimum delay by 50 ps for the neighbours' clock range. Against them 246 sample and configuration registers read up to 29.8 ps of hold miss at FF, and delay cells that met it pushed the configuration and sample inputs to -48.7 and -24.1 ps of setup at SS, since the session loaded only the fast corner and could not see that. Sign-off reads the functional budgets, and the neighbours' range is judged by the flat timing check, so the change reads those budgets.

With the functional budgets, ``in_first[4]`` read 17.4 ps of setup at SS and -0.5 ps of hold at FF before the change, and 4.8 and 8.1 ps after it; ``in_first[6]`` 24.9 and 2.3 ps before, 4.3 and 14.5 ps after. The flow's final report then read hold +6.0 ps at FF and setup 0.0 ps at SS (the lockup latch that borrows time), and the landing gates passed with no router violation.

Sign-off's slack check alone on that layout (``signoff run signoff/luteq.toml --only slack``):

========================= ============ ============
Top, mode func            Before       After
========================= ============ ============
setup at SS               0.0 ps       0.0 ps
hold at SS                +30.6 ps     +29.3 ps
hold at FF                -3.6 ps      +2.3 ps
========================= ============ ============

The worst hold at FF is now ``config_in_data[3]``, which the flow read above the 5 ps margin. The whole top sign-off on this layout is the make signoff run of its commit.
