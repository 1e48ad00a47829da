export DESIGN_NAME = luteq
export DESIGN_NICKNAME = luteq
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
export NUM_CORES = 8

# outline: bands along the die edges and channels between the partitions
export DIE_AREA = 0 0 268 268
export CORE_AREA = 1.08 1.08 266.92 266.92
export FLOORPLAN_STYLE = top
export TOP_BAND = 10
export TOP_CHANNEL = 8
export CLOCK_PIN_X = 1.0
# reset, configuration and scan pins gather below the configuration engine,
# which sits in the channel under UPD
export SOUTH_PINS_FROM = 90
export SOUTH_PINS_TO = 160

# partitions, from their abstracts
PARTITIONS = luteq_eq_wide luteq_eq_tall luteq_upd
PARTITION_VIEW = $(PROJECT_DIR)/build/pnr/$(1)/$(1)$(2)
export ADDITIONAL_LEFS = $(foreach block,$(PARTITIONS),$(call PARTITION_VIEW,$(block),.lef))
export ADDITIONAL_LIBS =
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach block,$(PARTITIONS),$(call PARTITION_VIEW,$(block),_slow.lib))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach block,$(PARTITIONS),$(call PARTITION_VIEW,$(block),_fast.lib))
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach block,$(PARTITIONS),$(call PARTITION_VIEW,$(block),_typical.lib))
export PARTITION_SUPPLY_LAYER = luteq_eq_wide M5 luteq_eq_tall M5 luteq_upd M6
export ADDITIONAL_GDS = $(foreach block,$(PARTITIONS),$(PROJECT_DIR)/build/pnr/$(block)/$(block)_in_top.gds)

# power and routing
export PDN_TCL = $(FLOW_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/pdn_pin_clearance.tcl
export MESH_PITCH = 6
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre_top.tcl
# the 268 um die carries the same power at 1.36 times the density: at 30 um
# it keeps eight by eight bumps, so each bump carries the current it did
export BUMP_PITCH = 24
export BUMP_SIZE = 16
export MAX_ROUTING_LAYER = M7
# sign-off read 7.5 ps less setup than the flow on the configuration inputs,
# whose budget it takes from another register near the mean arrival
export ROUTED_SETUP_MARGIN = 12

# clock tree: the partitions' pins are balanced against the insertion
# delays of their timing views, within the skew target across the hierarchy
export CTS_MAX_SKEW = 80
export CLOCK_NDR_LAYERS = M4:M7

# own trunk up the west band and along the south-west seam to a ring round
# UPD, with a tap at each partition's clock pin, the top's registers on four
# trees from the ring's corners and each clock gate copied at every corner
# whose registers it clocks; delay buffers then bring every group to the
# latest, a partition's registers reckoned by its view
export CLOCK_TRUNK = 0
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_TAP_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_TRUNK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CLOCK_TRUNK_STEP = 60
# the flow constraints' late derate on cells and nets
export CLOCK_TRUNK_LATE_DERATE = 1.05

# placement: the target density follows the netlist, which is still growing
export PLACE_DENSITY_LB_ADDON = 0.20
# the sample registers are kept in a strip by their pins
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/port_registers.tcl
