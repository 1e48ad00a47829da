export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
export OR_SEED = 1

# netlist from synthesis, flow constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/$(DESIGN_NAME)/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME)_flow.sdc

# libraries, repaired at both corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
# rows keep off the macros by the row halo alone, so the macro placer adds
# no halo of its own
export MACRO_PLACE_HALO = 0 0
export MACRO_VIA_AT_END = 0
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/pre_floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/post_floorplan.tcl
export PIN_LAYER_NORTH_SOUTH = M5
export PIN_LAYER_EAST_WEST = M4
export PIN_PITCH_TRACKS = 4
export SCAN_KEEP_PLAIN = *sync_stage*

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# the placer's own repair passes left inverter pairs 130 um from the nets
# they buffer, so placement only weights nets and repair follows on the
# legal placement
export GPL_KEEP_OVERFLOW = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export SKIP_REPORT_METRICS = 1

# scan chains, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_STRIP = 10
export SCAN_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_INVERTER = INVx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_LOCKUP = DLLx1_ASAP7_75t_$(PRIMARY_VT_TAG)
export SCAN_CLOCK = clk

# clock tree
export CLOCK_PORT = clk
export MEMORY_CLOCK_PINS = rclk wclk
export MEMORY_CLOCK_BUFFER = BUFx16f_ASAP7_75t_R
export MEMORY_CLOCK_TAPS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
export MEMORY_CLOCK_NETS_PER_DEPTH = 2
export MEMORY_CLOCK_STRAP_LAYER = M5
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_MAX_SKEW = 60
export CLOCK_NDR_LAYERS = M4:M5
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -apply_ndr none
# the stock repair would run before the port delays follow the tree, so
# cts_post.tcl repairs after reading the constraints again
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_pre.tcl
export ROUTING_LAYER_RESERVE = 0.15
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_post.tcl
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
# sign-off read up to 1.6 ps less setup slack than the flow's extraction on
# port paths, so the routed repair aims above zero
export ROUTED_SETUP_MARGIN = 5
export ROUTED_RCX_RULES = $(RCX_RULES)
# decap cells laid on the routed layout touched its M1 pin access, so the
# fill after routing takes filler cells alone; the platform appends its
# decaps for every threshold voltage unless this overrides it
override export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
