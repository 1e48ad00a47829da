Neighbours' ranges closed on the routed top
===========================================

Run ``make signoff`` at ``044b071`` met every flat figure except the neighbours' clock ranges that the integration notes gave. With the neighbours' registers at the ends of their ranges (samples 43 ps, decisions 80, configuration 2, scan 21), flat timing read::

  miss  port setup slack -0.4 ps with the neighbours' clocks at their ranges (sample_*=43 decision_*=80 config_*=2 scan_*=21)
  miss  port hold slack -23.8 ps with the neighbours' clocks at their ranges (sample_*=43 decision_*=80 config_*=2 scan_*=21)

The worst were ``sample_valid`` to ``u_framing.input_frame[268]`` (hold at FF) and ``config_in_data[7]`` to ``u_config.in_first[7]`` (setup at SS). The notes also gave the configuration stream 16 ps and scan 35 ps before the reference, which that layout met only to 1.5 and 26.4 ps.

Cause
-----

The top's hold repair works on estimated wires during layout, and the routed change that followed it read the functional budgets, which carry no range. The sample ports were read one by one on those views (one session a corner, sign-off's reference):

- ``sample_valid`` enters each sample register through an ``AND2`` beside the data. Its buffer tree gives the registers nearest the pin 19.2 ps of hold at FF against the reference, while its setup at SS at the same registers is 128 to 141 ps. Delay on the enable input alone costs the data path nothing.
- The data paths carry seven or eight ``BUFx2_ASAP7_75t_R`` hold buffers (about 11 ps at FF and 28 ps at SS each), so every picosecond of hold that they add costs 2.5 ps of setup.
- ``config_in_data[7]`` reaches ``in_first[7]`` through a ``BUFx2`` input buffer and an ``AO32x1`` driving a long wire (51.5 ps at SS).

Change
------

``flow/scripts/eco_hold.tcl`` gained three steps, which the top's routed change turns on:

- input paths with less than 5 ps of setup take stronger gates of the same function (``ECO_SIZE_INPUTS``), a gate being taken only when its endpoint gains and the paths through its nets lack no more of either margin than before, so that a shared tree gives nothing of other endpoints' hold;
- a hold miss takes its delay cells on the gate input by which the hold path enters, where the setup path enters by another and the gate and the buffers after it drive nothing else, and then on the endpoint's pin if another input misses too;
- where hold still misses, a buffer of the hold path moves to SLVT and the delay cells are tried again, and the pair stays only if the endpoint's score rises (``ECO_CHAIN_SWAPS``).

Setup below the margin now counts in the score a thousand times over rather than ruling a change out, so a delay that leaves an already short setup path as it was can still be taken. The top's change reads ``constraints/luteq_range.sdc``, the functional mode with the ranges that flat timing checks (the decisions at the flow's 55 ps, which the router counts as sign-off's 80), and runs twice, the second pass on the first one's routed wires. Both passes keep 5 ps of setup and hold at the three corners.

=============================== ======= =======
Change on the routed top        Pass 1  Pass 2
=============================== ======= =======
gates on input paths            312     42
hold misses found               50      10
flops on the SLVT twin          49      4
delay cells                     54      16
drivers on another flavour      6       3
hold-path buffers on SLVT       5       0
router violations at the end    0       0
=============================== ======= =======

Results
-------

The top laid out again (``make final-luteq``) with the partitions of ``044b071``, sign-off's slack check alone on it (``signoff run signoff/luteq.toml --only slack``), and flat timing on its views with the partitions' views of run ``make signoff`` at ``044b071``, whose layouts are the same files. Worst slack in ps, mode func:

============================== ========== ========= ========== =========
Flat timing                    SS before  SS after  FF before  FF after
============================== ========== ========= ========== =========
setup                          0.0        0.0       +126.2     +126.5
hold                           +16.7      +15.6     +1.5       +3.9
port setup at the ranges       -0.4       +3.1      +124.2     +124.5
port hold at the ranges        +1.8       +13.6     -23.8      +1.9
============================== ========== ========= ========== =========

================= ================ ================ =============== ===============
Range met (ps)    Earlier, before  Later, before    Earlier, after  Later, after
================= ================ ================ =============== ===============
timing recovery   19.2             45.6             44.9            46.1
FEC               94.0             90.8             95.6            90.0
configuration     1.5              1.6              3.9             7.9
scan              26.4             23.6             23.9            28.1
================= ================ ================ =============== ===============

::

  PASS  flat timing func SS: setup 0.0 (total 0.0), hold 15.6 (total 0.0), crossings setup 0.0, crossings hold 80.1, sample_* 78.8/46.1, decision_* 95.6/192.7, config_* 15.6/7.9, scan_* 65.9/28.1, ports setup 3.1, ports hold 13.6
  PASS  flat timing func FF: setup 126.5 (total 0.0), hold 3.9 (total 0.0), crossings setup 143.0, crossings hold 31.0, sample_* 44.9/202.5, decision_* 239.5/90.0, config_* 3.9/51.6, scan_* 23.9/70.7, ports setup 124.5, ports hold 1.9

Sign-off's slack check on the top read setup 0.0 ps at SS (the lockup latch) and hold +4.5 ps at FF (was +2.3). The landing gates passed, the routed netlist is equivalent to the RTL (``make equiv-final-luteq``), and the top keeps 4,444 hold buffers from repair beside the 70 delay cells of the change. Its cell area reads 58,331 um2 in the flow's final report.

The integration notes now give every neighbour one range on both sides, the one that the check asks for and the layout meets: 43, 80, 2 and 21 ps.

Not checked
-----------

- No whole sign-off was run in this record. That is the next ``make signoff``.
- The margins left are small: the samples keep 1.9 ps of hold at FF and 3.1 ps of setup at SS at their range.
- The partitions' change (``flow/eco.mk``), which no sign-off configuration reads now, was not run with the new script.
