# =============================================================================
# sim.mk  Simulator targets for the testbenches
# =============================================================================

SIM_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SIM_DIR     := $(SIM_ROOT)/build/tb
SIM_THREADS ?= 4
# The core clock's period (ns) from design.json, the figure that sign-off
# runs the bench at (0.9 in the release, 0.8 in the speed grade's copy)
ifndef SIM_PERIOD
SIM_PERIOD  := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(SIM_ROOT)/design.json"))["clocks"] if c["port"] == "clk_core"))' 2>/dev/null)
endif
ifeq ($(SIM_PERIOD),)
$(error sim.mk: no clk_core period in $(SIM_ROOT)/design.json)
endif
SIM_SEED    ?= 1
POPPY       ?= poppy
VERILATOR   ?= verilator
PYTHON      ?= python3

# Runs used while design.json names none, or when given on the command line
SIM_RUNS ?= +test=workload;+test=pace +seed=1;+test=traffic +seed=2;+test=backpressure +seed=3;+test=config;+test=worst;+test=narrow +seed=4;+test=reset +seed=5;+test=sync +seed=6;+test=nostart;+test=resume +seed=7

POPPY_FLAGS     = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --cache $(SIM_DIR)/poppy/cache
VERILATOR_FLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
                  --x-initial unique --x-assign unique -j $(SIM_THREADS)
VERILATOR_RUN   ?= +verilator+seed+1
SIM_RESET4_ARGS ?=

# Shift mode with a band in flight, clk_core stopped and running, then scan
# tests of shift, capture and shift with the counts drawn from the seed. Each
# capture seed fired an RTL assertion on a capture edge while the checks were
# masked by scan_en alone (fbc_engine for 3 and 19, fbc_out_buffer for 13
# and 18).
SIM_SHIFT_RUNS ?= +core_runs=0 +seed=1;+core_runs=1 +seed=2;\
                  +capture=1 +core_runs=0 +seed=3;+capture=1 +core_runs=1 +seed=13;\
                  +capture=1 +core_runs=1 +seed=18;+capture=1 +core_runs=1 +seed=19

# Scan tests that fire a check as the block leaves scan mode, after the last
# capture edge: on a divided clock edge that a clock mux makes as scan_mode
# falls (seed 1, and 8 and 16 at eight engines), or on a clk_core edge
# before the domain reset takes (seed 5 at seven engines). A known miss,
# kept out of the own checks.
SIM_SHIFT_EXIT_RUNS ?= +capture=1 +core_runs=0 +seed=1;+capture=1 +core_runs=0 +seed=5;\
                       +capture=1 +core_runs=0 +seed=8;+capture=1 +core_runs=1 +seed=16

# -----------------------------------------------------------------------------
# File lists
# -----------------------------------------------------------------------------

# The RTL list is the "files" entry of design.json. Until that file exists,
# build/tb/rtl.f stands in, written once from rtl/ with the package first.
# SIM_DESIGN_LIST names another list (a netlist view, say) for one call.
SIM_DESIGN_LIST ?=

define sim_rtl_files
if [ -n "$(SIM_DESIGN_LIST)" ]; then \
  cat $(SIM_DESIGN_LIST); \
elif [ -f design.json ]; then \
  $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'; \
else \
  [ -f $(SIM_DIR)/rtl.f ] || { ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v "_pkg\.sv$$"; } > $(SIM_DIR)/rtl.f; \
  echo "sim.mk: no design.json, RTL list from build/tb/rtl.f" >&2; \
  cat $(SIM_DIR)/rtl.f; \
fi
endef

define sim_runs
if [ "$(origin SIM_RUNS)" = "command line" ]; then \
  echo "$(SIM_RUNS)" | tr ";" "\n"; \
elif [ -f design.json ] && $(PYTHON) -c 'import json, sys; sys.exit(0 if json.load(open("design.json")).get("bench", {}).get("plusargs") else 1)'; then \
  $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; \
else \
  echo "$(SIM_RUNS)" | tr ";" "\n"; \
fi
endef

# Runs the command $(1) once for every line of the list $(3), with logs in
# $(2); the log name and the seed come from the plusargs.
define sim_each_run
fails=0; total=0; \
while read -r run; do \
  [ -n "$$run" ] || continue; \
  name=$$(echo "$$run" | tr -d "+" | tr " =" ",="); \
  seed=$$(echo "$$run" | sed -n "s/.*+seed=\([0-9]*\).*/\1/p"); \
  seed=$${seed:-$(SIM_SEED)}; \
  log=$(2)/run.$$name.log; \
  start=$$(date +%s.%N); \
  $(1) > $$log 2>&1 < /dev/null; \
  code=$$?; \
  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) "BEGIN { printf \"%.2f\", b - a }"); \
  total=$$(awk -v a=$$total -v b=$$seconds "BEGIN { print a + b }"); \
  last=$$(grep -v "^FIGURE " $$log | grep -v "^- " | grep -v "^[[:space:]]*$$" | tail -n 1); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
    verdict=PASS; \
  else \
    verdict="FAIL: $$(grep -m 1 "BENCH FAIL" $$log || echo "exit $$code, last line: $$last")"; \
    fails=$$((fails + 1)); \
  fi; \
  printf "%-28s %6s s  %s\n" "$$run" $$seconds "$$verdict"; \
  grep "^FIGURE " $$log | sed "s/^/    /"; \
done < $(3); \
echo "total $$total s, $$fails failed"; \
[ $$fails -eq 0 ]
endef

.PHONY: sim-lists sim-bench sim-reset4 sim-shift sim-shift-exit sim-shift-verilator sim-verilator sim-divider sim-divider-bad sim-scan sim-scan-broken sim-clean

sim-lists:
	@mkdir -p $(SIM_DIR)
	@cd $(SIM_ROOT) && { $(sim_rtl_files); } > $(SIM_DIR)/rtl.list
	@cd $(SIM_ROOT) && for file in $$(cat $(SIM_DIR)/rtl.list); do \
	  [ -f $$file ] || { echo "sim.mk: RTL file $$file is missing"; exit 1; }; \
	done
	@cd $(SIM_ROOT) && { cat $(SIM_DIR)/rtl.list; ls tb/models/*.sv | grep -vxF -f $(SIM_DIR)/rtl.list; echo tb/fbc_tb.sv; } > $(SIM_DIR)/bench.f
	@cd $(SIM_ROOT) && { cat $(SIM_DIR)/rtl.list; ls tb/models/*.sv | grep -vxF -f $(SIM_DIR)/rtl.list; echo tb/fbc_reset4_tb.sv; } > $(SIM_DIR)/reset4.f
	@cd $(SIM_ROOT) && { cat $(SIM_DIR)/rtl.list; ls tb/models/*.sv | grep -vxF -f $(SIM_DIR)/rtl.list; echo tb/fbc_shift_tb.sv; } > $(SIM_DIR)/shift.f
	@cd $(SIM_ROOT) && { $(sim_runs); } > $(SIM_DIR)/runs.list

# -----------------------------------------------------------------------------
# Four-state simulator
# -----------------------------------------------------------------------------

sim-bench: sim-lists
	@mkdir -p $(SIM_DIR)/poppy
	@cd $(SIM_ROOT) && $(call sim_each_run,$(POPPY) sim -f $(SIM_DIR)/bench.f --top fbc_tb --seed $$seed $(POPPY_FLAGS) $$run +period_ns=$(SIM_PERIOD),$(SIM_DIR)/poppy,$(SIM_DIR)/runs.list)

# Power-up from all-unknown state with rst_n at its minimum length
sim-reset4: sim-lists
	@mkdir -p $(SIM_DIR)/poppy
	@echo "+seed=$(SIM_SEED) $(SIM_RESET4_ARGS)" > $(SIM_DIR)/reset4.runs
	@cd $(SIM_ROOT) && $(call sim_each_run,$(POPPY) sim -f $(SIM_DIR)/reset4.f --top fbc_reset4_tb --seed $$seed $(POPPY_FLAGS) $$run +period_ns=$(SIM_PERIOD),$(SIM_DIR)/poppy,$(SIM_DIR)/reset4.runs)

# Shift mode entered with a band in the engines, then reset and the band
# again. The first failed assertion ends a run, and its message is shown.
sim-shift: sim-lists
	@mkdir -p $(SIM_DIR)/poppy/shift
	@echo "$(SIM_SHIFT_RUNS)" | tr ";" "\n" > $(SIM_DIR)/shift.runs
	@rm -f $(SIM_DIR)/poppy/shift/run.*.log
	@cd $(SIM_ROOT) && { $(call sim_each_run,$(POPPY) sim -f $(SIM_DIR)/shift.f --top fbc_shift_tb --seed $$seed $(POPPY_FLAGS) --stop-after-errors 1 $$run +period_ns=$(SIM_PERIOD),$(SIM_DIR)/poppy/shift,$(SIM_DIR)/shift.runs); } ; \
	  status=$$?; \
	  awk 'FNR == 1 { shown = 0 } shown == 1 { print "    " $$0; shown = 2 } /^ERROR: / && !shown { print "    " FILENAME ": " $$0; shown = 1 }' \
	    $(SIM_DIR)/poppy/shift/run.*.log | sed "s|$(SIM_DIR)/poppy/shift/||"; \
	  exit $$status

# -----------------------------------------------------------------------------
# Verilator, as the sign-off builds and runs the bench
# -----------------------------------------------------------------------------

sim-verilator: sim-lists
	@mkdir -p $(SIM_DIR)/verilator
	@cd $(SIM_ROOT) && $(VERILATOR) $(VERILATOR_FLAGS) --top-module fbc_tb --Mdir $(SIM_DIR)/verilator/obj -o bench \
	  -f $(SIM_DIR)/bench.f > $(SIM_DIR)/verilator/build.log 2>&1 || \
	  { grep -m 5 "%Error" $(SIM_DIR)/verilator/build.log; exit 1; }
	@rm -f $(SIM_DIR)/verilator/run.*.log
	@cd $(SIM_ROOT) && { $(call sim_each_run,$(SIM_DIR)/verilator/obj/bench $(VERILATOR_RUN) $$run +period_ns=$(SIM_PERIOD),$(SIM_DIR)/verilator,$(SIM_DIR)/runs.list); } ; \
	  status=$$?; \
	  cat $(SIM_DIR)/verilator/run.*.log | awk '/^- Verilator: cpu/ { cpu += $$4 } END { printf "simulation cpu time %.2f s\n", cpu }'; \
	  exit $$status

sim-shift-exit:
	@$(MAKE) --no-print-directory sim-shift SIM_SHIFT_RUNS="$(SIM_SHIFT_EXIT_RUNS)"

sim-shift-verilator: sim-lists
	@mkdir -p $(SIM_DIR)/verilator/shift
	@echo "$(SIM_SHIFT_RUNS)" | tr ";" "\n" > $(SIM_DIR)/shift.runs
	@cd $(SIM_ROOT) && $(VERILATOR) $(VERILATOR_FLAGS) --top-module fbc_shift_tb --Mdir $(SIM_DIR)/verilator/shift/obj -o bench \
	  -f $(SIM_DIR)/shift.f > $(SIM_DIR)/verilator/shift/build.log 2>&1 || \
	  { grep -m 5 "%Error" $(SIM_DIR)/verilator/shift/build.log; exit 1; }
	@rm -f $(SIM_DIR)/verilator/shift/run.*.log
	@cd $(SIM_ROOT) && { $(call sim_each_run,$(SIM_DIR)/verilator/shift/obj/bench $(VERILATOR_RUN) $$run +period_ns=$(SIM_PERIOD),$(SIM_DIR)/verilator/shift,$(SIM_DIR)/shift.runs); } ; \
	  status=$$?; \
	  awk 'FNR == 1 { shown = 0 } /%Error: / && !shown { print "    " FILENAME ": " $$0; shown = 1 }' \
	    $(SIM_DIR)/verilator/shift/run.*.log | sed "s|$(SIM_DIR)/verilator/shift/||"; \
	  exit $$status

# -----------------------------------------------------------------------------
# Divider phase and band latency, from random two-state starts
# -----------------------------------------------------------------------------

DIVIDER_DIR   := $(SIM_DIR)/divider
DIVIDER_SEEDS ?= 1 2 3

# Runs the divider bench on the file list $(1) for every seed, logs in $(2)
define divider_runs
fails=0; \
for seed in $(DIVIDER_SEEDS); do \
  log=$(2)/run.seed$$seed.log; \
  start=$$(date +%s.%N); \
  $(POPPY) sim -f $(1) --top fbc_divider_tb --seed $$seed $(POPPY_FLAGS) \
    --two-state=random:$$seed --two-state-module fbc +seed=$$seed +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
  code=$$?; \
  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) "BEGIN { printf \"%.2f\", b - a }"); \
  last=$$(grep -v "^poppy: " $$log | grep -v "^[[:space:]]*$$" | tail -n 1); \
  if [ $$code -eq 0 ] && [ "$$last" = "DIVIDER PASS" ]; then verdict=PASS; else verdict="FAIL: $$(grep -m 1 "DIVIDER FAIL\|ERROR" $$log || echo "exit $$code, last line: $$last")"; fails=$$((fails + 1)); fi; \
  echo "seed $$seed, $$seconds s, $$(grep -m 1 "^run seed" $$log | sed "s/^run seed [0-9]*, //")"; \
  sed -n "/^sync  when/,/^$$/p" $$log | sed "s/^/    /"; \
  printf "    latency:"; grep "^LATENCY P" $$log | awk '{ printf " P %s = %s,", $$3, $$4 }' | sed "s/,$$//"; echo; \
  echo "    $$verdict"; \
done
endef

sim-divider: sim-lists
	@mkdir -p $(DIVIDER_DIR)
	@rm -f $(DIVIDER_DIR)/run.seed*.log
	@cd $(SIM_ROOT) && { cat $(SIM_DIR)/rtl.list; ls tb/models/*.sv | grep -vxF -f $(SIM_DIR)/rtl.list; echo tb/fbc_divider_tb.sv; } > $(DIVIDER_DIR)/divider.f
	@cd $(SIM_ROOT) && { $(call divider_runs,$(DIVIDER_DIR)/divider.f,$(DIVIDER_DIR)); \
	  kinds=$$(cat $(DIVIDER_DIR)/run.seed*.log | grep "^LATENCY P" | sort | uniq -c | awk -v n=$(words $(DIVIDER_SEEDS)) '$$1 != n' | wc -l); \
	  if [ $$kinds -ne 0 ]; then echo "band latency differs between seeds"; fails=$$((fails + 1)); fi; \
	  if [ $$fails -eq 0 ]; then echo "sim-divider PASS, $(words $(DIVIDER_SEEDS)) seeds"; else echo "sim-divider FAIL, $$fails misses"; exit 1; fi; }

# The same bench on copies of the RTL with one fault each: a hold one edge
# longer in the dividers, and a band release one clk_quarter late. Each
# fault is FILE:TEXT:REPLACEMENT, and every one must be caught.
DIVIDER_FAULTS = fbc_divider.sv:HOLD_EDGES = 3'd5:HOLD_EDGES = 3'd6|fbc_out_buffer.sv:RELEASE_MARGIN = 0:RELEASE_MARGIN = 1

sim-divider-bad: sim-lists
	@mkdir -p $(DIVIDER_DIR)/bad
	@echo "$(DIVIDER_FAULTS)" | tr "|" "\n" > $(DIVIDER_DIR)/bad/faults.txt
	@cd $(SIM_ROOT) && caught=0; total=0; \
	while IFS=: read -r file from to; do \
	  total=$$((total + 1)); \
	  dir=$(DIVIDER_DIR)/bad/$${file%.sv}; \
	  mkdir -p $$dir; \
	  grep -qF "$$from" rtl/$$file || { echo "$$file: '$$from' not found, the fault cannot be placed"; continue; }; \
	  sed "s/$$from/$$to/" rtl/$$file > $$dir/$$file; \
	  { sed "s|^rtl/$$file$$|$$dir/$$file|" $(SIM_DIR)/rtl.list; ls tb/models/*.sv | grep -vxF -f $(SIM_DIR)/rtl.list; echo tb/fbc_divider_tb.sv; } > $$dir/divider.f; \
	  $(POPPY) sim -f $$dir/divider.f --top fbc_divider_tb --seed 1 $(POPPY_FLAGS) --two-state=random:1 --two-state-module fbc \
	    +seed=1 +period_ns=$(SIM_PERIOD) > $$dir/run.log 2>&1 < /dev/null; \
	  if grep -q "^DIVIDER FAIL" $$dir/run.log; then \
	    caught=$$((caught + 1)); echo "$$file, '$$from' as '$$to': caught, $$(grep -m 1 "^ERROR" $$dir/run.log)"; \
	  else \
	    echo "$$file, '$$from' as '$$to': NOT caught"; \
	  fi; \
	done < $(DIVIDER_DIR)/bad/faults.txt; \
	if [ $$total -gt 0 ] && [ $$caught -eq $$total ]; then echo "sim-divider-bad PASS, $$caught of $$total faults caught"; \
	else echo "sim-divider-bad FAIL, $$caught of $$total faults caught"; exit 1; fi

# -----------------------------------------------------------------------------
# Scan shift on the stitched netlist
# -----------------------------------------------------------------------------

SCAN_DIR       := $(SIM_ROOT)/build/scan
SCAN_NETLIST   ?= build/flow/final/fbc.v
SCAN_REFERENCE ?= build/flow/place/fbc.v
SCAN_STITCH    ?= build/flow/scan_stitch/chains.txt
SCAN_BREAK     ?= 5
SCAN_CELLS      = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS     = tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv
SCAN_FLAGS      = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps --cache $(SCAN_DIR)/cache -nospecify

# The kit's models come for the regular-Vt cells only; the others are
# renamed copies in build/scan/cells.
define scan_setup
for file in $(SCAN_NETLIST) $(SCAN_REFERENCE) $(SCAN_STITCH); do \
  [ -f $$file ] || { echo "sim-scan: $$file is missing"; exit 1; }; \
done; \
$(PYTHON) tb/scan_cells.py $$(ls $(SCAN_CELLS)/asap7sc7p5t_*_RVT_*.v) $(SCAN_CELLS)/empty.v --out $(SCAN_DIR)/cells || exit 1; \
{ ls $(SCAN_CELLS)/asap7sc7p5t_*_RVT_*.v $(SCAN_CELLS)/empty.v $(SCAN_DIR)/cells/*.v; echo $(SCAN_MODELS) | tr " " "\n"; } > $(SCAN_DIR)/cells.f
endef

define scan_run
$(POPPY) sim -f $(SCAN_DIR)/cells.f $(1) tb/fbc_scan_tb.sv --top fbc_scan_tb $(SCAN_FLAGS) \
  +chains=$(2) > $(3) 2>&1 < /dev/null
endef

sim-scan:
	@mkdir -p $(SCAN_DIR)
	@cd $(SIM_ROOT) && $(scan_setup) && \
	$(PYTHON) tb/scan_chains.py $(SCAN_REFERENCE) --models $(SCAN_CELLS) $(SCAN_MODELS) --out $(SCAN_DIR) --stitch $(SCAN_STITCH) > $(SCAN_DIR)/trace.log 2>&1 || \
	  { cat $(SCAN_DIR)/trace.log; echo "sim-scan FAIL: chain trace"; exit 1; }; \
	start=$$(date +%s.%N); \
	$(call scan_run,$(SCAN_NETLIST),$(SCAN_DIR)/chains.hex,$(SCAN_DIR)/run.log); \
	code=$$?; \
	seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) "BEGIN { printf \"%.1f\", b - a }"); \
	sed -n "/^shifting/p;/^chain  flops/,/^SCAN/p" $(SCAN_DIR)/run.log; \
	last=$$(grep -v "^poppy: " $(SCAN_DIR)/run.log | grep -v "^[[:space:]]*$$" | tail -n 1); \
	if [ $$code -eq 0 ] && echo "$$last" | grep -q "^SCAN PASS"; then echo "sim-scan PASS, $(SCAN_NETLIST), $$seconds s"; \
	else echo "sim-scan FAIL, $(SCAN_NETLIST), exit $$code, $$seconds s"; exit 1; fi

# A copy of the netlist with one chain cut must fail on that chain alone.
sim-scan-broken:
	@mkdir -p $(SCAN_DIR)/broken
	@cd $(SIM_ROOT) && $(scan_setup) && \
	$(PYTHON) tb/scan_chains.py $(SCAN_REFERENCE) --models $(SCAN_CELLS) $(SCAN_MODELS) --out $(SCAN_DIR)/broken \
	  --break-chain $(SCAN_BREAK) > $(SCAN_DIR)/broken/trace.log 2>&1 || { cat $(SCAN_DIR)/broken/trace.log; exit 1; }; \
	grep "^broken.v" $(SCAN_DIR)/broken/trace.log; \
	$(call scan_run,$(SCAN_DIR)/broken/broken.v,$(SCAN_DIR)/broken/chains.hex,$(SCAN_DIR)/broken/run.log); \
	sed -n "/^chain  flops/,/^SCAN/p" $(SCAN_DIR)/broken/run.log; \
	failing=$$(awk '$$NF == "FAIL" && $$1 ~ /^[0-9]+$$/ { print $$1 }' $(SCAN_DIR)/broken/run.log | tr "\n" " "); \
	if grep -q "^SCAN FAIL" $(SCAN_DIR)/broken/run.log && [ "$$failing" = "$(SCAN_BREAK) " ]; then \
	  echo "sim-scan-broken PASS, chain $(SCAN_BREAK) cut and caught alone"; \
	else echo "sim-scan-broken FAIL, failing chains: $$failing"; exit 1; fi

sim-clean:
	rm -rf $(SIM_DIR)/poppy $(SIM_DIR)/verilator $(SIM_DIR)/rtl.list $(SIM_DIR)/bench.f $(SIM_DIR)/reset4.f $(SIM_DIR)/runs.list $(SIM_DIR)/reset4.runs
	rm -f $(SIM_DIR)/shift.f $(SIM_DIR)/shift.runs
	rm -rf $(DIVIDER_DIR) $(SCAN_DIR)
