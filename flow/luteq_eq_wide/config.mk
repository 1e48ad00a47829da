export DESIGN_NAME = luteq_eq_wide
export DESIGN_NICKNAME = luteq_eq_wide
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export NUM_CORES = 8

# one set of constraints for both outlines
export SDC_FILE = $(PROJECT_DIR)/constraints/luteq_eq_flow.sdc

# outline, south arm at R0: inner edge north, slices west to east
export DIE_AREA = 0 0 186.5 53.5
export CORE_AREA = 1.08 1.08 185.42 52.42
export FLOORPLAN_STYLE = eq_wide

# back-to-back pairs against the inner edge at two slice pitches, which
# leaves about 18 um of rows between pairs and 8 um at each end, and one
# strip of rows below them along the arm; the updates and the refresh reach
# the strip over the pairs on M5
export EQ_ARRANGEMENT = inner_pairs

# pins: samples, decisions and control enter the strip from the outer edge
export EQ_SAMPLE_EDGE = outer
export EQ_REFRESH_SPAN = 125
# the pins from the previous arm face the tall outline's far pins
export EQ_BOUNDARY_OFFSET = 30
export EQ_BOUNDARY_FAR_OFFSET = 5.4

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# vias 6 nm outside the pins of two pairs left the router's last knots,
# where the pairs with a track at the pins' end routed clean
export MACRO_VIA_AT_END = 1

# power and routing
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_eq.tcl
export MAX_ROUTING_LAYER = M5

# everything that runs along the arm passes the strip beside the pairs, and
# the detours there cost one adder path 22 ps from global route to the
# extracted layout, so repair before routing aims 20 ps above zero
export SETUP_SLACK_MARGIN = 20

# placement: at a higher target density the logic packed into the middle
# of the outline and overflowed the global route there
export PLACE_DENSITY_LB_ADDON = 0.10

# a pair of M5 straps at each row end beside the memories, unless a regular
# pair stands within 1.2 um of it (static drop at the slice 3 and slice 7
# row ends, make signoff at 7f6d44a)
export EQ_EDGE_STRAPS = 1
export EQ_EDGE_STRAP_REACH = 1.2
