export DESIGN_NAME = luteq_eq_tall
export DESIGN_NICKNAME = luteq_eq_tall
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export NUM_CORES = 8

# one set of constraints for both outlines
export SDC_FILE = $(PROJECT_DIR)/constraints/luteq_eq_flow.sdc

# outline, west arm at R0: inner edge east, slices north to south
export DIE_AREA = 0 0 76 209
export CORE_AREA = 1.08 1.08 74.92 207.92
export FLOORPLAN_STYLE = eq_tall
export EQ_INNER_STRIP = 16.2
export EQ_REFRESH_SPAN = 125
export EQ_BOUNDARY_OFFSET = 5.4

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# power and routing
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_eq.tcl
export MAX_ROUTING_LAYER = M5

# placement: at a higher target density the logic packed into the middle
# of the outline and overflowed the global route there
export PLACE_DENSITY_LB_ADDON = 0.10

# a via 6 nm outside the outer column's pins left cut-spacing and end-of-line
# violations between neighbouring pins: put the vias on the pins' ends
export MACRO_VIA_AT_END = 1
