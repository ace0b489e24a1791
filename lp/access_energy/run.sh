#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

source=${SOURCE:-build/lp/src}
folder=${SIGNOFF_FOLDER:?SIGNOFF_FOLDER names the sign-off folder whose power run is corrected}
out=${ENERGY_OUT:-build/lp/access_energy}
liberty=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

fail() {
  echo "ACCESS ENERGY FAIL: $*"
  exit 1
}

# SOURCES
period_ns=$(sed -n 's/^period_ns=\([0-9.]*\)$/\1/p' tb/run_bench.sh)
[ -n "$period_ns" ] || fail "no clock period in tb/run_bench.sh"
[ -f "$source/design.json" ] || fail "$source/design.json is missing"
[ -f "$liberty" ] || fail "$liberty is missing"
files=$(python3 -c '
import json, sys
source = sys.argv[1]
design = json.load(open(f"{source}/design.json"))
names = design["files"] + ["tb/cells/sg13g2_slgcp_1.v", "tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]
names += design["bench"]["files"]
print("\n".join(f"{source}/{name}" for name in names))' "$source") || fail "cannot read $source/design.json"
for file in $files lp/access_energy/state_count.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

# BUILD AND RUN
# The sustained workload is the run that sign-off's power check simulates.
rm -rf "${out:?}"
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module tupelo_tb --Mdir "$out/obj" -o tupelo_tb \
  $files lp/access_energy/state_count.sv > "$out/build.log" 2>&1
[ -x "$out/obj/tupelo_tb" ] || { tail -n 20 "$out/build.log"; fail "the build failed (see $out/build.log)"; }
timeout 1200 "$out/obj/tupelo_tb" +test=workload "+period_ns=$period_ns" "+state_count=$out/states.txt" \
  > "$out/workload.log" 2>&1
status=$?
last=$(grep -v -e '^FIGURE ' -e '^- ' "$out/workload.log" | tail -n 1)
[ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] || fail "the workload run ended with status $status: $last"

# GOAL
# The power goal of the locked limits, where ENERGY_LIMITS names them.
goal=()
if [ -n "${ENERGY_LIMITS:-}" ]; then
  value=$(python3 -c '
import sys, tomllib
goals = tomllib.load(open(sys.argv[1], "rb")).get("goal", [])
print(*[goal["max"] for goal in goals if goal.get("figure") == "power_mw"])' "$ENERGY_LIMITS") \
    || fail "cannot read $ENERGY_LIMITS"
  [[ "$value" =~ ^[0-9.]+$ ]] || fail "$ENERGY_LIMITS has no single power_mw goal"
  goal=("$value")
fi

python3 lp/access_energy/energy.py "$folder" "$out/states.txt" "$liberty" "${goal[@]}"
