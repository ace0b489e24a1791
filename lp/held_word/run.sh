#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

source=${SOURCE:-build/lp/src}
out=${HELD_WORD_OUT:-build/lp/held_word}

fail() {
  echo "HELD WORD FAIL: $*"
  exit 1
}

files=()
for file in rtl/tupelo_pkg.sv rtl/clock_gate.sv rtl/texel_sram.sv rtl/texel_bank.sv \
  tb/cells/sg13g2_slgcp_1.v tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv; do
  [ -f "$source/$file" ] || fail "$source/$file is missing"
  files+=("$source/$file")
done

rm -rf "${out:?}"
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module held_word_tb --Mdir "$out/obj" -o held_word_tb \
  "${files[@]}" lp/held_word/held_word_tb.sv > "$out/build.log" 2>&1
[ -x "$out/obj/held_word_tb" ] || { tail -n 20 "$out/build.log"; fail "the build failed (see $out/build.log)"; }

timeout 600 "$out/obj/held_word_tb" +verilator+seed+1 +verilator+rand+reset+2 > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
[ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] || fail "the run ended with status $status: $last"
echo "HELD WORD PASS"
