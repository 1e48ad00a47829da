CHECK_DIR      := build/scripts
CHECK_THREADS  ?= 2
CHECK_STA      ?= sta
CHECK_OPENROAD ?= openroad
CHECK_PLATFORM  = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECK_LAYOUTS  ?= build/pnr

# flat sessions run in the router's batch mode, which reads a hierarchy's
# parasitics in under a minute where sta takes several
CHECK_TIMER   ?= $(PNR_BATCH)
CHECK_TIMEOUT ?= 1200
CHECK_JOBS    ?= 2

# routed data: signoff reads the sign-off runs' folders under CHECK_SIGNOFF,
# flow reads the flow's final results, whose single extracted corner serves both
CHECK_SOURCE  ?= signoff
CHECK_SIGNOFF ?= build/signoff

# layouts are named by their full path, so that make takes them as they stand
# rather than running the flow's stages again
check_layout = $(abspath $(CHECK_LAYOUTS))/$(1)/$(2).def
check_final = $(abspath $(CHECK_LAYOUTS))/$(1)/results/asap7/$(1)/base/6_final

CHECK_TOP        := luteq
CHECK_PARTITIONS := luteq_eq_tall luteq_eq_wide luteq_upd
CHECK_CORNERS    := SS FF

# where the levels come from: signoff or flow for routed data, or a layout
# stage (3_place, 4_cts) for an estimate from its DEF
CLOCK_STAGE  ?= $(CHECK_SOURCE)
TIMING_STAGE ?= $(CHECK_SOURCE)
VT_STAGE     ?= $(CHECK_SOURCE)

check_routed = $(filter signoff flow,$(1))
check_views = $(if $(filter signoff,$(1)),$(CHECK_SIGNOFF),$(CHECK_DIR)/views/$(1))
check_estimate = $(if $(call check_routed,$(1)),0,1)
check_ideal = $(if $(filter 1_% 2_% 3_%,$(1)),1,0)
check_netlists = $(foreach level,$(2),$(call check_views,$(1))/$(level)/layout/final.v)
check_sdc = constraints/$(if $(filter luteq_eq_%,$(1)),luteq_eq,$(1))_$(2).sdc

# what a stage's sessions need first: the flow's files linked in, or the estimated views;
# a sign-off run's missing file is left for the session to report
check_ready = $(check_seq) $(if $(filter flow,$(1)),check-views-flow, \
  $(if $(filter signoff,$(1)),,$(call check_netlists,$(1),$(CHECK_TOP) $(CHECK_PARTITIONS))))

# the kit's views of a corner, every threshold flavour and the register files
check_libs = $(foreach vt,LVT RVT SLVT,$(addprefix $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(CHECK_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(CHECK_PLATFORM)/lib/NLDM/fakeregfile_128x64.lib $(CHECK_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib
check_seq = $(foreach vt,LVT RVT SLVT,$(foreach corner,$(CHECK_CORNERS), \
  $(CHECK_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(CHECK_PLATFORM)/lef/fakeregfile_128x64.lef $(CHECK_PLATFORM)/lef/fakeregfile_64x64.lef

# The clock gates' clock arc loses its condition, as sign-off times it. With the
# condition, a gate whose test enable is held at 1 passes no edge, and shift
# mode would leave every gated register untimed.
$(CHECK_DIR)/liberty/%.lib: $(CHECK_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed -e '/timing_type : combinational_fall;/{n;s/^\(\s*\)when : "(ENA) + (!ENA \* SE)";$$/\1/}' $< > $@.tmp
	@if cmp -s $< $@.tmp; then echo "FAIL  $<: no conditional clock gate arc to free"; rm -f $@.tmp; exit 1; fi
	mv $@.tmp $@

# the flow's final results under the names of a sign-off run
.PHONY: check-views-flow
check-views-flow:
	@$(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS), \
	  mkdir -p $(CHECK_DIR)/views/flow/$(level)/layout $(CHECK_DIR)/views/flow/$(level)/parasitics && \
	  ln -sfn $(call check_final,$(level)).v $(CHECK_DIR)/views/flow/$(level)/layout/final.v && \
	  ln -sfn $(call check_final,$(level)).def $(CHECK_DIR)/views/flow/$(level)/layout/final.def && \
	  $(foreach corner,$(CHECK_CORNERS), \
	    ln -sfn $(call check_final,$(level)).spef $(CHECK_DIR)/views/flow/$(level)/parasitics/$(corner).spef &&) true;)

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

# One session, which prints its verdict, and its misses when it fails. A
# session that ends without a verdict, or runs out of time, fails.
# $(1) script, $(2) stage, $(3) levels, $(4) corner, $(5) constraints, $(6) report less .txt, $(7) more settings
check_step = rm -f $(strip $(6)).txt; \
  LEVELS='$(strip $(3))' CORNER=$(4) VIEWS=$(call check_views,$(2)) ESTIMATE=$(call check_estimate,$(2)) \
  LIBS='$(call check_libs,$(4))' SDC=$(strip $(5)) REPORT=$(strip $(6)).txt $(strip $(7)) \
  timeout $(CHECK_TIMEOUT) $(CHECK_TIMER) $(1) > $(strip $(6)).log 2>&1; code=$$?; \
  verdict=$$(tail -n 1 $(strip $(6)).txt 2>/dev/null); \
  if [ $$code -eq 0 ] && echo "$$verdict" | grep -q '^PASS'; then echo "$$verdict"; else status=1; \
    grep -sE '^miss' $(strip $(6)).txt; \
    if [ $$code -eq 124 ]; then echo "FAIL  $(notdir $(1)) $(notdir $(6)): time-out after $(CHECK_TIMEOUT) s, log $(strip $(6)).log"; \
    elif echo "$$verdict" | grep -q '^FAIL'; then echo "$$verdict"; \
    else tail -n 5 $(strip $(6)).log; echo "FAIL  $(notdir $(1)) $(notdir $(6)): exit $$code without a verdict, log $(strip $(6)).log"; fi; \
  fi;

.PHONY: clock-tree clock-tree-flat flat-timing bank-paths vt-share ir-sum floorplan-placed reset-xprop-final own-checks

# each partition alone, then the top flat from its corner pin
clock_step = $(call check_step,scripts/clock_tree_report.tcl,$(CLOCK_STAGE),$(1),$(2),$(call check_sdc,$(firstword $(1)),func), \
  $(CHECK_DIR)/clock/$(CLOCK_STAGE)/$(firstword $(1))_$(2),CLOCK_LIMITS='$(CLOCK_LIMITS)')

clock-tree: $(call check_ready,$(CLOCK_STAGE))
	@mkdir -p $(CHECK_DIR)/clock/$(CLOCK_STAGE)
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(foreach level,$(CHECK_PARTITIONS),$(call clock_step,$(level),$(corner))) \
	  $(call clock_step,$(CHECK_TOP) $(CHECK_PARTITIONS),$(corner))) \
	exit $$status

clock-tree-flat: $(call check_ready,$(CLOCK_STAGE))
	@mkdir -p $(CHECK_DIR)/clock/$(CLOCK_STAGE)
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(call clock_step,$(CHECK_TOP) $(CHECK_PARTITIONS),$(corner))) \
	exit $$status

# flat timing in both modes at both corners, one corner a session
timing_step = $(call check_step,scripts/flat_timing.tcl,$(TIMING_STAGE),$(CHECK_TOP) $(CHECK_PARTITIONS),$(2), \
  $(call check_sdc,$(CHECK_TOP),$(1)),$(CHECK_DIR)/flat/$(TIMING_STAGE)/$(1)_$(2), \
  MODE=$(1) IDEAL=$(call check_ideal,$(TIMING_STAGE)) PORT_RANGE='$(CHECK_PORT_RANGE)')
# each neighbour's range as the integration notes state it, by port name
CHECK_PORT_RANGE ?= sample_*=43 decision_*=80 config_*=2 scan_*=21

flat-timing: $(call check_ready,$(TIMING_STAGE))
	@mkdir -p $(CHECK_DIR)/flat/$(TIMING_STAGE)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,$(CHECK_CORNERS),$(call timing_step,$(mode),$(corner)))) \
	exit $$status

# each quadrant's update path to its farthest master bank, functional mode
bank_step = $(call check_step,scripts/bank_paths.tcl,$(TIMING_STAGE),$(CHECK_TOP) $(CHECK_PARTITIONS),$(1), \
  $(call check_sdc,$(CHECK_TOP),func),$(CHECK_DIR)/banks/$(TIMING_STAGE)/func_$(1), \
  MODE=func IDEAL=$(call check_ideal,$(TIMING_STAGE)) BANK_LEF=$(CHECK_PLATFORM)/lef/fakeregfile_64x64.lef)

bank-paths: $(call check_ready,$(TIMING_STAGE))
	@mkdir -p $(CHECK_DIR)/banks/$(TIMING_STAGE)
	@status=0; \
	$(foreach corner,$(CHECK_CORNERS),$(call bank_step,$(corner))) \
	exit $$status

# SLVT share of each level's cells and of the hierarchy
vt_files = $(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),$(if $(call check_routed,$(VT_STAGE)), \
  $(call check_views,$(VT_STAGE))/$(level)/layout/final.v,$(call check_layout,$(level),$(VT_STAGE))))

vt-share: $(if $(filter flow,$(VT_STAGE)),check-views-flow)
	@python3 scripts/vt_share.py $(if $(VT_LIMIT),--limit $(VT_LIMIT)) \
	  $(join $(addsuffix =,$(CHECK_TOP) $(CHECK_PARTITIONS)),$(vt_files))

# IR drop of each partition added to the top's at that partition, per rail; the
# figures come from sign-off runs whatever the source, and IR_RUNS names
# other run folders as LEVEL=FOLDER
ir-sum:
	@python3 scripts/ir_sum.py --root $(CHECK_SIGNOFF) $(if $(IR_LIMIT),--limit $(IR_LIMIT)) \
	  $(addprefix --run ,$(IR_RUNS))

# the floorplan check holds placed layouts to the plan
floorplan-placed: $(foreach level,$(CHECK_TOP) $(CHECK_PARTITIONS),$(CHECK_LAYOUTS)/$(level)/3_place.def)
	@mkdir -p $(CHECK_DIR)/floorplan
	@status=0; summary=""; \
	for level in $(CHECK_TOP) $(CHECK_PARTITIONS); do \
	  layout=$(CHECK_LAYOUTS)/$$level/3_place.def; \
	  python3 scripts/check_floorplan.py --flow-home $(or $(FLOW_HOME),/opt/orfs/flow) $$level $$layout \
	    > $(CHECK_DIR)/floorplan/$$level.txt 2>&1; code=$$?; \
	  result=$$(tail -n 1 $(CHECK_DIR)/floorplan/$$level.txt); \
	  grep -E '^FAIL' $(CHECK_DIR)/floorplan/$$level.txt | sed "s|^FAIL |FAIL  $$level:|"; \
	  if [ $$code -ne 0 ] || ! echo "$$result" | grep -qE '^[0-9]+ passed, 0 failed$$'; then \
	    status=1; echo "$$result" | grep -qE '^[0-9]+ passed' || \
	      echo "FAIL  $$level: exit $$code without a tally, see $(CHECK_DIR)/floorplan/$$level.txt"; fi; \
	  tally=$$(echo "$$result" | sed -nE 's|^([0-9]+) passed, ([0-9]+) failed$$|\1/\2|p'); \
	  summary="$$summary $$level $${tally:-no tally};"; \
	done; \
	echo "$$( [ $$status -eq 0 ] && echo PASS || echo FAIL)  floorplan of the placed layouts (passed/failed):$$summary"; \
	exit $$status

# four-state reset of the routed netlists, each partition alone and the top with its partitions
reset_netlists = $(call check_netlists,$(CHECK_SOURCE),$(if $(filter $(CHECK_TOP),$(1)),$(CHECK_TOP) $(CHECK_PARTITIONS),$(1)))

reset-xprop-final: $(NETSIM_CELLS) $(if $(filter flow,$(CHECK_SOURCE)),check-views-flow)
	@status=0; \
	$(foreach level,$(CHECK_PARTITIONS) $(CHECK_TOP), \
	  NETSIM='$(NETSIM)' scripts/reset_xprop.sh $(level) $(CHECK_DIR)/reset/$(CHECK_SOURCE)/$(level) \
	    $(call reset_netlists,$(level)) $(NETSIM_MODELS) || status=1;) \
	exit $$status

# every check on one source, one line each in $(CHECK_DIR)/own_checks.txt
own-checks: $(call check_ready,$(CHECK_SOURCE)) $(NETSIM_CELLS)
	@python3 scripts/own_checks.py --summary $(CHECK_DIR)/own_checks.txt --logs $(CHECK_DIR)/own \
	  --jobs $(CHECK_JOBS) --title "source $(CHECK_SOURCE) ($(call check_views,$(CHECK_SOURCE)))" \
	  --inputs $(call check_views,$(CHECK_SOURCE))/*/layout/final.* $(call check_views,$(CHECK_SOURCE))/*/parasitics/*.spef \
	    $(CHECK_SIGNOFF)/*/report.json \
	  --check "1 flat timing=$(MAKE) --no-print-directory flat-timing" \
	  --check "2 clock tree=$(MAKE) --no-print-directory clock-tree-flat" \
	  --check "3 bank paths=$(MAKE) --no-print-directory bank-paths" \
	  --check "4 SLVT share=$(MAKE) --no-print-directory vt-share" \
	  --check "5 IR sum=$(MAKE) --no-print-directory ir-sum" \
	  --check "6 floorplan=$(MAKE) --no-print-directory floorplan-placed" \
	  --check "7 reset xprop=$(MAKE) --no-print-directory reset-xprop-final" \
	  --check "8 scan shift=$(MAKE) --no-print-directory scan-shift NETSIM_STAGE=6_final"
