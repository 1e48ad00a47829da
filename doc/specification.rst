Design specification
====================

The lane equalizer ``luteq`` equalizes one 100G PAM4 receive lane of an 800G optical module DSP, in ASAP7 at 709 ps (1.41 GHz). Timing recovery delivers 40 samples of 8 bits per cycle. The lane runs an FFE on every symbol, slices it tentatively, corrects it by a lookup table addressed by its own decision and two on either side, and slices it again. The final decisions go to the FEC as 80 bits per cycle. The tables adapt continuously. Every symbol's error goes to a master table, which keeps a running average for each pattern, and a refresh sequencer streams the rounded averages back to the 40 table copies.

Forty symbols at 1.41 GHz make a 56.4 GBd pipe for a 53.125 GBd line, so a frame is presented in 94.2% of cycles and about 6% of cycles have no frame. The ports, registers and cycle timing are specified in Interface and behaviour. Where this document and that one differ, Interface and behaviour is the one that binds the RTL, the model and the testbench.

Figures in this document are estimates until synthesis and layout have run, unless a run is named.

Levels and instances
--------------------

The lane is a top level with five hardened partitions. Every level stays well under the sign-off capacity of about 110,000 cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Contents
     - Cells, plan and synthesis (run ``make signoff`` at ``2601e33``)
     - SRAMs
   * - ``luteq``
     - top
     - sample framing, decision collection, configuration engine, reset synchronizer, clock trunk, channel repeaters
     - 18,000 and 7,281 own
     - none
   * - ``luteq_eq_tall``
     - ``u_eq0``, ``u_eq2``
     - ``luteq_eq`` in the tall outline
     - 64,000 and 17,674 each
     - 10 ``fakeregfile_128x64`` each
   * - ``luteq_eq_wide``
     - ``u_eq1``, ``u_eq3``
     - ``luteq_eq`` in the wide outline
     - 64,000 and 17,674 each
     - 10 ``fakeregfile_128x64`` each
   * - ``luteq_upd``
     - ``u_upd``
     - crossbar, 16 master banks, refresh sequencer
     - 39,000 and 30,148
     - 16 ``fakeregfile_64x64``
   * - total
     -
     -
     - 313,000 and 108,125
     - 56

The four equalizers (EQ0 to EQ3) are one RTL module, ``luteq_eq``, with no parameter overridden. It is hardened twice because the kit's rows run in one direction only, so a partition can be mirrored or turned by 180 degrees but never by 90. The west and east arms of the floorplan need a tall outline and the south and north arms a wide one. ``luteq_eq_tall`` and ``luteq_eq_wide`` only instantiate ``luteq_eq``. Both are built by the same scripts and differ in outline, macro placement and pin edges.

The size is set by ``TAPS``, the FFE tap count, planned at 8 and accepted from 4 to 9. It was fixed after the first synthesis at the value that comes nearest 64,000 cells for each EQ, which is 9: an EQ synthesizes to 13,475 cells at 6 taps, 16,481 at 8 and 17,863 at 9, so every setting falls far short of the plan's estimate. At 9 taps a window holds 18 samples. The synthesis counts are from the runs recorded in the run records (tap count, outlines).

Data flow
---------

Symbol i of a frame (0 to 39) is handled by slice i mod 10 of EQ(i div 10). All four EQs work on the same frame in the same cycle.

The top registers ``sample_data`` at the west edge, keeps the current frame and the tail of the one before, and builds for each EQ a window of its own ten samples and ``TAPS`` - 1 neighbours. The window of EQ3 needs samples 0 and 1 of the next frame, so the windows of a frame are issued when the next frame arrives. They pass through three top register stages (W1 to W3) to every EQ.

Each EQ equalizes and slices its ten symbols, exchanges the two first and two last tentative decisions with its neighbours, forms the 10-bit patterns, reads the corrections and slices again. It sends 10 final decisions to the top and 10 updates to UPD. The decisions pass through two top register stages to ``decision_data`` at the east edge.

UPD takes the 40 updates, each a 10-bit pattern and a 9-bit error with a valid, through a crossbar to the 16 master banks. A master entry lives in bank ``pattern[3:0]`` at word ``pattern[9:4]``. Each bank accepts one operation a cycle. The refresh sequencer reads the entries in turn and sends eight rounded corrections with their word address (71 bits) back to every EQ, which writes them into its ten copies.

.. list-table::
   :header-rows: 1

   * - Path
     - Width (bits, TAPS = 9)
     - Registered at
   * - samples into the top
     - 320 and valid
     - top input register
   * - windows to the EQs
     - 4 x 144, advance and apply
     - W3 in the top, E1 in the EQ
   * - boundary decisions at each of the four seams
     - 4 each way
     - E7 of the receiving EQ only
   * - updates to UPD
     - 40 x 19 (760) and 40 valids
     - E11 and U1
   * - refresh to the EQs
     - 4 x 71 and 4 valids
     - UPD output and EQ input
   * - decisions from the EQs
     - 4 x 20 and valids
     - E11 and the top's stages

Equalizer pipeline
------------------

The EQ advances by whole frames. All of E1 to E11 load at the same edge, the advance edge, so frame k+1 always follows frame k in every stage.

===== ============================================================ ===========================================
Stage Work                                                         Timing note
===== ============================================================ ===========================================
E1    window register
E2    tap products with the active taps                            only stage that reads the taps
E3    partial products compressed to carry-save
E4    sum over the taps in carry-save
E5    final add, rounding and saturation to y
E6    tentative slice, boundary decisions leave unregistered       source gets 50% of the period
E7    tentative decisions held one frame, neighbours' captured     receiver gets 20% of the period
E8    pattern formed, copy read address applied
E9    copy data, byte select                                       218 ps SRAM read, 240 ps with derate
E10   correction added, final slice, uncorrected error
E11   decision and update output registers
===== ============================================================ ===========================================

Symbols 0 and 1 need decisions 38 and 39 of the previous frame, and symbols 38 and 39 need decisions 0 and 1 of the next. Every EQ therefore forms its patterns in E8, one frame after the slice. The tie-off ``eq_index`` selects the one frame older boundary decisions in EQ0 and the one frame newer ones in EQ3. Neighbours abut across one 8 um channel, so the boundary path is a slicer and a short wire.

Copy word ``pattern[9:3]`` holds eight 8-bit corrections and ``pattern[2:0]`` selects one. The corrected value is sliced again, and the update carries the uncorrected error u = y - L(f), measured before the correction. Its range (-224 to 223) takes 9 bits.

Frame advance
-------------

Stage W2 of the top sends its valid to every EQ as ``frame_advance``, one cycle ahead of the window, which comes from W3. Each EQ registers ``frame_advance`` in several local copies, each placed beside the clock gates and SRAM read enables that it drives. In the next cycle, while the window is at the port, the copies enable the gates, and the following edge loads E1 and advances every stage. Every clock-gate enable therefore starts from a local register and has a full cycle. A frame valid sent in the cycle of the window would have had to cross a channel and fan out to every gate of four partitions in one cycle, which the clock-gate setup does not allow.

Without frames every stage holds. The lookup SRAMs read only at an advance and keep their data in between. Their write ports and the refresh input register run every cycle, so no refresh word is lost during a gap. ``decision_valid`` and ``update_valid`` are high for one cycle after each advance edge that loads E11, so a frozen frame is sent once. With a frame in every cycle the latency from ``sample_data`` to ``decision_data`` is the one given in Interface and behaviour, section Sample framing and frame advance. The last eleven frames before a gap leave as later frames arrive.

Update pipeline
---------------

UPD runs every cycle. The column "cycle" follows an update that leaves the EQ output register at the end of cycle T0.

===== ======= ========================================================================
Stage Cycle   Work
===== ======= ========================================================================
U1    T0+1    input registers, one group on each edge facing its EQ
U2    T0+2    bank decode and one decision for each bank
U3    T0+3    crossbar select, read address applied, bank read at the end of the cycle
U4    T0+4    read data registered, word compared with the two writes in flight
U5    T0+5    forwarding select, average, hit count, write at the end of the cycle
===== ======= ========================================================================

Each bank decides one slot a cycle in U2: the refresh read first, then a waiting configuration access, then one update by round robin over the 40 symbols. Updates that lose are dropped and counted. A configuration access that loses to the refresh waits one cycle in U2 and is never dropped, since the refresh then reads another bank.

An accepted update is written at the end of T0+5, within the 7-cycle bound, which leaves two cycles in reserve for a stage that layout may ask for. A bank's read and write of one word are two cycles apart, so U5 forwards from the two writes in flight, the later first. A read at the edge of a write to the same word returns the old data.

U5 is the tightest stage. It adds a 24-bit subtract, a shift by ``step`` and an add after the forwarding select, and was estimated at about 10 ps over at the slow corner before any trial. If the early trial misses, the write moves to T0+6 and the forwarding covers three writes. That change would be made in Interface and behaviour, section Update partition, first.

The entry holds the mean m (24 bits, 15 of them fraction) and a 16-bit saturating hit count. An accepted update moves the mean a fraction 2^-step of the way to u, m' = m + (u 2^15 - m) 2^-step, so m is a running average of the uncorrected error over about 2^step hits (64 at the reset value of 6). The mean needs 9 integer bits for the error range, and stays between m and u, so it needs no saturation. The entry averages the uncorrected error rather than integrating the corrected one because the correction in use lags the entry by up to a full refresh pass. A loop closed through that lag overshoots and diverges at large steps, while the average of u converges on the pattern's offset whatever the delay. The exact rounding is given in Interface and behaviour, section Correction table and master table.

Refresh
-------

The sequencer reads pattern p = 0, 1, ..., 1023, one a cycle, through U3 to U5, so it sees forwarded values. Eight consecutive patterns make one copy word, which leaves with its 7-bit address every eight cycles from four output registers, one on each UPD edge. Each EQ registers it at its inner edge and writes it into all ten copies.

======================================== ==========================================
Quantity                                 Value
======================================== ==========================================
refresh pass                             1,024 cycles (1,024 patterns, one a cycle)
refresh words per pass                   128, one every 8 cycles
refresh slots per bank and pass          64 (1,024 / 16), 6.25% of the bank's slots
slots left for updates per bank and pass 960
======================================== ==========================================

Configuration
-------------

The configuration engine in the south band parses in-band packets from ``config_in_*`` (32-bit valid and ready) and answers on ``config_out_*``. Header words carry bit 31, so that after a reset the engine can discard words up to the next header. Packets write and read the FFE taps, write and read the adaptation step, preload and read back master entries, and read two counters. The engine reaches each partition over a register bus, registered on both sides, with one request outstanding. A request takes four cycles from issue to the next issue. Formats and cycle timing are in Interface and behaviour, sections Register bus and Configuration packets.

Taps are written into shadow registers in all four EQs at once. An apply packet is answered at once and leaves the apply pending. The next window set carries ``tap_apply`` to all four EQs, and at the advance edge that loads E1 with it the active taps take the shadow taps, so every symbol of a frame uses one tap set. Until that window set has left W2, a write-tap packet is answered BUSY and writes nothing, so that no tap of a later set can reach the shadow registers before the copy. An apply that waited for its frame before answering would hold the stream through a long idle of the samples. All other packets go on while an apply is pending.

Reset
-----

``rst_n`` is sampled by a two-flop synchronizer of plain flops, without asynchronous clear, so its assertion and its release both take effect synchronously. The synchronizer output is registered once in the top and sent to each partition's ``rst_n``, and every level registers it again and uses its registered copy as a synchronous reset. From the synchronizer on, every reset path is an ordinary register-to-register path, timed at 709 ps with the port budgets below, and no asynchronous assertion reaches synchronous logic untimed.

The port handshakes (``config_in_ready``, ``config_out_valid``, ``decision_valid``) are qualified by the registered reset of the level that drives them, so no port accepts or offers a transfer while the logic behind it is in reset. During reset every EQ stage enable is forced on, so history registers and stage valids clear. A flag cleared by reset holds back the first window until a second frame has arrived, so no frame is issued that the input did not give, and the first frame is equalized with a zero history.

SRAMs have no reset. After release each EQ writes zero to its 128 copy words and UPD to its 64 bank words, one word a cycle on the write ports. The sweep takes 128 cycles, the depth of a copy. Until it ends the lane counts as in reset, and the first transfer is accepted in cycle 128. Interface and behaviour, section Reset and sweep, gives the cycle timing.

Floorplan
---------

The die is square. UPD sits at the centre, and the four EQs ring it as a pinwheel in slice order, each arm abutting the next across a channel.

============ ======================= =========== ===============================
Block        Outline (um)            Orientation Lower left (x, y, um)
============ ======================= =========== ===============================
die          268 x 268                           0, 0
EQ0 (west)   53.5 x 186.5 (tall)     R0          10, 71.5
EQ1 (south)  186.5 x 53.5 (wide)     R0          10, 10
EQ2 (east)   53.5 x 186.5 (tall)     R180        204.5, 10
EQ3 (north)  186.5 x 53.5 (wide)     R180        71.5, 204.5
UPD          125 x 125               R0          71.5, 71.5
============ ======================= =========== ===============================

Across the die the outlines add up as 10 + 53.5 + 8 + 125 + 8 + 53.5 + 10 = 268 um, with channels of 8 um between partitions and bands of 10 um along the die edges, within the 12 um limit. EQ0 meets EQ1 at the south-west seam, EQ1 meets EQ2 at the south-east, EQ2 meets EQ3 at the north-east and EQ3 meets EQ0 at the north-west. Turning by 180 degrees keeps the slice order around the ring. The die is 71,824 um2, within the 72,000 um2 goal.

The outlines follow the synthesized netlists at the starting utilization of the requirements. Utilization counts standard cells after the scan swap, taps and the macros' LEF area over the core rows, as sign-off reports it, here from the floorplan databases of run ``narrow_routed``.

===== ============== ========== ============================== ===========
Level Outline (um)   Core (um2) Cells, taps and SRAMs (um2)    Utilization
===== ============== ========== ============================== ===========
EQ    53.5 x 186.5   9,464      5,965 (wide), 6,003 (tall)     63.0%, 63.4%
UPD   125 x 125      15,019     8,393                          55.9%
===== ============== ========== ============================== ===========

UPD sets the rest. Its cells and SRAMs need a side of 122.4 um at 56%, so it is 125 um square. The pinwheel ties each arm's length to the next arm's short side, a channel and UPD (53.5 + 8 + 125 = 186.5 um), so the arm's width is the one free dimension, and 53.5 um gives 63%. Because the die is square, both outlines share that width. The first outline kept 76 um arms on a 313 um die and started at 41%. The arrangements tried at 53.5 um are recorded in the run record Narrow equalizer arms.

Slices and pins
~~~~~~~~~~~~~~~

Inside an EQ the slices lie in order along the long axis, 18.65 um each. In the pinwheel each arm's far end faces the inner edge of the next arm. Slice 9 lies at that end and carries the pins to the next EQ there. Slices 0 and 1 lie at the other end, with the pins from the previous EQ on the inner edge beside them, so every boundary path crosses one channel.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Pins
   * - EQ
     - inner (facing UPD)
     - ``update_*``, ``refresh_*``, clock in the middle, ``boundary_prev_in`` and ``boundary_first_out`` beside slices 0 and 1; in the tall outline also ``window_data``, ``decision_*``, ``frame_advance``, ``tap_apply``, reset, scan, register bus and ``eq_index``
   * - EQ
     - far end (beside slice 9)
     - ``boundary_last_out``, ``boundary_next_in``, 30 um from the outer edge in the tall outline and 5.4 um in the wide one, so that they face the next arm's pins across the seam
   * - EQ, wide outline
     - outer (facing a die band)
     - ``window_data``, ``frame_advance``, ``tap_apply``, ``decision_*``, reset, scan, register bus, ``eq_index``
   * - UPD
     - each edge
     - ``update_*`` from the EQ it faces and that EQ's ``refresh_*`` copy
   * - UPD
     - south
     - clock in the middle, reset, scan, register bus
   * - top
     - west
     - ``sample_*``
   * - top
     - east
     - ``decision_*``
   * - top
     - south
     - ``config_*``, ``scan_*``, ``rst_n``
   * - top
     - south, at the south-west corner
     - ``clk``

The top carries EQ1's and EQ2's windows along the south band and EQ3's along the north band. It reaches the tall arms' inner edges over the arms on M6 and M7, routes over the wide arms on M6 and M7 and over UPD on M7. The order of the top's pins is given in Integration notes.

SRAM arrangement
~~~~~~~~~~~~~~~~

A ``fakeregfile_128x64`` is 8.36 um wide and 33.6 um tall, with every signal pin on M4 along one long side, and blocks M1 to M4 over its whole outline. Write masks are tied on, because refresh writes whole words, which leaves about 80 driven inputs. Each needs about 50 ps of hold, about five buffers, so a macro takes about 400 hold buffers, placed in the rows beside its pins.

In the tall outline the copies form walls along the arm, which a horizontal wire can cross only between copies. Column A stands against the outer edge and column B after a 3.24 um pin strip, both with their pins facing the inner edge. Slice 2p has its copy in A and slice 2p+1 in B. B is stacked in groups of 2, 1 and 2, which leaves gaps of 5.28 and 7.44 um, and A's copies are turned so that their read pins face the nearer gap. Only A's lookup stages cross B: 11 address wires and 8 correction wires a copy and the 72-wire write port once, about a quarter of the 619 M2 and M4 tracks of the two gaps. The pin strip is a placement region for A's lookup stages until the clock tree, M2 and M4 are blocked over B's narrow gaps, and a soft blockage of 1.08 um keeps the placer back from B's pin edge. The logic strip between B and the inner edge, 28 um wide, holds the slices.

In the wide outline the copies stand in five back-to-back pairs against the inner edge at two slice pitches (37.3 um), which leaves about 18 um of rows between pairs and 8 um at each end, and one strip of rows along the arm beside the pairs. Everything that runs along the arm passes that strip, since the pairs block M1 to M4 and M5 runs across the arm, so the strip is the arm's busiest region and repair before routing aims 20 ps above zero there. The samples, decisions and control enter the strip from the outer edge, and the updates and refresh reach the pairs' pins over them on M5.

Inside UPD the input registers lie along each edge, the crossbar and arbiters at the centre, and the sixteen banks in four groups of four with their pins toward the centre.

The flow gives no tap cells to a row shorter than 14 um beside a macro. The floorplan script places a tap in every such row segment, at every level. The top's 10 um bands and 8 um channels consist of such segments.

Layers
~~~~~~

==================================== ============== =================
Level                                Signal routing Supply pins
==================================== ============== =================
``luteq_eq_tall``, ``luteq_eq_wide`` M1 to M5       M5
``luteq_upd``                        M1 to M6       M6
``luteq``                            M1 to M7       mesh on M8 and M9
==================================== ============== =================

Clocking
--------

``clk`` is the only clock. It enters at the south-west corner from the lane clock divider. The top's tree is built by the tree builder from the corner pin, with a skew target of 80 ps, over the top's own registers and each partition's clock pin, and it is balanced against each partition's own insertion delay, taken from its timing view. The farthest partition pin, in the middle of EQ3's inner edge at about (198, 227) um, is about 420 um from the corner pin. A designed trunk along the west band and the south-west seam to a ring around UPD, with balanced taps, was built by the flow setting ``CLOCK_TRUNK`` and judged against the stock tree on both dies. On the 268 um die it met the plan's split and lowered the skew across the hierarchy at global route, but took 490 more hold buffers and missed hold at the fast corner where the stock tree met it, so the stock tree is used (record Top clock trunk against the stock tree).

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Plan
   * - insertion, corner pin to any flop or SRAM
     - 650 ps
     - trunk and ring 280 ps, partition tree 320 ps, margin 50 ps
   * - skew within a partition
     - 60 ps
     - 40 ps target
   * - skew across the hierarchy
     - 120 ps
     - 80 ps target

The partition share of 320 ps is set above what a tree of this size is expected to take in this kit (about 300 ps, estimate), and the trunk's 280 ps covers the 420 um route with repeaters.

The trunk's share counts to the pin of the partition whose tree is longest. The tree builder balances every sink against that tree, so the pins of partitions with shorter trees arrive later by the difference between the trees. That balance delay belongs to neither share, because it only brings a shorter tree's sinks to the same insertion. Each partition pin is therefore judged against 280 ps plus its balance, the longest tree less its own, and the insertion behind every pin stays within 280 + 320 ps. The own clock check reads the trunk as the pin's arrival less that balance. On the views of run ``make signoff`` at ``2601e33`` at SS, the same as at ``044b071``, the wide arms' trees are the longest:

========= ======== ======== ======== ========
Instance  Pin (ps) Tree     Balance  Trunk
========= ======== ======== ======== ========
``u_eq0`` 324.6    239.0    55.1     269.5
``u_eq1`` 258.8    294.1    0.0      258.8
``u_eq2`` 310.1    239.4    54.7     255.4
``u_eq3`` 268.8    291.7    2.4      266.4
``u_upd`` 308.4    240.2    53.9     254.4
========= ======== ======== ======== ========

Insertion is 563.6 ps at SS and 351.8 ps at FF. Meeting 280 ps at every pin as first planned would need the tall arms' and UPD's trees lengthened by about 55 ps or the wide arms' shortened by as much, which the insertion and skew limits do not ask for. Clock nets above the leaf level use a non-default rule of double width and spacing. SRAM clock pins are taken off the macro tree and hung on the register tree, because each SRAM launches into and captures from registers in the same slice and must be balanced against them rather than against the other macros.

Timing budgets
--------------

Setup is closed at SS, 0.63 V, 100 C, with 5% OCV on cell and net delays. Hold is checked at that corner and at FF, 0.77 V, 0 C. Uncertainty is 21 ps for setup and 8 ps for hold. The SRAMs have typical timing views only, which carry a 10% derate, so every figure that rests on them (E9, U4, the refresh write) is an estimate. SLVT cells are at most 25% of the cells, and LVT is unrestricted.

Every path that crosses a partition boundary starts and ends at a register, except the boundary decisions. Port budgets are set against the mean clock arrival at the level's port registers.

=================== ============ ============ ============
Path                Source       Top          Receiver
=================== ============ ============ ============
registered crossing 35% (248 ps) 30% (213 ps) 35% (248 ps)
boundary decisions  50% (355 ps) 30% (213 ps) 20% (142 ps)
=================== ============ ============ ============

Each side's share holds its own 21 ps of setup uncertainty. The top's 213 ps holds the wire, the 80 ps skew target and the OCV of the clock paths that the two sides do not share, about 45 ps (5% late on one side and 5% early on the other, over roughly 450 ps of unshared clock path). That leaves 88 ps of wire and repeaters at the skew target and 48 ps at the 120 ps limit. A 20% share for the top would have left 9 ps at the target. In each partition's constraints a registered port has an external delay of 65% (461 ps), a boundary input 80% (567 ps) and a boundary output 50% (355 ps).

The minimum delays follow from hold. A registered port has a minimum of 0, because the driving register changes no earlier than the mean clock arrival. The boundary decisions leave their source unregistered, and the receiver's 20% share has no room for hold buffers, so the source guarantees that a decision changes no earlier than 10% of the period (71 ps) after its mean clock arrival. Its outputs therefore carry a minimum of -10% and the receiver's inputs a minimum of 10%. The updates are registered, but UPD's input registers had no room for hold buffers under a minimum of 0 and the EQ outputs had none for 10%, so the EQ guarantees 5% (35 ps), with -5% on its outputs and 5% on UPD's inputs. Scan ports take half the period in both modes. In mode ``shift`` every port takes half the 10 ns shift period, and the boundary and update ports keep their functional minimums, since the scan flops' data pins are still checked for hold.

The top's port delays are fixed targets of the lane. They count from the mean clock arrival at the lane's port registers. The reference is the port register whose clock arrival, midway between early and late, lies nearest that mean at the corner being timed. A maximum delay counts from its late arrival and a minimum delay from its early one, with no credit for a common clock path.

A neighbour whose port registers are clocked later than the reference by L moves every input's data later and every output's capture later, so input setup and output hold each lose L. A neighbour clocked earlier by E costs input hold and output setup E. The range that a neighbour's ports meet is therefore bounded by their port slacks at the reference.

Inputs have far less room than outputs. Sign-off counts an input's setup from the reference's late arrival against the register's early one, and its hold from the reference's early arrival against the register's late one, so an input pays the clock's early-to-late spread twice: about 66 ps at SS and 37 ps at FF. An output is launched and captured on the same side and pays neither. Delay added at an input pin for hold at FF costs about 2.1 times as much at SS (the kit's ``BUFx2`` is 1.9 times slower, and the derates add 10%). An input with setup slack S at SS and hold slack H at FF can therefore meet no more than (S + 2.1 H) / 3.1 on both sides. The samples' 280 ps leave room for about 45 ps. The configuration inputs' 390 ps leave about 20 ps between the two ends, so the configuration stream cannot be given a useful range under these budgets.

The layout closes each neighbour's ports over a range of its own, with every flow budget widened by that range (samples 50 ps, decisions 55 ps, scan 20 ps, configuration none), and the sample registers are placed in a strip along the west edge by their pins. The router counts an output about 27 ps worse than sign-off, so the decisions' 55 ps in the flow stand for about 80 ps at sign-off. Hold repair during layout works on estimated wires, so the routed top is mended once more against the ranges that flat timing checks (samples 43 ps, decisions 80 ps, configuration 2 ps, scan 21 ps, each on both sides). Input paths below 5 ps of setup at those ranges take stronger gates. Hold misses then take delay cells, on the gate input by which the hold path enters where the setup path enters by another, and a buffer of the hold path moves to SLVT where that leaves more room at the slow corner than it costs at the fast one. The table gives the least slack of each kind in flat timing, mode func, on the views of run ``make signoff`` at ``2601e33`` (record Sign-off with the neighbours' ranges closed). Shift mode has the same hold slacks and over 4.5 ns of setup.

============================ ======== ======== ======== ========
Port slack (ps)              SS early SS late  FF early FF late
============================ ======== ======== ======== ========
samples (timing recovery)    +78.8    +46.1    +44.9    +202.5
decisions (FEC)              +95.6    +192.7   +239.5   +90.0
configuration stream         +15.6    +7.9     +3.9     +51.6
scan                         +65.9    +28.1    +23.9    +70.7
============================ ======== ======== ======== ========

Early is the least of input hold and output setup, and late the least of input setup and output hold. Each neighbour's range is the least of its two corners on each side, rounded down to the figure that the check asks for:

================= ============ =========== ================================================================
Neighbour         Earlier (ps) Later (ps)  Limited by
================= ============ =========== ================================================================
timing recovery   43           43          ``sample_data[317]`` input hold at FF, ``sample_data[9]`` setup at SS
FEC               80           80          ``decision_data[71]`` output setup at SS, ``decision_data[20]`` hold at FF
configuration     2            2           ``config_in_data[8]`` input hold at FF, ``config_in_valid`` setup at SS
scan              21           21          ``scan_in[2]`` input hold at FF, ``scan_in[6]`` setup in mode func at SS
================= ============ =========== ================================================================

The samples use nearly all of the room that their 280 ps leave, and the configuration stream has only a few picoseconds on either side, as the window above predicts.

``rst_n`` is asynchronous and has no range.

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay
     - Left inside the lane
     - Edge
   * - ``sample_data``, ``sample_valid``
     - 280 ps in
     - 429 ps
     - west
   * - ``decision_data``, ``decision_valid``
     - 320 ps out
     - 389 ps
     - east
   * - ``config_in_*``, ``config_out_*``
     - 390 ps in and out
     - 319 ps
     - south
   * - ``scan_*`` (shift, 10 ns)
     - 5 ns
     - 5 ns
     - south
   * - ``rst_n``
     - none, no hold check
     - 355 ps to the synchronizer
     - south

Flat timing with extracted parasitics across all levels is the timing that counts. Partition timing views are written with one corner loaded at a time, from constraints without the driving cell of the clock port.

Power
-----

The top's mesh runs M8 horizontal and M9 vertical straps over the whole die for VDD and VSS. It is fed along the M9 strap segments under each bump of a regular bump grid that stands for the module's supply, and never over all straps, which would hide the drop along them. The mesh reaches the EQ supply pins on M5 and the UPD pins on M6 through via stacks, and the rows of the bands and channels through straps of their own.

Static IR drop is at most 3% per rail. The drops of the levels add, so the limit is shared as 2.5% for the top and 0.5% for each partition. IR analysis takes 1.1 mW for each ``fakeregfile_128x64`` and 0.7 mW for each ``fakeregfile_64x64``, both estimates. That is 11 mW for each EQ, 11.2 mW for UPD and 55.2 mW for the lane, about 0.58 W/mm2 over the die from the SRAMs, and about 1.3 W/mm2 with the clock network (estimate). The mesh pitch is therefore set from a first IR run rather than from a default.

The first run drew 0.616 W, about 6.3 W/mm2, because sign-off adds the estimates to the register files' own Liberty power (7.73 mW each), so the memories draw about 80% of each partition's power. The grids are sized to that figure. On the memories' M4 supply bars the M5 straps take one row of cuts and no via over the bars' last 0.1 um, so that each via's M4 stays 24 nm tall (record Vias onto the memories' supply bars):

===================== ================================================ ==============================
Level                 Straps (width at pitch, per VDD and VSS pair)    Feed
===================== ================================================ ==============================
``luteq_eq_*``        M5 0.408 um at 2.976 um (supply pins)            top's M6 straps over the pins
``luteq_upd``         M5 0.312 um at 1.488 um, M6 0.608 um at 2.7 um   top's M7 straps over the pins
``luteq``             M5 0.12 um at 2.976 um in the channels,          bumps
                      M6 0.416 um and M7 0.544 um at 2.7 um,
                      M8 and M9 1.8 um at 6 um
===================== ================================================ ==============================

The bumps stand on a 24 um grid centred on the die, VDD and VSS alternating, so that each rail's bumps are 33.9 um apart. On the 30 um grid the top read 2.88% of drop at sign-off (make signoff at commit 7f6d44a), because the solver puts each equalizer's current on its supply pins at its centre row, away from the nearest bumps. The 24 um grid read 0.21% on VDD and 0.65% on VSS on the same layout (run ir_top24). Each 16 um pad feeds the two or three M9 straps of its net that pass under it, at points 2 um apart. M8 and M9 straps stay below the deck's 2 um width limit and keep the 1 um spacing that it asks of wide wires.

Test
----

Scan flops replace every flop but the two stages of the reset synchronizer. The kit's scan flops have no reset pin, which is why every other flop resets synchronously. Each level has eight chains, stitched by location after global placement. The top's eight chains run through the top, EQ0, EQ1, EQ2, EQ3 and UPD in turn, from ``scan_in`` to ``scan_out``, with a lockup latch in the top where a chain leaves a partition, because the partitions' trees may differ by up to the cross-hierarchy skew.

Clock gates take ``scan_en`` as their test enable, so every gated register shifts. ``scan_en`` gets its own buffer tree. Shift runs at 100 MHz. The flow's constraints leave ``scan_en`` free, so that repair sees the shift paths through the clock gates as well as the functional ones. A ``scan_en`` held at 1 would stop the timer from passing clock edges through the gates, and shift hold would never be repaired. The sign-off modes hold it by case analysis, at 0 in ``func`` and at 1 in ``shift``.

Verification
------------

A reference model, written from Interface and behaviour before the RTL, gives the decisions, updates, master entries, refresh words and configuration responses. The self-checking testbench drives the top with the partitions in place and checks the decisions and configuration responses against the model every cycle. It is written from Interface and behaviour, independently of the RTL.

=============== =====================================================================================
Bench run       Stimulus and check
=============== =====================================================================================
workload        a frame in every cycle, prints ``FIGURE symbols_per_cycle``, which must be 40,
                and gives the activity for power
gaps            gaps of one to three cycles at every pipeline phase and one long idle, checks
                symbols 0, 1, 38 and 39 and that UPD sees each update exactly once
bank_storm      updates from every quadrant crowded onto single banks and words, with drops and
                forwarding, master entries and the dropped-update counter against the model
table_access    preload and readback of all 1,024 entries back to back with the refresh running,
                with and without updates, one response per request
tap_change      tap changes in traffic with gaps, every frame using one tap set, BUSY while an
                apply is pending
reset_traffic   reset at every phase of frames and packets, with ``config_in_valid`` high,
                and a frame and a word offered in cycle 128
config_stall    ``config_out_ready`` held low while samples and decisions go on
=============== =====================================================================================

Two model tests check the adaptation on its own. Model convergence gives every pattern a fixed offset and requires a mean residual error below 1 LSB at every step setting, with no oscillation over refresh passes. Model stale correction runs the adaptation at the largest step with corrections that lag the entries by a full refresh pass, and requires the entries to converge on the offsets all the same.

The project's own scripts cover what sign-off does not measure:

- the update latency, from monitors on the EQ update ports, the U2 grants and each bank's write pins, reporting the worst latency for each of the 64 EQ and bank pairs and failing on a missing pair or on any latency over 7 cycles,
- flat timing across the levels with extracted parasitics, with each quadrant's worst path to its farthest bank and the eight seam paths,
- clock insertion from the corner pin and skew within and across levels,
- the floorplan check in CI (utilization, channel widths, keep-outs, pin sides, macro orientation, chains, routing layers),
- the SLVT share and the sum of IR drop over the levels,
- scan shift through every chain,
- a four-state simulation of reset, in which no control output is unknown after reset.

Which of these have run is recorded in Design review and with the runs.
