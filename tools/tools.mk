# programs
SYNTH     ?= gatesyn
PNR_EXE   ?= $(shell command -v laypnr)
SIM       ?= poppy
EQUIV     ?= eqcheck
VERILATOR ?= verilator
SIGNOFF   ?= signoff

THREADS ?= 4

# the router's own repair commands, which the flow's hooks source
export PNR_HOOKS ?= $(CURDIR)/tools/hooks

# synthesis settings
SYNTH_EFFORT     ?= high
SYNTH_LEAK_PRICE ?= 0.5
SYNTH_DERATE     ?= 0.05
SYNTH_SDC_DIR    ?= /opt/signoff

# synthesis of one level
# $(1) level, $(2) top module, $(3) sources, $(4) black boxes, $(5) constraints
define synth_level
	rm -rf build/synth/$(1)/stages build/synth/$(1)/synth.v build/synth/$(1)/vt.txt
	mkdir -p build/synth/$(1)
	@start=$$(date +%s); \
	SYNTH_TOP='$(2)' SYNTH_SOURCES='$(3)' SYNTH_BLACKBOXES='$(4)' SYNTH_SDC='$(5)' \
	SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' SYNTH_OUT='build/synth/$(1)' SYNTH_THREADS='$(THREADS)' \
	SYNTH_LIBERTY='$(SLOW_LIBERTY) $(MACRO_LIBERTY)' SYNTH_LEF='$(LEF_FILES)' \
	SYNTH_DONT_USE='$(DONT_USE_CELLS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' SYNTH_LEAK_PRICE='$(SYNTH_LEAK_PRICE)' SYNTH_DERATE='$(SYNTH_DERATE)' \
	$(SYNTH) tools/synth.tcl > build/synth/$(1)/synth.log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s" > build/synth/$(1)/elapsed.txt; \
	grep -h "FLOW-040" build/synth/$(1)/synth.log; \
	cat build/synth/$(1)/vt.txt 2>/dev/null; \
	echo "$(1): synthesis took $$(cat build/synth/$(1)/elapsed.txt), exit $$status"; \
	exit $$status
endef

# equivalence of a level's netlist with its RTL
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the
# resolved folder with its inputs one folder below; the stages are hard links, not copies
# $(1) level, $(2) top module, $(3) sources, $(4) black boxes
define equiv_level
	rm -rf build/synth/$(1)/equiv
	mkdir -p build/synth/$(1)/equiv/in
	$(SYNTH) ref --top $(2) $(foreach liberty,$(SLOW_LIBERTY) $(MACRO_LIBERTY),--lib $(liberty)) \
	  $(foreach box,$(4),--blackbox $(box)) --findings build/synth/$(1)/equiv/in/ref.findings \
	  -o build/synth/$(1)/equiv/in/ref.v $(3) > build/synth/$(1)/equiv/ref.log 2>&1
	cp build/synth/$(1)/synth.v build/synth/$(1)/equiv/in/synth.v
	cp -rl build/synth/$(1)/stages build/synth/$(1)/equiv/in/stages
	@golden_x=free; \
	if grep -qwE '^(x|undriven|full_case|parallel_case)' build/synth/$(1)/equiv/in/ref.findings; then \
	  golden_x=dont_care; echo "$(1): the reference holds x or open cases, so its x values are don't-care"; \
	fi; \
	sed -e 's|@TOP@|$(2)|g' -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBERTY@|$(foreach liberty,$(SLOW_LIBERTY) $(MACRO_LIBERTY),'$(liberty)',)|" -e 's|,\]|]|' \
	  tools/eqcheck.yaml > build/synth/$(1)/equiv/job.yaml
	@start=$$(date +%s); \
	cd "$$(realpath build/synth/$(1)/equiv)" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -n 5 run.log; \
	echo "$(1): equivalence took $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status
endef

# equivalence of a level's routed netlist with its RTL, with scan held off
# The RTL ties the scan outputs low, so they come off the reference and off a copy of the netlist.
# At the top the chains are stitched anew through the partitions, so the boxes' scan inputs come off
# both sides too; each partition's own check shows that its outputs ignore them while scan is off.
# $(1) level, $(2) top module, $(3) sources, $(4) black boxes, $(5) netlist, $(6) libraries,
# $(7) scan outputs, $(8) scan inputs of the boxes
equiv_box_pins = $(if $(and $(1),$(2)),$(foreach box,$(1),--box $(box)) $(foreach pin,$(2),--box-pin $(pin)))

define equiv_final_level
	rm -rf build/equiv-final/$(1)
	mkdir -p build/equiv-final/$(1)/in build/equiv-final/$(1)/ref
	$(SYNTH) ref --top $(2) $(foreach liberty,$(6),--lib $(liberty)) \
	  $(foreach box,$(4),--blackbox $(box)) $(foreach port,$(7),--remove-port $(port)) \
	  --findings build/equiv-final/$(1)/ref/ref.findings \
	  -o build/equiv-final/$(1)/ref/ref.v $(3) > build/equiv-final/$(1)/ref.log 2>&1
	python3 scripts/remove_ports.py $(call equiv_box_pins,$(4),$(8)) \
	  build/equiv-final/$(1)/ref/ref.v build/equiv-final/$(1)/in/ref.v
	python3 scripts/remove_ports.py $(call equiv_box_pins,$(4),$(8)) \
	  build/equiv-final/$(1)/ref/ref.v.boxes build/equiv-final/$(1)/in/ref.v.boxes
	python3 scripts/remove_ports.py --top $(2) $(foreach port,$(7),--port $(port)) $(call equiv_box_pins,$(4),$(8)) \
	  $(5) build/equiv-final/$(1)/in/final.v
	mkdir -p build/equiv-final/$(1)/in/stages
	for stage in build/synth/$(1)/stages/*; do \
	  name=build/equiv-final/$(1)/in/stages/$$(basename $$stage); \
	  case "$(8)" in \
	    ?*) case $$stage in *.v) python3 scripts/remove_ports.py $(call equiv_box_pins,$(4),$(8)) \
	          $$stage $$name > /dev/null || exit 1; continue;; esac;; \
	  esac; \
	  cp -l $$stage $$name; \
	done
	@golden_x=free; \
	if grep -qwE '^(x|undriven|full_case|parallel_case)' build/equiv-final/$(1)/ref/ref.findings; then \
	  golden_x=dont_care; echo "$(1): the reference holds x or open cases, so its x values are don't-care"; \
	fi; \
	sed -e 's|@TOP@|$(2)|g' -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBERTY@|$(foreach liberty,$(6),'$(liberty)',)|" -e 's|,\]|]|' \
	  tools/eqcheck_final.yaml > build/equiv-final/$(1)/job.yaml
	@start=$$(date +%s); \
	cd "$$(realpath build/equiv-final/$(1))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -n 5 run.log; \
	echo "$(1): final netlist equivalence took $$(( $$(date +%s) - start )) s, \
	  $$(grep -o '"peak_rss_mb":[0-9]*' report.json 2>/dev/null | cut -d: -f2) MB peak, exit $$status"; \
	exit $$status
endef

# four-state simulation, which exits 1 on $error or a failed assertion
# $(1) top module, $(2) sources, $(3) plusargs, $(4) log
sim_run = $(SIM) sim $(2) --top $(1) --seed 1 $(3) > $(4) 2>&1

# the same on one simulation thread and two build threads, for scripts, followed by the top module
SIM_BENCH = $(SIM) sim --seed 1 --threads 1 --build-threads 2 --top

# lint of single files with the simulator that the sign-off bench uses
# $(1) top module, $(2) sources
define lint_module
	$(VERILATOR) --lint-only -Wall --top-module $(1) $(2)
endef

# the synthesis tool's reading of a single file, without building it
# $(1) top module, $(2) sources
synth_lint = $(SYNTH) lint --top $(1) $(2)

# four-state simulation of gate-level netlists with the kit's cell models, paths and timing
# checks off, on one simulation thread and two build threads, followed by the top module
NETSIM = $(SIM) sim -nospecify --seed 1 --threads 1 --build-threads 2 --top

# the layout tool on one script and one thread, for reading and writing its databases
PNR_BATCH = $(PNR_EXE) -exit -no_init -threads 1
