# partition benches at port values that the lane never applies
# PORTS_RTL points the partitions' sources at another copy of rtl/, such as one with a mutation applied
.PHONY: ports

PORTS_BUILD ?= build/ports
PORTS_RTL   ?= rtl

ports_files = $(patsubst rtl/%,$(PORTS_RTL)/%,$(shell tclsh scripts/design.tcl files designs/$(1).json))

PORTS_RUNS := upd:+test=sweep_request upd:+test=short_reset \
  eq:+eq_index=0 eq:+eq_index=1 eq:+eq_index=2 eq:+eq_index=3 eq:+test=boundary_reset+eq_index=1

ports:
	mkdir -p $(PORTS_BUILD)
	@status=0; \
	for run in $(PORTS_RUNS); do \
	  bench=$${run%%:*}; plusargs=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  log=$(PORTS_BUILD)/$$bench$$(echo $${run#*:} | tr '+=' '._').log; \
	  case $$bench in \
	    upd) sources="$(call ports_files,luteq_upd) rtl/sram/fakeregfile_64x64.sv"; top=upd_ports_tb;; \
	    eq) sources="$(call ports_files,luteq_eq_tall) $(PORTS_RTL)/luteq_eq_wide.sv rtl/sram/fakeregfile_128x64.sv"; top=eq_ports_tb;; \
	  esac; \
	  $(SIM_BENCH) $$top $$sources tb/cells/ICGx2_ASAP7_75t_L.sv tests/ports/$$top.sv $$plusargs > $$log 2>&1; \
	  code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$top$$plusargs: $$verdict (simulator exit $$code)"; \
	done; \
	exit $$status
