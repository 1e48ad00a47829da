include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PICTURE_EXE ?= $(shell command -v openroad)

ECO_LEVELS = luteq_eq_wide luteq_eq_tall luteq_upd
ECO_CORES ?= 4
ECO_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# hold repair on the routed partitions, from the flow's final database
ECO_CORNERS = slow typical fast
ECO_SETUP_MARGIN ?= 5
ECO_MAX_STAGES ?= 2
ECO_DELAY_CELLS = BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL

eco_dir = build/pnr-eco/$(1)
eco_results = build/pnr-eco/$(1)/results/asap7/$(1)/base
eco_sdc = constraints/$(if $(filter luteq_eq_%,$(1)),luteq_eq,$(1))_flow.sdc
eco_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/pnr-eco/$(1) \
  NUM_CORES=$(ECO_CORES) \
  OPENROAD_EXE=$(PNR_EXE) \
  'DONT_USE_CELLS=$(ECO_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(CURDIR)/build/synth/$(1)/synth.v \
  SDC_FILE=$(CURDIR)/$(call eco_sdc,$(1)) \
  FLOW_SDC=$(CURDIR)/$(call eco_sdc,$(1))

define eco_level
$(call eco_results,$(1))/6_final.odb: build/pnr/$(1)/final.odb flow/scripts/eco_hold.tcl
	mkdir -p $$(@D)
	@start=$$$$(date +%s); \
	$$(call eco_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl \
	  RUN_LOG_NAME_STEM=eco_hold ECO_INPUT=$(CURDIR)/$$< 'CORNERS=$(ECO_CORNERS)' \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_MAX_STAGES=$(ECO_MAX_STAGES) \
	  'ECO_DELAY_CELLS=$(ECO_DELAY_CELLS)' > /dev/null; status=$$$$?; \
	echo "$(1): hold change took $$$$(( $$$$(date +%s) - start )) s, exit $$$$status"; \
	exit $$$$status

# the stream is merged from the new DEF as the flow's final stage does,
# with the register files' empty layouts allowed
$(call eco_results,$(1))/6_final.gds: $(call eco_results,$(1))/6_final.odb
	$$(call eco_make,$(1)) do-gds

$(call eco_dir,$(1))/final.odb $(call eco_dir,$(1))/final.def: $(call eco_results,$(1))/6_final.odb
	cp $(call eco_results,$(1))/6_final.$$(subst .,,$$(suffix $$@)) $$@

$(call eco_dir,$(1))/final.gds: $(call eco_results,$(1))/6_final.gds
	cp $$< $$@

$(call eco_dir,$(1))/final.png: $(call eco_dir,$(1))/final.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen $$(call eco_make,$(1)) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_final \
	  PICTURE_DEF=$(CURDIR)/$$< PICTURE_OUTPUT=$(CURDIR)/$$@ PICTURE_ROUTING=1

.PHONY: eco-$(1)
eco-$(1): $(call eco_dir,$(1))/final.odb $(call eco_dir,$(1))/final.def \
    $(call eco_dir,$(1))/final.gds $(call eco_dir,$(1))/final.png
endef

$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))
