# update latency from the equalizer ports to the master banks
.PHONY: latency latency-verilator latency-netlist

latency:
	SIM_BENCH='$(SIM_BENCH)' scripts/update_latency.sh --build build/latency

latency-verilator:
	SIM_BENCH= VERILATOR='$(VERILATOR)' scripts/update_latency.sh --build build/latency/verilator

# the routed netlists of the lane, with the cell models of the netlist simulations and the
# traffic that reaches every (EQ, bank) pair
LATENCY_LAYOUTS ?= build/pnr
LATENCY_TRAFFIC ?= pairs
latency_netlist = $(LATENCY_LAYOUTS)/$(1)/results/asap7/$(1)/base/6_final.v

# the cell models' rule comes from an include read after this one
latency-netlist:
	$(MAKE) --no-print-directory $(NETSIM_CELLS)
	SIM_BENCH='$(NETSIM)' scripts/update_latency.sh --build build/latency/netlist \
	  $(foreach level,luteq luteq_eq_tall luteq_eq_wide luteq_upd,--netlist $(call latency_netlist,$(level))) \
	  $(foreach model,$(NETSIM_MODELS),--netlist $(model)) \
	  --probe-netlist $(call latency_netlist,luteq_upd) +traffic=$(LATENCY_TRAFFIC) $(LATENCY_PLUSARGS)
