#!/usr/bin/env bash
# =============================================================================
# landing.sh  Landing checks of the release and ECO 1
# =============================================================================

set -u
cd "$(dirname "$0")/.."

out=build/landing
mkdir -p "$out"
passed=0
failed=0

step() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 20 "$log" | sed 's/^/      /'
  fi
}

# Sign-off verdict must be PASS, OPEN or PARTIAL
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run signoff/fbc.toml "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

eco1_signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run signoff/fbc_eco1.toml "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' _ "$@"
}

# Model and cases
step model-check python3 model/check_model.py --quick

# Lock, design, bench, coverage and mutants
step lock signoff lock
signoff_step bench --only lock,design,bench --out build/signoff/landing-bench
signoff_step coverage --only coverage --out build/signoff/landing-coverage
signoff_step mutants --only mutants --out build/signoff/landing-mutants

# Layout at full size
step synth make synth
step equiv make equiv
step place make place
step equiv-place make equiv-place
step floorplan-check make check-floorplan
step floorplan-check-bad make check-floorplan-bad

# Clock trees, routing and ECO at full size, then the last netlist, the
# routed layers and the early sign-off on the final layout
step cts make cts
step route make final
step route-gate make check-route
step route-gate-bad make check-route-bad
step equiv-final make equiv-place EQUIV_STAGE=eco
step scan-shift make sim-scan
step scan-shift-broken make sim-scan-broken
step hold-account make hold-account
step hold-account-bad make hold-account-bad
step floorplan-check-routed make check-floorplan FLOORPLAN_ROUTED=build/flow/final/fbc.def
signoff_step early --early build/flow/final/fbc.def --out build/signoff/landing-early

# ECO 1: the patched copy's lock, design and bench, its cones, and the
# stage's clock check on a flop moved to another gate. The whole stage and
# its checks stay in make signoff (README, section on CI).
step eco1-tree make eco1-tree
eco1_signoff_step eco1-bench --only lock,design,bench --out build/signoff/landing-eco1-bench
step eco1-cones make eco1-cones
step eco1-clock-bad make eco1-clock-bad

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
