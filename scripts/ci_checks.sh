#!/usr/bin/env bash
# Landing checks of Sorotin-CSE
set -uo pipefail

cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
jobs="${CI_CORES:-6}"

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name="$1"
  shift
  echo "ci: === $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Sign-off verdicts: OPEN or PARTIAL pass, FAIL and ERROR do not
verdict() {
  local log="$1"
  shift
  "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  tail -n 1 "$log" | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)" && [ "$status" -eq 0 ]
}

mkdir -p build/ci

# Function at both levels, side by side
# Coverage joins the bench and mutants from RTL freeze on.
function_checks="lock,design,bench,coverage,mutants"
verdict build/ci/function_top.log \
  signoff run signoff/sorotin_cse.toml --only $function_checks -j $jobs --out build/ci/function_top > /dev/null &
top_pid=$!
step "function cse_agent" verdict build/ci/function_agent.log \
  signoff run signoff/cse_agent.toml --only $function_checks -j $jobs --out build/ci/function_agent

# Partition through global placement, with its flow checks
step "cse_agent placement" make agent-place NUM_CORES=$jobs
step "cse_agent floorplan check" make agent-check NUM_CORES=$jobs

# Top level's function checks
step "function sorotin_cse" wait $top_pid
cat build/ci/function_top.log
step "four-state reset check" python3 scripts/xcheck.py
step "STATUS crossing test" python3 scripts/status_crossing.py

# Constraints and taps before routing, at every level
step "top synthesis" make top-synth NUM_CORES=$jobs
step "early cse_agent" verdict build/ci/early_agent.log \
  signoff run signoff/cse_agent.toml --early build/cse_agent/results/asap7/cse_agent/base/3_3_place_gp.odb
step "early sorotin_cse" verdict build/ci/early_top.log \
  signoff run signoff/sorotin_cse.toml --early build/sorotin_cse/results/asap7/sorotin_cse/base/1_2_yosys.v

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
