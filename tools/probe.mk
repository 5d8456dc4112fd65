# =============================================================================
# probe.mk  Band-last tag probe of the inverted row-3 compare
# =============================================================================

PROBE_ROOT    ?= $(if $(SIM_ROOT),$(SIM_ROOT),$(CURDIR))
PROBE_DIR     ?= $(PROBE_ROOT)/build/probe/band_last
PROBE_SOURCE  ?= tests/probes/band_last
PROBE_JOBS    ?= 4
PROBE_SEEDS   ?= 1 2 3 4 5 6 7 8 9 10 11 12 13
PROBE_TESTS   ?= traffic narrow backpressure config reset resume sync pace
PROBE_DEFINES ?=
POPPY         ?= poppy
PYTHON        ?= python3
PROBE_FLAGS    = --threads 1 --build-threads 1 --timescale 1ns/1ps
PROBE_NOTE     = $(if $(PROBE_DEFINES), with $(PROBE_DEFINES))

# System testbench runs with the real engine, order and out_last checked
PROBE_SYSTEM_RUNS ?= \
  +test=mix +data=0 +seed=1;+test=mix +data=0 +seed=2;+test=mix +data=0 +seed=3; \
  +test=mix +data=0 +seed=4 +pace=70;+test=mix +data=0 +seed=5 +pace=40; \
  +test=mix +data=0 +seed=6 +ready=60;+test=mix +data=0 +seed=7 +ready=30 +pace=80; \
  +test=mix +data=0 +seed=8 +ready=85 +pace=55;+test=sweep +data=0; \
  +test=rate +data=0;+test=rate +data=0 +pace=35 +seed=4;+test=narrow +data=0 +pace=60 +seed=5; \
  +test=backpressure +data=0;+test=stall +data=0 +length=3;+test=stall +data=0 +length=200; \
  +test=config +data=0;+test=reset +data=0

# Mutants as sed edits of line 88 of rtl/fbc_engine.sv
PROBE_LOAD      = if (row_capture \&\& (bus_index == 2'd3)) begin
PROBE_COMPARE   = if (row_capture \&\& !(bus_index == 2'd3)) begin
PROBE_CONDITION = if (!(row_capture \&\& (bus_index == 2'd3))) begin

.PHONY: probe-band-last probe-band-last-mutants probe-band-last-ports probe-band-last-scan-en probe-band-last-clean

# -----------------------------------------------------------------------------
# File lists and run lists
# -----------------------------------------------------------------------------

# $(1) list name, $(2) engine file, $(3) extra probe files
define probe_lists
$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
  | sed "s|^rtl/fbc_engine.sv$$|$(2)|" > $(PROBE_DIR)/$(1).rtl.f && \
ls tb/models/*.sv > $(PROBE_DIR)/models.f && \
{ cat $(PROBE_DIR)/$(1).rtl.f $(PROBE_DIR)/models.f; echo tb/fbc_tb.sv; echo $(3) | tr " " "\n"; } > $(PROBE_DIR)/$(1).fbc_tb.f && \
{ cat $(PROBE_DIR)/$(1).rtl.f $(PROBE_DIR)/models.f; echo tests/unit/system/fbc_system_tb.sv; echo $(3) | tr " " "\n"; } > $(PROBE_DIR)/$(1).fbc_system_tb.f
endef

# Lines of TOP|PLUSARGS: the bench's own runs, then the seeded ones
define probe_bench_runs
$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | sed "s/^/fbc_tb|/"; \
for test in $(PROBE_TESTS); do for seed in $(PROBE_SEEDS); do echo "fbc_tb|+test=$$test +seed=$$seed"; done; done
endef

define probe_system_runs
echo "$(PROBE_SYSTEM_RUNS)" | tr ";" "\n" | sed "s/^ *//;s/ *$$//" | grep -v "^$$" | sed "s/^/fbc_system_tb|/"
endef

# -----------------------------------------------------------------------------
# One simulation for each line of $(2), four at a time, on lists $(1)
# -----------------------------------------------------------------------------

# Each worker slot keeps its own cache, so that no two runs share one.
define probe_each_run
xargs -d "\n" -n 1 -P $(PROBE_JOBS) --process-slot-var=PROBE_SLOT sh -c ' \
  top=$${1%%|*}; args=$${1#*|}; \
  seed=$$(echo "$$args" | sed -n "s/.*+seed=\([0-9]*\).*/\1/p"); \
  name=$$(echo "$$top $$args" | tr -d "+" | tr " =" "_-"); \
  log=$(PROBE_DIR)/$(1)/$$name.log; \
  $(POPPY) sim -f $(PROBE_DIR)/$(1).$$top.f --top $$top --seed $${seed:-1} $(PROBE_FLAGS) \
    --cache $(PROBE_DIR)/cache/$(1).$$PROBE_SLOT $(PROBE_DEFINES) $$args +period_ns=$(SIM_PERIOD) $(3) > $$log 2>&1 < /dev/null; \
  echo $$? > $$log.rc' _ < $(2)
endef

# Run verdict: exit 0 and the testbench's own pass line
define probe_passed
{ [ "$$(cat $$log.rc 2>/dev/null)" = 0 ] && case $$name in \
  fbc_tb_*) [ "$$(grep -v "^FIGURE \|^- \|^BAND_LAST \|^SCAN_EN \|^[[:space:]]*$$" $$log | tail -n 1)" = "BENCH PASS" ];; \
  *) grep -q "^PASS " $$log;; esac; }
endef

# -----------------------------------------------------------------------------
# Shadow tag over every run
# -----------------------------------------------------------------------------

probe-band-last:
	@rm -rf $(PROBE_DIR)/shadow && mkdir -p $(PROBE_DIR)/shadow $(PROBE_DIR)/cache
	@cd $(PROBE_ROOT) && $(call probe_lists,shadow,rtl/fbc_engine.sv,$(PROBE_SOURCE)/fbc_band_last_probe.sv)
	@cd $(PROBE_ROOT) && { $(probe_bench_runs); $(probe_system_runs); } | awk '!seen[$$0]++' > $(PROBE_DIR)/shadow/runs.list
	@echo "probe-band-last: $$(wc -l < $(PROBE_DIR)/shadow/runs.list) runs, $(PROBE_JOBS) at a time$(PROBE_NOTE)"
	@cd $(PROBE_ROOT) && $(call probe_each_run,shadow,$(PROBE_DIR)/shadow/runs.list)
	@cd $(PROBE_DIR)/shadow && failed=0; total=0; expected=$$(wc -l < runs.list); \
	for log in *.log; do \
	  name=$${log%.log}; total=$$((total + 1)); \
	  lines=$$(grep -c "^BAND_LAST " $$log); \
	  if ! $(probe_passed); then \
	    failed=$$((failed + 1)); echo "FAIL $$name: $$(grep -m 1 "BENCH FAIL\|^FAIL\|rror" $$log || echo "exit $$(cat $$log.rc)")"; \
	  elif [ "$$lines" != 1 ]; then \
	    failed=$$((failed + 1)); echo "FAIL $$name: $$lines BAND_LAST lines"; \
	  fi; \
	  grep "^BAND_LAST " $$log; \
	done > verdicts.txt; \
	grep "^FAIL" verdicts.txt; \
	grep "^BAND_LAST " verdicts.txt | awk -v runs=$$total -v expected=$$expected -v failed=$$failed ' \
	  { for (i = 2; i < NF; i += 2) { \
	      if ($$(i + 1) ~ /^[0-9]+$$/) { sum[$$i] += $$(i + 1) } \
	      else if ($$i == "from_row") { split($$(i + 1), row, "/"); for (r = 1; r <= 4; r++) { from[r] += row[r] } } \
	      else if ($$i == "row3_offset") { split($$(i + 1), span, "\\.\\."); \
	        if (low == "" || span[1] + 0 < low) { low = span[1] + 0 } if (span[2] + 0 > high) { high = span[2] + 0 } } } \
	    if (margin == "" || $$NF + 0 < margin) { margin = $$NF + 0 } \
	    lines++ } \
	  END { \
	    printf "runs %d of %d, failed %d, count lines %d, engines %d\n", runs, expected, failed, lines, sum["engines"] / (lines ? lines : 1); \
	    printf "engine cycles %d, late_differ %d\n", sum["engine_cycles"], sum["late_differ"]; \
	    printf "transfers %d, load_differ %d, pair_differ %d\n", sum["transfers"], sum["load_differ"], sum["pair_differ"]; \
	    printf "tile B selects %d, select_differ %d, tags set %d, last selects %d\n", sum["selects"], sum["select_differ"], sum["tags_set"], sum["last_selects"]; \
	    printf "transfers after a row 0 with a new tag %d\n", sum["overwritten"]; \
	    printf "shadow last loaded by row 0/1/2/3: %d/%d/%d/%d\n", from[1], from[2], from[3], from[4]; \
	    printf "row 3 to transfer %d..%d edges, transfer to next row 1 at least %d edges\n", low, high, margin; \
	    bad = failed || lines != runs || runs != expected || runs == 0 || sum["load_differ"] || sum["pair_differ"] || sum["select_differ"]; \
	    printf "probe-band-last %s\n", bad ? "FAIL" : "PASS"; exit bad }'

# -----------------------------------------------------------------------------
# Mutated copies of the engine
# -----------------------------------------------------------------------------

probe-band-last-mutants:
	@mkdir -p $(PROBE_DIR)/mutants
	@for kind in compare condition; do \
	  case $$kind in compare) to="$(PROBE_COMPARE)";; condition) to="$(PROBE_CONDITION)";; esac; \
	  sed "88s/$(PROBE_LOAD)/$$to/" $(PROBE_ROOT)/rtl/fbc_engine.sv > $(PROBE_DIR)/mutants/$$kind.fbc_engine.sv; \
	  changed=$$(diff $(PROBE_ROOT)/rtl/fbc_engine.sv $(PROBE_DIR)/mutants/$$kind.fbc_engine.sv | grep -c "^>"); \
	  [ $$changed = 1 ] || { echo "probe-band-last-mutants FAIL: the $$kind mutant changed $$changed lines"; exit 1; }; \
	  diff $(PROBE_ROOT)/rtl/fbc_engine.sv $(PROBE_DIR)/mutants/$$kind.fbc_engine.sv | grep "^>" | sed "s/^> */$$kind mutant, line 88: /"; \
	done

# -----------------------------------------------------------------------------
# Port traces of the RTL and of both mutants
# -----------------------------------------------------------------------------

# The compare mutant must match the RTL on every port and edge. The whole
# condition inverted must differ, which shows that the traces can.
probe-band-last-ports: probe-band-last-mutants
	@rm -rf $(PROBE_DIR)/ports && mkdir -p $(PROBE_DIR)/ports/rtl $(PROBE_DIR)/ports/compare $(PROBE_DIR)/ports/condition $(PROBE_DIR)/cache
	@cd $(PROBE_ROOT) && $(call probe_lists,ports/rtl,rtl/fbc_engine.sv,$(PROBE_SOURCE)/fbc_port_trace.sv)
	@cd $(PROBE_ROOT) && $(call probe_lists,ports/compare,$(PROBE_DIR)/mutants/compare.fbc_engine.sv,$(PROBE_SOURCE)/fbc_port_trace.sv)
	@cd $(PROBE_ROOT) && $(call probe_lists,ports/condition,$(PROBE_DIR)/mutants/condition.fbc_engine.sv,$(PROBE_SOURCE)/fbc_port_trace.sv)
	@cd $(PROBE_ROOT) && { $(probe_bench_runs); $(probe_system_runs); } | awk '!seen[$$0]++' > $(PROBE_DIR)/ports/runs.list
	@cd $(PROBE_ROOT) && { $(probe_bench_runs); } | head -n 11 > $(PROBE_DIR)/ports/condition.list
	@echo "probe-band-last-ports: $$(wc -l < $(PROBE_DIR)/ports/runs.list) runs on the RTL and the compare mutant, $$(wc -l < $(PROBE_DIR)/ports/condition.list) on the condition mutant"
	@cd $(PROBE_ROOT) && $(call probe_each_run,ports/rtl,$(PROBE_DIR)/ports/runs.list,+port_trace=$(PROBE_DIR)/ports/rtl/$$name.trace)
	@cd $(PROBE_ROOT) && $(call probe_each_run,ports/compare,$(PROBE_DIR)/ports/runs.list,+port_trace=$(PROBE_DIR)/ports/compare/$$name.trace)
	@cd $(PROBE_ROOT) && $(call probe_each_run,ports/condition,$(PROBE_DIR)/ports/condition.list,+port_trace=$(PROBE_DIR)/ports/condition/$$name.trace)
	@cd $(PROBE_DIR)/ports && failed=0; same=0; differ=0; caught=0; total=0; expected=$$(wc -l < runs.list); \
	for log in rtl/*.log; do \
	  name=$$(basename $${log%.log}); total=$$((total + 1)); \
	  log=rtl/$$name.log; $(probe_passed) || { failed=$$((failed + 1)); echo "FAIL rtl $$name"; }; \
	  log=compare/$$name.log; $(probe_passed) || { failed=$$((failed + 1)); echo "FAIL compare $$name"; }; \
	  if [ -s rtl/$$name.trace ] && cmp -s rtl/$$name.trace compare/$$name.trace; then same=$$((same + 1)); \
	  else differ=$$((differ + 1)); echo "DIFFER compare $$name"; fi; \
	  if [ -f condition/$$name.log ] && ! cmp -s rtl/$$name.trace condition/$$name.trace; then caught=$$((caught + 1)); fi; \
	done; \
	conditions=$$(ls condition/*.log | wc -l); \
	echo "compare mutant: $$total of $$expected runs, $$same port traces equal to the RTL, $$differ different, $$failed failed"; \
	echo "condition mutant: $$caught of $$conditions port traces different from the RTL"; \
	if [ $$total -gt 0 ] && [ $$total = $$expected ] && [ $$failed = 0 ] && [ $$differ = 0 ] && [ $$caught -gt 0 ]; then echo "probe-band-last-ports PASS"; \
	else echo "probe-band-last-ports FAIL"; exit 1; fi

# -----------------------------------------------------------------------------
# scan_en pulses outside the functional mode
# -----------------------------------------------------------------------------

# The RTL must keep its order and out_last through the pulses, and the
# compare mutant must lose an out_last.
probe-band-last-scan-en: probe-band-last-mutants
	@rm -rf $(PROBE_DIR)/scan_en && mkdir -p $(PROBE_DIR)/scan_en/rtl $(PROBE_DIR)/scan_en/compare $(PROBE_DIR)/cache
	@cd $(PROBE_ROOT) && $(call probe_lists,scan_en/rtl,rtl/fbc_engine.sv,$(PROBE_SOURCE)/fbc_scan_en_pulse.sv)
	@cd $(PROBE_ROOT) && $(call probe_lists,scan_en/compare,$(PROBE_DIR)/mutants/compare.fbc_engine.sv,$(PROBE_SOURCE)/fbc_scan_en_pulse.sv)
	@printf "fbc_system_tb|+test=rate +data=0\nfbc_system_tb|+test=narrow +data=0\n" > $(PROBE_DIR)/scan_en/runs.list
	@cd $(PROBE_ROOT) && $(call probe_each_run,scan_en/rtl,$(PROBE_DIR)/scan_en/runs.list)
	@cd $(PROBE_ROOT) && $(call probe_each_run,scan_en/compare,$(PROBE_DIR)/scan_en/runs.list)
	@cd $(PROBE_DIR)/scan_en && bad=0; \
	for log in rtl/*.log; do \
	  name=$$(basename $${log%.log}); \
	  rtl="$$(grep -m 1 "^PASS\|^FAIL" rtl/$$name.log), $$(grep -m 1 "^SCAN_EN" rtl/$$name.log)"; \
	  mutant="$$(grep -m 1 "^PASS\|^FAIL" compare/$$name.log), $$(grep -c "tile mismatch (last 0, expected 1)" compare/$$name.log) band ends lost"; \
	  echo "$$name: RTL $$rtl; compare mutant $$mutant"; \
	  grep -q "^PASS " rtl/$$name.log || bad=1; \
	  grep -q "tile mismatch (last 0, expected 1)" compare/$$name.log || bad=1; \
	done; \
	if [ $$bad = 0 ]; then echo "probe-band-last-scan-en PASS"; else echo "probe-band-last-scan-en FAIL"; exit 1; fi

probe-band-last-clean:
	rm -rf $(PROBE_DIR)
