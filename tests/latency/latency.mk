# update latency from the equalizer ports to the master banks
.PHONY: latency latency-verilator

latency:
	SIM_BENCH='$(SIM_BENCH)' scripts/update_latency.sh --build build/latency

latency-verilator:
	SIM_BENCH= VERILATOR='$(VERILATOR)' scripts/update_latency.sh --build build/latency/verilator
