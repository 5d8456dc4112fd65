# =============================================================================
# probe_stage.mk  Stage tag reset probe of the fbc8 copy
# =============================================================================

STAGE_TREE    ?= $(abspath $(BUILD)/fbc8/src)
STAGE_OUT     ?= $(abspath $(BUILD)/probe/stage_reset)
STAGE_COPY     = $(STAGE_OUT)/tree
STAGE_SOURCE  ?= $(CURDIR)/tests/probes/stage_reset
STAGE_TRACE   ?= $(CURDIR)/tests/probes/band_last/fbc_port_trace.sv
STAGE_FORM    ?= shift
STAGE_LIST    ?= full
STAGE_JOBS    ?= 4
POPPY         ?= poppy
PYTHON        ?= python3
STAGE_FLAGS    = --threads 1 --build-threads 1 --timescale 1ns/1ps

# Seeds and engine 7 slots of the run list
STAGE_RESET_SEEDS ?= 1 2 3 4 6 7 8 9 10 11 12 13 14 15 16 17
STAGE_SYNC_SEEDS  ?= 1 2 3 4 5 7
STAGE_TWO_SEEDS   ?= 1 2 3 4 5 6 7 8
STAGE_SLOTS       ?= 3 4 5 6 20 40 60 61 62 63 64 65 66 67 68
STAGE_TWO_SLOTS   ?= 63 64 65 66 67

.PHONY: probe-stage-reset probe-stage-reset-bad probe-stage-reset-clean

# -----------------------------------------------------------------------------
# Run lists, one START|PLUSARGS a line
# -----------------------------------------------------------------------------

# START is four, or random:N for a two-state start drawn with seed N.
define stage_full_runs
$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(STAGE_OUT)/bench.list; \
sed "s/^/four|/" $(STAGE_OUT)/bench.list; \
awk '{ print "random:" NR "|" $$0 }' $(STAGE_OUT)/bench.list; \
for seed in $(STAGE_RESET_SEEDS); do echo "four|+test=reset +seed=$$seed"; done; \
for seed in $(STAGE_SYNC_SEEDS); do echo "four|+test=sync +seed=$$seed"; done; \
for seed in $(STAGE_TWO_SEEDS); do echo "random:$$((100 + seed))|+test=reset +seed=$$seed"; done; \
for slot in $(STAGE_SLOTS); do \
  echo "four|+test=frames +seed=8 +stage_reset_slot=$$slot"; \
  echo "four|+test=narrow +seed=4 +stage_reset_slot=$$slot +stage_resets=3"; \
done; \
for slot in $(STAGE_TWO_SLOTS); do echo "random:$$slot|+test=frames +seed=8 +stage_reset_slot=$$slot"; done
endef

define stage_short_runs
echo "four|+test=reset +seed=5"; \
echo "random:3|+test=workload"; \
echo "four|+test=frames +seed=8 +stage_reset_slot=66"; \
echo "four|+test=narrow +seed=4 +stage_reset_slot=65 +stage_resets=3"
endef

# -----------------------------------------------------------------------------
# One simulation for each line of the list, four at a time
# -----------------------------------------------------------------------------

# $(1) variant: rtl, e7 (engine 7 mutated) or all (every engine mutated).
# A two-state start runs without the design's assertions, because the
# engines check their row bus from random state before the first reset.
# Each worker slot keeps its own cache, so that no two runs share one.
define stage_each_run
xargs -d "\n" -n 1 -P $(STAGE_JOBS) --process-slot-var=STAGE_SLOT sh -c ' \
  start=$${1%%|*}; args=$${1#*|}; \
  seed=$$(echo "$$args" | sed -n "s/.*+seed=\([0-9]*\).*/\1/p"); \
  name=$$(echo "$$start $$args" | tr -d "+" | sed "s/[=:]/-/g;s/ /_/g"); \
  case $$start in random:*) states="--two-state=$$start --two-state-module fbc --two-state-no-assert";; *) states="";; esac; \
  case $(1) in rtl) list=rtl; pick="";; e7) list=mutant; pick=+stage_reset_engine=7;; all) list=mutant; pick=+stage_reset_engine=all;; esac; \
  log=$(STAGE_OUT)/$(1)/$$name.log; \
  $(POPPY) sim -f $(STAGE_OUT)/$$list.f --top fbc_tb --seed $${seed:-1} $(STAGE_FLAGS) $$states \
    --cache $(STAGE_OUT)/cache/$$list.$$STAGE_SLOT $$args $$pick +period_ns=$(SIM_PERIOD) \
    +port_trace=$(STAGE_OUT)/$(1)/$$name.trace > $$log 2>&1 < /dev/null; \
  echo $$? > $$log.rc' _ < $(STAGE_OUT)/runs.list
endef

# Run verdict: exit 0 and the testbench's own pass line
define stage_passed
{ [ "$$(cat $$log.rc 2>/dev/null)" = 0 ] && \
  [ "$$(grep -v "^FIGURE \|^- \|^STAGE_RESET\|^poppy: \|^[[:space:]]*$$" $$log | tail -n 1)" = "BENCH PASS" ]; }
endef

# -----------------------------------------------------------------------------
# RTL against the mutated copy
# -----------------------------------------------------------------------------

# The runs read a snapshot of the copy, because make fbc8-tree rewrites it
# in place, and runs that overlapped a rewrite found no files.
probe-stage-reset:
	@[ -f $(STAGE_TREE)/rtl/fbc_engine.sv ] || { echo "probe-stage-reset: no copy in $(STAGE_TREE), make fbc8-tree first"; exit 1; }
	@rm -rf $(STAGE_OUT)/rtl $(STAGE_OUT)/e7 $(STAGE_OUT)/all $(STAGE_COPY) && mkdir -p $(STAGE_OUT)/rtl $(STAGE_OUT)/e7 $(STAGE_OUT)/all $(STAGE_OUT)/cache $(STAGE_COPY)/tests

	@cd $(STAGE_TREE) && cp -r design.json rtl tb $(STAGE_COPY)/ && cp -r tests/cases $(STAGE_COPY)/tests/
	@cd $(STAGE_COPY) && for file in $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') tb/fbc_tb.sv; do \
	  [ -s $$file ] || { echo "probe-stage-reset FAIL: $$file is missing from the snapshot of $(STAGE_TREE)"; exit 1; }; \
	done
	@cd $(STAGE_COPY) && echo "snapshot of $(STAGE_TREE): rtl/fbc_engine.sv $$(sha256sum rtl/fbc_engine.sv | cut -c 1-12), tb/fbc_tb.sv $$(sha256sum tb/fbc_tb.sv | cut -c 1-12)"

	@sed -f $(STAGE_SOURCE)/$(STAGE_FORM).sed $(STAGE_COPY)/rtl/fbc_engine.sv > $(STAGE_OUT)/$(STAGE_FORM).fbc_engine.sv
	@changed=$$(diff $(STAGE_COPY)/rtl/fbc_engine.sv $(STAGE_OUT)/$(STAGE_FORM).fbc_engine.sv | grep -c "^>"); \
	  [ $$changed = 1 ] || { echo "probe-stage-reset FAIL: the $(STAGE_FORM) edit changed $$changed lines"; exit 1; }; \
	  diff $(STAGE_COPY)/rtl/fbc_engine.sv $(STAGE_OUT)/$(STAGE_FORM).fbc_engine.sv | sed -n "1s/^/$(STAGE_FORM) copy, line /p;s/^> *//p"

	@cd $(STAGE_COPY) && $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(STAGE_OUT)/design.list
	@cd $(STAGE_COPY) && for list in rtl mutant; do \
	  engine=rtl/fbc_engine.sv; [ $$list = mutant ] && engine=$(STAGE_OUT)/$(STAGE_FORM).fbc_engine.sv; \
	  { echo $(STAGE_SOURCE)/fbc_stage_reset_pick.sv; sed "s|^rtl/fbc_engine.sv$$|$$engine|" $(STAGE_OUT)/design.list; \
	    ls tb/models/*.sv; echo tb/fbc_tb.sv; \
	    echo $(STAGE_SOURCE)/fbc_stage_reset_shadow.sv; echo $(STAGE_SOURCE)/fbc_stage_reset_inject.sv; echo $(STAGE_TRACE); \
	  } > $(STAGE_OUT)/$$list.f; \
	done

	@cd $(STAGE_COPY) && { $(stage_$(STAGE_LIST)_runs); } | awk '!seen[$$0]++' > $(STAGE_OUT)/runs.list
	@echo "probe-stage-reset: $$(wc -l < $(STAGE_OUT)/runs.list) runs on the RTL and on the $(STAGE_FORM) copy for engine 7 and for all engines, $(STAGE_JOBS) at a time"
	@cd $(STAGE_COPY) && $(call stage_each_run,rtl)
	@cd $(STAGE_COPY) && $(call stage_each_run,e7)
	@cd $(STAGE_COPY) && $(call stage_each_run,all)

	@cd $(STAGE_OUT) && expected=$$(wc -l < runs.list); total=0; failed=0; \
	for log in rtl/*.log; do \
	  name=$$(basename $${log%.log}); total=$$((total + 1)); \
	  for variant in rtl e7 all; do \
	    log=$$variant/$$name.log; \
	    $(stage_passed) || { failed=$$((failed + 1)); echo "FAIL $$variant $$name: $$(grep -m 1 "BENCH FAIL\|ERROR\|rror" $$log || echo "exit $$(cat $$log.rc)")"; }; \
	    [ -s $$variant/$$name.trace ] || { failed=$$((failed + 1)); echo "FAIL $$variant $$name: no port trace"; }; \
	  done; \
	  for variant in e7 all; do \
	    lines=$$(diff rtl/$$name.trace $$variant/$$name.trace | grep -c "^>"); \
	    if [ $$lines != 0 ]; then \
	      echo "DIFFER $$variant $$name: $$lines trace lines, first at edge $$(diff rtl/$$name.trace $$variant/$$name.trace | grep -m 1 "^[<>]" | cut -d " " -f 2)"; \
	    fi; \
	    echo "TRACE $$variant $$lines"; \
	  done; \
	  for variant in rtl e7 all; do grep "^STAGE_RESET " $$variant/$$name.log | sed "s/^STAGE_RESET /STAGE_RESET $$variant /"; done; \
	  grep -c "^STAGE_RESET_INJECT edge" rtl/$$name.log | sed "s/^/INJECTED /"; \
	  case $$name in random-*) echo "START two";; *) echo "START four";; esac; \
	done > verdicts.txt; \
	grep "^FAIL\|^DIFFER" verdicts.txt; \
	awk -v runs=$$total -v expected=$$expected -v failed=$$failed ' \
	  /^START/ { start[$$2]++ } \
	  /^INJECTED/ { injected += $$2 } \
	  /^TRACE/ { if ($$3 > 0) { differ[$$2]++; lines[$$2] += $$3 } } \
	  /^STAGE_RESET / { v = $$2; count[v]++; \
	    for (i = 3; i < NF; i += 2) { \
	      if ($$i == "at_stage") { if (v == "rtl") { split($$(i + 1), hit, "/"); for (s = 1; s <= 5; s++) { stage[s] += hit[s] } } } \
	      else if ($$i == "flush_max") { if ($$(i + 1) + 0 > flush[v]) { flush[v] = $$(i + 1) + 0 } } \
	      else if ($$i == "reset_min") { if (low[v] == "" || $$(i + 1) + 0 < low[v]) { low[v] = $$(i + 1) + 0 } } \
	      else { sum[v, $$i] += $$(i + 1) } } } \
	  END { \
	    printf "runs %d of %d (%d four-state, %d two-state), %d failed, %d injected resets\n", runs, expected, start["four"], start["two"], failed, injected; \
	    printf "core edges %d, transfers %d, reset edges %d\n", sum["rtl", "engine_cycles"] / 8, sum["rtl", "transfers"], sum["rtl", "reset_edges"]; \
	    printf "engine 7: %d resets, %d mid-tile, %d with a tag in flight, %d transfers the mutant makes in reset\n", \
	      sum["rtl", "e7_resets"], sum["rtl", "e7_mid_tile"], sum["rtl", "e7_in_flight"], sum["rtl", "e7_reset_moves"]; \
	    printf "all engines: %d resets, %d with a tag in flight, at stage 2/3/4/5/6: %d/%d/%d/%d/%d\n", \
	      sum["rtl", "resets"], sum["rtl", "in_flight"], stage[1], stage[2], stage[3], stage[4], stage[5]; \
	    printf "tags zero %d reset edges in at most, shortest reset %d edges, shadow apart outside reset %d edges\n", flush["rtl"], low["rtl"], sum["rtl", "differ_run"]; \
	    printf "tags apart from the shadow in reset: RTL engine 7 %d, engine 7 copy %d, all-engine copy %d\n", \
	      sum["rtl", "e7_differ_reset"], sum["e7", "e7_differ_reset"], sum["all", "differ_reset"]; \
	    printf "port traces apart from the RTL: engine 7 copy %d runs (%d lines), all-engine copy %d runs (%d lines)\n", differ["e7"], lines["e7"], differ["all"], lines["all"]; \
	    bad = failed || runs != expected || runs == 0 || count["rtl"] != runs || count["e7"] != runs || count["all"] != runs; \
	    bad = bad || differ["e7"] || differ["all"] || sum["rtl", "differ_run"] || flush["rtl"] > 6 || flush["rtl"] >= low["rtl"]; \
	    bad = bad || sum["e7", "e7_differ_reset"] || sum["all", "differ_reset"]; \
	    bad = bad || !sum["rtl", "e7_in_flight"] || !sum["rtl", "e7_reset_moves"] || !sum["rtl", "e7_differ_reset"]; \
	    printf "probe-stage-reset %s\n", bad ? "FAIL" : "PASS"; exit bad }' verdicts.txt

# -----------------------------------------------------------------------------
# Wrong edits that the probe must catch
# -----------------------------------------------------------------------------

# The early edit sets engine 7's tag at slot 62, which the port traces must
# show. The hold edit keeps a tag through reset, so that a stale transfer
# follows the release, which the engine's own assertion must report.
probe-stage-reset-bad:
	@mkdir -p $(STAGE_OUT)/bad
	@for form in early hold; do \
	  $(MAKE) --no-print-directory probe-stage-reset STAGE_FORM=$$form STAGE_LIST=short STAGE_OUT=$(STAGE_OUT)/bad/$$form \
	    > $(STAGE_OUT)/bad/$$form.log 2>&1; status=$$?; \
	  case $$form in early) caught="^DIFFER e7";; hold) caught="^FAIL e7 .*assertion";; esac; \
	  grep "$$caught" $(STAGE_OUT)/bad/$$form.log | head -n 2 | cut -c 1-150 | sed "s/^/$$form: /"; \
	  grep "^port traces\|^probe-stage-reset [PF]" $(STAGE_OUT)/bad/$$form.log | sed "s/^/$$form: /"; \
	  if [ $$status = 0 ]; then echo "probe-stage-reset-bad: the probe passed the $$form edit"; exit 1; fi; \
	  if ! grep -q "$$caught" $(STAGE_OUT)/bad/$$form.log; then echo "probe-stage-reset-bad: the $$form edit failed for another reason"; exit 1; fi; \
	done; \
	echo "probe-stage-reset-bad: the probe failed on both wrong edits, as it must"

probe-stage-reset-clean:
	rm -rf $(STAGE_OUT)
