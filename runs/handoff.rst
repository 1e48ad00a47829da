Hand-off trial
==============

The hand-off rules were run on the routed design of the main checkout at commit 801d938, whose layout runs (``build/pnr/LEVEL``) and sign-off runs (``build/signoff/LEVEL``, sign-off 1.6d) were read in place and not written. The layouts and sign-off runs were made before that commit, which changed only the Makefile, the bump feed script and the CI script. The commit column of the manifest gives the checkout that holds each source file, not the commit that built it.

::

  make handoff HANDOFF_LAYOUTS=/work/main/build/pnr HANDOFF_SIGNOFF=/work/main/build/signoff
  make latency-netlist LATENCY_LAYOUTS=/work/main/build/pnr
  make bank-paths CHECK_SIGNOFF=/work/main/build/signoff

=================== ====== ================================================================================
Rule                Time   Result
=================== ====== ================================================================================
``handoff``         8 s    PASS, 50 views of 4 levels, 1.1 GB (17 s on the first run, with cold file reads)
``latency-netlist`` 4 s    PASS, 64 pairs at 5 cycles against 7, 84 frames (5 s with the full 284 frames)
``latency``         2 s    PASS on the RTL, 64 pairs at 5 cycles
``bank-paths``      113 s  PASS at SS and FF, setup 19.5 to 34.7 ps at SS, hold 20.5 to 24.5 ps at FF
=================== ====== ================================================================================

Every level's sign-off run says FAIL, so the views are handed over as not signed off. Every layout file, abstract, timing view and mode SDC that the hand-off copies matched the digest that its sign-off run recorded. The three partition timing views of each partition carry their own corner's conditions in their headers, and the log of the session that wrote each one read that corner alone.

Update bound on the netlists
----------------------------

The routed netlists keep the register names of the RTL but not its combinational nets, so the arbiters' requests are read from UPD's input registers and their grants from the decision registers ``take_update`` and ``winner``, which hold a cycle's decision a cycle later. The first netlist run read every register's QN as its value and failed before the first frame, with every request and decision register at 1 during the sweep:

::

  latency: FAIL, request and decision registers read ffff...ffff and ffff before any frame

The flops' QN carries the complement of the register (``QN = !D``), so the probes invert it, and the run passed. With one background code the light frames missed two pairs (EQ0 to bank 7 and EQ1 to bank 9), whose only request met the refresh of its bank, and the RTL run failed on them. Two background codes reach all 64 pairs. With ``+latency_bound=4`` the netlist run fails on every update, at 5 cycles over the bound.

Bank paths
----------

The worst setup path of each quadrant ends at its farthest bank's read address, starting at a UPD register (``winner`` or ``word``), so its top-level wire is 0. The crossing stage from the EQ to UPD's input registers carries 66.8 to 126.1 um of top-level wire and keeps at least 153.9 ps of setup at SS. A top DEF cut before its NETS section made the check fail with ``final.def has no NETS section``. The figures differ from those of run ``own_checks_flow`` (setup 9.6 to 27.1 ps at SS), which read the flow's own extraction and not sign-off's.

Checks seen to fail
-------------------

================================================ ======================================================================
Bad input                                        Verdict
================================================ ======================================================================
integration notes without the budgets table      ``port budgets: FAIL, doc/integration.rst does not hold this table``
sign-off folder without UPD's TT parasitics      ``miss luteq_upd: SPEF TT: missing or empty``, exit 2
top DEF other than the one sign-off judged       ``... is not the build/pnr/luteq/final.def that its sign-off run judged``
UPD's SS view swapped for its FF view            digest and ``written for 0.77 V, 0 C, not SS``
a sample pin moved to the north edge             ``pin order: sample_data[0] is on the north edge``
================================================ ======================================================================

Not checked
-----------

The files that a mode SDC sources (the flow constraints) are taken as named, since sign-off records no digest for them. The netlist simulation runs with paths and timing checks off, so the latency figure is in cycles only. The lane itself has no LEF or Liberty view yet.
