# pictures of the routed layouts, drawn from each level's stream; another
# checkout's layouts can be named, and are only read
PICTURE_LAYOUTS ?= build/pnr
PICTURE_SIZE ?= 2000
PICTURE_LEFS = $(LEF_FILES)
# scaled to an equal area, 720 by 720 pixels for a square level
DOC_PICTURE_AREA ?= 518400

define picture_level
build/pnr/$(1)/final_gds.png: $(PICTURE_LAYOUTS)/$(1)/final.gds scripts/gds_picture.py
	mkdir -p $$(@D)
	klayout -zz -r scripts/gds_picture.py -rd input=$$< -rd output=$$@ \
	  -rd 'lefs=$$(PICTURE_LEFS)' -rd size=$(PICTURE_SIZE)

doc/images/$(1)_routed.png: build/pnr/$(1)/final_gds.png
	convert $$< -resize $(DOC_PICTURE_AREA)@ +dither -colors 96 \
	  -set comment '$(1) routed, drawn from final.gds by scripts/gds_picture.py' \
	  -define png:exclude-chunks=date,time PNG8:$$@
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call picture_level,$(level))))

.PHONY: pictures
pictures: $(foreach level,$(PNR_LEVELS),doc/images/$(level)_routed.png)

# hold buffers that repair left in each routed layout, against the count that
# the stage logs report inserted
HOLD_LAYOUTS ?= build/pnr

.PHONY: hold-buffers
hold-buffers: scripts/hold_buffers.py $(foreach level,$(PNR_LEVELS),$(HOLD_LAYOUTS)/$(level)/final.def)
	python3 scripts/hold_buffers.py --layouts $(HOLD_LAYOUTS) $(PNR_LEVELS)

# the top's hold buffers traced to their endpoints and launches, with clock
# arrivals from one corner a session, under the functional and the flow budgets
HOLD_ANALYSIS_RUNS = fast_func slow_func fast_flow slow_flow

.PHONY: hold-analysis
hold-analysis: build/pnr/luteq/results/asap7/luteq/base/6_final.odb
	mkdir -p build/hold_analysis
	@$(foreach run,$(HOLD_ANALYSIS_RUNS), \
	  PROJECT=$(CURDIR) OUT_DIR=$(CURDIR)/build/hold_analysis CORNER=$(firstword $(subst _, ,$(run))) \
	  MODE=$(lastword $(subst _, ,$(run))) WIRES=rcx OUT=$(CURDIR)/build/hold_analysis/$(run).tsv \
	  $(PNR_EXE) -exit -no_init -threads 2 scripts/hold_analysis/collect.tcl \
	  > build/hold_analysis/$(run).log 2>&1 || { tail -n 5 build/hold_analysis/$(run).log; exit 1; };)
	python3 scripts/hold_analysis/analyze.py | tee build/hold_analysis/analysis.txt
