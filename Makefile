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

# The own clock and layout checks of the final layout, then the sign-off
# command on it. Give SIGNOFF_ARGS=--record to record the run.
.PHONY: signoff

SIGNOFF_ARGS ?=

signoff:
	$(MAKE) --no-print-directory checks
	signoff run signoff/fbc.toml $(SIGNOFF_ARGS)
