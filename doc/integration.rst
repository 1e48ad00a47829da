Integration notes
=================

The lane equalizer ``luteq`` is a hard block of 313 x 313 um in ASAP7, one for each lane of the module DSP. It runs on the single clock ``clk`` at 709 ps and has no asynchronous clock. Samples enter on the west edge from timing recovery, decisions leave on the east edge to the FEC, and the configuration stream, scan and reset use the south edge. The clock enters at the south-west corner. The block routes up to M7 and carries its supply mesh on M8 and M9. Its behaviour at the ports is specified in Interface and behaviour, and its design in Design specification.

Clock
-----

``clk`` comes from the lane clock divider. Every port of the lane is timed on it, and the lane receives it at its own pin, so no other clock or phase is needed at the boundary. The neighbours' port registers must be clocked from the same divider output. The clock pin is on the south edge at the south-west corner, where the west and south bands meet.

Insertion from the ``clk`` pin to any flop or SRAM is at most 650 ps, planned as 600 ps with 50 ps of margin (estimate). The lane's timing model gives the insertion to its port registers, and the chip's clock tree is balanced against it.

Port timing
-----------

Port delays count from the mean clock arrival at the lane's port registers. Each neighbour must clock its port registers within the range below around that arrival. The ranges are derived from the port budgets in Design specification, section Timing budgets, and are checked by the flat timing run of the lane (``make flat-timing``).

================= ===================== ===================
Neighbour         Earliest              Latest
================= ===================== ===================
timing recovery   43 ps before          45 ps after
FEC               80 ps before          80 ps after
configuration     16 ps before          2 ps after
scan              35 ps before          21 ps after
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

A reset abandons frames in flight, a packet in progress and a response in progress. The first decisions after a reset belong to the first frame presented from cycle 128, and they leave once a second frame has arrived. If the controller is not reset with the lane, data words of an abandoned packet that it offers after the sweep are discarded up to the next header and counted.

Configuration stream
--------------------

The management controller sends packets on ``config_in_*`` and takes responses on ``config_out_*``, two 32-bit valid and ready streams. A word moves at the end of every cycle in which valid and ready are both high. A packet is a header word, with bit 31 set and the opcode in bits 30:27, followed by its data words. The lane takes one packet at a time, and every packet gets exactly one response, which starts with a status header (OK, BUSY or BAD). Formats are given in Interface and behaviour, section Configuration packets.

Both streams are registered at the lane's ports, each through a buffer of two words, so ``config_in_ready`` comes from a register and ``config_out_ready`` reaches only register enables. The lane may accept up to two words beyond a packet while it executes the packet, and ``config_in_ready`` falls once both wait. The controller may hold ``config_out_ready`` low. The lane then holds its response and takes no further packet, while samples and decisions go on.

A tap change is made in three steps:

1. a write-tap packet for each tap that changes, each written to the shadow taps of all four equalizers,
2. an apply-taps packet, answered at once, after which the first frame whose windows are issued next, and every later frame, use the new taps,
3. optionally a read-tap packet of the active taps to confirm.

Until the windows that carry the apply have been issued, a write-tap packet is answered BUSY and writes nothing (Interface and behaviour, section Tap apply). While the samples are idle the apply stays pending, so the controller retries a BUSY write once frames flow. Other packets are served while an apply is pending. The adaptation step resets to 6 and is set by a write-step packet.

Preload and readback packets reach one master entry each, with adaptation running. One takes about 20 cycles when the controller offers its words without gaps, so a preload of the whole table takes about 20,500 cycles (15 us). Two counters can be read: the updates dropped by the bank arbiters and the words discarded by the packet parser.

Pin order
---------

The tables give the edge and the order of the pins. Within a group, bits are placed in ascending order from south to north. Exact coordinates and layers come from the layout and are given by the pin report that is generated with the hand-off views.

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

The south edge carries ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out`` and both configuration streams. Their order is free and is given by the pin report.

Hand-off views
--------------

The Makefile builds the views from the routed databases of the four levels.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed lane with both partition layouts merged
   * - LEF
     - the lane's abstract (outline, signal pins, supply straps on M9, obstructions), and the abstracts of ``luteq_eq_tall``, ``luteq_eq_wide`` and ``luteq_upd``
   * - Liberty
     - timing models of the lane and of each partition, one file per corner: SS 0.63 V 100 C and FF 0.77 V 0 C
   * - netlist
     - gate-level Verilog of every level, with the scan chains stitched
   * - SPEF
     - extracted parasitics of every level, for each corner
   * - SDC
     - the lane's constraints in modes ``func`` and ``shift``, and the port budgets of each partition
   * - pin report
     - edge, layer and coordinates of every top-level pin

The following are estimates:

- every figure that rests on the SRAM timing views, which are typical only and carry a 10% derate (internal paths through the table copies and master banks, not the lane's port timing),
- the SRAM power of 1.1 mW for each ``fakeregfile_128x64`` and 0.7 mW for each ``fakeregfile_64x64``, and every IR drop figure that uses it; sign-off adds these figures to the register files' own Liberty power of 7.73 mW, so the drop figures and the lane's 0.6 W rest on 8.4 to 8.8 mW a memory,
- the clock insertion until the first clock tree of each level, and the cell counts and utilization until synthesis.

``make handoff`` collects the views from the routed databases and the sign-off runs. Until the lane signs off, they are handed over marked as not signed off.

The lane's supply straps are the M9 straps of its mesh, 1.8 um wide at a 6 um pitch, VDD and VSS alternating. Its drop figures assume bumps of 16 um on a 35 um grid centred on the die, VDD and VSS alternating like a chessboard, each bump over the pair of M9 straps nearest its grid line and feeding the straps of its own net under its pad. A coarser bump grid raises the drop at the partitions.
