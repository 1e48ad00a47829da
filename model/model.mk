MODEL_BUILD ?= build/model
MODEL_FLAGS := --binary --timing -j 1 -O3 --timescale 1ns/1ps -Wno-fatal -MAKEFLAGS OPT_FAST=-O2
MODEL_SOURCES := rtl/luteq_pkg.sv model/luteq_model.sv model/tests/luteq_model_test_pkg.sv
MODEL_STEPS := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
MODEL_QUICK_STEPS := 0 1 2 3 4 5 6 7 8
MODEL_CONVERGENCE := $(MODEL_BUILD)/convergence/Vluteq_model_convergence_tb
MODEL_STALE := $(MODEL_BUILD)/stale/Vluteq_model_stale_tb
MODEL_TIMING := $(MODEL_BUILD)/timing/Vluteq_model_timing_tb

$(MODEL_CONVERGENCE): $(MODEL_SOURCES) model/tests/luteq_model_convergence_tb.sv
	mkdir -p $(@D)
	verilator $(MODEL_FLAGS) --top-module luteq_model_convergence_tb -Mdir $(@D) $^

$(MODEL_STALE): $(MODEL_SOURCES) model/tests/luteq_model_stale_tb.sv
	mkdir -p $(@D)
	verilator $(MODEL_FLAGS) --top-module luteq_model_stale_tb -Mdir $(@D) $^

$(MODEL_TIMING): $(MODEL_SOURCES) model/tests/luteq_model_timing_tb.sv
	mkdir -p $(@D)
	verilator $(MODEL_FLAGS) --top-module luteq_model_timing_tb -Mdir $(@D) $^

# a de Bruijn cycle of order 2 gives one pattern per bank, so every step converges in seconds
.PHONY: model-test model-test-long model-stale model-timing
model-test: model-timing model-stale \
	$(addprefix model-convergence-cycle-,$(MODEL_STEPS)) \
	$(addprefix model-convergence-random-,$(MODEL_QUICK_STEPS))

# random symbols over all 1024 patterns, about twenty minutes with two jobs (step 15 alone takes sixteen)
model-test-long: $(addprefix model-convergence-random-,$(MODEL_STEPS))

model-timing: $(MODEL_TIMING)
	$(MODEL_TIMING)

model-stale: $(MODEL_STALE)
	$(MODEL_STALE)

model-convergence-cycle-%: $(MODEL_CONVERGENCE)
	$(MODEL_CONVERGENCE) +step=$* +order=2

model-convergence-random-%: $(MODEL_CONVERGENCE)
	$(MODEL_CONVERGENCE) +step=$* +order=0
