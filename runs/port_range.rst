Neighbours' clock range at the lane's ports
===========================================

The lane's port budgets count from the mean clock arrival at the top's 3,032 port registers. Before this run the ports met those budgets at both corners, but only a neighbour clock within 6 ps before and 5 ps after that arrival. This run reads the top's port paths, changes the top's flow constraints and placement, routes the top again and times it flat. The partitions were not rebuilt, and no sign-off was run.

Causes
------

The port paths were read on the routed top in the router, one session a corner, with sign-off's reference and its counting. The configuration engine sits in the channel under ``luteq_upd``, so most of its port registers lay 88 to 129 um from their pins on the south edge. ``config_in_data`` reached ``in_first`` over 109 um through two multiplexers, and ``config_out_ready`` reached the 31 ``out_word`` enables over 115 to 129 um. Some sample registers lay up to 214 um from their pins on the west edge.

Inputs pay the clock's spread twice. The reference sat at 498.9 ps early and 569.0 ps late at SS. Setup counts from the late arrival and the register captures on its early one, so ``sample_data[75]`` lost 79 ps there::

   849.0  849.0 v input external delay
  ...
   1142.5   data arrival time
  1198.9 ^ u_framing.input_frame[75]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_R)
  -21.0 1177.9   clock uncertainty
    0.0 1177.9   clock reconvergence pessimism
           20.0   slack (MET)

The same path carried eight hold buffers (``hold29191`` to ``hold30699``, 228 ps at SS) and still had only 31.6 ps of hold at FF. Delay added for hold at FF costs about 2.1 times as much at SS. An input with setup slack S and hold slack H can therefore meet no more than (S + 2.1 H) / 3.1 on both sides. That is about 45 ps for the samples and about 20 ps in all for the configuration inputs, however the cells are placed. Outputs pay no spread, and the decisions needed only 15 ps of hold delay at FF to meet 80 ps.

The router counts the inputs exactly as sign-off does (within 0.1 ps on every port), and the outputs 17 to 42 ps worse.

Fixes
-----

``constraints/luteq_flow.sdc`` widens each neighbour's budgets by its range in the layout's stages: maximum delays later and minimum delays earlier, by 50 ps for the samples, 55 ps for the decisions (about 80 ps at sign-off) and 20 ps for scan. ``scan_en`` keeps its minimum of 0, because both modes hold it. Sign-off's modes set ``case_mode`` and keep the budgets as specified.

``flow/scripts/port_registers.tcl`` runs before global placement (``PRE_GLOBAL_PLACE_TCL``). It finds the registers of the sample ports through the timing graph, collects them by the edge of their pins, and holds them in a strip along that edge over the span of the pins. The strip is two registers wide and is checked against the room before the nearest partition. All of this is read from the database, so the script does not depend on the die or the pin positions. It placed 321 registers in a strip 2.7 um wide along the west edge.

A first layout also put the 100 configuration registers in a strip under their pins, with the configuration range at 20 ps. The short path from ``config_out_ready`` to the ``out_word`` enables then missed hold in the final report by 19.7 ps at SS and 6.8 ps at FF, and repair could not delay it within the setup budget of the same input. The configuration registers were left to the placer, and the configuration range in the flow was set to 0.

``scripts/flat_timing.tcl`` takes the range of each neighbour as ``PATTERN=PS`` words on the port names and moves each neighbour's delays by its own range. It prints the range that each neighbour's ports meet at the reference, and it stops with an error where a port matches no pattern or more than one. The default in ``scripts/checks.mk`` is the range stated in the integration notes.

Results
-------

Flat timing, worst port slack in ps. Before is the layout as it was, after is this run's routed top (``make flat-timing CHECK_SOURCE=flow``, before at 80 ps on every port, after at samples 50, decisions 80, configuration 5 and scan 20). Early is the least of input hold and output setup, and late the least of input setup and output hold.

=============================== ========= ========= ========= =========
Port paths, mode func           SS before SS after  FF before FF after
=============================== ========= ========= ========= =========
input setup at the reference    +11.6     +2.8      +129.2    +131.2
output setup at the reference   +54.2     +44.2     +175.5    +168.2
input hold at the reference     +17.1     +22.3     +6.9      +16.3
output hold at the reference    +138.4    +153.5    +65.3     +79.5
input setup at the range        -68.4     -4.4      +49.2     +126.2
output setup at the range       -25.8     +14.3     +95.5     +153.1
input hold at the range         -62.9     +17.3     -73.1     -6.9
output hold at the range        +58.4     +110.3    -14.7     +14.2
=============================== ========= ========= ========= =========

The worst paths after are ``config_in_data[29]`` to ``u_config.in_second[29]`` (input setup, SS), ``u_config.out_word[16]`` to ``config_out_data[16]`` (output setup, SS), ``config_out_ready`` to ``u_config.out_word[27]`` (input hold, FF), and at the range ``sample_data[278]`` (setup, SS) and ``sample_data[284]`` (hold, FF). Mode shift gives the same hold slacks and over 4.5 ns of setup. The four sessions still fail, at the range on the samples and the configuration stream, and at SS on the path inside ``luteq_upd`` into ``u_registers.dropped[2]`` (-4.9 ps), which this run did not touch.

The range that each neighbour meets, from the same sessions, in ps:

================= =============== ============== ============== ==============
Neighbour         Earlier, before Later, before  Earlier, after Later, after
================= =============== ============== ============== ==============
timing recovery   31.6            12.5           43.1           45.6
FEC               87.0            65.3           94.3           94.2
configuration     6.9             11.6           16.3           2.8
scan              18.3            29.0           35.4           21.4
================= =============== ============== ============== ==============

Before was read per port in separate router sessions on the same layout, with sign-off's counting, and agrees with the flat run on each of its worst paths. The samples' late side was set by ``sample_valid``, which reaches all 320 input registers through 11 cells. The integration notes state the ranges after, rounded down.

The top's flow reports (``build/pnr/luteq/final_slow.rpt`` and ``final_fast.rpt``), worst slack of mode func in ps. Before is the layout as it was, whose reports predate the per-mode reports. After is this run.

============ ======== ========
Check        Before   After
============ ======== ========
SS setup     0.0      0.0
SS hold      +17.0    +22.3
FF setup     +105.7   +117.3
FF hold      +6.8     +12.5
============ ======== ========

SS setup reads 0.0 at the scan lockup latches in both. The routed top has 4,802 hold buffers against 3,326 before, and its area grew from 82,057 to 82,147 um2. The router reported no violations.

Not checked
-----------

- The flat check was not run at the ranges that the integration notes now state (``CHECK_PORT_RANGE``'s default). The slack at each range follows from the slack at the reference, because moving a delay by R moves its slack by exactly R, which the check tests, but the run itself was not made.
- No sign-off was run on the new layout. Flat timing and the flow's reports are the only readings.
- The equivalence, DRC, IR drop and the other own checks were not run on the new layout. The hold buffers add no logic, but that was not proved.
- The new placement script is not a dependency of the placement stage in ``flow/flow.mk``, so make does not rerun placement when only the script changes. Here the stage was started again by touching ``3_2_place_iop.odb``.
- The top's netlist was not synthesized again. Its timestamps were moved past the flow constraints, whose change does not reach synthesis (synthesis reads the functional mode, which sets ``case_mode``).
- Comments in the flow constraints and in ``flow/luteq/config.mk`` were edited after the last layout started. Make will rerun the top from synthesis on the next call.
- The configuration stream's range is only 2 ps late. Under the present budgets it cannot reach a useful range, because its inputs' window is about 20 ps in all. A wider range needs a smaller configuration input budget, or the register placed at the pin with the engine's enables moved a cycle later in the RTL, which is frozen.
