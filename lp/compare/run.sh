#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

base_source=${BASE_SOURCE:-build/compact/src}
lp_source=${LP_SOURCE:-build/lp/src}
out=${COMPARE_OUT:-build/lp/compare}
monitors=(lp/compare/trace_files.sv lp/compare/port_trace.sv lp/compare/sram_trace.sv)
start=$(date +%s)

fail() {
  echo "COMPARE FAIL: $*"
  exit 1
}

# BENCH RUNS
# The same runs and clock period as the bench's own script.
read -r -a runs <<< "$(sed -n 's/^runs=(\(.*\))$/\1/p' tb/run_bench.sh)"
period_ns=$(sed -n 's/^period_ns=\([0-9.]*\)$/\1/p' tb/run_bench.sh)
[ "${#runs[@]}" -gt 0 ] || fail "no run list in tb/run_bench.sh"
[ -n "$period_ns" ] || fail "no clock period in tb/run_bench.sh"

# SOURCES
# Each folder's own design.json names its RTL and bench, relative to the folder.
declare -A files
for name in base lp; do
  if [ "$name" = base ]; then source=$base_source; else source=$lp_source; fi
  [ -f "$source/design.json" ] || fail "$source/design.json is missing"
  list=$(python3 -c '
import json, sys
source = sys.argv[1]
design = json.load(open(f"{source}/design.json"))
names = design["files"] + ["tb/cells/sg13g2_slgcp_1.v", "tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]
names += design["bench"]["files"]
print("\n".join(f"{source}/{name}" for name in names))' "$source") || fail "cannot read $source/design.json"
  for file in $list "${monitors[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
  done
  files[$name]=$list
done

# The traces are compared edge by edge, so both builds must run one bench with one macro model.
bench_of() {
  sed -n '/\/tb\//p' <<< "${files[$1]}" | xargs cat | sha256sum
}
[ "$(bench_of base)" = "$(bench_of lp)" ] || fail "$base_source and $lp_source do not share one bench and cell models"

# BUILD
for name in base lp; do
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module tupelo_tb --Mdir "$out/$name/obj" -o tupelo_tb \
    ${files[$name]} "${monitors[@]}" > "$out/$name/build.log" 2>&1
  status=$?
  if [ "$status" != 0 ] || [ ! -x "$out/$name/obj/tupelo_tb" ]; then
    tail -n 20 "$out/$name/build.log"
    fail "the $name build failed (see $out/$name/build.log)"
  fi
done

# RUNS
# Four simulations at a time. The bench reads tests/cases from the repository's root.
simulate() {
  local directory=$out/$1
  timeout 1200 "$directory/obj/tupelo_tb" "+test=$2" "+period_ns=$period_ns" \
    "+port_trace=$directory/$2.ports" "+sram_trace=$directory/$2.srams" > "$directory/$2.log" 2>&1
  echo $? > "$directory/$2.status"
}

for name in base lp; do
  for run in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
      wait -n
    done
    simulate "$name" "$run" &
  done
done
wait

# Verilator prints its own lines after $finish, so the verdict is the last line before them.
verdict() {
  local log=$out/$1/$2.log
  local last

  [ -f "$log" ] || { echo "no log"; return; }
  last=$(grep -v -e '^FIGURE ' -e '^- ' "$log" | tail -n 1)
  if [ "$(cat "$out/$1/$2.status" 2>/dev/null)" != 0 ]; then
    echo "exit status $(cat "$out/$1/$2.status" 2>/dev/null), last line: $last"
  elif [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" -e "file not found" "$log"; then
    echo "last line: $last"
  else
    echo pass
  fi
}

# Prints the first line at which two traces differ, from either side.
first_difference() {
  local report
  local line

  report=$(cmp "$2" "$3" 2>&1)
  line=$(grep -o 'line [0-9]*' <<< "$report" | head -n 1 | cut -d ' ' -f 2)
  if grep -q 'which is empty' <<< "$report"; then
    line=1
  elif grep -q 'EOF on' <<< "$report"; then
    line=$((line + 1))
  fi
  echo "$1 differs at line $line"
  echo "    3.0: $(sed -n "${line}{p;q}" "$2")"
  echo "    4.0: $(sed -n "${line}{p;q}" "$3")"
}

# COMPARISON
# Port traces and port B must match line for line. Every port-A read of 4.0
# must be one of 3.0's, at the same edge, macro and address.
failed=0
first_failure=""
first_trace=""
total_reads=0
printf '%-14s %8s %10s %10s  %s\n' test edges "3.0 reads" "4.0 reads" result
for run in "${runs[@]}"; do
  findings=()
  traced=1
  for name in base lp; do
    outcome=$(verdict "$name" "$run")
    [ "$outcome" = pass ] || findings+=("$name run: $outcome")
    for trace in ports srams; do
      if [ ! -s "$out/$name/$run.$trace" ]; then
        findings+=("$name $trace trace is missing or empty")
        traced=0
      fi
    done
  done

  # A failed run is still compared where it left traces, to show where it went apart.
  edges=-
  base_reads=-
  lp_reads=-
  if [ "$traced" = 1 ]; then
    for name in base lp; do
      trace=$out/$name/$run.srams
      if ! awk 'NF != 10 || $3 != "A" || $6 != "B" || $1 !~ /^[0-9]+$/ || $4 !~ /^[01]$/ { exit 1 }' "$trace"; then
        findings+=("$name macro trace has an unparsed line or an unknown read enable")
      fi
      awk '$4 == "1" { print $1, $2, $5 }' "$trace" | LC_ALL=C sort --parallel=4 > "$out/$name/$run.reads"
      awk '{ print $1, $2, $7, $8, $9, $10 }' "$trace" | LC_ALL=C sort --parallel=4 -s -n -k 1,1 -k 2,2 > "$out/$name/$run.port_b"
    done
    edges=$(wc -l < "$out/base/$run.ports")
    base_reads=$(wc -l < "$out/base/$run.reads")
    lp_reads=$(wc -l < "$out/lp/$run.reads")
    total_reads=$((total_reads + base_reads))

    if ! cmp -s "$out/base/$run.ports" "$out/lp/$run.ports"; then
      findings+=("$(first_difference "port trace" "$out/base/$run.ports" "$out/lp/$run.ports")")
    fi
    if ! cmp -s "$out/base/$run.port_b" "$out/lp/$run.port_b"; then
      findings+=("$(first_difference "port B" "$out/base/$run.port_b" "$out/lp/$run.port_b")")
    fi
    extra=$(LC_ALL=C comm -13 "$out/base/$run.reads" "$out/lp/$run.reads" | sort -n -k 1,1 | head -n 1)
    if [ -n "$extra" ]; then
      findings+=("4.0 reads what 3.0 does not (edge, macro, address): $extra")
    fi
  fi

  if [ "${#findings[@]}" = 0 ]; then
    printf '%-14s %8s %10s %10s  pass\n' "$run" "$edges" "$base_reads" "$lp_reads"
  else
    printf '%-14s %8s %10s %10s  FAIL\n' "$run" "$edges" "$base_reads" "$lp_reads"
    printf '  %s\n' "${findings[@]}"
    failed=1
    first_failure=${first_failure:-"$run: ${findings[0]}"}
    for finding in "${findings[@]}"; do
      if [ -z "$first_trace" ] && grep -q -e '^port' -e '^4.0 reads' <<< "$finding"; then
        first_trace="$run: $finding"
      fi
    done
  fi
done

# A monitor that never sees a read would pass the read check on any design.
if [ "$failed" = 0 ] && [ "$total_reads" = 0 ]; then
  failed=1
  first_failure="3.0 reads nothing on port A in any run"
fi

echo "wall time $(($(date +%s) - start)) s"
if [ "$failed" = 0 ]; then
  echo "COMPARE PASS"
else
  echo "COMPARE FAIL: $first_failure"
  if [ -n "$first_trace" ] && [ "$first_trace" != "$first_failure" ]; then
    echo "first trace difference, $first_trace"
  fi
  exit 1
fi
