Port paths and the last layout changes
======================================

These runs took the partitions and the top through layout again after the configuration engine's ports were registered (record Registered configuration ports). They changed the hold budget of the update interface, the handling of port buffers in the repairs after global routing, the reference register of the port budgets in the routed repair, the place of the memory clock buffers, and the top's constraints on ``scan_en`` and on the partitions' chain inputs. Each partition ran on four threads and the top on eight. The last of them, run ``layout_final``, gave the layouts that were signed off.

Update interface
----------------

With a minimum delay of 0 at the update partition's inputs, its input registers needed hold buffers, and sign-off read its setup 1.2 ps short (run ``route_final_signoff``). With 10% of the period guaranteed by the equalizers and counted on by the update partition, the equalizers' update outputs missed setup by 28 ps. The two sides now share 5% (35.45 ps), in the flow constraints and in the sign-off port budgets of both modes. Sign-off of slack and electrical rules on the partitions routed with this budget (run ``update_budget_5pct``, ``signoff run signoff/LEVEL.toml --only slack,electrical``):

=================== ============= ============ =========== ===================
Level               Setup (ps)    Hold (ps)    Electrical  Router violations
=================== ============= ============ =========== ===================
``luteq_eq_wide``   +0.2          +11.9        pass        0
``luteq_eq_tall``   +9.1          +6.2         pass        0
``luteq_upd``       +10.8         +12.3        pass        0
=================== ============= ============ =========== ===================

Port buffers
------------

Sign-off's electrical check wants a buffer between every port and the logic. The repair after global routing had taken out the input buffer of ``refresh_address[0]`` in ``luteq_eq_tall``, so the port buffers are held untouched during global routing. Held through the routed repair as well, they could not be sized, and the routed top missed setup by 5.4 ps on ``config_out_data[25]``, whose BUFx2 port buffer drove the 10 fF port load with a slew of 85 ps:

::

  u_config.out_word[25]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)   105.8  642.4 v
  _08554_/Y (INVx1_ASAP7_75t_L)                                  31.8  674.3 ^
  rebuffer19395/Y (BUFx6f_ASAP7_75t_L)                           31.8  706.2 ^
  output474/Y (BUFx2_ASAP7_75t_L)                                57.0  769.8 ^
  config_out_data[25] (out)                                       5.3  775.1 ^
                                                                        -5.4 slack (VIOLATED)

The routed repair now takes the port buffers free and removes no buffer, and the stage counts the buffered ports before and after it and stops if one has lost its buffer. The first version of that count took only BUF cells as buffers and stopped ``luteq_eq_tall`` and ``luteq_upd`` (493 of 499 and 966 of 1,158 ports), because hold repair turns some port buffers into HB delay cells. HB cells now count in both places.

Reference register of the port budgets
--------------------------------------

Port delays count from the clock pin of the register nearest the mean clock arrival. The constraints written after the clock tree keep the register chosen then, and the routed repair worked against it. On the routed wide equalizer that register shared more of its clock path with the launch of ``update_error[65]`` than the one chosen on the final layout, and gave the output 15 ps more setup slack:

::

  constraints written after the tree  -reference_pin u_eq.g_slice[7].u_slice.u_ffe.reduced_e2[61]$_DFF_P_/CLK   slack 10.7
  flow constraints read again         -reference_pin u_eq.g_slice[4].u_slice.pattern_e10[4]$_DFF_P_/CLK      slack -4.3

The repair stopped at +7.2 ps by its own count while the final report read -4.3 ps. Exact extraction in the repair did not change that. The route stage now reads the flow constraints again on extracted wires before the repair, so that the reference is chosen on the routed tree, as the final report and sign-off choose it.

Memory clock buffers and static drop
------------------------------------

A whole sign-off of the wide equalizer on the layout of run ``port_buffer_resize`` (run ``signoff_eq_wide_ir``) passed every check but the static drop, 0.530% on VDD against the 0.5% limit, at ``memory_clock_buffer_4``, the BUFx16f that drives the 50 fF of a register file's clock pins. Each memory clock buffer now sits centred under the nearest pair of M5 supply straps on its side of the memory. On ``layout_final`` the worst drop was 0.292% (VDD, wide) and 0.222% (VDD, tall), and slack and electrical rules passed with it (``signoff run signoff/LEVEL.toml --only slack,electrical,ir``).

Top ports
---------

The integration notes ask the neighbours to clock their port registers within plus or minus 80 ps of the lane's mean arrival. A run in which the top's flow constraints set every port minimum delay to -80 ps (run ``top_port_range``) made hold repair put 150 to 250 ps of delay cells behind ``config_in_valid`` and ``sample_valid``, and the top missed setup by 157.7 ps into ``u_config.config_in_ready`` and 150.1 ps into ``u_framing.input_frame``. The port minimum delays are 0 at the mean arrival again, as sign-off judges them, so the lane does not hold the 80 ps range at its ports. That is listed as open.

In the same run ``scan_en`` into the partitions' scan muxes led the report with -198.1 ps, through about 400 ps of its buffer tree. Both sign-off modes hold ``scan_en`` by case analysis, so it switches only between modes, and the top's flow constraints now have a false path for setup from it. The false path for setup into the partitions' chain inputs named the pins with ``-to``, which flat timing of the hierarchy ignored, since there they are hierarchical pins, and the flat check timed the lockup latches into the partitions' first scan flops at the functional period (-591.8 ps). It now names them with ``-through``, which the top's own timing honours too.

Results
-------

The flow's final report at the slow corner (setup) and the fast corner (hold), in ps:

=================== ================= ================= ================== ===================
Level               ``top_scan_en``   ``port_buffer``   ``layout_final``   Router violations
                    setup             ``_resize`` setup setup / hold       (``layout_final``)
=================== ================= ================= ================== ===================
``luteq_eq_wide``   -0.4              +0.9              +2.4 / +7.9        0
``luteq_eq_tall``   +2.5              +1.2              +5.2 / +8.1        0
``luteq_upd``       +10.6             +10.0             +14.6 / +12.1      0
``luteq``           -5.4              0.0               0.0 / +12.8        0
=================== ================= ================= ================== ===================

The top's 0.0 ps is a lockup latch's D pin, where the latch borrows time. The landing gates and the equivalence of each routed netlist with its RTL passed at every level on ``layout_final``.

Not run
-------

Sign-off of ``layout_final`` is in the record First sign-off of every level, and the flat check of the ports over the neighbours' range in the record Own checks on the routed levels.
