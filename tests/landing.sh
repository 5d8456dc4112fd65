#!/usr/bin/env bash
# =============================================================================
# landing.sh  Landing checks of every configuration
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

# Sign-off verdict of a configuration (fbc, fbc_eco1, fbc8, fbc8_1250) must
# be PASS, OPEN or PARTIAL
config_signoff_step() {
  local name=$1 config=$2
  shift 2
  step "$name" bash -c 'signoff run "signoff/$0.toml" "$@" | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"' "$config" "$@"
}

# Steps that run beside the others, in order, each with its own log and
# time. start_steps takes NAME COMMAND pairs, the command as one string, and
# a step that follows a failed one is not run and counts as failed.
start_steps() {
  local chain=$1
  shift
  (
    local broken=0
    while [ $# -ge 2 ]; do
      local name=$1 command=$2
      shift 2
      if [ "$broken" -ne 0 ]; then
        echo "not run: an earlier step of the chain failed" > "$out/$name.log"
        echo "1 0" > "$out/$name.status"
        continue
      fi
      local start=$SECONDS
      bash -c "$command" > "$out/$name.log" 2>&1
      local status=$?
      echo "$status $((SECONDS - start))" > "$out/$name.status"
      [ "$status" -eq 0 ] || broken=1
    done
  ) &
  eval "chain_${chain//-/_}=$!"
}

join_steps() {
  local chain=$1
  shift
  local job
  eval "job=\$chain_${chain//-/_}"
  wait "$job"
  local name status seconds
  for name in "$@"; do
    if ! read -r status seconds < "$out/$name.status"; then
      status=1
      seconds=0
    fi
    if [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
      echo "PASS  $name  ($seconds s, beside the steps above)"
    else
      failed=$((failed + 1))
      echo "FAIL  $name  ($seconds s, beside the steps above), last lines of $out/$name.log:"
      tail -n 20 "$out/$name.log" | sed 's/^/      /'
    fi
  done
}

# Model and cases
step model-check python3 model/check_model.py --quick

# Shift mode entered with a band in flight, with the RTL's checks on
step shift-mode make sim-shift

# Lock, design, bench and coverage, and the mutants beside the rest
step lock signoff lock
config_signoff_step bench fbc --only lock,design,bench --out build/signoff/landing-bench
config_signoff_step coverage fbc --only coverage --out build/signoff/landing-coverage
start_steps mutants mutants 'signoff run signoff/fbc.toml --only mutants --out build/signoff/landing-mutants | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"'

# Derivative fbc8: its tree, the tree step's failure on a patch that
# touches the bench, its lock, design and bench, and its synthesis. Its
# layout then runs beside the release's, each on its own pinned threads.
step fbc8-tree make fbc8-tree
step fbc8-patch-scope-bad make fbc8-patch-scope-bad
config_signoff_step fbc8-bench fbc8 --only lock,design,bench --out build/signoff/landing-fbc8-bench
step fbc8-synth make fbc8-synth

# Speed grade fbc8_1250 and ECO 2 on it: their trees and their lock, design
# and bench at 0.8 ns. The grade's layout, its own scripts and sign-off, and
# ECO 2's stage, scripts and sign-off stay in make signoff (README). The
# derivative's layout runs beside the release's.
step fbc8_1250-tree make fbc8_1250-tree
config_signoff_step fbc8_1250-bench fbc8_1250 --only lock,design,bench --out build/signoff/landing-fbc8_1250-bench
step fbc8_1250_eco2-tree make fbc8_1250_eco2-tree
config_signoff_step fbc8_1250_eco2-bench fbc8_1250_eco2 --only lock,design,bench --out build/signoff/landing-fbc8_1250_eco2-bench
start_steps fbc8 \
  fbc8-layout 'make fbc8-final' \
  fbc8-route-gate 'make fbc8-route-gate' \
  fbc8-route-gate-overflow-bad 'make fbc8-route-gate-overflow-bad' \
  fbc8-early 'signoff run signoff/fbc8.toml --early build/fbc8/flow/final/fbc.def --out build/signoff/landing-fbc8-early | tee /dev/stderr | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"'

# Layout at full size
step synth make synth
step equiv make equiv
step place make place
step equiv-place make equiv-place
step floorplan-check make check-floorplan
step floorplan-check-bad make check-floorplan-bad
step floorplan-check-setting-bad make check-floorplan-setting-bad

# Clock trees, routing and ECO at full size, then the last netlist, the
# routed layers and the early sign-off on the final layout
step cts make cts
step route make final
step route-gate make check-route
step route-gate-bad make check-route-bad
step route-gate-overflow-bad make check-route-overflow-bad
step equiv-final make equiv-place EQUIV_STAGE=eco
step scan-shift make sim-scan
step scan-shift-broken make sim-scan-broken
step hold-account make hold-account
step hold-account-bad make hold-account-bad
step floorplan-check-routed make check-floorplan FLOORPLAN_ROUTED=build/flow/final/fbc.def
config_signoff_step early fbc --early build/flow/final/fbc.def --out build/signoff/landing-early

# ECO 1: the patched copy's lock, design and bench. The cones, the stage's
# clock check on a moved flop, the stage itself and its checks stay in make
# signoff (README, section on CI).
step eco1-tree make eco1-tree
config_signoff_step eco1-bench fbc_eco1 --only lock,design,bench --out build/signoff/landing-eco1-bench

# The release's mutants, and the derivative's layout to its final stage,
# its routed-stage gate and the early sign-off on its final layout
join_steps mutants mutants
join_steps fbc8 fbc8-layout fbc8-route-gate fbc8-route-gate-overflow-bad fbc8-early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
