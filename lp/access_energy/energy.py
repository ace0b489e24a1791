#!/usr/bin/env python3
import json
import re
import sys


def fail(message):
    sys.exit(f"ACCESS ENERGY FAIL: {message}")


if len(sys.argv) not in (4, 5):
    fail("usage: energy.py SIGNOFF_FOLDER STATE_COUNTS LIBERTY [GOAL_MW]")
folder, counts_path, liberty_path = sys.argv[1:4]
goal = float(sys.argv[4]) if len(sys.argv) == 5 else None

try:
    figures = json.load(open(f"{folder}/report.json"))["figures"]
    power_lines = open(f"{folder}/power/instances.tsv").read().splitlines()
    activity_lines = open(f"{folder}/activity/activity.tcl").read().splitlines()
    count_lines = open(counts_path).read().splitlines()
    liberty = open(liberty_path).read()
except (OSError, KeyError, ValueError) as error:
    fail(str(error))
for key in ("power_mw", "macro_power_mw"):
    if key not in figures:
        fail(f"report.json has no {key}")

# CLOCK-PIN ENERGY OF EACH ENABLE STATE
# The clock pin's rise energy depends on MEN, WEN and REN. State numbers are MEN WEN REN as bits.
if not re.search(r"capacitive_load_unit\s*\(1,\s*pf\)", liberty) or '"1V"' not in liberty:
    fail("the Liberty's units are not pF and V, so its energies are not in pJ")
energy = {}
for port in "AB":
    start = liberty.find(f"pin({port}_CLK)")
    end = liberty.find("pin(", start + 1)
    if start < 0 or end < 0:
        fail(f"no pin({port}_CLK) in the Liberty")
    groups = re.findall(r'when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-0-9.eE]+)\)',
                        liberty[start:end])
    table = {}
    for when, value in groups:
        terms = [term.strip() for term in when.split("&")]
        bits = {}
        for term in terms:
            match = re.fullmatch(rf"(!?)\s*{port}_(MEN|WEN|REN)", term)
            if not match:
                fail(f"unparsed condition {when!r} on {port}_CLK")
            bits[match.group(2)] = 0 if match.group(1) else 1
        if sorted(bits) != ["MEN", "REN", "WEN"]:
            fail(f"condition {when!r} on {port}_CLK does not name all three enables")
        table[bits["MEN"] * 4 + bits["WEN"] * 2 + bits["REN"]] = float(value)
    if sorted(table) != list(range(8)):
        fail(f"{port}_CLK has {len(table)} enable states in the Liberty, not 8")
    energy[port] = table

# SIGN-OFF'S POWER AND ACTIVITY
power = {}
for line in power_lines[1:]:
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"unparsed line in instances.tsv: {line!r}")
    if fields[1].startswith("RM_"):
        power[fields[0]] = float(fields[5])
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
for line in activity_lines:
    match = pattern.match(line)
    if match:
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    elif line.startswith("set "):
        fail(f"unparsed activity line: {line!r}")

# COUNTED STATES
counts = {}
for line in count_lines:
    fields = line.split()
    if len(fields) != 20 or fields[2] != "A" or fields[11] != "B":
        fail(f"unparsed count line: {line!r}")
    path = fields[0]
    match = re.search(r"(u_bank\d+\.u_sram\d+)\.u_state_count$", path)
    if not match:
        fail(f"count line from an unexpected instance: {path}")
    edges = int(fields[1])
    a_counts = list(map(int, fields[3:11]))
    b_counts = list(map(int, fields[12:20]))
    if edges <= 0 or sum(a_counts) != edges or sum(b_counts) != edges:
        fail(f"counts of {path} do not add up to its {edges} edges")
    counts[f"{match.group(1)}.u_macro"] = (edges, {"A": a_counts, "B": b_counts})
if sorted(counts) != sorted(power):
    fail(f"counted macros {sorted(counts)} differ from the power table's {sorted(power)}")

# WEIGHED AGAINST COUNTED
# The power run weighs a state by the product of the enables' duties. The count gives each state's own share of
# the edges. Each enable's duty from the count must match the power run's, or the two simulations differ.
print(f"ACCESS ENERGY of {folder}, states counted in {counts_path}")
print("  macro                     port  rises/s     weighed mW  counted mW  duty MEN WEN REN (count / power run)")
weighed_total = counted_total = 0.0
for name in sorted(power):
    edges, states = counts[name]
    for port in "AB":
        clock = activity.get(f"{name}.{port}_CLK")
        if clock is None:
            fail(f"{name}.{port}_CLK has no activity")
        rises = clock[0] / 2
        duty = {}
        for pin in ("MEN", "WEN", "REN"):
            value = activity.get(f"{name}.{port}_{pin}")
            if value is None:
                fail(f"{name}.{port}_{pin} has no activity")
            duty[pin] = value[1]
        shares = [count / edges for count in states[port]]
        own = {pin: sum(share for state, share in enumerate(shares) if state >> (2 - bit) & 1)
               for bit, pin in enumerate(("MEN", "WEN", "REN"))}
        for pin in own:
            if abs(own[pin] - duty[pin]) > 0.005:
                fail(f"{name}.{port}_{pin}: counted duty {own[pin]:.4f} against the power run's {duty[pin]:.4f}")
        weighed = counted = 0.0
        for state in range(8):
            product = 1.0
            for bit, pin in enumerate(("MEN", "WEN", "REN")):
                product *= duty[pin] if state >> (2 - bit) & 1 else 1 - duty[pin]
            weighed += product * energy[port][state]
            counted += shares[state] * energy[port][state]
        weighed_mw = weighed * 1e-12 * rises * 1e3
        counted_mw = counted * 1e-12 * rises * 1e3
        weighed_total += weighed_mw
        counted_total += counted_mw
        print(f"  {name:25s} {port}    {rises:10.4g}  {weighed_mw:10.3f}  {counted_mw:10.3f}"
              "   " + "  ".join(f"{own[pin]:.3f}/{duty[pin]:.3f}" for pin in ("MEN", "WEN", "REN")))

macro_mw = sum(power.values()) * 1e3
print(f"  clock-pin energy of all macros: {weighed_total:.3f} mW as weighed, {counted_total:.3f} mW as counted")
print(f"  macros in the power table: {macro_mw:.3f} mW, of it {macro_mw - weighed_total:.3f} mW on other pins")
if weighed_total > macro_mw or weighed_total <= 0:
    fail("the weighed clock-pin energy does not fit inside the macros' power")
corrected = figures["power_mw"] - weighed_total + counted_total
print(f"  power_mw {figures['power_mw']:.3f} as signed off, {corrected:.3f} with the counted macro states")
print(f"  macro_power_mw {figures['macro_power_mw']:.3f} as signed off,"
      f" {figures['macro_power_mw'] - weighed_total + counted_total:.3f} with the counted macro states")

# VERDICT
if goal is None:
    print("ACCESS ENERGY DONE: no goal given")
elif corrected <= goal:
    print(f"ACCESS ENERGY PASS: {corrected:.2f} mW with the counted macro states, goal {goal:.1f} mW")
else:
    fail(f"{corrected:.2f} mW with the counted macro states, {corrected - goal:.2f} mW over the goal of {goal:.1f} mW")
