#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${SCAN_OUT:-build/checks/scan}
export SCAN_OUT=$out
export SCAN_CHAINS=${SCAN_CHAINS:-build/flow/results/scan_chains.txt}
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"

# NETLIST AND PROBES
openroad -no_init -no_splash -threads 4 -exit tests/scan/prepare.tcl > "$out/prepare.log" 2>&1
status=$?
grep -E "^(scan_|chain |FAIL|not on)" "$out/prepare.log"
[ $status -eq 0 ] && grep -q "^prepared" "$out/prepare.log" || fail "the netlist or the chain file could not be prepared, see $out/prepare.log"

# CELL MODELS
# Cells come from the Liberty functions. The kit's own models are UDPs whose flops update in the active region, so
# behind a clock tree with no delays a flop can take its neighbour's new value. The clock gate has no Liberty
# function and uses the project's model.
yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  || fail "the cell models could not be written from $liberty"

# SIMULATION
# Icarus is used for its four states, so that an unknown after capture is seen as one.
iverilog -g2012 -o "$out/scan.vvp" -s scan_tb -I "$out" \
  rtl/tupelo_pkg.sv "$out/cells.v" tb/cells/sg13g2_slgcp_1.v tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
  "$out/netlist.v" tests/scan/scan_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "the testbench did not build"; }
vvp -n "$out/scan.vvp" > "$out/run.log" 2>&1
status=$?
grep -v "^SCAN \(PASS\|FAIL\)$\|finish called" "$out/run.log"

# The macro model reports collisions and unknown controls with $error, which Icarus prints and survives.
errors=$(grep -c "^ERROR" "$out/run.log")
echo "scan_model_errors $errors"
[ $status -eq 0 ] || fail "the simulation ended with status $status"
[ "$errors" -eq 0 ] || fail "the macro model reported $errors errors"
[ "$(grep -x "SCAN \(PASS\|FAIL\)" "$out/run.log" | tail -n 1)" = "SCAN PASS" ] || fail "the testbench did not pass"
echo "SCAN PASS"
