CHECK_DIR      := build/scripts
CHECK_THREADS  ?= 2
CHECK_STA      ?= sta
CHECK_OPENROAD ?= openroad
CHECK_PLATFORM  = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECK_LAYOUTS  ?= build/pnr

# layouts are named by their full path, so that make takes them as they stand
# rather than running the flow's stages again
check_layout = $(abspath $(CHECK_LAYOUTS))/$(1)/$(2).def

CHECK_TOP        := luteq
CHECK_PARTITIONS := luteq_eq_tall luteq_eq_wide luteq_upd
CHECK_CORNERS    := SS FF

# where the levels come from: signoff for the sign-off runs' netlists and
# parasitics, or a layout stage (3_place, 4_cts) for an estimate from its DEF
CLOCK_STAGE  ?= 4_cts
TIMING_STAGE ?= signoff
VT_STAGE     ?= 3_place

check_views = $(if $(filter signoff,$(1)),build/signoff,$(CHECK_DIR)/views/$(1))
check_estimate = $(if $(filter signoff,$(1)),0,1)
check_ideal = $(if $(filter 1_% 2_% 3_%,$(1)),1,0)
check_netlists = $(foreach level,$(2),$(call check_views,$(1))/$(level)/layout/final.v)
check_sdc = constraints/$(if $(filter luteq_eq_%,$(1)),luteq_eq,$(1))_$(2).sdc

# the kit's views of a corner, every threshold flavour and the register files
check_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
  $(CHECK_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(CHECK_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECK_PLATFORM)/lef/fakeregfile_128x64.lef $(CHECK_PLATFORM)/lef/fakeregfile_64x64.lef

# estimated views of a layout stage, the top's read on its partitions' abstracts
# $(1) level, $(2) 1 for a partition, $(3) partitions that the level holds
define check_view_rule
$(CHECK_DIR)/views/%/$(1)/layout/final.v: $(call check_layout,$(1),%) scripts/estimate_views.tcl \
    $(foreach level,$(3),$(CHECK_DIR)/views/%/$(level)/layout/final.v)
	@mkdir -p $(CHECK_DIR)/views/$$*
	@echo "views of $(1) from $$<"
	@VIEW_LEVEL=$(1) VIEW_DEF=$$< VIEW_DIR=$(CHECK_DIR)/views/$$* VIEW_ABSTRACT=$(2) \
	VIEW_LEFS='$$(CHECK_LEFS) $(foreach level,$(3),$(CHECK_DIR)/views/$$*/$(level)/layout/$(level).lef)' \
	VIEW_LIBS='$$(call check_libs,SS)' VIEW_RC=$$(CHECK_PLATFORM)/setRC.tcl \
	$$(CHECK_OPENROAD) -no_init -no_splash -threads $$(CHECK_THREADS) -exit scripts/estimate_views.tcl \
	  > $(CHECK_DIR)/views/$$*/$(1).log 2>&1 || { tail -n 20 $(CHECK_DIR)/views/$$*/$(1).log; exit 1; }
.PRECIOUS: $(CHECK_DIR)/views/%/$(1)/layout/final.v
endef
$(foreach level,$(CHECK_PARTITIONS),$(eval $(call check_view_rule,$(level),1,)))
$(eval $(call check_view_rule,$(CHECK_TOP),0,$(CHECK_PARTITIONS)))

# one session, which prints its verdict, and its misses when it fails
# $(1) script, $(2) stage, $(3) levels, $(4) corner, $(5) constraints, $(6) report less .txt, $(7) more settings
check_step = if LEVELS='$(strip $(3))' CORNER=$(4) VIEWS=$(call check_views,$(2)) ESTIMATE=$(call check_estimate,$(2)) \
  LIBS='$(call check_libs,$(4))' SDC=$(strip $(5)) REPORT=$(strip $(6)).txt $(strip $(7)) \
  $(CHECK_STA) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(strip $(6)).log 2>&1; \
  then tail -n 1 $(strip $(6)).txt; else status=1; grep -sE '^(miss|FAIL)' $(strip $(6)).txt || tail -n 5 $(strip $(6)).log; fi;

.PHONY: clock-tree flat-timing vt-share ir-sum

# each partition alone, then the top flat from its corner pin
clock_step = $(call check_step,scripts/clock_tree_report.tcl,$(CLOCK_STAGE),$(1),$(2),$(call check_sdc,$(firstword $(1)),func), \
  $(CHECK_DIR)/clock/$(CLOCK_STAGE)/$(firstword $(1))_$(2),CLOCK_LIMITS='$(CLOCK_LIMITS)')

clock-tree: $(call check_netlists,$(CLOCK_STAGE),$(CHECK_TOP) $(CHECK_PARTITIONS))
	@mkdir -p $(CHECK_DIR)/clock/$(CLOCK_STAGE)
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach level,$(CHECK_PARTITIONS),$(call clock_step,$(level),$(corner))) \
	  $(call clock_step,$(CHECK_TOP) $(CHECK_PARTITIONS),$(corner))) \
	exit $$status

# flat timing in both modes at both corners, one corner a session
timing_step = $(call check_step,scripts/flat_timing.tcl,$(TIMING_STAGE),$(CHECK_TOP) $(CHECK_PARTITIONS),$(2), \
  $(call check_sdc,$(CHECK_TOP),$(1)),$(CHECK_DIR)/flat/$(TIMING_STAGE)/$(1)_$(2), \
  MODE=$(1) IDEAL=$(call check_ideal,$(TIMING_STAGE)) BANK_LEF=$(CHECK_PLATFORM)/lef/fakeregfile_64x64.lef)

flat-timing: $(call check_netlists,$(TIMING_STAGE),$(CHECK_TOP) $(CHECK_PARTITIONS))
	@mkdir -p $(CHECK_DIR)/flat/$(TIMING_STAGE)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(call timing_step,$(mode),$(corner)))) \
	exit $$status

# SLVT share of each level's cells and of the hierarchy
vt_files = $(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),$(if $(filter signoff,$(VT_STAGE)), \
  build/signoff/$(level)/layout/final.v,$(call check_layout,$(level),$(VT_STAGE))))

vt-share: $(vt_files)
	python3 scripts/vt_share.py $(if $(VT_LIMIT),--limit $(VT_LIMIT)) \
	  $(join $(addsuffix =,$(CHECK_TOP) $(CHECK_PARTITIONS)),$(vt_files))

# IR drop of the top and the worst partition, added per rail
ir-sum:
	python3 scripts/ir_sum.py --root build/signoff $(if $(IR_LIMIT),--limit $(IR_LIMIT))
