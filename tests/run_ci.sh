#!/usr/bin/env bash
# Runs the landing checks in order and reports each one.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

# FUNCTION
step vectors python3 model/gen_cases.py --check
step signoff_function signoff run signoff/tupelo_mip.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_function
step four_state tests/xcheck/run.sh

# RELEASE 1.1 FUNCTION
step eco_sources make eco-sources
step signoff_cc_function signoff run signoff/counter_clear.toml --only lock,design,bench,coverage,mutants -j 8 \
  --out build/signoff_cc_function

# RELEASE 2.0 FUNCTION
step grade_sources make grade-sources
step signoff_grade_function signoff run signoff/tupelo_mip_125.toml --only lock,design,bench -j 8 \
  --out build/signoff_grade_function

# FLOW THROUGH PLACEMENT
step flow make repair
step floorplan_targets make check-floorplan
step signoff_early make early

# RELEASE 2.0 FLOW THROUGH GLOBAL PLACEMENT
step grade_flow make grade-place
step grade_floorplan_targets make grade-ci-flow
step signoff_grade_early make grade-early

grep -h "^SIGNOFF\|^figures" build/ci/signoff_function.log build/ci/signoff_cc_function.log \
  build/ci/signoff_grade_function.log build/ci/signoff_early.log build/ci/signoff_grade_early.log 2>/dev/null
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
