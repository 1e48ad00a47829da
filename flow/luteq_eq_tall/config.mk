export DESIGN_NAME = luteq_eq_tall
export DESIGN_NICKNAME = luteq_eq_tall
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export NUM_CORES = 8

# one set of constraints for both outlines
export SDC_FILE = $(PROJECT_DIR)/constraints/luteq_eq_flow.sdc

# outline, west arm at R0: inner edge east, slices north to south
export DIE_AREA = 0 0 53.5 186.5
export CORE_AREA = 1.08 1.08 52.42 185.42
export FLOORPLAN_STYLE = eq_tall

# both memory columns at the outer edge, every port but the far boundary
# on the inner edge; B in groups of 2, 1 and 2 leaves gaps of 5.3 and
# 7.4 um for the wires that cross it, and each copy of A is turned so that
# its read pins lie next to one of them
export EQ_ARRANGEMENT = outer_columns
export EQ_PIN_STRIP = 3.24
export EQ_STACK_GAP = 0.27
export EQ_INNER_GROUPS = 2 1 2
export EQ_OUTER_ORIENT = MY MY R180 R180 R180
# only the lookup stages of A may stand west of B
export EQ_LOOKUP_REGION = 1
# rows in front of B's pins kept free of the placer, for the pin escapes
export EQ_PIN_EDGE_KEEPOUT = 1.08

# pins
export EQ_SAMPLE_EDGE = inner
export EQ_REFRESH_SPAN = 125
export EQ_BOUNDARY_OFFSET = 5.4
# the far end's pins face the logic strip, past both columns; the wide
# outline takes the same offset for its pins from the previous arm
export EQ_BOUNDARY_FAR_OFFSET = 30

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
