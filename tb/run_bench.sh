#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/verif
runs=(workload decode core_reset axi_reset backpressure commit_stall gapped extremes axi_order last_early latency13 random)
period_ns=8.695

# RTL FILE LIST
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  rtl=(rtl/tupelo_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/tupelo_pkg.sv ] || rtl+=("$file")
  done
fi

# BUILD
mkdir -p "$build"
python3 model/gen_cases.py --check
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module tupelo_tb --Mdir "$build/obj" -o tupelo_tb \
  "${rtl[@]}" tb/cells/sg13g2_slgcp_1.v tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv tb/tupelo_tb.sv \
  > "$build/build.log" 2>&1 || { tail -n 30 "$build/build.log"; exit 1; }

# RUNS
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  log="$build/$run.log"
  start=$(date +%s.%N)
  "$build/obj/tupelo_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator prints its own lines after $finish, so the verdict is the last line before them.
  last=$(grep -v -e '^FIGURE ' -e '^- ' "$log" | tail -n 1)
  if [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" -e "file not found" "$log"; then
    failed=1
  fi
  printf '%-14s %6.2f s  %s\n' "$run" "$seconds" "$last"
done
printf 'total          %6.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit "$failed"
