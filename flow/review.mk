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
