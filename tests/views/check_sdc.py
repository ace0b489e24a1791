#!/usr/bin/env python3
import csv
import sys
from pathlib import Path

# The stand-alone SDC counts the budgets from one register that lies within about 1 ps of the mean arrival at every
# corner, and sign-off from the register nearest the mean at its own corner. Port paths can move by that much, and
# no other path moves at all.
TOLERANCE_PS = 2.0

views = Path(sys.argv[1])
failures = 0
print(f"{'mode':<6} {'corner':<7} {'check':<6} {'sign-off SDC ns':>15} {'stand-alone ns':>15} {'diff ps':>8}  worst endpoint")
for mode in ("func", "shift"):
    for corner in ("slow", "fast"):
        slacks = {}
        for constraints in ("signoff", "standalone"):
            path = views / "checks" / f"slack_{constraints}_{mode}_{corner}.tsv"
            if not path.exists():
                print(f"FAIL no slacks {path}")
                sys.exit(1)
            with open(path) as file:
                for check, slack, start, end in csv.reader(file, delimiter="\t"):
                    slacks[(constraints, check)] = (float(slack), end)
        for check in ("setup", "hold"):
            if ("signoff", check) not in slacks or ("standalone", check) not in slacks:
                print(f"FAIL {mode} {corner}: no {check} slack")
                failures += 1
                continue
            reference, end = slacks[("signoff", check)]
            slack = slacks[("standalone", check)][0]
            difference = (slack - reference) * 1000
            print(f"{mode:<6} {corner:<7} {check:<6} {reference:>15.4f} {slack:>15.4f} {difference:>8.2f}  {end}")
            if abs(difference) > TOLERANCE_PS:
                print(f"FAIL {mode} {corner}: worst {check} slack is {slack:.4f} ns with the stand-alone SDC and "
                      f"{reference:.4f} ns with the sign-off SDC")
                failures += 1

if failures:
    print(f"check_sdc FAIL {failures}")
    sys.exit(1)
print(f"check_sdc PASS, tolerance {TOLERANCE_PS} ps")
