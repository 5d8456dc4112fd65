# =============================================================================
# Makefile  Hagondange-FBC build, flow and checks
# =============================================================================

BUILD ?= build
export BUILD

# Tool-specific targets and settings
include $(wildcard tools/*.mk)

.PHONY: test model-check cases

# Model and cases
model-check:
	python3 model/check_model.py

cases:
	python3 model/gen_cases.py

# Landing checks, as CI runs them
test:
	tests/landing.sh

# -----------------------------------------------------------------------------
# Routed-stage gate
# -----------------------------------------------------------------------------

.PHONY: check-route check-route-bad

ROUTE_REPORT = $(BUILD)/flow/final/report.txt
ROUTE_STAGE  = $(BUILD)/flow/route/report.txt
ROUTE_BAD    = $(BUILD)/flow/route_bad

check-route:
	python3 checks/route_gate.py --report $(ROUTE_REPORT) --route-report $(ROUTE_STAGE) --pending signoff/pending

# The gate must fail on a copy of the report with one hold slack below zero.
check-route-bad:
	@mkdir -p $(ROUTE_BAD)
	sed -E '0,/^(func +clk_core +fast +hold +)[0-9.]+/s//\1-1.0/' $(ROUTE_REPORT) > $(ROUTE_BAD)/report.txt
	@if cmp -s $(ROUTE_REPORT) $(ROUTE_BAD)/report.txt; then echo "check-route-bad: no slack was changed"; exit 1; fi
	@python3 checks/route_gate.py --report $(ROUTE_BAD)/report.txt --route-report $(ROUTE_STAGE) --pending signoff/pending \
	  > $(ROUTE_BAD)/gate.log 2>&1; status=$$?; grep -E '^(FAIL|route gate)' $(ROUTE_BAD)/gate.log; \
	  if [ $$status -ne 1 ]; then echo "check-route-bad: the gate ended $$status, not 1"; exit 1; fi; \
	  echo "check-route-bad: the gate failed on a negative hold slack, as it must"

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The whole build from the sources, the specification's own scripts that the
# sign-off command does not cover, and the hold account with release 1.1's
# cell target, then the sign-off command on the final layout. Own scripts and sign-off run even when an earlier one misses, and
# the target fails if any did. Give SIGNOFF_ARGS=--record to record the run.
.PHONY: signoff signoff-build own-checks flat-check flat-check-bad

SIGNOFF_ARGS ?=
OWN_DIR       = $(BUILD)/own
OWN_CHECKS    = sim-scan sim-reset4 sim-divider checks hold-account flat-check

signoff-build:
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory views

own-checks:
	@mkdir -p $(OWN_DIR)
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	  echo "=== $$target"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target > $(OWN_DIR)/$$target.log 2>&1; status=$$?; \
	  tail -n 12 $(OWN_DIR)/$$target.log; \
	  if [ $$status -ne 0 ]; then failed="$$failed $$target"; verdict=FAIL; else verdict=PASS; fi; \
	  echo "=== $$target $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; \
	echo "own checks: all pass"

# The final netlist must hold the top module alone, so the block is timed
# flat and no cross-level timing applies.
flat-check:
	@modules=$$(grep -c '^module ' $(FINAL)/fbc.v) || true; \
	if [ "$$modules" != 1 ]; then echo "flat-check FAIL: $(FINAL)/fbc.v holds $$modules modules"; exit 1; fi; \
	echo "flat-check PASS: $(FINAL)/fbc.v holds one module ($$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(FINAL)/fbc.v)), the block is flat and no cross-level timing applies"

# The same check on a copy of the netlist with a second module must fail.
flat-check-bad:
	@mkdir -p $(OWN_DIR)/bad/final
	@{ cat $(FINAL)/fbc.v; printf 'module fbc_partition ();\nendmodule\n'; } > $(OWN_DIR)/bad/final/fbc.v
	@$(MAKE) --no-print-directory flat-check FINAL=$(OWN_DIR)/bad/final > $(OWN_DIR)/bad/flat.log 2>&1; status=$$?; \
	  cat $(OWN_DIR)/bad/flat.log; \
	  if [ $$status -eq 0 ]; then echo "flat-check-bad: two modules passed"; exit 1; fi; \
	  echo "flat-check-bad: the check failed on two modules, as it must"

signoff:
	@$(MAKE) --no-print-directory signoff-build || { echo "signoff: the build failed"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run signoff/fbc.toml $(SIGNOFF_ARGS) || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: an own check or the sign-off run missed"; fi; \
	exit $$status
