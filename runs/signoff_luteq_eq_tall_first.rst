First whole sign-off of the tall equalizer
==========================================

The routed tall outline (``luteq_eq_tall``, 76 x 209 um) went through a whole sign-off run with four jobs in 30 minutes (run ``signoff_eq_tall_first``). Twenty-five checks passed, among them bench, gate simulation, coverage and mutants, equivalence with the synthesized netlist and with the RTL, crossings, placement, routing, grid, LVS, DRC, power, IR, clocks, electrical and the constraint checks. Three failed:

============= ===================================================================================
Check         Cause
============= ===================================================================================
structure     the upper 16 bits of the 24-bit register bus are constant outputs and unread inputs
slack         hold at every corner, up to -29.7 ps on 8 or 9 endpoints from ``boundary_prev_in``
record        no row in ``runs/signoff.csv`` yet
============= ===================================================================================

The report's closing lines::

    FAIL  slack        30 of 36 items passed
            fail hold/func/SS: -0.02973 ns (at least 0), boundary_prev_in[3] to u_eq.previous_e6[3]$_DFF_P_/D; 8 of 7398 endpoints miss
    figures: synth_cells=17674 die_area_um2=15884 core_area_um2=15267 cell_area_um2=3490.3 power_mw=107.34
             period_ns=0.709 setup_slack_ns=4.5e-05 hold_slack_ns=-0.02973
    SIGNOFF FAIL luteq_eq_tall (not signed off): 25 passed; failed: structure, slack, record

The register-bus bits are now listed as allowed, with their reason, in the level's sign-off configuration. The hold misses are paths from the boundary inputs, whose minimum delay is zero against the mean clock arrival, to capture flops whose clock arrives about 27 ps after the mean. The flow's hold repair left them. Setup is met with 0.045 ps to spare, IR passes at the partition's 0.5% share, and the mutant draw leaves the two survivors described in the mutant record.
