#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.steps

# STEPS AND LANES
# A blocked step counts as failed, and its log says why, so that no log of an earlier run stands in for it.
blocked=
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if [ -n "$blocked" ]; then
    echo "not run: $blocked" > "$log"
    echo FAIL >> "$tally"
    echo "FAIL  $name  (0 s), not run: $blocked"
  elif "$@" > "$log" 2>&1; then
    echo PASS >> "$tally"
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    echo FAIL >> "$tally"
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log"
  fi
}

block_on_failure() {
  if [ "$(tail -n 1 "$tally")" != PASS ]; then
    blocked=${blocked:-$1 failed}
  fi
}

lane_pids=()
lane_names=()
lane() {
  local name=$1
  shift
  (
    tally=build/ci/lane_$name.steps
    start=$SECONDS
    echo "LANE $name"
    "$@"
    echo "lane $name took $((SECONDS - start)) s"
  ) > "build/ci/lane_$name.txt" 2>&1 &
  lane_pids+=("$!")
  lane_names+=("$name")
}

# SHARED SOURCES
# Every lane but 1.0's reads release 1.1's copy of the sources, so it is made once, before they start.
# Every make that reaches that copy rewrites its stamp, and two lanes doing so at once would race on the file, so
# their make calls name the copy old (-o) and leave it alone.
tally=build/ci/shared.steps
step eco_sources make eco-sources
eco_blocked=
grep -q FAIL "$tally" && eco_blocked="eco_sources failed"
old_eco_sources=(-o build/counter_clear/design.json)

# THREADS
# The flow stages pin eight threads, so the flow steps take the flow lock in turn and one flow runs at a time, beside
# the function runs with mutants of 1.0 (-j 4) and 1.1 (-j 3): 15 threads. The benches of 2.0, 3.0 and 4.0 (-j 3)
# end while the first flow is still in synthesis, which runs on one thread. Those of 3.0 and 4.0 share a lane and
# run one after the other, so at most two benches run at once.
flow_lock=build/ci/flow.lock

# RELEASE 1.0
release_1_0() {
  step vectors python3 model/gen_cases.py --check
  step signoff_function signoff run signoff/tupelo_mip.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff_function
  step four_state tests/xcheck/run.sh
  step flow flock --verbose "$flow_lock" make repair
  block_on_failure flow
  step floorplan_targets make check-floorplan
  step signoff_early make early
}

# RELEASE 1.1
release_1_1() {
  blocked=$eco_blocked
  step signoff_cc_function signoff run signoff/counter_clear.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff_cc_function
}

# RELEASE 2.0
release_2_0() {
  blocked=$eco_blocked
  step grade_sources make "${old_eco_sources[@]}" grade-sources
  block_on_failure grade_sources
  step signoff_grade_function signoff run signoff/tupelo_mip_125.toml --only lock,design,bench -j 3 \
    --out build/signoff_grade_function
  step grade_flow flock --verbose "$flow_lock" make "${old_eco_sources[@]}" grade-place
  block_on_failure grade_flow
  step grade_floorplan_targets make "${old_eco_sources[@]}" grade-ci-flow
  step signoff_grade_early make "${old_eco_sources[@]}" grade-early
}

# RELEASES 3.0 AND 4.0
# 4.0's sources are 3.0's copy with its own patches. Both benches run before either flow, and a failure of one
# release's bench or flow leaves the other release's steps to run.
release_3_0_and_4_0() {
  blocked=$eco_blocked
  step compact_sources make "${old_eco_sources[@]}" compact-sources
  block_on_failure compact_sources
  local compact_blocked=$blocked
  step lp_sources make "${old_eco_sources[@]}" lp-sources
  block_on_failure lp_sources
  local lp_blocked=$blocked

  blocked=$compact_blocked
  step signoff_compact_function signoff run signoff/tupelo_mip_compact.toml --only lock,design,bench -j 3 \
    --out build/signoff_compact_function
  blocked=$lp_blocked
  step signoff_lp_function signoff run signoff/tupelo_mip_lp.toml --only lock,design,bench -j 3 \
    --out build/signoff_lp_function
  step lp_four_state env XCHECK_DESIGN=build/lp/design.json XCHECK_OUT=build/lp/xcheck tests/xcheck/run.sh
  step lp_proof make "${old_eco_sources[@]}" lp-proof
  step lp_held_word make "${old_eco_sources[@]}" lp-held-word
  step lp_reread make "${old_eco_sources[@]}" lp-reread
  step lp_compare make "${old_eco_sources[@]}" lp-compare

  blocked=$compact_blocked
  step compact_flow flock --verbose "$flow_lock" make "${old_eco_sources[@]}" compact-place
  block_on_failure compact_flow
  step compact_floorplan_targets make "${old_eco_sources[@]}" compact-ci-flow
  step signoff_compact_early make "${old_eco_sources[@]}" compact-early

  blocked=$lp_blocked
  step lp_flow flock --verbose "$flow_lock" make "${old_eco_sources[@]}" lp-place
  block_on_failure lp_flow
  step lp_floorplan_targets make "${old_eco_sources[@]}" lp-ci-flow
  step signoff_lp_early make "${old_eco_sources[@]}" lp-early
}

# LANES
lane 1.0 release_1_0
lane 1.1 release_1_1
lane 2.0 release_2_0
lane 3.0+4.0 release_3_0_and_4_0

# RESULTS
stopped=0
for index in "${!lane_pids[@]}"; do
  name=${lane_names[$index]}
  wait "${lane_pids[$index]}"
  status=$?
  echo
  cat "build/ci/lane_$name.txt"
  if [ "$status" -ne 0 ]; then
    stopped=$((stopped + 1))
    echo "FAIL  lane $name stopped with status $status before its end"
  fi
done
echo

grep -h "^SIGNOFF\|^figures" build/ci/signoff_function.log build/ci/signoff_cc_function.log \
  build/ci/signoff_grade_function.log build/ci/signoff_compact_function.log build/ci/signoff_lp_function.log \
  build/ci/signoff_early.log build/ci/signoff_grade_early.log build/ci/signoff_compact_early.log \
  build/ci/signoff_lp_early.log 2>/dev/null
passed=$(cat build/ci/*.steps | grep -c PASS)
failed=$(($(cat build/ci/*.steps | grep -c FAIL) + stopped))
echo "$passed passed, $failed failed, $SECONDS s in all"
[ "$failed" -eq 0 ]
