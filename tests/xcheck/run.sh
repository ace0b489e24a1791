#!/usr/bin/env bash
# Four-state check in Icarus: no control output is unknown after each reset.
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${XCHECK_OUT:-build/xcheck}
design=${XCHECK_DESIGN:-design.json}
mkdir -p "$out"
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t rtl <<< "$files"
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
  tb/cells/sg13g2_slgcp_1.v tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv "${rtl[@]}" tests/xcheck/xcheck_tb.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "XCHECK FAIL: the bench did not build"; exit 1; }
vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -qx "XCHECK PASS" "$out/run.log" && ! grep -q "XCHECK FAIL" "$out/run.log"
