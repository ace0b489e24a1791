#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

design=${DESIGN:-build/lp/design.json}
out=${REREAD_OUT:-build/lp/reread}

fail() {
  echo "REREAD FAIL: $*"
  exit 1
}

[ -f "$design" ] || fail "$design is missing"
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
[ "${#files[@]}" -gt 0 ] || fail "$design names no sources"
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

rm -rf "${out:?}"
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module reread_tb --Mdir "$out/obj" -o reread_tb \
  "${files[@]}" tb/cells/sg13g2_slgcp_1.v tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv lp/reread/reread_tb.sv \
  > "$out/build.log" 2>&1
[ -x "$out/obj/reread_tb" ] || { tail -n 20 "$out/build.log"; fail "the build failed (see $out/build.log)"; }

timeout 120 "$out/obj/reread_tb" +period_ns=8.696 > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
[ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] || fail "the run ended with status $status: $last"
echo "REREAD PASS"
