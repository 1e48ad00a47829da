# Proofs by induction with the open formal tools (SymbiYosys, Yosys with read_slang, Yices) for the two
# sign-off mutants of luteq_upd whose level-wide equivalence jobs ended undecided (record Mutants).
# Each mutant is proved on one bank slice (luteq_upd_slice.sv) against the same slice of a mutated,
# renamed copy of the RTL; two lemmas on the slice's readers and on the register bus's stages join the
# slices into the level (record Mutants, section Proofs on a bank slice). Four more jobs must fail:
# a mutant that the partition bench catches, the readers' lemma with the refresh sequencer's
# condition dropped, the stage lemma asked in the reset cycle itself, and the sweep mutant's slice
# with its words claimed equal through the sweep.
.PHONY: formal-proofs formal-fails

FORMAL_BUILD  ?= build/formal
FORMAL_SOLVER ?= yices
FORMAL_DEPTH  ?= 2
FORMAL_SBY    ?= sby

FORMAL_SLICE_RTL := rtl/luteq_pkg.sv rtl/luteq_sram_64x64.sv rtl/luteq_upd_accumulate.sv \
  rtl/luteq_upd_bank.sv rtl/luteq_upd_crossbar.sv rtl/luteq_upd_sweep.sv rtl/sram/fakeregfile_64x64.sv \
  tests/formal/luteq_upd_slice.sv
FORMAL_READER_RTL := rtl/luteq_pkg.sv rtl/luteq_upd_registers.sv rtl/luteq_upd_refresh.sv

# slice jobs: mutation (the job's name unless set), miter parameters, the mutated instance's
# parameter, memories as flip-flops, depth, and the verdict expected
FORMAL_SLICES := bank2_read_enable sweep_compare_inverted bank7_select_last_reset sweep_words_same
formal_mutation = $(or $(formal_mutation_$(1)),$(1))
formal_mutation_sweep_words_same      := sweep_compare_inverted
formal_params_sweep_words_same        := -G SWEEP_LATE=0 -G STAGE_RULE=1
formal_flops_sweep_words_same         := 1
formal_depth_sweep_words_same         := 4
formal_expect_sweep_words_same        := FAIL
formal_params_bank2_read_enable       := -G SWEEP_LATE=0 -G STAGE_RULE=0
formal_params_sweep_compare_inverted  := -G SWEEP_LATE=1 -G STAGE_RULE=1
formal_params_bank7_select_last_reset := -G SWEEP_LATE=0 -G STAGE_RULE=0
formal_instance_bank2_read_enable       := mutant_luteq_upd_crossbar
formal_instance_bank7_select_last_reset := mutant_luteq_upd_bank
formal_flops_sweep_compare_inverted     := 1
formal_depth_bank7_select_last_reset    := 3
formal_expect_bank2_read_enable         := PASS
formal_expect_sweep_compare_inverted    := PASS
formal_expect_bank7_select_last_reset   := FAIL

# lemma jobs: harness, top, sources, parameters, expected verdict
FORMAL_LEMMAS := readers stages readers_access_only stages_same_cycle
formal_lemma_file_readers := tests/formal/upd_consumers_miter.sv
formal_lemma_top_readers  := upd_consumers_miter
formal_lemma_file_readers_access_only := tests/formal/upd_consumers_miter.sv
formal_lemma_top_readers_access_only  := upd_consumers_miter
formal_params_readers_access_only     := -G READERS=1
formal_lemma_file_stages := tests/formal/upd_stages.sv
formal_lemma_top_stages  := upd_stages
formal_lemma_file_stages_same_cycle := tests/formal/upd_stages.sv
formal_lemma_top_stages_same_cycle  := upd_stages
formal_params_stages_same_cycle     := -G SAME_CYCLE=1
formal_expect_readers := PASS
formal_expect_stages  := PASS
formal_expect_readers_access_only := FAIL
formal_expect_stages_same_cycle   := FAIL

# $(1) job, $(2) folder, $(3) read_slang arguments, $(4) top, $(5) memories as flip-flops, $(6) depth
define formal_sby
	printf '%s\n' '[options]' 'mode prove' 'depth $(6)' '' '[engines]' 'smtbmc $(FORMAL_SOLVER)' '' '[script]' \
	  'read_slang $(3) --top $(4)' $(if $(5),'memory_map') 'prep -top $(4)' > $(2)/$(1).sby
endef

# $(1) job, $(2) folder, $(3) expected verdict: runs the proof and fails unless its verdict is the one
# expected; a proof whose induction does not close ends UNKNOWN, which passes as neither
define formal_run
	@start=$$(date +%s); (cd $(2) && $(FORMAL_SBY) -f $(1).sby > $(1).log 2>&1); \
	verdict=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' $(2)/$(1).log); \
	echo "$(2)/$(1): $${verdict:-none}, $$(( $$(date +%s) - start )) s, expected $(3)"; \
	grep -h 'summary:' $(2)/$(1).log | grep -E 'successful|failed|Elapsed clock|Assert failed|trace' | head -n 4; \
	[ "$${verdict}" = "$(3)" ]
endef

formal_copy_files = $(foreach file,$(FORMAL_SLICE_RTL),$(CURDIR)/$(file)) \
  $(foreach file,$(FORMAL_SLICE_RTL),$(CURDIR)/$(FORMAL_BUILD)/$(1)/renamed/$(notdir $(file))) \
  $(CURDIR)/tests/formal/upd_slice_miter.sv

$(addprefix formal-slice-,$(FORMAL_SLICES)): formal-slice-%:
	rm -rf $(FORMAL_BUILD)/$*
	mkdir -p $(FORMAL_BUILD)/$*/renamed
	tests/mutants/apply.sh $(call formal_mutation,$*) $(CURDIR)/$(FORMAL_BUILD)/$*/copy
	cp tests/formal/luteq_upd_slice.sv $(FORMAL_BUILD)/$*/copy/rtl/
	for file in $(FORMAL_SLICE_RTL); do \
	  case $$file in rtl/*) source=$${file#rtl/};; *) source=$$(basename $$file);; esac; \
	  sed -E 's/\b(luteq_|fakeregfile_)/mutant_\1/g' $(FORMAL_BUILD)/$*/copy/rtl/$$source \
	    > $(FORMAL_BUILD)/$*/renamed/$$(basename $$file) || exit 1; \
	done
	$(if $(formal_instance_$*),sed -i 's/$(formal_instance_$*) u_/$(formal_instance_$*) #(.MUTANT(1)) u_/' \
	  $(FORMAL_BUILD)/$*/renamed/luteq_upd_slice.sv && grep -q 'MUTANT(1)' $(FORMAL_BUILD)/$*/renamed/luteq_upd_slice.sv)
	$(call formal_sby,slice,$(FORMAL_BUILD)/$*,$(call formal_copy_files,$*) $(formal_params_$*),upd_slice_miter,$(formal_flops_$*),$(or $(formal_depth_$*),$(FORMAL_DEPTH)))
	$(call formal_run,slice,$(FORMAL_BUILD)/$*,$(formal_expect_$*))

$(addprefix formal-lemma-,$(FORMAL_LEMMAS)): formal-lemma-%:
	rm -rf $(FORMAL_BUILD)/$*
	mkdir -p $(FORMAL_BUILD)/$*
	$(call formal_sby,lemma,$(FORMAL_BUILD)/$*,$(foreach file,$(FORMAL_READER_RTL) $(formal_lemma_file_$*),$(CURDIR)/$(file)) $(formal_params_$*),$(formal_lemma_top_$*),,$(FORMAL_DEPTH))
	$(call formal_run,lemma,$(FORMAL_BUILD)/$*,$(formal_expect_$*))

formal-proofs: formal-slice-bank2_read_enable formal-slice-sweep_compare_inverted formal-lemma-readers formal-lemma-stages
formal-fails: formal-slice-bank7_select_last_reset formal-slice-sweep_words_same formal-lemma-readers_access_only formal-lemma-stages_same_cycle
