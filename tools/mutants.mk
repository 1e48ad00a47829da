# equivalence of a mutated level with its RTL, for sign-off mutants that no test can reach
# The mutation is applied to a copy of rtl/ outside the sources and synthesized with the level's own
# script. The checker then proves that netlist against the reference of the mutated copy and against
# the reference of the original RTL. Both jobs run in mode reset, whose claim holds from any two
# power-ups, so the two references agree after the reset through the one netlist.
# Where mutant_memory_NAME is set, the register files are read as their models rather than as boxes,
# since a mutant that moves a memory's pins differs at the boxes' pins even where no output shows it.
.PHONY: mutant-proofs

MUTANT_BUILD   ?= build/mutants
MUTANT_THREADS ?= 2

# mutations, their level, and whether the memories are modelled
MUTANT_PROOFS := sweep_cycle_bit5 sweep_compare_inverted bank2_read_enable
mutant_level_sweep_cycle_bit5       := luteq_upd
mutant_level_sweep_compare_inverted := luteq_upd
mutant_level_bank2_read_enable      := luteq_upd
mutant_level_request_valid_reset    := luteq_upd
mutant_memory_sweep_cycle_bit5       :=
mutant_memory_sweep_compare_inverted := 1
mutant_memory_bank2_read_enable      := 1

MEMORY_MODELS := rtl/sram/fakeregfile_128x64.sv rtl/sram/fakeregfile_64x64.sv

mutant_sources = $(call rtl_files,$(2)) $(if $(mutant_memory_$(1)),$(MEMORY_MODELS))
mutant_liberty = $(SLOW_LIBERTY) $(if $(mutant_memory_$(1)),,$(MACRO_LIBERTY))

# $(1) mutation, $(2) job folder, $(3) golden reference, $(4) top module
define mutant_job
	rm -rf $(2)
	mkdir -p $(2)/in
	cp $(3) $(2)/in/golden.v
	cp $(3).boxes $(2)/in/golden.v.boxes
	cp $(MUTANT_BUILD)/$(1)/synth/synth.v $(2)/in/synth.v
	cp -rl $(MUTANT_BUILD)/$(1)/synth/stages $(2)/in/stages
	sed -e 's|@TOP@|$(4)|g' -e 's|@THREADS@|$(MUTANT_THREADS)|' \
	  -e "s|@LIBERTY@|$(foreach liberty,$(call mutant_liberty,$(1)),'$(liberty)',)|" -e 's|,\]|]|' \
	  tools/eqcheck_mutant.yaml > $(2)/job.yaml
	@start=$$(date +%s); \
	cd "$$(realpath $(2))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	grep -h 'Verdict' run.log; \
	echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status
endef

# $(1) mutation
define mutant_proof
	tests/mutants/apply.sh $(1) $(MUTANT_BUILD)/$(1)/copy
	cp -r constraints $(MUTANT_BUILD)/$(1)/copy/constraints
	rm -rf $(MUTANT_BUILD)/$(1)/synth $(MUTANT_BUILD)/$(1)/ref
	mkdir -p $(MUTANT_BUILD)/$(1)/synth $(MUTANT_BUILD)/$(1)/ref
	cd $(MUTANT_BUILD)/$(1)/copy && \
	SYNTH_TOP='$(mutant_level_$(1))' SYNTH_SOURCES='$(call mutant_sources,$(1),$(mutant_level_$(1)))' \
	SYNTH_BLACKBOXES='' SYNTH_SDC='constraints/$(call sdc_name,$(mutant_level_$(1)))_func.sdc' \
	SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' SYNTH_OUT='$(CURDIR)/$(MUTANT_BUILD)/$(1)/synth' SYNTH_THREADS='$(MUTANT_THREADS)' \
	SYNTH_LIBERTY='$(call mutant_liberty,$(1))' SYNTH_LEF='$(LEF_FILES)' \
	SYNTH_DONT_USE='$(DONT_USE_CELLS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' \
	SYNTH_DERATE='$(SYNTH_DERATE)' $(SYNTH) $(CURDIR)/tools/synth.tcl > ../synth/synth.log 2>&1
	$(SYNTH) ref --top $(mutant_level_$(1)) $(foreach liberty,$(call mutant_liberty,$(1)),--lib $(liberty)) \
	  --findings $(MUTANT_BUILD)/$(1)/ref/original.findings -o $(MUTANT_BUILD)/$(1)/ref/original.v \
	  $(call mutant_sources,$(1),$(mutant_level_$(1))) > $(MUTANT_BUILD)/$(1)/ref/original.log 2>&1
	cd $(MUTANT_BUILD)/$(1)/copy && $(SYNTH) ref --top $(mutant_level_$(1)) \
	  $(foreach liberty,$(call mutant_liberty,$(1)),--lib $(liberty)) --findings ../ref/mutant.findings \
	  -o ../ref/mutant.v $(call mutant_sources,$(1),$(mutant_level_$(1))) > ../ref/mutant.log 2>&1
	$(call mutant_job,$(1),$(MUTANT_BUILD)/$(1)/synthesis,$(MUTANT_BUILD)/$(1)/ref/mutant.v,$(mutant_level_$(1)))
	$(call mutant_job,$(1),$(MUTANT_BUILD)/$(1)/original,$(MUTANT_BUILD)/$(1)/ref/original.v,$(mutant_level_$(1)))
endef

# request_valid_reset is caught by a partition bench, and its job must end not equivalent
$(addprefix mutant-proof-,$(MUTANT_PROOFS) request_valid_reset): mutant-proof-%:
	$(call mutant_proof,$*)

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# The same two mutants on one bank slice of luteq_upd (tests/formal/luteq_upd_slice.sv), whose mean and
# hits are shown only where a reader takes them (luteq_upd_slice_masked.sv), so that the slice's claim
# is a plain equivalence; for the sweep mutant its stages are zero after a cycle of core reset
# (luteq_upd_slice_staged). tests/formal/formal.mk proves that claim with the open formal tools.
.PHONY: mutant-slice-proofs
MUTANT_SLICES := bank2_read_enable sweep_compare_inverted
mutant_slice_instance_bank2_read_enable := luteq_upd_crossbar
mutant_slice_top_bank2_read_enable := luteq_upd_slice_masked
mutant_slice_top_sweep_compare_inverted := luteq_upd_slice_staged
MUTANT_SLICE_SOURCES := rtl/luteq_pkg.sv rtl/luteq_sram_64x64.sv rtl/luteq_upd_accumulate.sv \
  rtl/luteq_upd_bank.sv rtl/luteq_upd_crossbar.sv rtl/luteq_upd_sweep.sv tests/formal/luteq_upd_slice.sv \
  tests/formal/luteq_upd_slice_masked.sv rtl/sram/fakeregfile_64x64.sv

# $(1) mutation
define mutant_slice_proof
	tests/mutants/apply.sh $(1) $(MUTANT_BUILD)/slice_$(1)/copy
	mkdir -p $(MUTANT_BUILD)/slice_$(1)/copy/tests/formal
	cp tests/formal/luteq_upd_slice.sv tests/formal/luteq_upd_slice_masked.sv tests/formal/luteq_upd_slice.sdc \
	  $(MUTANT_BUILD)/slice_$(1)/copy/tests/formal/
	$(if $(mutant_slice_instance_$(1)),sed -i 's/^  $(mutant_slice_instance_$(1)) u_/  $(mutant_slice_instance_$(1)) #(.MUTANT(1)) u_/' \
	  $(MUTANT_BUILD)/slice_$(1)/copy/tests/formal/luteq_upd_slice.sv && \
	  grep -q 'MUTANT(1)' $(MUTANT_BUILD)/slice_$(1)/copy/tests/formal/luteq_upd_slice.sv)
	rm -rf $(MUTANT_BUILD)/slice_$(1)/synth $(MUTANT_BUILD)/slice_$(1)/ref
	mkdir -p $(MUTANT_BUILD)/slice_$(1)/synth $(MUTANT_BUILD)/slice_$(1)/ref
	cd $(MUTANT_BUILD)/slice_$(1)/copy && \
	SYNTH_TOP='$(mutant_slice_top_$(1))' SYNTH_SOURCES='$(MUTANT_SLICE_SOURCES)' SYNTH_BLACKBOXES='' \
	SYNTH_SDC='tests/formal/luteq_upd_slice.sdc' SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' \
	SYNTH_OUT='$(CURDIR)/$(MUTANT_BUILD)/slice_$(1)/synth' SYNTH_THREADS='$(MUTANT_THREADS)' \
	SYNTH_LIBERTY='$(SLOW_LIBERTY)' SYNTH_LEF='$(LEF_FILES)' \
	SYNTH_DONT_USE='$(DONT_USE_CELLS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' \
	SYNTH_DERATE='$(SYNTH_DERATE)' $(SYNTH) $(CURDIR)/tools/synth.tcl > ../synth/synth.log 2>&1
	$(SYNTH) ref --top $(mutant_slice_top_$(1)) $(foreach liberty,$(SLOW_LIBERTY),--lib $(liberty)) \
	  --findings $(MUTANT_BUILD)/slice_$(1)/ref/original.findings -o $(MUTANT_BUILD)/slice_$(1)/ref/original.v \
	  $(MUTANT_SLICE_SOURCES) > $(MUTANT_BUILD)/slice_$(1)/ref/original.log 2>&1
	cd $(MUTANT_BUILD)/slice_$(1)/copy && $(SYNTH) ref --top $(mutant_slice_top_$(1)) \
	  $(foreach liberty,$(SLOW_LIBERTY),--lib $(liberty)) --findings ../ref/mutant.findings \
	  -o ../ref/mutant.v $(MUTANT_SLICE_SOURCES) > ../ref/mutant.log 2>&1
	$(call mutant_job,slice_$(1),$(MUTANT_BUILD)/slice_$(1)/synthesis,$(MUTANT_BUILD)/slice_$(1)/ref/mutant.v,$(mutant_slice_top_$(1)))
	$(call mutant_job,slice_$(1),$(MUTANT_BUILD)/slice_$(1)/original,$(MUTANT_BUILD)/slice_$(1)/ref/original.v,$(mutant_slice_top_$(1)))
endef

$(addprefix mutant-slice-proof-,$(MUTANT_SLICES)): mutant-slice-proof-%:
	$(call mutant_slice_proof,$*)

mutant-slice-proofs: $(addprefix mutant-slice-proof-,$(MUTANT_SLICES))
