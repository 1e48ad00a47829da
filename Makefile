include tools/tools.mk

# layout stages, when the flow's scripts are in place
-include flow/flow.mk
-include model/model.mk
-include tests/latency/latency.mk
-include tests/netsim.mk
-include tests/ports/ports.mk
-include tools/mutants.mk
-include tests/formal/formal.mk
-include scripts/checks.mk

SHELL := /bin/bash

LEVELS     := luteq luteq_eq_wide luteq_eq_tall luteq_upd
PARTITIONS := luteq_eq_wide luteq_eq_tall luteq_upd

# kit, slow corner
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# LVT first, so that flops, clock gates and ties are LVT, and SLVT for the late paths
VT_FLAVOURS := LVT SLVT
VT_TAGS     := L SL

SLOW_LIBERTY := $(foreach vt,$(VT_FLAVOURS),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
MACRO_LIBERTY := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeregfile_64x64.lef

# the platform's own list, then flops that have no scan twin and latches
# (plain flops become SDFH scan flops after the floorplan, so they must be DFFHQN)
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# sources and constraints of each level
design_json = $(if $(filter luteq,$(1)),design.json,designs/$(1).json)
rtl_files   = $(shell tclsh scripts/design.tcl files $(call design_json,$(1)))
blackboxes  = $(if $(filter luteq,$(1)),$(PARTITIONS))
sdc_name    = $(if $(filter luteq_eq_%,$(1)),luteq_eq,$(1))

.PHONY: all synth $(addprefix synth-,$(LEVELS)) equiv $(addprefix equiv-,$(LEVELS)) $(addprefix equiv-final-,$(LEVELS)) \
  early $(addprefix early-,$(LEVELS)) signoff $(addprefix signoff-,$(LEVELS)) $(addprefix gates-,$(LEVELS)) \
  lint check-files bench sim

.DEFAULT_GOAL := all
all: synth

# synthesis
synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: build/synth/%/synth.v

.SECONDEXPANSION:
build/synth/%/synth.v: tools/synth.tcl $$(call rtl_files,$$*) \
    constraints/$$(call sdc_name,$$*)_func.sdc constraints/$$(call sdc_name,$$*)_flow.sdc
	$(call synth_level,$*,$*,$(call rtl_files,$*),$(call blackboxes,$*),constraints/$(call sdc_name,$*)_func.sdc)

# equivalence of each netlist with its RTL
equiv: $(addprefix equiv-,$(LEVELS))

$(addprefix equiv-,$(LEVELS)): equiv-%: build/synth/%/synth.v
	$(call equiv_level,$*,$*,$(call rtl_files,$*),$(call blackboxes,$*))

# equivalence of each level's routed netlist with its RTL, with every flavour that repair may use
FINAL_LIBERTY := $(foreach vt,LVT RVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) $(MACRO_LIBERTY)

$(addprefix equiv-final-,$(LEVELS)): equiv-final-%:
	$(call equiv_final_level,$*,$*,$(call rtl_files,$*),$(call blackboxes,$*), \
	  $(or $(FINAL_NETLIST_$*),$(call pnr_results,$*)/6_final.v),$(FINAL_LIBERTY),scan_out,$(if $(call blackboxes,$*),scan_in))

# constraints on the synthesised netlist, before any layout
early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: build/synth/%/synth.v
	$(SIGNOFF) run signoff/$*.toml --early build/synth/$*/synth.v

# landing gates on a level's routed result
# the top's partitions stand in no row and move in 2 nm steps, and its grid is fed at the bumps
GATES_DIR ?= build/gates
gates_liberty = $(FINAL_LIBERTY) $(foreach block,$(call blackboxes,$(1)),build/pnr/$(block)/$(block)_slow.lib)

$(addprefix gates-,$(LEVELS)): gates-%:
	python3 scripts/route_gates.py $* --flow build/pnr/$* --out $(GATES_DIR)/$* --pnr '$(PNR_BATCH)' \
	  --liberty '$(call gates_liberty,$*)' --flow-sdc $(call pnr_sdc,$*) \
	  --mode-sdc constraints/$(call sdc_name,$*)_func.sdc --mode-sdc constraints/$(call sdc_name,$*)_shift.sdc \
	  $(if $(call blackboxes,$*),--macro-grid manufacturing --supply-without-pins,--macro-grid rows)

# every level built to GDS and signed off, partitions before the top, then the own checks and the hand-off
signoff:
	SIGNOFF='$(SIGNOFF)' THREADS=$(THREADS) bash scripts/signoff.sh

$(addprefix signoff-,$(LEVELS)): signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(THREADS)

# hand-off views of every level, from the flow and the sign-off runs
.PHONY: handoff
# the top's supply feed points under its bumps, from its routed DEF
TOP_BUMP_PITCH = $(shell sed -n 's/^export BUMP_PITCH = //p' flow/luteq/config.mk)
TOP_BUMP_SIZE = $(shell sed -n 's/^export BUMP_SIZE = //p' flow/luteq/config.mk)
bump-sources: build/pnr/luteq/final.def
	python3 scripts/bump_sources.py --def $< --config signoff/luteq.toml --pitch $(TOP_BUMP_PITCH) --size $(TOP_BUMP_SIZE)

# the layouts and sign-off runs are read from these folders, and nothing is written there
HANDOFF_LAYOUTS ?= build/pnr
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_DIR     ?= build/handoff

handoff:
	python3 scripts/handoff.py --layouts $(HANDOFF_LAYOUTS) --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF_DIR) \
	  $(foreach level,$(PARTITIONS),--partition $(level)) luteq

# wrappers and models alone
lint:
	$(call lint_module,fakeregfile_128x64,rtl/sram/fakeregfile_128x64.sv)
	$(call lint_module,fakeregfile_64x64,rtl/sram/fakeregfile_64x64.sv)
	$(call lint_module,luteq_sram_128x64,rtl/luteq_sram_128x64.sv rtl/sram/fakeregfile_128x64.sv)
	$(call lint_module,luteq_sram_64x64,rtl/luteq_sram_64x64.sv rtl/sram/fakeregfile_64x64.sv)
	$(call lint_module,luteq_clock_gate,rtl/luteq_clock_gate.sv tb/cells/ICGx2_ASAP7_75t_L.sv)
	$(call lint_module,luteq_reset_sync,rtl/luteq_reset_sync.sv tb/cells/DFFHQNx1_ASAP7_75t_L.sv)
	$(call synth_lint,fakeregfile_128x64,rtl/sram/fakeregfile_128x64.sv)
	$(call synth_lint,fakeregfile_64x64,rtl/sram/fakeregfile_64x64.sv)

# file lists against rtl/
check-files:
	tclsh scripts/design.tcl check

# testbench on the RTL, as sign-off runs it
bench:
	$(SIGNOFF) run signoff/luteq.toml --only design,bench

# four-state runs of the testbench, with the project's own models of macros and hand-placed cells
SIM_SOURCES = $(call rtl_files,luteq) rtl/sram/fakeregfile_128x64.sv rtl/sram/fakeregfile_64x64.sv \
  $(wildcard tb/cells/*.sv) $(shell tclsh scripts/design.tcl bench_files design.json)
SIM_TOP = $(shell tclsh scripts/design.tcl bench_top design.json)

sim:
	mkdir -p build/sim
	@status=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  if $(call sim_run,$(SIM_TOP),$(SIM_SOURCES),$$plusargs +period_ns=0.709,build/sim/$$name.log); \
	  then echo "$$name: simulator exit 0"; else echo "$$name: simulator exit $$?"; status=1; fi; \
	done < <(tclsh scripts/design.tcl plusargs design.json); \
	exit $$status

# landing checks, as continuous integration runs them
.PHONY: ci
ci:
	bash scripts/ci.sh
