Memory clocks in the partition trees
====================================

The register files of each equalizer slice (``fakeregfile_128x64``, clock pins ``rclk`` and ``wclk``) are taken off the clock before the tree is built and hung on the register tree afterwards, each through a ``BUFx16f`` of its own beside its pins. Skew within a partition must stay within 60 ps at the slow and the fast corner, the memories' clock pins included. Run ``partition_clock`` took the three partitions from the tree to the final reports with the change below, on four threads each. The placed databases were those of the last layout build, and nothing before the tree was run again.

Figures of skew and insertion come from the clock tree report (``scripts/clock_tree_report.tcl``), run on each partition alone at each corner on the flow's final netlist and extracted parasitics, with latency taken midway between early and late arrival. Setup and hold come from the flow's final reports (``final_slow.rpt``, ``final_fast.rpt``).

Cause
-----

The memories were the latest sinks in both equalizers, by 30 to 60 ps. Each memory buffer was driven from the net above the nearest ungated leaf. In ``luteq_eq_tall`` eight of the ten memories found the same net, so its driver carried eight ``BUFx16f`` inputs and about 250 um of wire:

::

  u_eq.g_slice\[0\]...u_macro clocked by memory_clock_buffer_0 from clknet_3_2__f_clk, 69.9 um from the leaf buffer
  u_eq.g_slice\[7\]...u_macro clocked by memory_clock_buffer_7 from clknet_3_2__f_clk, 11.2 um from the leaf buffer

The arrivals along the latest memory's path (routed, slow corner) show where the time went. The wire from the shared net to the buffer took 28.5 ps, and the buffer itself 68.0 ps, with a slow input edge and the 50 fF of two clock pins (25 fF each in the memory's view) to drive. A leaf buffer at the same depth takes 30 to 40 ps.

::

     232.6  clkbuf_3_2__f_clk/Y          BUFx24_ASAP7_75t_R
     261.1  memory_clock_buffer_0/A      BUFx16f_ASAP7_75t_R
     329.1  memory_clock_buffer_0/Y      BUFx16f_ASAP7_75t_R
     337.3  u_eq.g_slice[0]...u_macro/rclk
     259.3  u_eq.g_slice[0].u_slice.u_ffe.reduced_e2[66]$_DFF_P_/CLK   (earliest register)

The registers alone, gated branches included, spread from 230.8 to about 270 ps in the wide equalizer, apart from 20 registers at about 281 ps under the net that five memories loaded, and the tree before the memories joined it over 15 ps (tree builder's estimate). The memories' pins carry no internal delay in their Liberty, so the report's arrival at the pin is the whole story.

Two ways of hanging the memory buffers directly on a higher net were tried at the tree stage and dropped. A buffer hung one or two levels higher, with its wire from that net, arrived in the registers' range, but the wires loaded the nets above whole branches: the clock gate of slice 4 in ``luteq_eq_wide`` then clocked its registers 50 ps later, and the sinks spread over 65 ps. Allowing only one memory a net made the wires longer and the spread worse (about 105 ps).

Fix
---

Each memory buffer is now fed by a tap buffer (``memory_clock_tap_N``) that stands beside the nearest pin of the net it hangs on, so the tree sees the tap's input alone. After the tree, the registers' late arrivals are read from placement estimates, and each memory tries the two nearest free nets (behind no clock gate, driven by a buffer) at every depth of the tree, with each tap size in ``MEMORY_CLOCK_TAPS`` (``BUFx2`` to ``BUFx8``). It keeps the net and size that bring its clock pins nearest the middle of the registers' range. The memory buffer keeps its place under the nearest supply strap pair. Nothing in the choice depends on the outline: nets, depths, distances and arrivals are read from the database and the timer.

At the tree stage of ``luteq_eq_tall`` the registers arrived between 293.5 and 309.6 ps (late, slow corner, estimated) and the memories were hung to arrive between 299.1 and 304.7 ps. Taps hang at depths 3 to 5. The tree builder's own estimate of skew after the memories joined fell from 87.3 to 38.7 ps (wide) and from 91.8 to 35.6 ps (tall).

Results
-------

Skew within each partition, from the clock tree report (ps):

================== ====== =============== ===============
Partition          Corner Before           After
================== ====== =============== ===============
``luteq_eq_wide``  SS     80.3 (fail)     55.4
``luteq_eq_wide``  FF     48.9            39.5
``luteq_eq_tall``  SS     78.0 (fail)     24.4
``luteq_eq_tall``  FF     61.6 (fail)     25.3
``luteq_upd``      SS     30.8            44.6
``luteq_upd``      FF     26.9            26.8
================== ====== =============== ===============

Insertion (latest sink) in the same reports (ps):

================== ====== =============== ===============
Partition          Corner Before           After
================== ====== =============== ===============
``luteq_eq_wide``  SS     311.1           289.4
``luteq_eq_wide``  FF     181.0           168.2
``luteq_eq_tall``  SS     337.3 (fail)    289.5
``luteq_eq_tall``  FF     203.2           169.6
``luteq_upd``      SS     241.5           240.1
``luteq_upd``      FF     138.8           134.4
================== ====== =============== ===============

The tall tree's insertion had missed the partition's share of 320 ps; it now meets it.

Timing from the flow's final reports (ps), and hold buffers in the routed netlist (instances named ``holdN``):

======================== ================= ============ ============= ============ ============
Layout                   Setup WNS/TNS SS  Hold WNS SS  Setup WNS FF  Hold WNS FF  Hold buffers
======================== ================= ============ ============= ============ ============
``luteq_eq_wide`` before -16.8/-27.6       28.0         70.2          6.5          2,265
``luteq_eq_wide`` after  -3.2/-4.5         21.0         63.8          5.1          2,021
``luteq_eq_tall`` before -3.2/-10.8        30.1         60.0          10.4         2,808
``luteq_eq_tall`` after  -8.0/-8.2         30.8         61.0          10.1         2,275
``luteq_upd`` before     0.0/0.0 (+3.2)    10.6         95.8          10.1         1,824
``luteq_upd`` after      0.0/0.0 (+6.4)    10.8         102.2         10.1         1,746
======================== ================= ============ ============= ============ ============

The router reported no violations in any partition.

In ``luteq_eq_wide`` the worst setup path is now the output ``update_error[39]`` (-3.2 ps), and the boundary outputs that missed by up to 16.8 ps pass. In ``luteq_eq_tall`` the worst setup path is ``scan_en`` into the clock gate ``u_eq.u_advance.u_gate.u_cell/SE`` (-8.0 ps, against -3.2 ps before on the slices' gates). That class is timed by the flow's constraints against the full period with half of it outside, and sign-off holds ``scan_en`` at 0 in the functional mode. It is listed in ``signoff/pending``. The next path, ``u_refresh.write_data[51]``, misses by 0.2 ps, where ``write_data[21]`` missed by 1.4 ps before. Fast-corner hold in ``luteq_eq_wide`` is 1.4 ps lower than before but positive. Setup WNS at the fast corner is the worst path's slack, positive throughout, and ``luteq_upd`` met setup before and after (worst slack in parentheses).

Open items
----------

The wide equalizer keeps only 4.6 ps of the 60 ps at the slow corner, and skew in ``luteq_upd`` rose from 30.8 to 44.6 ps there, its memories still the latest sinks at 240.1 ps. Its memories arrive within the registers' range at the tree stage, but the tree repair hook, which is judged by worst slack, then kept a round that moved the earliest registers 20 ps earlier for setup (estimated skew from 38.7 to 54.5 ps). In ``luteq_upd`` it kept two such rounds (29.0 to 46.8 ps), which moved the ``g_refresh[0].u_port.refresh_data`` registers earlier, where before the change it had undone its round. With ``CTS_MAX_SKEW = 40`` at the tree stage alone (run ``partition_clock_skew40``), that round was undone and the estimate stayed at 38.7 ps. The setting also bounds the top's tree, so it was not taken into the flow or run through routing.

Not checked here: sign-off's slack and hold checks on the new layouts, the static drop at the new tap buffers, the top's flat clock tree and timing with the new partition views (the abstracts and timing views were not written again), and the own-checks summary.
