#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "ESTIMATE FAIL: $1"
  exit 1
}

[ -n "${ESTIMATE_ODB:-}" ] || fail "ESTIMATE_ODB is not set"
[ -n "${ESTIMATE_OUT:-}" ] || fail "ESTIMATE_OUT is not set"
[ -f "$ESTIMATE_ODB" ] || fail "database $ESTIMATE_ODB does not exist"
export ESTIMATE_SDC=${ESTIMATE_SDC:-constraints/func.sdc}
export ESTIMATE_SPEF=${ESTIMATE_SPEF:-}
[ -f "$ESTIMATE_SDC" ] || fail "constraints $ESTIMATE_SDC do not exist"
[ -z "$ESTIMATE_SPEF" ] || [ -f "$ESTIMATE_SPEF" ] || fail "parasitics $ESTIMATE_SPEF do not exist"
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
liberty=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f "$liberty" ] || fail "cell library $liberty does not exist"

# The folder is emptied of an earlier estimate only, never of anything else.
out=$(realpath -m "$ESTIMATE_OUT")
if [ -d "$out" ] && [ -n "$(ls -A "$out")" ] && [ ! -f "$out/.estimate" ]; then
  fail "$out is not empty and holds no earlier estimate"
fi
rm -rf "$out/sim" "$out/power" "$out/activity"
rm -f "$out"/*.log "$out/netlist.v" "$out/report.json"
mkdir -p "$out/sim"
touch "$out/.estimate"
export ESTIMATE_OUT=$out

start_all=$(date +%s.%N)
step_start=$start_all
step_done() {
  local now
  now=$(date +%s.%N)
  printf 'ESTIMATE seconds_%s %.1f\n' "$1" "$(echo "$now - $step_start" | bc)"
  step_start=$now
}

# NETLIST
openroad -no_init -no_splash -threads 4 -exit lp/power_netlist.tcl > "$out/netlist.log" 2>&1
status=$?
grep -E "^(clock_|routed_nets|guided_nets|netlist |ESTIMATE FAIL)" "$out/netlist.log"
[ $status -eq 0 ] && [ -s "$out/netlist.v" ] || fail "the netlist was not written, see $out/netlist.log"
export ESTIMATE_CLOCK_TREE
ESTIMATE_CLOCK_TREE=$(sed -n 's/^clock_tree //p' "$out/netlist.log")
[ -n "$ESTIMATE_CLOCK_TREE" ] || fail "the netlist step did not say whether a clock tree exists"
if [ "$ESTIMATE_CLOCK_TREE" = absent ]; then
  echo "ESTIMATE note: $ESTIMATE_ODB has no clock tree, so clocks are ideal and the clock group holds only the register and gate clock pins"
fi
step_done netlist

# CELL MODELS
# Cells come from the Liberty functions. The clock gate has none and uses the project's model.
yosys -q -l "$out/sim/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/sim/cells.v" \
  || fail "the cell models could not be written from $liberty"

# BENCH WITH TRACE
# The bench stays as it is, one level down in a top that opens the SAIF. Verilator leaves out signals and scopes
# whose names begin with an underscore unless told, and synthesized cells are named so. The package is not traced,
# because a second top scope in the SAIF stops read_saif.
cat > "$out/sim/trace.sv" <<EOF
module estimate_top;
  tupelo_tb bench ();
  initial begin
    \$dumpfile("$out/sim/workload.saif");
    \$dumpvars(0, bench.dut);
  end
endmodule
EOF
cat > "$out/sim/trace.vlt" <<'EOF'
`verilator_config
tracing_off -file "*/tupelo_pkg.sv"
EOF
verilator --binary --timing -j 4 --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module estimate_top --Mdir "$out/sim/obj" -o bench "$out/sim/trace.vlt" \
  rtl/tupelo_pkg.sv "$out/sim/cells.v" tb/cells/sg13g2_slgcp_1.v tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
  "$out/netlist.v" tb/tupelo_tb.sv "$out/sim/trace.sv" > "$out/sim/build.log" 2>&1 \
  || { tail -n 20 "$out/sim/build.log"; fail "the bench did not build on the netlist"; }
step_done build

# WORKLOAD
# scan_en, test_mode and scan_in are held at 0 by the bench itself.
"$out/sim/obj/bench" +test=workload +period_ns=8.695 > "$out/sim/workload.log" 2>&1
status=$?
grep "^FIGURE" "$out/sim/workload.log"
# Verilator prints its own lines after $finish, so the verdict is the last line before them.
last=$(grep -v -e '^FIGURE ' -e '^- ' "$out/sim/workload.log" | tail -n 1)
[ $status -eq 0 ] || fail "the workload run ended with status $status, see $out/sim/workload.log"
if [ "$last" != "BENCH PASS" ] || grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" "$out/sim/workload.log"; then
  fail "the workload run did not end with BENCH PASS, see $out/sim/workload.log"
fi
[ -s "$out/sim/workload.saif" ] || fail "the workload run wrote no SAIF"
step_done workload

# POWER
export ESTIMATE_SAIF=$out/sim/workload.saif
export ESTIMATE_SCOPE=estimate_top/bench/dut
openroad -no_init -no_splash -threads 4 -exit lp/power_estimate.tcl > "$out/power.log" 2>&1
status=$?
grep -E "^(ESTIMATE|unannotated |unreached )" "$out/power.log"
[ $status -eq 0 ] && grep -q "^ESTIMATE done" "$out/power.log" || fail "the power run did not finish, see $out/power.log"
step_done power
printf 'ESTIMATE seconds_total %.1f\n' "$(echo "$(date +%s.%N) - $start_all" | bc)"
echo "ESTIMATE PASS"
