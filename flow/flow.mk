FLOW_HOME ?= /opt/orfs/flow
PNR_EXE ?= $(shell command -v openroad)
PICTURE_EXE ?= $(shell command -v openroad)

PNR_LEVELS = luteq_eq_wide luteq_eq_tall luteq_upd luteq
PNR_CORES ?= 8
# the platform's list, less SDF* so that repair can size the scan flops,
# and DFFHQx4, the one flop without a scan twin
PNR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

pnr_dir = build/pnr/$(1)
pnr_results = build/pnr/$(1)/results/asap7/$(1)/base
pnr_netlist = $(or $(PNR_NETLIST_$(1)),build/synth/$(1)/synth.v)
pnr_sdc = $(or $(PNR_SDC_$(1)),constraints/$(if $(filter luteq_eq_%,$(1)),luteq_eq,$(1))_flow.sdc)
pnr_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/pnr/$(1) \
  NUM_CORES=$(PNR_CORES) \
  OPENROAD_EXE=$(PNR_EXE) \
  'DONT_USE_CELLS=$(PNR_DONT_USE)' \
  SYNTH_NETLIST_FILES=$(CURDIR)/$(call pnr_netlist,$(1)) \
  SDC_FILE=$(CURDIR)/$(call pnr_sdc,$(1)) \
  FLOW_SDC=$(CURDIR)/$(call pnr_sdc,$(1))

# a partition's abstract is taken from its routed database, and each timing
# view is written in a session with its corner alone, since with several
# corners loaded every view takes the slow corner's clock to output
ABSTRACT_STAGE ?= 6_final
PNR_VIEW_CORNERS = slow typical fast

# stage, the stage before it, and the scripts it runs besides the stock ones
PNR_STAGES = \
  2_1_floorplan:1_synth:pre_floorplan.tcl,post_floorplan.tcl,pins.tcl,scan_swap.tcl \
  2_2_floorplan_macro:2_1_floorplan:macro_place.tcl,lookup_region.tcl \
  2_3_floorplan_tapcell:2_2_floorplan_macro:tapcell.tcl \
  2_4_floorplan_pdn:2_3_floorplan_tapcell:PDN \
  3_1_place_gp_skip_io:2_floorplan: \
  3_2_place_iop:3_1_place_gp_skip_io: \
  3_3_place_gp:3_2_place_iop:scan_stitch.tcl,port_registers.tcl \
  3_4_place_resized:3_3_place_gp: \
  3_5_place_dp:3_4_place_resized:place_repair.tcl \
  4_1_cts:3_place:cts_pre.tcl,cts_post.tcl,clock_nets.tcl \
  5_1_grt:4_cts:grt_pre.tcl \
  5_2_route:5_1_grt:route_post.tcl \
  5_3_fillcell:5_2_route:

stage_field = $(word $(2),$(subst :, ,$(1)) _)
stage_scripts = $(addprefix flow/scripts/,$(subst $(comma), ,$(word 3,$(subst :, ,$(1)))))
comma := ,

PNR_PDN_luteq_eq_wide = pdn_eq.tcl
PNR_PDN_luteq_eq_tall = pdn_eq.tcl
PNR_PDN_luteq_upd = pdn_upd.tcl
PNR_PDN_luteq = pdn_top.tcl,pdn_pin_clearance.tcl
PNR_FINAL_SCRIPTS_luteq = final_pre_top.tcl

# the top is placed on the partitions' abstracts
PNR_PARTITIONS = luteq_eq_wide luteq_eq_tall luteq_upd
PNR_INPUTS_luteq = $(foreach block,$(PNR_PARTITIONS),build/pnr/$(block)/$(block).lef \
  $(foreach corner,$(PNR_VIEW_CORNERS),build/pnr/$(block)/$(block)_$(corner).lib))

# the partitions' streams that the top merges, with their via cells renamed
PNR_GDS_INPUTS_luteq = $(foreach block,$(PNR_PARTITIONS),build/pnr/$(block)/$(block)_in_top.gds)

# the router's repair commands that a stage's scripts source
PNR_STAGE_HOOKS_4_1_cts = clock_tree_repair.tcl
PNR_STAGE_HOOKS_5_2_route = routed_repair.tcl

# The last misses of the routed top are mended on the routed database before
# the final stage, with the neighbours' clocks at the ranges that flat timing
# checks: input paths below the setup margin take stronger gates, then hold
# misses take delay cells. The margins cover the few picoseconds by which
# sign-off's extraction differs from the flow's. A second pass starts from
# the first one's routed wires, where the first judged its changes on
# estimates.
PNR_ROUTED_ECO = luteq
PNR_ROUTED_ECO_SDC = constraints/luteq_range.sdc
pnr_routed_eco_pass = $(call pnr_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_hold.tcl \
  RUN_LOG_NAME_STEM=$(2) ECO_INPUT=$(CURDIR)/$(3) ECO_OUTPUT=$(CURDIR)/$(3) \
  'CORNERS=slow typical fast' ECO_SDC=$(CURDIR)/$(PNR_ROUTED_ECO_SDC) \
  ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 ECO_MAX_STAGES=4 ECO_SIZE_INPUTS=1 ECO_CHAIN_SWAPS=1 \
  'ECO_DELAY_CELLS=BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL'
define pnr_routed_eco
	$$(call pnr_routed_eco_pass,$(1),5_4_eco_hold,$$@)
	$$(call pnr_routed_eco_pass,$(1),5_5_eco_hold,$$@)
endef

define pnr_stage
$(call pnr_results,$(1))/$(call stage_field,$(2),1).odb: \
    $(call pnr_results,$(1))/$(call stage_field,$(2),2).odb $(call stage_scripts,$(2)) \
    $(addprefix $(PNR_HOOKS)/,$(PNR_STAGE_HOOKS_$(call stage_field,$(2),1)))
	$$(call pnr_make,$(1)) do-$(call stage_field,$(2),1)
endef

define pnr_level
$(call pnr_results,$(1))/1_synth.odb: $(call pnr_netlist,$(1)) $(call pnr_sdc,$(1)) \
    flow/$(1)/config.mk flow/common.mk $(PNR_INPUTS_$(1))
	mkdir -p $$(@D)
	cp $(call pnr_netlist,$(1)) $$(@D)/1_2_yosys.v
	cp $(call pnr_sdc,$(1)) $$(@D)/1_2_yosys.sdc
	$$(call pnr_make,$(1)) do-1_synth

$(foreach stage,$(subst PDN,$(PNR_PDN_$(1)),$(PNR_STAGES)),$(eval $(call pnr_stage,$(1),$(stage))))

$(call pnr_results,$(1))/2_floorplan.odb: $(call pnr_results,$(1))/2_4_floorplan_pdn.odb
	$$(call pnr_make,$(1)) do-2_floorplan do-2_floorplan.sdc

$(call pnr_results,$(1))/3_place.odb: $(call pnr_results,$(1))/3_5_place_dp.odb
	$$(call pnr_make,$(1)) do-3_place do-3_place.sdc

$(call pnr_results,$(1))/4_cts.odb: $(call pnr_results,$(1))/4_1_cts.odb
	$$(call pnr_make,$(1)) do-4_cts

$(call pnr_results,$(1))/5_route.odb: $(call pnr_results,$(1))/5_3_fillcell.odb \
    $(if $(filter $(1),$(PNR_ROUTED_ECO)),flow/scripts/eco_hold.tcl $(PNR_ROUTED_ECO_SDC) constraints/$(1)_func.sdc)
	$$(call pnr_make,$(1)) do-5_route do-5_route.sdc
$(if $(filter $(1),$(PNR_ROUTED_ECO)),$(call pnr_routed_eco,$(1)))

$(call pnr_results,$(1))/6_final.odb: $(call pnr_results,$(1))/5_route.odb \
    $(addprefix flow/scripts/,$(PNR_FINAL_SCRIPTS_$(1)))
	$$(call pnr_make,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(call pnr_results,$(1))/6_final.gds: $(call pnr_results,$(1))/6_final.odb $(PNR_GDS_INPUTS_$(1))
	$$(call pnr_make,$(1)) do-gds

$(call pnr_dir,$(1))/final.def $(call pnr_dir,$(1))/final.odb: $(call pnr_results,$(1))/6_final.odb
	cp $(call pnr_results,$(1))/6_final.$$(subst .,,$$(suffix $$@)) $$@

$(call pnr_dir,$(1))/final.gds: $(call pnr_results,$(1))/6_final.gds
	cp $$< $$@

$(call pnr_dir,$(1))/$(1)_in_top.gds: $(call pnr_dir,$(1))/final.gds scripts/prefix_gds_vias.py
	klayout -zz -r scripts/prefix_gds_vias.py -rd input=$$< -rd output=$$@ -rd prefix=$(1)_

$(call pnr_dir,$(1))/final.png: $(call pnr_dir,$(1))/final.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen $$(call pnr_make,$(1)) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_final \
	  PICTURE_DEF=$(CURDIR)/$$< PICTURE_OUTPUT=$(CURDIR)/$$@ PICTURE_ROUTING=1

$(call pnr_dir,$(1))/%.def: $(call pnr_results,$(1))/%.odb flow/scripts/write_def.tcl
	$$(call pnr_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_def.tcl \
	  RUN_LOG_NAME_STEM=write_def_$$* DEF_STAGE=$$* DEF_OUTPUT=$(CURDIR)/$$@

$(call pnr_dir,$(1))/%.png: $(call pnr_dir,$(1))/%.def flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen $$(call pnr_make,$(1)) run OPENROAD_EXE=$(PICTURE_EXE) \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_$$* \
	  PICTURE_DEF=$(CURDIR)/$$< PICTURE_OUTPUT=$(CURDIR)/$$@

$(call pnr_dir,$(1))/3_place_timing.rpt: $(call pnr_results,$(1))/3_place.odb \
    flow/scripts/report_place.tcl
	$$(call pnr_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place
	cp $(call pnr_dir,$(1))/logs/asap7/$(1)/base/report_place.log $$@

$(call pnr_dir,$(1))/3_place_route.rpt: $(call pnr_results,$(1))/3_place.odb \
    flow/scripts/route_check.tcl
	$$(call pnr_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_check.tcl \
	  RUN_LOG_NAME_STEM=route_check
	cp $(call pnr_dir,$(1))/logs/asap7/$(1)/base/route_check.log $$@

$(call pnr_dir,$(1))/final_%.rpt: $(call pnr_results,$(1))/6_final.odb \
    flow/scripts/report_final.tcl
	$$(call pnr_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_final.tcl \
	  RUN_LOG_NAME_STEM=report_final_$$* CORNERS=$$*
	cp $(call pnr_dir,$(1))/logs/asap7/$(1)/base/report_final_$$*.log $$@

$(call pnr_dir,$(1))/$(1)_%.lib: $(call pnr_results,$(1))/$(ABSTRACT_STAGE).odb \
    flow/scripts/abstract.tcl
	$$(call pnr_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$$* CORNERS=$$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	  ABSTRACT_SDC=$(CURDIR)/$(call pnr_sdc,$(1)) ABSTRACT_LIB=$(CURDIR)/$$@

$(call pnr_dir,$(1))/$(1).lef: $(call pnr_results,$(1))/$(ABSTRACT_STAGE).odb \
    flow/scripts/abstract.tcl
	$$(call pnr_make,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_lef CORNERS=slow ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	  ABSTRACT_SDC=$(CURDIR)/$(call pnr_sdc,$(1)) ABSTRACT_LEF=$(CURDIR)/$$@

.PHONY: floorplan-$(1) place-$(1) route-check-$(1) cts-$(1) grt-$(1) final-$(1) check-floorplan-$(1) clean-pnr-$(1) abstract-$(1)
floorplan-$(1): $(call pnr_dir,$(1))/2_floorplan.def $(call pnr_dir,$(1))/2_floorplan.png

place-$(1): $(call pnr_dir,$(1))/3_place.def $(call pnr_dir,$(1))/3_place.png \
    $(call pnr_dir,$(1))/3_place_timing.rpt

route-check-$(1): $(call pnr_dir,$(1))/3_place_route.rpt

cts-$(1): $(call pnr_results,$(1))/4_cts.odb $(call pnr_dir,$(1))/4_cts.def $(call pnr_dir,$(1))/4_cts.png

grt-$(1): $(call pnr_results,$(1))/5_1_grt.odb $(call pnr_dir,$(1))/5_1_grt.def $(call pnr_dir,$(1))/5_1_grt.png

final-$(1): $(call pnr_dir,$(1))/final.def $(call pnr_dir,$(1))/final.gds \
    $(call pnr_dir,$(1))/final.odb $(call pnr_dir,$(1))/final.png \
    $(call pnr_dir,$(1))/final_slow.rpt $(call pnr_dir,$(1))/final_fast.rpt

abstract-$(1): $(call pnr_dir,$(1))/$(1).lef \
    $(foreach corner,$(PNR_VIEW_CORNERS),$(call pnr_dir,$(1))/$(1)_$(corner).lib)

check-floorplan-$(1): $(call pnr_dir,$(1))/3_place.def
	python3 scripts/check_floorplan.py --flow-home $(FLOW_HOME) $(1) $$<

clean-pnr-$(1):
	rm -rf $(call pnr_dir,$(1))
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

.PHONY: place-partitions abstract-partitions
place-partitions: $(foreach level,$(PNR_PARTITIONS),place-$(level))
abstract-partitions: $(foreach level,$(PNR_PARTITIONS),abstract-$(level))

# pictures and hold-buffer counts of the routed layouts
include flow/review.mk
