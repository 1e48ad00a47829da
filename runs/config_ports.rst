Registered configuration ports
==============================

The top missed setup on its configuration ports, with 101 of its 145 failing endpoints in the configuration engine. The two worst paths, in excerpts of the flow's path report of the top at the slow corner:

::

  Startpoint: config_in_data[31] (input port clocked by clk)
  Endpoint: u_config.config_in_ready$_SDFF_PP0_
   390.0  390.0 ^ input external delay
    50.3  559.3 ^ _09883_/Y (AND3x4_ASAP7_75t_SL)
    57.8  630.1 v _12297_/Y (OR5x2_ASAP7_75t_SL)
    43.1  743.6 ^ _12331_/Y (AND4x1_ASAP7_75t_SL)
          -83.7   slack (VIOLATED)

  Startpoint: config_out_ready (input port clocked by clk)
  Endpoint: u_config.out_word[0]$_SDFFE_PP0P_
   390.0  390.0 ^ input external delay
    52.5  574.1 ^ _11828_/Y (AND4x1_ASAP7_75t_SL)
    72.1  677.0 v _11832_/Y (OA332x1_ASAP7_75t_R)
    42.5  761.7 ^ _11845_/Y (NAND2xp67_ASAP7_75t_L)
          -107.4  slack (VIOLATED)

The report that holds these two figures (``top_paths.log`` of the top's flow) reads the placed database ``3_place.odb`` with ideal clocks and estimated wires. The routed ``top_route`` of the record Top on the routed partitions gave -85.0 ps on the same two kinds of path.

Cause
-----

The port budgets of the specification leave about 300 ps from a ``config_*`` input to a register. The engine decoded ``config_in_data`` and ``config_in_valid`` into its next state and drove ``config_in_ready`` from that next state, and ``config_out_ready`` both advanced the response and selected the next word for the response register through a wide select. Six levels of logic behind the port buffers did not fit.

Change
------

The engine now has a buffer of two words on each stream. Every input goes into a register through one 2:1 select and an enable at most, ``config_in_valid`` reaches only the two buffer valids and ``config_in_ready``, and ``config_in_ready`` is high while the input buffer holds fewer than two words. The output buffer's first entry is the port register, and ``config_out_ready`` reaches only its enable and the valid flops. The engine acts on the oldest buffered word, takes a header only once the output buffer is empty, and hands its status word to the output buffer in the cycle that its last response is registered, so the output side adds no cycle. The reset behaviour at the ports is kept: both handshakes fall in the first reset cycle, and ``config_in_ready`` rises in cycle 128, as before. The expected cycle of the four-state reset test therefore stays as it was.

Interface and behaviour (sections Configuration packets, Tap apply and Requests that meet) and the integration notes give the new timing, and the reference model and its timing test follow it. The testbench models the input buffer for its own ``config_in_ready`` check and takes packet words from it, and its reset test times its resets with response delays one cycle longer.

============================================================ ====== =====
Figure                                                       Before After
============================================================ ====== =====
port to status word, packet with no request (cycles)         2      3
port to status word, one register-bus request (cycles)       5      6
port to status word, preload or readback (cycles)            17     18
last response word taken to next header taken (cycles)       1      1
words accepted beyond a packet while it executes             0      2
flops in the configuration engine                            137    235
============================================================ ====== =====

Delays count from the cycle in which the packet's last word is accepted at the port to the first cycle in which its status word is offered, with the engine waiting and no refresh conflict. They come from the model's timing test. The flop counts are taken from the RTL's declarations, not from a netlist. The new flops are the two entries of the input buffer (64 data and 2 valid) and the second entry of the output buffer (31 data and 1 valid). The first entry of the output buffer replaces the old response register.

Runs
----

======================================================================== ======== ============================================
Command                                                                  Time     Result
======================================================================== ======== ============================================
``make -j 3 model-test MODEL_BUILD=build/h1-config/model``               1.4 min  27 runs, no failure, timing test 24 of 24
``signoff run signoff/luteq.toml --only design,bench -j 3``              3.2 min  design and bench pass, 8 runs
``signoff run signoff/luteq.toml --only lock,design,bench,mutants -j 3`` 13.5 min PASS, mutants 29 of 30 and 20 of 20 caught
``signoff run signoff/luteq_upd.toml --only lock,design,bench -j 3``     2.3 min  PASS, the whole-lane bench through ``u_upd``
======================================================================== ======== ============================================

Five of the drawn mutants lay in the configuration engine, among them the second input entry's select, the output valid in the port register's enable and the lost reset of the second output entry, and the bench caught all five. The one survivor is the sweep compare of the update partition with ``cycle[5]`` inverted, which the record Mutants shows to be equivalent.

The model's timing test has three new checks: a preload accepted and a readback answered at one word a cycle, ``config_in_ready`` falling after two words while a response is held, and the engine taking the next header in the cycle after the held response has gone. A copy of the model in which the engine took a header while the output buffer was full failed two of them. A copy whose output buffer handed over a word only when it was empty failed all three. The testbench built with the previous engine failed ``config_stall`` in its first packet, on both the model comparison and its own ``config_in_ready`` check.

``make lint`` passes but does not read the engine. Verilator's lint of the whole top (``-Wall``) gives no warning in the engine.

Not run
-------

No synthesis, layout or timing ran on the change, so the slack of the new port paths is not measured. The four-state reset test on placed netlists needs new layouts and was not run, and the equivalence check of a new netlist is open. Sign-off's coverage check was not run on the change.
