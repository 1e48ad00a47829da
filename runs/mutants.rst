Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and runs the whole testbench on each.

Top level, seven runs (``signoff run signoff/luteq.toml --only coverage,mutants``, 13.5 minutes on four jobs): coverage and mutants passed, with four survivors.

======================================================================= ===============================================
Survivor                                                                Outcome
======================================================================= ===============================================
a Booth row of tap 8 in slice 0 of EQ1, bit 5 stuck at 0                killed by ``tap_codes`` (decision of symbol 10)
Booth recoding of active tap 1 in EQ1, ``~two`` stuck at 1              killed by ``tap_codes`` (active tap readback)
sweep compare ``cycle < 64`` with ``cycle[5]`` inverted                 proved equivalent, see below
tap write enable of EQ2 with ``request_valid & request_write`` inverted killed by ``tap_codes`` (shadow tap 6 readback)
======================================================================= ===============================================

The sweep counter is 7 bits wide, and ``cycle < 64`` is exactly ``cycle[6] == 0``, so inverting bit 5 gives the same value for all 128 counts. The banks are written in the same cycles with the same words under any input. The equivalence checker proves this at the ports of ``luteq_upd`` (section Survivors of run grid_reinforced).

``tap_codes`` applies eight tap sets whose codes (-128, 127, 22, 35, 73, -75, -37, -20) give every Booth digit every triplet at every tap, with random full-range samples, half the sets applied in traffic and half during an idle with refused tap writes, and reads back entries, step, counters and the shadow and active taps of every equalizer after each set. It checks its own stimulus (every triplet used for at least 100 frames at every tap, at least 36 BUSY answers).

Equalizer level, run in a fresh clone before ``tap_codes`` existed: 23 of 30 (``luteq_eq_wide``) and 22 of 30 (``luteq_eq_tall``) caught, against a bar of 85%. The survivors sat in the Booth rows and the compressor tree, where a single-bit fault seldom moves a decision. With ``tap_codes`` the ``luteq_eq_wide`` draw passes both bars, with one control survivor left: the reset term of slice 0's stage enable (``advance | ~reset_n`` with ``~reset_n`` stuck at 0). Reading the RTL suggests that it has no effect at the ports, because the stage valids are cleared elsewhere and the history that the first frame reads is qualified by them, so the uncleared data registers are overwritten before a frame that uses them leaves. That was reasoned, not proved, and it holds only for the decisions and updates that their valids qualify. The boundary outputs show the difference, and a partition bench now catches the mutant there (section Survivors of run grid_reinforced).

The ``luteq_eq_tall`` draw with ``tap_codes`` also passes both bars. Besides the same control survivor, it leaves ``eq_index[1]`` stuck at 0 in ``eq_index == 3``. The tall outline holds EQ0 and EQ2, whose ties are 0 and 2, and neither equals 3 with or without bit 1, so this mutant changes nothing in either instance. It does change the level at ``eq_index`` = 3, where a partition bench catches it.

The tall draw on the layouts of run ``grid_reinforced`` left a third survivor, an input of the ``a & c`` term of layer 1, column 8, full adder 4 of slice 0's partial-product compressor (``rtl/luteq_eq_compress.sv`` line 55) stuck at 1. That input is bit 8 of the tap offset that the Booth rows' negative digits add (32 plus 4 to the power of the digit for each negative digit), and every earlier tap set, ``tap_codes`` among them, gave an offset with bit 8 set, under which the stuck input changes nothing. The ``tap_offset`` test applies two tap sets with offsets of 91 and 99 (``{32, -6, 48, -12, 6, 0, -4, 2, 0}`` and ``{40, -10, 56, -16, 8, -6, 4, -2, 1}``) for 300 cycles each of random traffic. With a first tap of 32 the adder's input b is always 0, and with a second tap of -6 its input c is 1 for about half the samples, so a wrong carry adds 512 to the sum and moves y by 8. The test fails if an offset has bit 8 set or if a set judges fewer than 200 frames of symbols.

With it, the tall level's bench, coverage and mutants (``signoff run signoff/luteq_eq_tall.toml --only lock,design,bench,coverage,mutants -j 2`` in a separate folder) pass, the survivor is caught by ``test=tap_offset``, and the level catches 29 of 30 and 19 of 20. With the stuck input applied by hand to a copy of the RTL, ``tap_offset`` fails at cycle 226 on a decision that differs from the model's. The check that the test's offsets keep bit 8 low was seen to fail on a ``tap_codes`` set. The guard on the number of judged symbols was not seen to fail.

Survivors of run grid_reinforced
--------------------------------

The whole sign-off runs of run ``grid_reinforced`` left nine survivors over the four levels. The lane testbench now catches the compressor input of the tall draw with ``tap_offset``, and it cannot catch the other eight within the specification. Each of those changes a partition only at port values that the top never applies, or at an output that the top reads only in qualified cycles, or at no port at all. Two partition benches and a set of equivalence jobs answer them (run ``mutant_proofs``).

.. list-table::
   :header-rows: 1

   * - Level and number
     - Mutant
     - Outcome
     - Evidence
   * - ``luteq_upd`` 23
     - bank 7's ``modify_select_last`` without its reset (``luteq_upd_bank.sv`` line 102)
     - caught at the partition's ports by ``upd_ports_tb +test=short_reset``
     - cycle 440 (partition cycle 244): pattern 007 holds mean 3f0000 hits 0000 after the sweep
   * - ``luteq_upd`` 100
     - sweep write with ``cycle < 64`` inverted (``luteq_upd_sweep.sv`` line 29)
     - proved to act as the original at the level's ports from one power-up, by a bank slice and two lemmas (section Proofs on a bank slice); the equivalence checker's jobs stay undecided
     - slice proof PASS (393 s), readers and stages lemmas PASS
   * - ``luteq_upd`` 102
     - ``request_valid`` without its reset (``luteq_upd_registers.sv`` line 75)
     - caught at the partition's ports by ``upd_ports_tb +test=sweep_request``
     - cycle 153 (partition cycle 148): 1 responses to requests made in the sweep
   * - ``luteq_upd`` 105
     - bank 2's read enable with ``take_update | take_refresh`` stuck at 1 (``luteq_upd_crossbar.sv`` line 31)
     - proved to act as the original at the level's ports from one power-up, by a bank slice and a lemma (section Proofs on a bank slice); the equivalence checker's jobs stay undecided
     - slice proof PASS (650 s), readers lemma PASS
   * - ``luteq_eq_wide`` 108, ``luteq_eq_tall`` 108
     - slice 0's stage enable with ``~reset_n`` stuck at 0 (``luteq_eq_advance.sv`` line 21)
     - caught at the partition's ports by ``eq_ports_tb +test=boundary_reset``, in both draws
     - cycle 174: luteq_eq_tall boundary outputs 1000 1010 after a reset of eight cycles, not 1010 (the same line for ``luteq_eq_wide``)
   * - ``luteq_eq_tall`` 10
     - ``eq_index[1]`` stuck at 0 in ``eq_index == 3`` (``luteq_eq.sv`` line 91)
     - caught at ``eq_index`` = 3 by ``eq_ports_tb +eq_index=3``
     - cycle 156: luteq_eq_tall frame 0: slice 9 pattern 001, later pair 0010 expected
   * - ``luteq_eq_tall`` 2
     - compressor input stuck at 1 (``luteq_eq_compress.sv`` line 55)
     - caught by ``tap_offset`` in the lane bench
     - see the paragraphs above
   * - ``luteq`` 19
     - ``u_upd``'s sweep compare with ``cycle[5]`` inverted (``luteq_upd_sweep.sv`` line 29)
     - proved equivalent at the ports of ``luteq_upd``, which stands as ``u_upd`` at the top
     - equivalent (exit 0) in both jobs, 32 s and 31 s

Every mutation is kept as a patch in ``tests/mutants``, and ``tests/mutants/apply.sh`` writes a copy of ``rtl/`` with one of them applied, outside the sources. Each evidence line above comes from a mutated copy. On the unmutated RTL every run of both benches passes, and on each mutated copy only the run named in the table fails.

Partition benches
~~~~~~~~~~~~~~~~~

``tests/ports/upd_ports_tb.sv`` drives ``luteq_upd`` alone, and ``tests/ports/eq_ports_tb.sv`` drives ``luteq_eq_tall`` and ``luteq_eq_wide`` side by side on the same inputs. They check the behaviour that the specification gives at the partitions' ports, and neither uses the reference model. ``make -f Makefile -f tests/ports/ports.mk ports`` runs all seven runs with the four-state simulator, and ``PORTS_RTL`` points the sources at a mutated copy.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Port values outside the lane's use
   * - ``upd_ports_tb``, ``short_reset``
     - a preload of pattern 017 whose write falls in a reset of one cycle, then every entry zero after the sweep
     - a reset of one cycle at the partition's ``rst_n``
   * - ``upd_ports_tb``, ``sweep_request``
     - no response to register reads in sweep cycles 0, 1, 63, 64, 126 and 127, then the step reads 6, and 9 after a write
     - a request while the partition sweeps
   * - ``eq_ports_tb``, ``eq_index`` 0 to 3
     - the neighbours' decisions in the patterns of slices 0, 1, 8 and 9 for 200 frames, of frame k, k-1 or k+1
     - ``eq_index`` = 1 and 3 on the tall draw, 0 and 2 on the wide one
   * - ``eq_ports_tb``, ``boundary_reset``
     - boundary outputs 1010 in each of 100 cycles after a reset of eight cycles with zero windows
     - none

The specification asks for a pulse on the lane's ``rst_n`` with at least two rising edges, so every partition sees its reset for two cycles or more. With two cycles the register of mutant 23 is cleared in the second one, because ``modify_write`` is already low then, so at the top the mutant changes nothing. In the same way the top's register bus is held in reset through the sweep that the update partition runs, so mutant 102 never sees a request in the last sweep cycle. Mutant 108 changes port values that the lane does produce. After a reset, slice 0 keeps the tentative decision of the last frame before it at ``boundary_first_out[1:0]``, where the unmutated slice shows that of an all-zero frame. The neighbour samples that output only at an advance, once the next frame has reached E5, so the lane's decisions do not change and the lane bench cannot see it.

The sign-off mutant check runs the lane bench alone, and no level's configuration names these benches, so the next sign-off draw will list those eight as survivors again. The lane bench and the test lists of ``design.json`` and ``designs/*.json`` are unchanged, so no level's bench, coverage or mutants were run again.

Equivalence jobs
~~~~~~~~~~~~~~~~

``make -f Makefile -f tools/mutants.mk mutant-proofs`` applies a mutation to a copy, synthesizes the copy with the level's own synthesis script and proves the netlist twice, against the reference of the mutated copy and against the reference of the original RTL. Both jobs are sequential checks from reset. Their claim holds from any two power-ups after ``rst_n`` has been low for two cycles, and the reset input is free after that, so resets of any length later in the run are covered. Two passes relate the two references through the one netlist. The register files are compared at their pins, or read as their models where a mutant moves their pins. The checker's verdict lines of every job below are kept in ``tools/logs/mutant_proofs.log``.

Mutant 19 passes both jobs with the sixteen register files compared at their pins. The same flow on mutant 102, which the partition bench catches, ends not equivalent (exit 1) after 326 s, with the difference at ``reg_response_valid``, so a job can fail.

Mutant 100 moves the sweep's writes from cycles 0 to 63 into cycles 64 to 127, so with the register files compared at their pins the claim is false at their write pins. With all sixteen files read as their models, the checker found no relation between the registers of the two designs within its budget of 1800 s and ended undecided.

Mutant 105 reads bank 2's file in every cycle, where the RTL reads it only for an operation, so again the boxes' pins differ. The job ran out of its 1200 s budget with every file modelled, and after 1715 s with bank 2's file modelled and the others compared at their pins it ended undecided, as for mutant 100. An earlier run of 900 s from power-up, without the reset, ended undecided too. For the second run, ``tests/mutants/bank2_memory_model.patch`` was applied to both copies, so that bank 2's ``luteq_sram_64x64`` instantiates the register file's model under another name. Both mutants stay open. By reading the RTL, the core is held in reset through the whole sweep and both versions of mutant 100 write zero words, since the load stage is set and the stages are zero in reset, so the banks agree from cycle 128. For mutant 105, every use of bank 2's read data after a cycle with no operation is masked: the entry reaches the register bus only with ``entry_access``, the refresh only with ``entry_refresh``, the bank only with ``modify_write`` or the sweep, and the forwarding paths only with ``last_write`` or ``modify_write``. Neither argument was proved.

Mutants 100 and 105 were run again through ``tools/mutants.mk`` at its default budget of 3600 s with two threads each (``make -f Makefile -f tools/mutants.mk mutant-proof-sweep_compare_inverted mutant-proof-bank2_read_enable MUTANT_THREADS=2``), with every register file read as its model. Both netlists passed against their mutated references (87 and 97 s). Against the original RTL, mutant 100 ran out of its wall budget at 3600 s, and mutant 105 ended undecided at 2907 s with 24,960 registers left without a partner. The checker then offered a weaker claim under which it might hold, in which the prover chooses the power-up of the registers that no reset sets. That would say nothing about the register files' contents, so it was not used. The same jobs were run by hand with a claim in which such registers power up alike in both designs, as two simulations from one start would: mutant 105 ended undecided at 2703 s and mutant 100 at its 3600 s budget. A last pair of jobs asked only one way, that every power-up of the mutated netlist acts as one of the original RTL, which would also rule out any test that tells them apart: mutant 105 ended undecided at 2852 s and mutant 100 at 3600 s. Both mutants stay open. The verdict lines are in ``tools/logs/mutant_proofs.log``.

Proofs on a bank slice
~~~~~~~~~~~~~~~~~~~~~~

The equivalence checker was seen to fail at mutants 100 and 105 in every form tried above, so the open formal tools stand in for that step: SymbiYosys 0.68 with Yosys 0.69 (``read_slang``) and Yices 2.7.0, through ``make formal-proofs`` (``tests/formal/formal.mk``). A first miter of the whole level (not kept), both copies of ``luteq_upd`` with every register paired, was too large for them: its base case and induction had not ended after ten minutes, and the property-directed engine timed out output by output. The proof is therefore split along the level's own wiring into a bank slice and two small lemmas, each proved by k-induction with depth 2 in one job.

What is claimed. From any power-up that the two designs share (every register and every register-file word alike in both), with ``rst_n`` low in the first two cycles and every input free after that, later resets included, the mutated ``luteq_upd`` gives the same value as the original at every port in every cycle. The register files are read as their models (``rtl/sram/fakeregfile_64x64.sv``), the proof is two-valued, and the refresh ports' clock-gated registers are not in the slice (they take equal inputs in both designs, see below). Power-ups that differ between the two designs are not covered; that is the stronger claim of the checker's reset mode, which stays undecided.

The slice. ``tests/formal/luteq_upd_slice.sv`` holds what one bank of ``luteq_upd`` is made of, wired as ``rtl/luteq_upd.sv`` wires it (the crossbar's and the bank's connections differ from the level's only by the bank index): the registered reset, the memory sweep, the bank's crossbar and the bank with its register file. Every other signal that the slice takes from the level (the arbiter's grant, the input words and errors, the refresh and access words, the step and the stages) is a free input. ``tests/formal/upd_slice_miter.sv`` puts the slice of the original RTL beside the same slice of the mutated copy, whose modules ``formal.mk`` renames to ``mutant_*`` (for mutant 105 the mutated crossbar instance gets ``MUTANT(1)``, as bank 2 has it). It asserts, in every cycle: the core reset, the entry's operation (``entry_refresh``, ``entry_access``) and its address are equal in both, and its mean and hits are equal in every cycle in which the entry goes to the register bus or the refresh sequencer. The induction's invariant is asserted beside the claim: every register and register-file word equal in both, except the read data (equal while its operation is in flight), the base (equal in the write stage of an operation that selects it) and the last entry (equal after a write); the write stage at its reset values through the sweep; forwarding from the last entry only after a write. For mutant 100 the words differ during the sweep, and the invariant says instead that each word is zero from the cycle after its write (cycle a in the original, cycle 64 + a in the mutant) and that both hold the same words once the sweep has ended. That rests on the stages being zero in each cycle after one in which the core was held in reset, which the slice takes as an assumption (``STAGE_RULE``) and the stage lemma proves of the register bus.

The lemmas. ``tests/formal/upd_consumers_miter.sv`` runs two copies of the register bus (``luteq_upd_registers``) and the refresh sequencer (``luteq_upd_refresh``) on the same inputs, except that each bank's mean and hits may differ between the copies in every cycle in which that bank's entry goes neither to the register bus nor to the refresh sequencer, and asserts that every output and register is equal. ``tests/formal/upd_stages.sv`` asserts that the register bus's mean and hit stages are zero in each cycle after one in which its reset was low, for any inputs and any power-up.

Joining them. In ``rtl/luteq_upd.sv`` a bank's mean and hits are read only by ``u_registers`` (``entry_mean``, ``entry_hits``) and ``u_refresh`` (``entry_level``, bits 23:14 of the mean); the slices' other outputs go to the same modules, the arbiters and the refresh ports; the crossbar and bank modules take no parameter from the bank index, so one slice proof serves each bank; and the stages that every bank reads come from ``u_registers``, whose reset is the core reset. Mutant 105 changes only bank 2's crossbar, and mutant 100 only the sweep, of which each slice holds a copy driven by the same ``rst_n``. Cycle by cycle, then: if every register outside the slices is equal in both designs, every slice's inputs are equal, so by the slice proof its core reset, operation and address are equal and its mean and hits are equal wherever a reader takes them; by the readers' lemma the register bus and the refresh sequencer then reach equal registers and give equal outputs, and the arbiters, input registers and refresh ports, which read only equal signals, stay equal too. Every port of the level is driven by one of these. This joining is an argument from the RTL's wiring, written here and not checked by a tool.

Runs (``make -j 3 formal-proofs`` on this machine, three jobs side by side, at the commit that adds ``tests/formal/``): the slice of mutant 105 (``bank2_read_enable``, register file as an SMT array) PASS in 650 s, the slice of mutant 100 (``sweep_compare_inverted``, register file as flip-flops, with ``STAGE_RULE``) PASS in 393 s, the readers' lemma PASS in 141 s and the stage lemma PASS in 1 s, each a "successful proof by k-induction". The verdict lines are in ``runs/formal_proofs.log``. The same targets in a clean clone of ``07d3cc2``, whose build folder is a folder of the checkout (the mutation script had refused it there until that commit), gave the same seven verdicts: the slices in 675 s (mutant 105) and 393 s (mutant 100), the readers' lemma in 72 s, and the four jobs that must fail failed. An earlier form of the slice miter with one more assertion (the core held in reset in the cycle before each sweep cycle) passed mutant 105 in 449 s but had not closed mutant 100 after 25 minutes, while the form without it closed in 400 s; that assertion follows within the induction's two steps and was taken out.

Each job was seen to fail on a bad input (``make formal-fails``): the slice of mutant 23 (bank 7's ``modify_select_last`` without its reset, which the partition bench catches) ends FAIL with a trace at step 1, where the mutant's ``modify_select_last`` is 1 and the original's 0; the readers' lemma with the refresh sequencer's condition dropped (``READERS=1``) ends FAIL at step 1; the stage lemma asked in the reset cycle itself (``SAME_CYCLE=1``) ends FAIL at step 0; and the slice of mutant 100 with its words claimed equal through the sweep (``SWEEP_LATE=0``) ends FAIL at step 1, where the original has written a word that the mutant has not. A job passes only on SymbiYosys's ``DONE (PASS`` line; an induction that does not close ends UNKNOWN and fails the target.

The equivalence checker was also given the slice claim, as a plain equivalence of ``tests/formal/luteq_upd_slice_masked.sv``, which shows the mean and hits only where a reader takes them, and, for mutant 100, of ``luteq_upd_slice_staged``, which also zeroes the stages after a cycle of core reset (``make mutant-slice-proofs MUTANT_THREADS=4``, ``tools/mutants.mk``, register file read as its model, 3600 s budget). Each mutated slice's netlist passed against its own reference (2 to 4 s). Against the original slice both jobs ended undecided, mutant 105 at 3014 s and mutant 100 at 2960 s, with no relation found between the registers. A first form of mutant 100's job without the stage rule ended not equivalent in 44 s, with the difference at ``entry_hits[0]``: with free stages the two sweeps write different words, which is why the slice proof takes the stage rule and the stage lemma. The verdict lines are in ``tools/logs/mutant_proofs.log``.

Sign-off's mutant check runs the lane bench alone, so its next draw will list mutants 100 and 105 as survivors again. Neither ``formal.mk`` nor ``tools/mutants.mk`` runs in continuous integration.

Not checked
~~~~~~~~~~~

- Mutant 23 was not proved under the specification's reset of two cycles or more, and mutant 102 was not proved under the top's register bus. Both are caught at the partition's ports, at values that the lane never applies.
- The benches' checks of their own stimulus (200 frames compared in each draw, at least 200 frames whose neighbour decisions change, six requests in the sweep, partition cycle 0 after the short reset) were not seen to fail.
- The partition benches ran in the four-state simulator for the table above. Both also pass every run in Verilator on the unmutated RTL, where no mutant was run.
- The mutants were applied by hand as the sign-off check describes them, with a parameter that selects the one instance where the check mutates a single bank or slice. The sign-off check's own mutated netlist was not used.
- Mutants 100 and 105 are proved only from one power-up shared by both designs, on the register files' models, in two values, and the step that joins the slice proofs into the level is argued from the RTL, not checked by a tool (section Proofs on a bank slice).
- The first jobs of mutants 100 and 105 ran by hand, with the steps and settings of ``tools/mutants.mk`` but budgets of 900 to 1800 s and one or two threads, before that include was written, and their synthesis read no timing constraints. The later runs through the include read them. No budget beyond 3600 s and no more than two threads a job were tried.
- The top ``Makefile`` includes ``tests/ports/ports.mk``, ``tools/mutants.mk`` and ``tests/formal/formal.mk`` (since ``c370fd0`` for the first two). Continuous integration runs the port benches, and neither the mutants' equivalence jobs nor the formal proofs.
