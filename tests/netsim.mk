# gate-level shift and reset simulations of each level's layout
NETSIM_LEVELS := luteq_eq_wide luteq_eq_tall luteq_upd luteq
NETSIM_DIR := build/netsim

# layout stage whose database is simulated, and the stage that stitched the chains;
# the reset check also takes NETSIM_STAGE=synth, the netlists from synthesis
NETSIM_STAGE ?= 3_place
NETSIM_STITCHED := 3_3_place_gp

# the kit's cell models for every threshold flavour, made at run time
NETSIM_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_CELLS := $(NETSIM_DIR)/cells/asap7_cells.v
NETSIM_MACROS := rtl/sram/fakeregfile_128x64.sv rtl/sram/fakeregfile_64x64.sv
NETSIM_MODELS = $(NETSIM_CELLS) $(NETSIM_MACROS)

netsim_database = build/pnr/$(1)/results/asap7/$(1)/base/$(2).odb
netsim_netlist = $(NETSIM_DIR)/$(1)/$(2).v
netsim_report = build/pnr/$(1)/reports/asap7/$(1)/base/scan_chains.rpt
netsim_set = $(if $(filter luteq,$(1)),$(NETSIM_LEVELS),$(1))
netsim_source = $(if $(filter synth,$(NETSIM_STAGE)),build/synth/$(1)/synth.v,$(call netsim_netlist,$(1),$(NETSIM_STAGE)))

# port whose driving flop loses its reset in the fault demonstration
NETSIM_FAULT_PORT_luteq = decision_valid
NETSIM_FAULT_PORT_luteq_eq_wide = decision_valid
NETSIM_FAULT_PORT_luteq_eq_tall = decision_valid
NETSIM_FAULT_PORT_luteq_upd = reg_response_valid

# netlist of a database, rewritten whenever the database is newer. The layout's
# own targets are left alone because they would rerun a stage, and the netlist is
# written under a temporary name because the top's checks write the partitions'
# too. The shell's variables are escaped twice because the rules below pass through eval
# $(1) level, $(2) stage
netsim_write = database=$(call netsim_database,$(1),$(2)); netlist=$(call netsim_netlist,$(1),$(2)); \
  log=$(NETSIM_DIR)/$(1)/write_$(2).log; mkdir -p $(NETSIM_DIR)/$(1); \
  if [ ! -s $$$$database ]; then echo "$(1): $$$$database is missing"; exit 1; fi; \
  if [ ! $$$$netlist -nt $$$$database ]; then \
    echo "$(1): writing $$$$netlist"; \
    partial=$$$$(mktemp $$$$netlist.XXXXXX); \
    NETLIST_DATABASE=$$$$database NETLIST_OUTPUT=$$$$partial $(PNR_BATCH) tests/scan/write_netlist.tcl > $$$$log 2>&1 || \
      { tail -n 5 $$$$log; rm -f $$$$partial; exit 1; }; \
    mv $$$$partial $$$$netlist; \
  fi;

# $(1) level
netsim_write_set = @$(if $(filter synth,$(NETSIM_STAGE)),true,$(foreach level,$(call netsim_set,$(1)),$(call netsim_write,$(level),$(NETSIM_STAGE))))

# flops and latches get 10 ps from clock to output, because a clock that passes
# clock gates and buffers in zero time would otherwise race the data it samples
$(NETSIM_CELLS): tests/netsim.mk
	mkdir -p $(@D)
	for flavour in R L SL; do \
	  sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" -e 's/^(\s*)buf \((QN?), /\1buf #0.01 (\2, /' \
	    $(NETSIM_KIT)/asap7sc7p5t_*.v $(NETSIM_KIT)/empty.v; \
	done > $@.tmp
	mv $@.tmp $@

# the simulated stage must come from the same run as the stitched one
# $(1) level
netsim_same_run = if [ "$(NETSIM_STAGE)" = synth ]; then echo "$(1): scan chains are stitched in layout"; exit 1; fi; \
  if [ $(call netsim_database,$(1),$(NETSIM_STITCHED)) -nt $(call netsim_database,$(1),$(NETSIM_STAGE)) ]; then \
  echo "$(1): $(NETSIM_STAGE) is older than $(NETSIM_STITCHED), so its layout is being rerun"; exit 1; fi

# $(1) level, $(2) netlist of the level, $(3) build folder
define netsim_scan
	python3 scripts/scan_shift.py --level $(1) --netlist $(2) \
	  --report $(call netsim_report,$(1)) \
	  --stitched $(call netsim_netlist,$(1),$(NETSIM_STITCHED)) \
	  $(foreach partition,$(filter-out $(1),$(call netsim_set,$(1))),--partition $(call netsim_netlist,$(partition),$(NETSIM_STAGE))) \
	  $(foreach model,$(NETSIM_MODELS),--models $(model)) \
	  --simulator '$(NETSIM)' --build $(3)
endef

# $(1) level, $(2) netlist of the level, $(3) build folder
define netsim_reset
	NETSIM='$(NETSIM)' scripts/reset_xprop.sh $(1) $(3) $(2) \
	  $(foreach partition,$(filter-out $(1),$(call netsim_set,$(1))),$(call netsim_source,$(partition))) \
	  $(NETSIM_MODELS)
endef

define netsim_level
.PHONY: scan-shift-$(1) scan-shift-fault-$(1) reset-xprop-$(1) reset-xprop-fault-$(1)

scan-shift-$(1): $(NETSIM_CELLS)
	@$(call netsim_same_run,$(1))
	$(call netsim_write_set,$(1))
	@$(call netsim_write,$(1),$(NETSIM_STITCHED))
	$(call netsim_scan,$(1),$(call netsim_netlist,$(1),$(NETSIM_STAGE)),$(NETSIM_DIR)/$(1)/scan_$(NETSIM_STAGE))

# two scan flops with their SI connections exchanged must fail the check
scan-shift-fault-$(1): $(NETSIM_CELLS)
	@$(call netsim_same_run,$(1))
	$(call netsim_write_set,$(1))
	@$(call netsim_write,$(1),$(NETSIM_STITCHED))
	mkdir -p $(NETSIM_DIR)/$(1)/scan_fault
	python3 tests/scan/swap_links.py $(call netsim_netlist,$(1),$(NETSIM_STAGE)) \
	  $(NETSIM_DIR)/$(1)/scan_fault/$(NETSIM_STAGE).v
	@if $(call netsim_scan,$(1),$(NETSIM_DIR)/$(1)/scan_fault/$(NETSIM_STAGE).v,$(NETSIM_DIR)/$(1)/scan_fault); \
	then echo "scan shift fault $(1): the check passed a swapped chain"; exit 1; \
	else echo "scan shift fault $(1): the check failed as it must"; fi

reset-xprop-$(1): $(NETSIM_CELLS)
	$(call netsim_write_set,$(1))
	$(call netsim_reset,$(1),$(call netsim_source,$(1)),$(NETSIM_DIR)/$(1)/reset_$(NETSIM_STAGE))

# a control flop that keeps its power-up value must fail the check
reset-xprop-fault-$(1): $(NETSIM_CELLS)
	$(call netsim_write_set,$(1))
	mkdir -p $(NETSIM_DIR)/$(1)/reset_fault
	python3 tests/reset_xprop/drop_reset.py --port $(NETSIM_FAULT_PORT_$(1)) \
	  $(call netsim_source,$(1)) $(NETSIM_DIR)/$(1)/reset_fault/$(NETSIM_STAGE).v
	@if $(call netsim_reset,$(1),$(NETSIM_DIR)/$(1)/reset_fault/$(NETSIM_STAGE).v,$(NETSIM_DIR)/$(1)/reset_fault); \
	then echo "reset xprop fault $(1): the check passed a flop without reset"; exit 1; \
	else echo "reset xprop fault $(1): the check failed as it must"; fi
endef

$(foreach level,$(NETSIM_LEVELS),$(eval $(call netsim_level,$(level))))

.PHONY: scan-shift reset-xprop
scan-shift: $(addprefix scan-shift-,$(NETSIM_LEVELS))
reset-xprop: $(addprefix reset-xprop-,$(NETSIM_LEVELS))
