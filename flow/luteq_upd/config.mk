export DESIGN_NAME = luteq_upd
export DESIGN_NICKNAME = luteq_upd
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export NUM_CORES = 8

# outline
export DIE_AREA = 0 0 125 125
export CORE_AREA = 1.08 1.08 123.92 123.92
export FLOORPLAN_STYLE = upd
export UPD_EDGE_STRIP = 5.4
export UPD_PIN_GAP = 6.48

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# power and routing
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_upd.tcl
export MAX_ROUTING_LAYER = M6
export CLOCK_NDR_LAYERS = M4:M6

# placement: at a higher target density the logic packed into the middle
# of the outline and overflowed the global route there
export PLACE_DENSITY_LB_ADDON = 0.10
