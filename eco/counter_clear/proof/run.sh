#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

mutant=${1:-request_reset_lost}
source=${2:-build/counter_clear/src}
patch=eco/counter_clear/mutants/$mutant.patch
work=build/counter_clear/proof/$mutant

if [ ! -f "$patch" ]; then
  echo "no mutant named $mutant"
  exit 1
fi
if [ ! -f "$source/rtl/axi_regs.sv" ]; then
  echo "$source is missing, run make eco-sources"
  exit 1
fi

# The miter holds the register bank and the counters alone, so a mutant of any other file is outside it.
outside=$(grep '^+++ ' "$patch" | awk '{print $2}' | grep -v -x -e 'b/rtl/axi_regs.sv' -e 'b/rtl/event_counters.sv')
if [ -n "$outside" ]; then
  echo "$mutant changes files outside the miter: $outside"
  exit 1
fi

# SCRATCH COPIES
rm -rf "$work"
mkdir -p "$work/patched/tb" "$work/mutant"
cp -r "$source/rtl" "$work/patched/"
cp -r "$source/tb/cells" "$work/patched/tb/"
cp -r "$source/rtl" "$work/mutant/"
if ! patch -d "$work/mutant" -p1 --quiet --no-backup-if-mismatch < "$patch"; then
  echo "$mutant does not apply"
  exit 1
fi

# Both copies are read into one design, so the mutant's two modules take new names.
sed -i -E 's/^module (axi_regs|event_counters)\b/module \1_mutant/' \
  "$work/mutant/rtl/axi_regs.sv" "$work/mutant/rtl/event_counters.sv"
for module in axi_regs event_counters; do
  if ! grep -q "^module ${module}_mutant\b" "$work/mutant/rtl/$module.sv"; then
    echo "module $module not found in the mutant copy"
    exit 1
  fi
done
cp eco/counter_clear/proof/counter_clear.sby eco/counter_clear/proof/counter_clear_miter.sv "$work/"

# PROOF
# Both tasks must pass. sby stops each at 840 s, and the outer limit only catches a hung tool.
start=$SECONDS
(cd "$work" && timeout 900 sby -f -j 3 counter_clear.sby > sby.log 2>&1)
status=$?
elapsed=$((SECONDS - start))
grep -e 'summary:' "$work/sby.log" | grep -v -e 'Elapsed' | sed 's/^SBY [0-9:]* //'

verdict=PASS
for task in induction pdr; do
  result=$(sed -n "s/.*\[counter_clear_$task\] DONE (\([A-Z]*\).*/\1/p" "$work/sby.log")
  result=${result:-ERROR}
  echo "$task: $result"
  if [ "$result" != PASS ]; then
    verdict=$result
  fi
done
if [ "$status" -ne 0 ] && [ "$verdict" = PASS ]; then
  verdict=ERROR
fi
echo "$mutant: $verdict after $elapsed s (log in $work/sby.log)"

[ "$verdict" = PASS ]
