#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
source=${SOURCE:-build/lp/src}
out=${PROOF_OUT:-build/lp/proof}
mkdir -p "$out"
for file in rtl/tupelo_pkg.sv rtl/clock_gate.sv rtl/level_blend.sv rtl/footprint_addr.sv rtl/texel_sram.sv \
  rtl/texel_bank.sv tb/cells/sg13g2_slgcp_1.v; do
  if [ ! -f "$source/$file" ]; then
    echo "PROOF FAIL: $source/$file is missing"
    exit 1
  fi
done

# BLEND AT A ZERO FRACTION
# Two blends with different coarse values give the same result, which is the fine value.
yosys -p "read_slang $source/rtl/tupelo_pkg.sv $source/rtl/level_blend.sv lp/proof/blend_skip.sv --top blend_skip; \
  proc; flatten; chformal -lower; opt_clean; select -assert-min 4 t:\$assert; sat -prove-asserts -verify" \
  > "$out/blend_skip.log" 2>&1
blend=$?

# BANKS READ
# Every texel that the gather selects lies in a bank whose read is enabled, for any register contents.
yosys -p "read_slang $source/rtl/tupelo_pkg.sv $source/rtl/clock_gate.sv $source/tb/cells/sg13g2_slgcp_1.v \
  $source/rtl/footprint_addr.sv --top footprint_addr; proc; flatten; async2sync; chformal -lower; opt_clean; \
  select -assert-min 8 t:\$assert; sat -tempinduct -prove-asserts -verify" > "$out/banks_read.log" 2>&1
banks=$?

# READ REUSE
# A bank request served from the held word gets the word that a macro read at
# its edge would return. The gating cells are turned into clock enables first,
# because sat steps every register at every step.
yosys -p "read_slang $source/rtl/tupelo_pkg.sv $source/rtl/clock_gate.sv $source/tb/cells/sg13g2_slgcp_1.v \
  $source/rtl/texel_sram.sv $source/rtl/texel_bank.sv lp/proof/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
  lp/proof/read_reuse.sv --top read_reuse; proc; flatten; opt_expr -mux_undef; opt_clean; \
  setundef -undriven -anyseq; formalff -declockgate; opt_clean; select -assert-none t:\$dlatch; \
  select -assert-none w:clk %co1 t:* %i t:*dff* %d; async2sync; chformal -lower; opt_clean; \
  select -assert-min 15 t:\$assert; sat -tempinduct -prove-asserts -set-at 1 rst_n 0 -maxsteps 20 -verify" \
  > "$out/read_reuse.log" 2>&1
reuse=$?

status=0
for proof in blend_skip:$blend banks_read:$banks read_reuse:$reuse; do
  name=${proof%%:*}
  if [ "${proof##*:}" = 0 ] && grep -q -E "SUCCESS!" "$out/$name.log"; then
    echo "PROOF PASS $name"
  else
    echo "PROOF FAIL $name (see $out/$name.log)"
    status=1
  fi
done
exit $status
