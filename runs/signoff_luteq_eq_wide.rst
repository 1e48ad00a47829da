Sign-off of the wide equalizer
==============================

The wide outline (``luteq_eq_wide``, 209 x 76 um), laid out again with the boundary hold budget (run ``boundary_budget``), went through a whole sign-off run in both modes at the slow, typical and fast corners, with eight jobs in 17 minutes and ``--record`` (run ``signoff_eq_wide_pass``). It passed every check that applies:

::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 108 (control): rtl/luteq_eq_advance.sv:21: '~reset_n' stuck at 0 in 'advance | ~reset_n'
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    figures: synth_cells=17674 die_area_um2=15884 core_area_um2=15245 cell_area_um2=3528.8 power_mw=107.08
             period_ns=0.709 setup_slack_ns=0.019453 hold_slack_ns=0.010373
    SIGNOFF PASS luteq_eq_wide: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup keeps 19.5 ps and hold 10.4 ps. The power and IR figures rest on the register files' estimated power and typical-only views, so they are estimates. The run wrote ``runs/signoff.csv``, which the sign-off command generates with ``--record`` and compares in later runs. The starting utilization of this outline (39.4% against 63%) is the project's own check and stays open.
