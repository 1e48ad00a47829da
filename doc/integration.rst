Integration notes
=================

The lane equalizer ``luteq`` is a hard block of 268 x 268 um in ASAP7, one for each lane of the module DSP. It runs on the single clock ``clk`` at 709 ps and has no asynchronous clock. Samples enter on the west edge from timing recovery, decisions leave on the east edge to the FEC, and the configuration stream, scan and reset use the south edge. The clock enters at the south-west corner. The block routes up to M7 and carries its supply mesh on M8 and M9. Its behaviour at the ports is specified in Interface and behaviour, and its design in Design specification.

Clock
-----

``clk`` comes from the lane clock divider. Every port of the lane is timed on it, and the lane receives it at its own pin, so no other clock or phase is needed at the boundary. The neighbours' port registers must be clocked from the same divider output. The clock pin is on the south edge at the south-west corner, where the west and south bands meet.

Insertion from the ``clk`` pin to any flop or SRAM is at most 650 ps, planned as 600 ps with 50 ps of margin (estimate). The lane's timing model gives the insertion to its port registers, and the chip's clock tree is balanced against it.

Port timing
-----------

Port delays count from the mean clock arrival at the lane's port registers. Each neighbour must clock its port registers within the range below around that arrival, on either side. The ranges are derived from the port budgets in Design specification, section Timing budgets, and are met in the flat timing run of the lane (``make flat-timing``) at SS and FF in both modes.

================= ===================== ===================
Neighbour         Earliest              Latest
================= ===================== ===================
timing recovery   43 ps before          43 ps after
FEC               80 ps before          80 ps after
configuration     2 ps before           2 ps after
scan              21 ps before          21 ps after
================= ===================== ===================

=========================================== ========= ================= =========== =======
Ports                                       Direction Maximum delay     Minimum     Edge
=========================================== ========= ================= =========== =======
``sample_data``, ``sample_valid``           in        280 ps            0           west
``decision_data``, ``decision_valid``       out       320 ps            0           east
``config_in_data``, ``config_in_valid``     in        390 ps            0           south
``config_out_ready``                        in        390 ps            0           south
``config_in_ready``                         out       390 ps            0           south
``config_out_data``, ``config_out_valid``   out       390 ps            0           south
``scan_en``, ``scan_in``                    in        5 ns (shift)      0           south
``scan_out``                                out       5 ns (shift)      0           south
``rst_n``                                   in        asynchronous      none        south
=========================================== ========= ================= =========== =======

An input delay is the time from the clock arrival to the data at the lane's pin, and an output delay the time that the receiver needs after the lane's pin. A minimum of 0 means that the lane's outputs change no earlier than the clock arrival, and that its inputs must not change before it. The lane's constraints assume that every input is driven by a ``BUFx4_ASAP7_75t_L`` and that every output drives 10 fF. ``sample_valid`` and ``decision_valid`` have no backpressure, and the FEC must take a frame of decisions in the one cycle in which ``decision_valid`` is high.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. Inside the lane it feeds only the synchronizer, within half a period (355 ps), and it has no hold requirement. ``clk`` must run while it is low, because both edges of the reset are synchronized. A reset pulse must include at least two rising edges of ``clk``.

The lane enters reset three cycles after ``rst_n`` is first sampled low, and leaves it three cycles after it is first sampled high. The first cycle out of reset is cycle 0. The lane then sweeps its memories for 128 cycles. In reset and during the sweep the ports are quiet: ``config_in_ready``, ``config_out_valid`` and ``decision_valid`` are low and ``sample_valid`` is ignored. The first access is in cycle 128, in which a configuration word is accepted and a presented frame starts the new history. Because the synchronizer may take either of two edges, the controller should wait for ``config_in_ready`` rather than count cycles.

A reset abandons frames in flight, a packet in progress and a response in progress. The first decisions after a reset belong to the first frame presented from cycle 128, and they leave once eleven later frames have arrived. If the controller is not reset with the lane, data words of an abandoned packet that it offers after the sweep are discarded up to the next header and counted.

Configuration stream
--------------------

The management controller sends packets on ``config_in_*`` and takes responses on ``config_out_*``, two 32-bit valid and ready streams. A word moves at the end of every cycle in which valid and ready are both high. A packet is a header word, with bit 31 set and the opcode in bits 30:27, followed by its data words. The lane takes one packet at a time, and every packet gets exactly one response, which starts with a status header (OK, BUSY or BAD). Formats are given in Interface and behaviour, section Configuration packets.

Both streams are registered at the lane's ports, each through a buffer of two words, so ``config_in_ready`` comes from a register and ``config_out_ready`` reaches only register enables. The lane may accept up to two words beyond a packet while it executes the packet, and ``config_in_ready`` falls once both wait. The controller may hold ``config_out_ready`` low. The lane then holds its response and takes no further packet, while samples and decisions go on.

A tap change is made in three steps:

1. a write-tap packet for each tap that changes, each written to the shadow taps of all four equalizers,
2. an apply-taps packet, answered at once, after which the first frame whose windows are issued next, and every later frame, use the new taps,
3. optionally a read-tap packet of the active taps to confirm.

Until the window set that carries the apply has left stage W2, a write-tap packet is answered BUSY and writes nothing (Interface and behaviour, section Tap apply). While the samples are idle the apply stays pending, so the controller retries a BUSY write once frames flow. Other packets are served while an apply is pending. The adaptation step resets to 6 and is set by a write-step packet.

Preload and readback packets reach one master entry each, with adaptation running. One takes about 20 cycles when the controller offers its words without gaps, so a preload of the whole table takes about 20,500 cycles (15 us). Two counters can be read: the updates dropped by the bank arbiters and the words discarded by the packet parser.

Pin order
---------

The tables give the edge and the order of the pins. Within a group, bits are placed in ascending order from south to north on the west and east edges and from west to east on the south edge. Exact coordinates and layers come from the routed DEF of the top, from which ``make handoff`` writes one file per edge (section Hand-off views).

The samples on the west edge are grouped by the arm that consumes them, so that each group turns directly into its route in the top. Each window also needs a few samples of the neighbouring group (five of the previous frame's tail and two of the next frame at eight taps), which are taken inside the top.

===== =========================== ============ ========================== ===================
Order Pins (south to north)       Samples      Consumed by                Route in the top
===== =========================== ============ ========================== ===================
1     ``sample_data[239:160]``    20 to 29     EQ2, east arm              south band
2     ``sample_data[159:80]``     10 to 19     EQ1, south arm             south band
3     ``sample_valid``                         sample framing
4     ``sample_data[79:0]``       0 to 9       EQ0, west arm              beside the arm
5     ``sample_data[319:240]``    30 to 39     EQ3, north arm             north band
===== =========================== ============ ========================== ===================

The decisions on the east edge are grouped by the arm that produces them. EQ0's decisions reach the east edge along the north band, outside EQ3's.

===== =========================== ============ ========================== ===================
Order Pins (south to north)       Symbols      Produced by                Route in the top
===== =========================== ============ ========================== ===================
1     ``decision_data[39:20]``    10 to 19     EQ1, south arm             south band
2     ``decision_data[59:40]``    20 to 29     EQ2, east arm              beside the arm
3     ``decision_valid``                       decision collection
4     ``decision_data[79:60]``    30 to 39     EQ3, north arm             north band
5     ``decision_data[19:0]``     0 to 9       EQ0, west arm              north band
===== =========================== ============ ========================== ===================

The south edge carries ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` and both configuration streams. Their order is free and is given by the pin files.

The positions below are those of the routed top of run ``make signoff`` at commit ``2601e33`` (record Sign-off with the neighbours' ranges closed), the same as at ``044b071``, as ``scripts/pin_order.py`` wrote them with its hand-off. Centres are in um from the die's lower left corner, and each row gives the first and last pin of a run of bits in order along the edge.

===== ==================== ========== ===== ================== ==================
Edge  Pins                 Bits       Layer First pin (um)     Last pin (um)
===== ==================== ========== ===== ================== ==================
east  ``decision_data``    20 to 59   M4    (267.958, 1.692)   (267.958, 132.348)
east  ``decision_valid``              M4    (267.958, 133.980)
east  ``decision_data``    60 to 79   M4    (267.958, 135.660) (267.958, 199.308)
east  ``decision_data``    0 to 19    M4    (267.958, 202.668) (267.958, 266.316)
south ``clk``                         M5    (1.020, 0.042)
south ``rst_n``                       M5    (90.396, 0.042)
south ``config_in_valid``             M5    (91.212, 0.042)
south ``config_in_ready``             M5    (92.028, 0.042)
south ``config_in_data``   0 to 31    M5    (92.844, 0.042)    (118.092, 0.042)
south ``config_out_valid``            M5    (118.908, 0.042)
south ``config_out_ready``            M5    (119.724, 0.042)
south ``config_out_data``  0 to 31    M5    (120.540, 0.042)   (145.740, 0.042)
south ``scan_en``                     M5    (146.556, 0.042)
south ``scan_in``          0 to 7     M5    (147.372, 0.042)   (153.084, 0.042)
south ``scan_out``         0 to 7     M5    (153.900, 0.042)   (159.612, 0.042)
west  ``sample_data``      160 to 239 M4    (0.042, 0.492)     (0.042, 66.588)
west  ``sample_data``      80 to 159  M4    (0.042, 67.404)    (0.042, 133.596)
west  ``sample_valid``                M4    (0.042, 133.980)
west  ``sample_data``      0 to 79    M4    (0.042, 134.412)   (0.042, 200.604)
west  ``sample_data``      240 to 319 M4    (0.042, 201.420)   (0.042, 267.516)
===== ==================== ========== ===== ================== ==================

Partition port budgets
----------------------

Each partition is signed off in modes ``func`` and ``shift`` with the port budgets below, which its sign-off reads from ``constraints/luteq_eq_func.sdc``, ``constraints/luteq_eq_shift.sdc``, ``constraints/luteq_upd_func.sdc`` and ``constraints/luteq_upd_shift.sdc`` and the flow constraints that they source. ``luteq_eq`` stands for both ``luteq_eq_tall`` and ``luteq_eq_wide``. Every delay counts from the mean clock arrival at the partition's port registers, which the sign-off's helper finds on the routed layout, and shares are of the mode's period (709 ps in ``func``, 10 ns in ``shift``). A row that names only a minimum changes the minimum of the ports that it names and keeps the maximum of an earlier row. The derivation is given in Design specification, section Timing budgets.

========= ===== ============================================================================================= ========= =============== ================== ===================
Level     Mode  Ports                                                                                         Direction Maximum         Minimum            Reference
========= ===== ============================================================================================= ========= =============== ================== ===================
luteq_eq  func  ``rst_n``, ``eq_index*``                                                                      input     65% (460.85 ps) 0                  mean arrival of clk
luteq_eq  func  ``frame_advance``, ``tap_apply``, ``window_data*``                                            input     65% (460.85 ps) 0                  mean arrival of clk
luteq_eq  func  ``decision_data*``, ``decision_valid``                                                        output    65% (460.85 ps) 0                  mean arrival of clk
luteq_eq  func  ``boundary_prev_in*``, ``boundary_next_in*``                                                  input     80% (567.2 ps)  10% (70.9 ps)      mean arrival of clk
luteq_eq  func  ``boundary_first_out*``, ``boundary_last_out*``                                               output    50% (354.5 ps)  -10% (-70.9 ps)    mean arrival of clk
luteq_eq  func  ``update_valid*``, ``update_pattern*``, ``update_error*``                                     output    65% (460.85 ps) -5% (-35.45 ps)    mean arrival of clk
luteq_eq  func  ``refresh_valid``, ``refresh_address*``, ``refresh_data*``                                    input     65% (460.85 ps) 0                  mean arrival of clk
luteq_eq  func  ``reg_request_valid``, ``reg_request_write``, ``reg_request_address*``, ``reg_request_data*`` input     65% (460.85 ps) 0                  mean arrival of clk
luteq_eq  func  ``reg_response_valid``, ``reg_response_data*``                                                output    65% (460.85 ps) 0                  mean arrival of clk
luteq_eq  func  ``scan_en``, ``scan_in*``                                                                     input     50% (354.5 ps)  0                  mean arrival of clk
luteq_eq  func  ``scan_out*``                                                                                 output    50% (354.5 ps)  0                  mean arrival of clk
luteq_eq  shift every input but the clock                                                                     input     50% (5000 ps)   0                  mean arrival of clk
luteq_eq  shift every output                                                                                  output    50% (5000 ps)   0                  mean arrival of clk
luteq_eq  shift ``boundary_prev_in*``, ``boundary_next_in*``                                                  input     unchanged       0.71% (70.9 ps)    mean arrival of clk
luteq_eq  shift ``boundary_first_out*``, ``boundary_last_out*``                                               output    unchanged       -0.71% (-70.9 ps)  mean arrival of clk
luteq_eq  shift ``update_valid*``, ``update_pattern*``, ``update_error*``                                     output    unchanged       -0.35% (-35.45 ps) mean arrival of clk
luteq_upd func  ``rst_n``                                                                                     input     65% (460.85 ps) 0                  mean arrival of clk
luteq_upd func  ``update_valid*``, ``update_pattern*``, ``update_error*``                                     input     65% (460.85 ps) 5% (35.45 ps)      mean arrival of clk
luteq_upd func  ``refresh_valid*``, ``refresh_address*``, ``refresh_data*``                                   output    65% (460.85 ps) 0                  mean arrival of clk
luteq_upd func  ``reg_request_valid``, ``reg_request_write``, ``reg_request_address*``, ``reg_request_data*`` input     65% (460.85 ps) 0                  mean arrival of clk
luteq_upd func  ``reg_response_valid``, ``reg_response_data*``                                                output    65% (460.85 ps) 0                  mean arrival of clk
luteq_upd func  ``scan_en``, ``scan_in*``                                                                     input     50% (354.5 ps)  0                  mean arrival of clk
luteq_upd func  ``scan_out*``                                                                                 output    50% (354.5 ps)  0                  mean arrival of clk
luteq_upd shift every input but the clock                                                                     input     50% (5000 ps)   0                  mean arrival of clk
luteq_upd shift every output                                                                                  output    50% (5000 ps)   0                  mean arrival of clk
luteq_upd shift ``update_valid*``, ``update_pattern*``, ``update_error*``                                     input     unchanged       0.35% (35.45 ps)   mean arrival of clk
========= ===== ============================================================================================= ========= =============== ================== ===================

``scripts/port_budgets.tcl`` reads the SDCs with every command replaced by one that records it, and ``make handoff`` fails when this table no longer matches them.

Hand-off views
--------------

``make handoff`` builds ``build/handoff`` from the current routed design. It reads the layout runs from ``HANDOFF_LAYOUTS`` (default ``build/pnr``) and the sign-off runs from ``HANDOFF_SIGNOFF`` (default ``build/signoff``), writes nothing there, and fails on any missing or empty view.

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - Source
   * - ``luteq``
     - GDS with the three partition layouts merged, DEF, gate-level netlist
     - layout run, ``final.gds``, ``final.def`` and ``results/.../6_final.v``
   * - ``luteq``
     - SPEF at SS, TT and FF
     - the top's sign-off run, ``parasitics/*.spef``
   * - ``luteq``
     - SDC of modes ``func`` and ``shift`` with the flow constraints that they source
     - ``constraints/``, as the top's sign-off configuration names them
   * - ``luteq_eq_wide``, ``luteq_eq_tall``, ``luteq_upd``
     - LEF abstract and Liberty at SS, TT and FF
     - layout run, as the top's sign-off configuration names them
   * - ``luteq_eq_wide``, ``luteq_eq_tall``, ``luteq_upd``
     - GDS, gate-level netlist, SPEF at SS, TT and FF, SDC of both modes
     - layout run and the partition's own sign-off run
   * - every level
     - port budgets table
     - the partitions' mode SDCs
   * - top
     - one pin file per edge (``west.csv``, ``east.csv``, ``south.csv``) and the grouped table
     - the top's routed DEF

Every view is listed in ``build/handoff/manifest.csv`` with its SHA-256, its source file, the layout or sign-off run folder that made it and the commit of the checkout that holds the source. A layout file whose digest differs from the one that its sign-off run recorded fails the hand-off, so parasitics and abstracts always belong to the layout handed over. The SDCs source the sign-off's helper for the mean clock arrival (``/opt/signoff/sdc.tcl``), which is not copied and must be provided by the receiver's timer. The lane itself has no abstract or timing model of its own yet, so the chip reads it from its DEF or GDS with the partitions' abstracts. The manifest gives each sign-off run's verdict beside the views that it made.

The lane's supply straps are the M9 straps of its mesh, 1.8 um wide at a 6 um pitch, VDD and VSS alternating. Its drop figures assume bumps of 16 um on a 24 um grid centred on the die, VDD and VSS alternating like a chessboard, so that each rail's bumps are 33.9 um apart. Each bump feeds the M9 straps of its own net that pass under its pad, at points 2 um apart (the feed points of the top's sign-off configuration, written by ``make bump-sources``). A coarser grid raises the drop at the partitions: on a 30 um grid the top read 2.88% of drop, against its share of 2.5% (Design specification, section Power).

Partition abstracts
~~~~~~~~~~~~~~~~~~~

Each partition's LEF and Liberty views are written from its routed database (``6_final``) with extracted parasitics and a propagated clock. Each Liberty view is written in a session that loads its own corner alone, from the flow constraints with ``no_driving_cell`` set, so that the ``set_driving_cell`` of the constraints is left out. With several corners loaded every view would take the slow corner's clock to output, and with the driving cell every arc would carry its delay. ``make handoff`` checks both on the views it hands over: the corner conditions in each view's header (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C) and the corners read by the session that wrote it, from its log.

The partition views time the ports of the partition only. Flat timing of the lane with extracted parasitics of every level is the timing that counts (Design specification, section Timing budgets).

Estimates
~~~~~~~~~

The following rest on estimates and are handed over as such:

- every figure that rests on the register files' timing views, which are typical only and carry a 10% derate (the paths through the table copies and master banks, but not the lane's port timing), including the bank paths below,
- the register files' power of 1.1 mW for each ``fakeregfile_128x64`` and 0.7 mW for each ``fakeregfile_64x64``, and every IR drop figure that uses it; sign-off adds these figures to the register files' own Liberty power of 7.73 mW, so the drop figures and the lane's power rest on 8.4 to 8.8 mW a memory.

Measured results
----------------

Update bound
~~~~~~~~~~~~

The specification bounds the time from an update leaving its equalizer to its write into the master bank at 7 cycles (Interface and behaviour, section Update partition). The latency bench monitors the EQ update ports, the arbiters' requests and grants and each bank's write pins, matches every accepted update with its write and checks the written entry against a model of the bank. It fails on a latency over 7 cycles and on any (EQ, bank) pair without a written update. ``make latency`` runs it on the RTL, and ``make latency-netlist`` on the routed netlists of all four levels (``results/asap7/LEVEL/base/6_final.v`` under ``LATENCY_LAYOUTS``) with the kit's cell models and the register file models of the netlist simulations. On the netlists the grants are read from the arbiters' decision registers, one cycle after the decision. Its traffic (``LATENCY_TRAFFIC=pairs``) is the light frames on two background codes, 84 frames that reach all 64 pairs.

On the routed netlists of the four levels of commit ``2601e33`` (the top's with its routed change, the same files as in run ``make signoff`` at that commit), every pair has a worst latency of 5 cycles against the bound of 7 (``make latency-netlist``, 84 frames, 293 updates written and matched):

=== == == == == == == == == == == === === === === === ===
EQ  b0 b1 b2 b3 b4 b5 b6 b7 b8 b9 b10 b11 b12 b13 b14 b15
=== == == == == == == == == == == === === === === === ===
EQ0 5  5  5  5  5  5  5  5  5  5  5   5   5   5   5   5
EQ1 5  5  5  5  5  5  5  5  5  5  5   5   5   5   5   5
EQ2 5  5  5  5  5  5  5  5  5  5  5   5   5   5   5   5
EQ3 5  5  5  5  5  5  5  5  5  5  5   5   5   5   5   5
=== == == == == == == == == == == === === === === === ===

The RTL run with the full traffic (284 frames) and the netlist run with the full traffic give the same 5 cycles for every pair.

Farthest bank
~~~~~~~~~~~~~

``make bank-paths`` times each quadrant's update path to its farthest master bank flat, with the extracted parasitics of every level at SS and FF in mode ``func``. The farthest bank is the one whose centre is farthest (Manhattan distance) from the mean of the EQ's update output pins, both taken from the layouts. The path is followed through its register stages (U1 input register, U2 decision, bank pins), and the worst path of any stage is reported. The top-level wire is the routed length of the top's nets on that path, and the crossing wire that of the worst path of the first stage, from the EQ to UPD's input registers.

The figures are from the sign-off runs ``build/signoff/LEVEL`` of run ``make signoff`` at commit ``2601e33`` (``make bank-paths`` in its own checks), the same as at ``044b071``:

======== ============== ======== ======== ======= ======== ======= ====================================================== ======== =============
Quadrant Farthest bank  Distance Setup SS Hold SS Setup FF Hold FF Worst setup path at SS                                 Top wire Crossing wire
======== ============== ======== ======== ======= ======== ======= ====================================================== ======== =============
EQ0      ``g_bank[12]`` 200.6 um 37.5 ps  69.3 ps 310.1 ps 21.7 ps ``g_bank[12].u_arbiter.winner[4]`` to ``raddr_in[3]``  0 um     70.1 um
EQ1      ``g_bank[8]``  200.8 um 29.3 ps  48.5 ps 314.5 ps 22.1 ps ``g_input[1].u_input.request[104]`` to ``winner[2]``   0 um     74.6 um
EQ2      ``g_bank[0]``  200.6 um 21.1 ps  65.0 ps 302.4 ps 23.0 ps ``g_bank[0].u_arbiter.winner[2]`` to ``raddr_in[1]``   0 um     69.4 um
EQ3      ``g_bank[4]``  200.1 um 29.0 ps  55.8 ps 303.6 ps 17.1 ps ``g_bank[4].u_arbiter.winner[0]`` to ``raddr_in[4]``   0 um     57.2 um
======== ============== ======== ======== ======= ======== ======= ====================================================== ======== =============

Every start and end point lies in ``u_upd``. For EQ0, EQ2 and EQ3 the end point is a read address pin of the named bank's ``u_bank.u_ram.u_macro``, and for EQ1 it is the bank's arbiter (``g_bank[8].u_arbiter.winner[2]``). The worst setup path of each quadrant starts and ends inside UPD, so it has no top-level wire, and where it ends at the register file its slack rests on the register file's typical view. The crossing stage, which carries the top-level wire, keeps 158.8 to 223.6 ps of setup at SS.
