Interface and behaviour
=======================

The lane equalizer ``luteq`` receives 40 samples a cycle from timing recovery and delivers 40 PAM4 decisions a cycle to the FEC. It runs on the single clock ``clk`` at 709 ps. This document specifies what is seen at the ports of the top level and of each partition, cycle by cycle, so that the reference model, the testbench and the RTL can be written from it independently.

Cycles are counted at rising edges of ``clk``. "Cycle c" is the interval between edge c and edge c+1. A register "loaded at the end of cycle c" holds its new value from cycle c+1. A transfer on a valid/ready pair happens at the end of every cycle in which both are high.

Sizing
------

============= ====== =================================
Parameter     Value  Meaning
============= ====== =================================
``TAPS``      9      FFE taps, 4 to 9 accepted
``PRE_TAPS``  2      pre-cursor taps, fixed
``POST_TAPS`` TAPS-3 post-cursor taps
``WINDOW``    TAPS+9 samples in one equalizer's window
============= ====== =================================

All four equalizer instances use the same module with no parameter overridden. ``TAPS`` is set in the package ``luteq_pkg``.

Number formats
--------------

============= ==== =====================================================
Quantity      Bits Format
============= ==== =====================================================
sample x      8    two's complement integer
tap           8    two's complement, value = code / 64
FFE output y  8    two's complement integer
correction c  8    two's complement integer
error u       9    two's complement integer
pattern       10   five decisions, oldest in bits 9:8
master mean m 24   two's complement, 15 fraction bits (value = m / 2^15)
hit count     16   unsigned, saturating
step          4    unsigned, shift count 0 to 15
counters      24   unsigned, saturating
============= ==== =====================================================

A PAM4 decision is a 2-bit code d from 0 to 3. Its ideal level L(d) is -96, -32, 32 and 96 for d = 0, 1, 2 and 3. The slicer gives d = 0 for v < -64, d = 1 for -64 <= v < 0, d = 2 for 0 <= v < 64 and d = 3 for v >= 64.

Top-level ports
---------------

==================== === ===== =============================================================
Port                 Dir Width Description
==================== === ===== =============================================================
``clk``              in  1     clock, 709 ps
``rst_n``            in  1     reset, active low, asynchronous to ``clk``
``sample_data``      in  320   sample i of the frame in bits 8i+7:8i, sample 0 first in time
``sample_valid``     in  1     a frame is presented
``decision_data``    out 80    decision code of symbol i in bits 2i+1:2i
``decision_valid``   out 1     a frame of decisions is presented
``config_in_data``   in  32    configuration word
``config_in_valid``  in  1     configuration word presented
``config_in_ready``  out 1     configuration word accepted
``config_out_data``  out 32    response word
``config_out_valid`` out 1     response word presented
``config_out_ready`` in  1     response word accepted
``scan_en``          in  1     scan shift enable, 0 in functional operation
``scan_in``          in  8     scan chain inputs
``scan_out``         out 8     scan chain outputs
==================== === ===== =============================================================

``sample_valid`` and ``decision_valid`` have no backpressure. The timing-recovery block presents a frame on average in 53.125 of every 56.4 cycles. ``decision_valid`` is high for exactly one cycle for every frame of decisions, and the FEC must take it in that cycle.

Port timing refers to the mean clock arrival at the lane's port registers. The integration notes give the clock arrival range that neighbours must keep.

Equalization
------------

Symbol i of a frame (0 to 39) is handled by slice i mod 10 of equalizer EQ(i div 10). Samples of the frames are taken as one stream, so x(n) for n < 0 is a sample of the previous frame and x(n) for n >= 40 a sample of the next frame.

The FFE output of symbol i is

    acc = sum over j = 0 .. TAPS-1 of tap(j) * x(i + PRE_TAPS - j)

    y = sat8((acc + 32) >>> 6)

where ``>>>`` is an arithmetic shift (rounding towards minus infinity after the added half) and sat8 clamps to -128 .. 127. Tap ``PRE_TAPS`` is the main cursor. The sum is exact (at most 20 bits).

The tentative decision t(i) is the slice of y(i). The pattern of symbol i is {t(i-2), t(i-1), t(i), t(i+1), t(i+2)}, with t(i-2) in bits 9:8. Symbols 0 and 1 use the tentative decisions 38 and 39 of the previous frame, and symbols 38 and 39 use decisions 0 and 1 of the next frame. After reset the decisions of the "previous frame" are those of an all-zero frame (y = 0, so t = 2).

The correction c(i) is entry ``pattern`` of the correction table. The corrected value yc = y + c (9 bits, no saturation needed) is sliced again to give the final decision f(i), which leaves the lane. The error sent for adaptation is the uncorrected error u(i) = y(i) - L(f(i)), from -224 to 223.

Correction table and master table
---------------------------------

Each of the 40 slices reads its own copy of the correction table. A copy is one ``fakeregfile_128x64`` macro. Copy word ``pattern[9:3]`` holds eight corrections, and ``pattern[2:0]`` selects byte ``pattern[2:0]`` (bits 8b+7:8b).

The master table lives in the update partition, in sixteen ``fakeregfile_64x64`` banks. The entry of pattern P is word ``P[9:4]`` of bank ``P[3:0]``. An entry holds the mean m in bits 23:0, the hit count in bits 39:24, and zero in bits 63:40.

An accepted update with error u changes the entry of its pattern to

    m' = m + ((u * 2^15 - m + r) >>> step)

    hits' = min(hits + 1, 65535)

where r = 2^(step-1) - 1 for step 1 to 15 and r = 0 for step 0, so the step is rounded to the nearest, halves downwards. A mean that no longer moves then lies within half a code of the target, below it by at most half a code or above it by less, so the refresh sends exactly minus the pattern's offset. Without r the mean would stall up to a whole code below a positive target at step 15, and with halves rounded upwards it could stall exactly half a code above the target, where the refresh rounds the other way. The new mean lies between m and u * 2^15, so it needs no saturation. m is a running average of the uncorrected error, which converges on the pattern's offset whatever the refresh delay, because the error does not depend on the correction in use.

The refresh sends the correction c = sat8(-((m + 2^14) >>> 15)), which is minus the mean rounded to the nearest integer (halves upwards) and clamped to -128 .. 127.

Reset and sweep
---------------

``rst_n`` is sampled by a two-flop synchronizer without asynchronous clear, so both its assertion and its release take effect synchronously. The synchronizer output is registered once in the top and sent to every partition's ``rst_n``. Every partition, and the top's own logic, registers that signal again and uses its registered copy as a synchronous reset. If ``rst_n`` is sampled low at edge k, the whole lane is in reset from cycle k+3. If it is sampled high again at edge k', the lane leaves reset in cycle k'+3. The pulse on ``rst_n`` must include at least two rising edges.

Cycle 0 is the first cycle out of reset. In cycles 0 to 127 the lane sweeps its memories. Each equalizer writes zero to word s of all ten copies in cycle s (s = 0 .. 127), and the update partition writes zero to word s of all sixteen banks in cycle s (s = 0 .. 63). Normal operation starts in cycle 128.

While the lane is in reset or sweeping:

- ``config_in_ready``, ``config_out_valid`` and ``decision_valid`` are low, forced low in the first cycle of reset,
- ``sample_valid`` is ignored,
- every register but the memories takes its reset value (listed with each register below).

No port therefore accepts or offers a transfer while the logic behind it is in reset. A reset in the middle of a frame, a packet or a response abandons it. A word offered in cycle 128 is accepted, and a frame presented in cycle 128 is the first frame of the new history.

Sample framing and frame advance
--------------------------------

The top registers ``sample_data`` with ``sample_valid`` at the end of every cycle. It keeps the current frame and the last ``POST_TAPS`` samples of the frame before it, both zero after reset, and a flag ``primed`` that reset clears. In a cycle in which the input register holds a frame, the following happens at the end of the cycle:

- if ``primed`` is set, the window set of the current frame (the frame before the arriving one) is issued into stage W1, built from the kept tail, the current frame and samples 0 and 1 of the arriving frame,
- the arriving frame becomes current, the old current frame's tail is kept, and ``primed`` is set.

The first frame after reset therefore issues nothing, and the second issues the first frame's windows with a zero history. Equalizer q receives the window x(10q - POST_TAPS) .. x(10q + 9 + PRE_TAPS), with sample j of the window in bits 8j+7:8j of ``window_data``.

Each issued window set passes through three top register stages (W1 to W3), which run every cycle. The valid of stage W2 is sent to every equalizer as ``frame_advance``, and the window from stage W3 as ``window_data`` one cycle later. Each equalizer registers ``frame_advance`` in several local copies, which enable its clock gates and its lookup reads in the following cycle. The equalizer stages E1 to E11 therefore all advance at the edge that loads E1 with the window. Without frames, ``frame_advance`` stays low and every equalizer stage holds, so frame k+1 always follows frame k. The lookup memories read only at an advance and hold their data in between. The refresh write port runs every cycle.

During reset the equalizers force every stage enable on, so the stage valids and held decisions clear.

With a frame presented in every cycle from cycle t, frame k (presented in cycle t+k) leaves ``decision_data`` in cycle t+k+18. The last eleven frames before a gap or idle stay in the pipeline and leave, in order, as later frames arrive. Only a reset discards them.

Equalizer pipeline
------------------

All stages advance together at an advance edge. The work of stage Ek is done on the contents of register E(k-1) and ends at the advance edge that loads register Ek.

===== ====================================================================================
Stage Work
===== ====================================================================================
E1    window register
E2    tap products, using the active taps
E3    partial products compressed to carry-save
E4    sum over the taps in carry-save
E5    final add, rounding and saturation to y
E6    tentative slice, boundary decisions leave for the neighbours unregistered
E7    tentative decisions held one frame
E8    pattern formed from E7, copy read at the advance edge that loads E8
E9    copy data, byte select
E10   correction added, final slice, error
E11   decision and update output registers
===== ====================================================================================

Stage E2 is the only stage that uses the taps. The boundary outputs ``boundary_first_out`` (tentative decisions of slices 0 and 1) and ``boundary_last_out`` (slices 8 and 9) are the slicer outputs of stage E6, with slice 0 or 8 in bits 1:0. Each equalizer registers ``boundary_prev_in`` (slices 8 and 9 of the previous equalizer) and ``boundary_next_in`` (slices 0 and 1 of the next one) at the same advance edge as its own tentative decisions. When its own decisions of frame k reach E7, the neighbours' decisions of frame k are held beside them, the next equalizer's decisions of frame k+1 are still in E6 and the previous equalizer's decisions of frame k-1 are held one frame further. ``eq_index`` selects the frame. Equalizer 0 takes the previous equalizer's (equalizer 3's) decisions of frame k-1, and equalizer 3 takes the next equalizer's (equalizer 0's) decisions of frame k+1. All other pairs use frame k. The top ties ``eq_index`` to the instance number.

In the cycle after each advance edge that loads E11 with a frame, ``decision_valid`` and all ten bits of ``update_valid`` are high for one cycle. At all other times they are low. A frozen frame is therefore sent once.

Refresh
-------

From cycle 128 the update partition reads one master entry a cycle, pattern p = (c - 128) mod 1024 in cycle c, so the whole table is refreshed every 1,024 cycles. The refresh read uses the bank pipeline below and sees every write decided before it. Eight consecutive patterns 8w .. 8w+7 form copy word w. When pattern 8w+7 is read in cycle c, the word is sent with ``refresh_valid`` high in cycle c+5, on all four copies of the refresh output. Each equalizer registers it at the end of that cycle and writes it into all ten copies at the end of cycle c+6.

A lookup read and a refresh write of the same copy word at the same edge give the old data.

Update partition
----------------

The update partition registers the 40 updates every cycle (U1). In cycle c it makes one decision for each bank b (U2) from the registered updates, in this order:

1. the refresh read, if p[3:0] = b in cycle c,
2. else a waiting configuration access to bank b,
3. else one update to bank b by round robin.

Round robin for bank b takes the first requesting symbol at or after the bank's pointer, in the order pointer, pointer+1, .. 39, 0, ..., and then sets the pointer to the winner plus one, modulo 40. Pointers are zero after reset and move only when an update is granted. Every other update to the bank in that cycle is dropped and counted. A configuration access that loses to the refresh waits and is taken in the next cycle, since the refresh then reads another bank.

An operation decided in cycle c reads its bank at the end of cycle c+1, registers the data at the end of cycle c+2, and writes (an update or a preload) at the end of cycle c+3. The bank's read returns the old data for a write at the same edge, so the value used in cycle c+3 is taken from the operations decided in cycles c-1 and c-2 to the same word, the later first, if they wrote, and else from the bank. An update leaving an equalizer at the end of cycle T0 is therefore written at the end of cycle T0+5, within the 7-cycle bound. The ``step`` value used is the one held in cycle c+3.

The dropped-update counter adds the number of updates dropped in each cycle, and saturates at 2^24 - 1. A read that acts in cycle c (register bus: the request valid at the partition in cycle c-1) counts the drops of every decision cycle before c, and none of c.

Register bus
------------

The top's configuration engine reaches each partition over a register bus with one request outstanding. The request and response are registered on both sides.

======================= === ===== ======================================
Port                    Dir Width Description
======================= === ===== ======================================
``reg_request_valid``   in  1     request in this cycle, one cycle long
``reg_request_write``   in  1     1 write, 0 read
``reg_request_address`` in  8     register address
``reg_request_data``    in  24    write data
``reg_response_valid``  out 1     response in this cycle, one cycle long
``reg_response_data``   out 24    read data, zero for a write
======================= === ===== ======================================

A request valid in cycle c is registered by the partition at the end of cycle c. A plain register acts (is written, or read) in cycle c+1 and loads the response register at its end, so ``reg_response_valid`` is high in cycle c+2. The engine registers the response at the end of cycle c+2 and can issue its next request, registered at the end of cycle c+3, valid at the partition in cycle c+4. An address that holds no register reads zero and ignores writes, and the bits above a register's width read zero.

Equalizer registers:

========== ====== ===== ================================ ==================================
Address    Access Bits  Register                         Reset
========== ====== ===== ================================ ==================================
0x00+k     RW     7:0   shadow tap k, k < TAPS           64 for k = PRE_TAPS, else 0
0x10+k     RO     7:0   active tap k, k < TAPS           64 for k = PRE_TAPS, else 0
========== ====== ===== ================================ ==================================

At the advance edge that loads E1 with a window carrying ``tap_apply``, the active taps take the shadow taps. That window's frame is the first to use them.

Update partition registers:

========== ====== ===== ================================================================= ======
Address    Access Bits  Register                                                          Reset
========== ====== ===== ================================================================= ======
0x00       RW     3:0   step                                                              6
0x01       RO     23:0  dropped-update counter                                            0
0x02       RW     23:0  entry mean stage                                                  0
0x03       RW     15:0  entry hit stage                                                   0
0x04       WO     10:0  entry command: bit 10 = 1 preload, 0 readback, bits 9:0 pattern   none
========== ====== ===== ================================================================= ======

A write to 0x04 starts a configuration access to bank ``pattern[3:0]``. If its request is valid at the partition in cycle c, the access takes part in the bank decisions from cycle c+2. If the access is decided in cycle d, a preload writes {hit stage, mean stage} to the entry at the end of cycle d+3, and a readback loads both stages with the entry's value (after forwarding) at the end of cycle d+3. In both cases the response register is loaded at the end of cycle d+3, so the response is valid in cycle d+4.

Configuration packets
---------------------

Packets arrive on ``config_in_*`` as 32-bit words. Bit 31 marks a header word (1) or a data word (0). The header's opcode is in bits 30:27. Unused header bits are ignored.

====== ============== ================================================================= ====== ==========
Opcode Packet         Header fields                                                     Data   Response
====== ============== ================================================================= ====== ==========
1      write tap      26:23 tap index, 7:0 value                                        0      status
2      read tap       26:23 tap index, 22:21 equalizer, 20 active (1) or shadow (0)     0      status, value
3      apply taps                                                                       0      status
4      write step     3:0 step                                                          0      status
5      read step                                                                        0      status, value
6      preload        9:0 pattern                                                       2      status
7      readback       9:0 pattern                                                       0      status, mean, hits
8      read counter   1:0 counter (0 dropped updates, 1 discarded words)                0      status, value
====== ============== ================================================================= ====== ==========

A preload's first data word carries the mean in bits 23:0 and its second the hit count in bits 15:0. Other bits are ignored.

Every packet gets one response. Its first word is a status header with bit 31 set, the opcode in bits 30:27, the status in bits 26:24 and zero in bits 23:0. A status of 0 (OK) is followed by the packet's data words, each with bit 31 clear, bits 30:24 zero and the value in bits 23:0. A status of 1 (BUSY) or 2 (BAD) has no data words.

====== =================================================================================================================
Status Cause
====== =================================================================================================================
0 OK   done
1 BUSY write tap while a tap apply is pending, nothing written
2 BAD  opcode 0 or 9 to 15, tap index TAPS or above, counter select 2 or 3, nothing done; BAD takes precedence over BUSY
====== =================================================================================================================

Both streams are registered at the ports. An accepted word enters an input buffer of two words, and response words leave from an output buffer of two words. While both sides are ready, each buffer passes one word a cycle.

==================== =======================================================================================
Port                 Cycle-level rule
==================== =======================================================================================
``config_in_ready``  high in every cycle from cycle 128 in which the input buffer holds fewer than two words
``config_out_valid`` high in every cycle in which the output buffer holds a word
``config_out_data``  the oldest word of the output buffer
==================== =======================================================================================

A word accepted at the end of cycle c is in the input buffer from cycle c+1. A response word taken at the end of cycle c has left the output buffer in cycle c+1. The engine takes one packet at a time and acts in this order:

- At the end of every cycle in which the engine waits for the data words of a packet, or waits for a header while the output buffer is empty, it takes the oldest word of the input buffer, if there is one. A word accepted while the engine waits with an empty input buffer is therefore taken one cycle later.
- Waiting for a header, a data word is taken, discarded and counted.
- Waiting for data words, a header abandons the partial packet (its words are counted as discarded) and starts a new packet.
- Once the engine takes the last word of a packet at the end of cycle a, it executes the packet from cycle a+1, issuing its register-bus requests one after the other, the first registered at the end of cycle a+1 and each next one at the end of the cycle after the previous response was registered.
- When the last response has been registered at the end of cycle r (or at the end of cycle a+1 for a packet with no request), the engine hands the status word to the output buffer at the end of cycle r, so that it is offered from cycle r+1. Each further response word is handed over at the end of the next cycle in which the output buffer holds fewer than two words.
- After handing over the last word, the engine waits for a header again. Because it takes a header only from an empty output buffer, the next header is taken at the earliest at the end of the cycle after the last response word was taken.

While a packet executes and while its response waits, the input buffer still accepts words until it holds two. With the engine waiting and both buffers empty, a single-word packet accepted at the end of cycle p therefore has a = p+1, and its status word is offered from cycle p+3 if the packet makes no request.

============== ===============================================================
Packet         Register-bus requests, in order
============== ===============================================================
write tap      write 0x00+k to all four equalizers at once, unless BUSY or BAD
read tap       read 0x00+k or 0x10+k of the selected equalizer
apply taps     none, the apply becomes pending
write step     write 0x00 of the update partition
read step      read 0x00 of the update partition
preload        write 0x02, write 0x03, write 0x04 with bit 10 set
readback       write 0x04 with bit 10 clear, read 0x02, read 0x03
read counter 0 read 0x01 of the update partition
read counter 1 none, the top's discarded-word counter
============== ===============================================================

The discarded-word counter is 24 bits wide and saturates. A read counts every word discarded before its packet executes, including those that its own header abandoned.

Tap apply
---------

Taps are written into the shadow registers of all four equalizers and take effect together on an apply, so that every symbol of a frame uses one tap set. An apply packet is answered at once. If the engine takes its header at the end of cycle a (section Configuration packets), the apply is pending from the end of cycle a+1. The next window set issued into W1 carries ``tap_apply`` to all four equalizers, and the pending state clears at that edge. Until that window set has left stage W2, a write-tap packet is answered BUSY and writes nothing, so no tap of a later set can reach the shadow registers before the copy. The pending state is tested in cycle a+1 of a write-tap packet whose header the engine takes at the end of cycle a. All other packets proceed while an apply is pending, including during a long idle of the samples.

Requests that meet
------------------

==================================================================== ============================================================================================================================
Case                                                                 Outcome
==================================================================== ============================================================================================================================
40 updates for one bank in one cycle                                 one is accepted by round robin, 39 are dropped and counted
refresh read, configuration access and update on one bank, one cycle refresh reads, the access waits one cycle, the updates are dropped
preload and update to one word in flight                             applied in the order of their decision cycles, each on the other's result
readback of a word with writes in flight                             returns the entry after every write decided before the readback
lookup read and refresh write of one copy word at one edge           the lookup gets the old word
tap change against frames in flight                                  frames issued before the apply window keep the old taps, the rest use the new
configuration packets during the sweep                               not accepted, ``config_in_ready`` is low until cycle 128
words offered while a packet executes                                up to two are accepted and wait in the input buffer
reset in the middle of a packet                                      the packet and the buffered words are abandoned, after the sweep data words are discarded up to a header
reset in the middle of a frame sequence                              frames in flight are lost, history restarts from zero
reset in the middle of a response                                    the response is abandoned with the buffered words, ``config_out_valid`` falls in the first reset cycle
``config_out_ready`` held low                                        the response waits, no header is taken, ``config_in_ready`` falls once the input buffer is full, samples and decisions go on
==================================================================== ============================================================================================================================

Equalizer partition ports
-------------------------

============================ ===== =========== =========================================================
Port                         Dir   Width       Description
============================ ===== =========== =========================================================
``clk``, ``rst_n``           in    1           clock, registered reset from the top
``scan_en``, ``scan_in``     in    1, 8        scan
``scan_out``                 out   8           scan
``eq_index``                 in    2           instance number, tied at the top
``frame_advance``            in    1           window follows in the next cycle
``tap_apply``                in    1           the window carries a tap apply
``window_data``              in    8*WINDOW    window, sample j in bits 8j+7:8j
``decision_data``            out   20          final decision of slice s in bits 2s+1:2s
``decision_valid``           out   1           one cycle per frame
``boundary_prev_in``         in    4           tentative decisions of slices 8, 9 of the previous equalizer
``boundary_next_in``         in    4           tentative decisions of slices 0, 1 of the next equalizer
``boundary_first_out``       out   4           own slices 0, 1, unregistered
``boundary_last_out``        out   4           own slices 8, 9, unregistered
``update_valid``             out   10          one per slice
``update_pattern``           out   100         pattern of slice s in bits 10s+9:10s
``update_error``             out   90          error u of slice s in bits 9s+8:9s
``refresh_valid``            in    1           refresh word in this cycle
``refresh_address``          in    7           copy word
``refresh_data``             in    64          eight corrections
``reg_*``                                      register bus
============================ ===== =========== =========================================================

Update partition ports
----------------------

=================== === ===== ========================================
Port                Dir Width Description
=================== === ===== ========================================
``update_valid``    in  40    symbol 10q+s from slice s of equalizer q
``update_pattern``  in  400   pattern of symbol i in bits 10i+9:10i
``update_error``    in  360   error of symbol i in bits 9i+8:9i
``refresh_valid``   out 4     copy q for equalizer q
``refresh_address`` out 28    copy q in bits 7q+6:7q
``refresh_data``    out 256   copy q in bits 64q+63:64q
=================== === ===== ========================================

Clock, reset, scan and register-bus ports are as in the equalizer. The four refresh copies are equal.

Decision collection
-------------------

The decisions of the four equalizers pass through two top register stages to ``decision_data`` and ``decision_valid``. Equalizer q's decisions appear in bits 20q+19:20q.
