#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

source=${1:-build/counter_clear/src}
work=build/counter_clear/mutants
runs=(workload decode core_reset axi_reset backpressure commit_stall gapped extremes axi_order last_early
  latency13 random)
period_ns=8.695
parallel=3

# BUILD AND RUN ONE BENCH
# Prints the runs that fail, "build" when Verilator stops, and nothing when every run passes.
check() {
  local folder=$work/$1
  local rtl failed=""
  mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$folder/src/design.json")
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module tupelo_tb --Mdir "$folder/obj" -o tupelo_tb \
      "${rtl[@]/#/$folder/src/}" "$folder/src/tb/cells/sg13g2_slgcp_1.v" \
      "$folder/src/tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv" "$folder/src/tb/tupelo_tb.sv" \
      > "$folder/build.log" 2>&1; then
    echo build
    return
  fi
  for run in "${runs[@]}"; do
    local log=$folder/$run.log last
    timeout 120 "$folder/obj/tupelo_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
    last=$(grep -v -e '^FIGURE ' -e '^- ' "$log" | tail -n 1)
    if [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$log"; then
      failed+="$run "
    fi
  done
  echo "$failed"
}

prepare() {
  rm -rf "${work:?}/$1"
  mkdir -p "$work/$1"
  cp -r "$source" "$work/$1/src"
}

# MODEL AND UNMUTATED BENCH
rm -rf "$work"
mkdir -p "$work"
python3 "$source/model/gen_cases.py" --check --out tests/cases || exit 1
prepare unmutated
result=$(check unmutated)
if [ -n "$result" ]; then
  echo "the unmutated bench fails: $result(logs in $work/unmutated)"
  exit 1
fi
echo "unmutated bench passes every run"

# MUTANTS
# Each patch changes one new line of the patched copy. A mutant is caught when a run fails or hangs.
mutants=()
for patch in eco/counter_clear/mutants/*.patch; do
  name=$(basename "$patch" .patch)
  mutants+=("$name")
  prepare "$name"
  if ! patch -d "$work/$name/src" -p1 --quiet --no-backup-if-mismatch < "$patch"; then
    echo "patch" > "$work/$name/result"
    continue
  fi
  check "$name" > "$work/$name/result" &
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
done
wait

# EQUIVALENT MUTANTS
# A listed mutant may survive when the proof in eco/counter_clear/proof shows it equivalent in functional mode. A
# listed mutant that a run catches, whose proof does not pass, or a name without a patch fails the runner.
declare -A equivalent=()
status=0
while read -r name reason; do
  [ -n "$name" ] || continue
  equivalent[$name]=$reason
  if [ ! -f "eco/counter_clear/mutants/$name.patch" ]; then
    echo "$name is listed as equivalent but has no patch"
    status=1
  fi
done < eco/counter_clear/mutants/equivalent.txt

caught=0
listed=0
for name in "${mutants[@]}"; do
  result=$(cat "$work/$name/result")
  case "$result" in
    build | patch)
      printf '%-30s %s does not apply\n' "$name" "$result"
      status=1 ;;
    "")
      if [ -n "${equivalent[$name]+listed}" ]; then
        if eco/counter_clear/proof/run.sh "$name" "$source" > "$work/$name/proof.log" 2>&1; then
          printf '%-30s survived, proved equivalent in functional mode\n' "$name"
          listed=$((listed + 1))
        else
          printf '%-30s survived, and its equivalence proof did not pass (%s)\n' "$name" "$work/$name/proof.log"
          status=1
        fi
      else
        printf '%-30s survived\n' "$name"
        status=1
      fi ;;
    *)
      printf '%-30s caught by %s\n' "$name" "$result"
      caught=$((caught + 1))
      if [ -n "${equivalent[$name]+listed}" ]; then
        echo "$name is listed as equivalent but was caught"
        status=1
      fi ;;
  esac
done
echo "caught $caught of ${#mutants[@]}, $listed survived and proved equivalent in functional mode"
exit "$status"
