#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

source=${LP_SOURCE:-build/lp/src}
out=${FAULTS_OUT:-build/lp/faults}
start=$(date +%s)
failed=0

if [ ! -f "$source/design.json" ]; then
  echo "FAULTS FAIL: $source/design.json is missing (make lp-sources)"
  exit 1
fi

# Copies the sources, breaks one line of one file, and runs the comparison and
# the proofs on the copy. The intact copy must pass both, and a break must be
# caught by the check named for it.
try_break() {
  local name=$1
  local file=$2
  local expect=$3
  local expression=$4
  local folder=$out/$name
  local compare="pass"
  local proof="pass"
  local proofs_failed
  local changes
  local outcome

  rm -rf "${folder:?}"
  mkdir -p "$folder"
  cp -r "$source" "$folder/src"

  if [ -n "$expression" ]; then
    sed -i "$expression" "$folder/src/$file"
    changes=$(diff "$source/$file" "$folder/src/$file")
    if ! head -n 1 <<< "$changes" | grep -q -E '^([0-9]+)c\1$' || [ "$(grep -c '^[<>]' <<< "$changes")" != 2 ]; then
      printf '%-23s the break does not change exactly one line of %s\n' "$name" "$file"
      failed=1
      return
    fi
  fi

  LP_SOURCE="$folder/src" COMPARE_OUT="$folder/compare" lp/compare/run.sh > "$folder/compare.log" 2>&1
  local compare_status=$?
  SOURCE="$folder/src" PROOF_OUT="$folder/proof" lp/proof/run.sh > "$folder/proof.log" 2>&1
  local proof_status=$?
  rm -rf "$folder/compare/base/obj" "$folder/compare/lp/obj"

  if [ "$compare_status" != 0 ] || ! grep -q '^COMPARE PASS' "$folder/compare.log"; then
    compare="FAIL"
  fi
  if [ "$proof_status" != 0 ] || [ "$(grep -c '^PROOF PASS' "$folder/proof.log")" != 3 ]; then
    proofs_failed=$(sed -n 's/^PROOF FAIL \([a-z_]*\).*/\1/p' "$folder/proof.log" | paste -s -d ,)
    proof="FAIL (${proofs_failed:-no verdict})"
  fi

  # A check counts as failing only with its own verdict line, so that a check
  # that could not run is never taken for a caught break.
  case $expect in
    none)
      [ "$compare" = pass ] && [ "$proof" = pass ] && outcome="passes" || outcome="NOT CLEAN"
      ;;
    compare)
      grep -q '^COMPARE FAIL' "$folder/compare.log" && outcome="caught" || outcome="MISSED"
      ;;
    "compare reads")
      grep -q '^  4.0 reads what 3.0 does not' "$folder/compare.log" && outcome="caught" || outcome="MISSED"
      ;;
    proof*)
      grep -q "^PROOF FAIL ${expect#proof }" "$folder/proof.log" && outcome="caught" || outcome="MISSED"
      ;;
  esac
  [ "$outcome" = caught ] || [ "$outcome" = passes ] || failed=1

  printf '%-23s compare %-4s  proof %-24s expected %-18s %s\n' "$name" "$compare" "$proof" \
    "$([ "$expect" = none ] && echo "no failure" || echo "$expect")" "$outcome"
}

# BREAKS
try_break intact "" none ""

try_break banks_used_high rtl/footprint_addr.sv "proof banks_read" \
  's/(x\.low\[0\] == b\[0\] || x\.high\[0\] == b\[0\])/(x.low[0] == b[0])/'

try_break capture_coarse_gate rtl/gather.sv compare \
  "s/(read_valid && read_sideband\.frac != '0)/(read_valid \&\& fp_frac != '0)/"

try_break bank_capture_gate rtl/texel_bank.sv compare \
  's/\.enable      (capture_valid\[m\])/.enable      (read_valid[m])/'

try_break column_coarse_gate rtl/bilinear_filter.sv compare \
  "s/(row_valid && row_frac != '0)/(row_valid \&\& in_frac != '0)/"

# Macro 0 takes the read enable meant for macro 1.
try_break read_macro_swap rtl/footprint_addr.sv compare \
  's/rd_read\[b\]\[0\]     = fine_macro ? coarse_read\[b\] : fine_read\[b\]/rd_read[b][0]     = fine_macro ? fine_read[b] : coarse_read[b]/'

try_break blend_from_coarse rtl/level_blend.sv "proof blend_skip" \
  "s/total = SUM_BITS'(fine) + /total = SUM_BITS'(coarse) + /"

# The coarse macro is read at a zero fraction, at its held address. No result
# uses the word, so the bench passes where the read meets no write, and only the
# read check sees it.
try_break coarse_read_unweighted rtl/footprint_addr.sv "compare reads" \
  's/assign coarse_read     = (rd_valid && coarse_weighted) ?/assign coarse_read     = rd_valid ?/'

# The bank keeps serving its held word after port B has written that word.
# No test of the locked bench reads such a word again, so only the proof sees it.
try_break reuse_ignores_writes rtl/texel_bank.sv "proof read_reuse" \
  's/held_valid <= (read_valid\[m\] || held_valid) \&\& !write_hit;/held_valid <= read_valid[m] || held_valid;/'

echo "wall time $(($(date +%s) - start)) s"
if [ "$failed" = 0 ]; then
  echo "FAULTS PASS"
else
  echo "FAULTS FAIL"
  exit 1
fi
