#!/usr/bin/env python3
import collections
import json
import re
import sys


def fail(message):
    sys.exit(f"power_breakdown: ERROR: {message}")


# A logic cell counts to the unit of the first register that its cone reaches.
if len(sys.argv) not in (3, 4):
    fail("usage: power_breakdown.py SIGNOFF_FOLDER NETLIST [CYCLES_PER_TILE]")
folder, netlist = sys.argv[1], sys.argv[2]
tile_cycles = int(sys.argv[3]) if len(sys.argv) == 4 else 288

try:
    report = json.load(open(f"{folder}/report.json"))
    figures = report["figures"]
    power_lines = open(f"{folder}/power/instances.tsv").read().splitlines()
    activity_lines = open(f"{folder}/activity/activity.tcl").read().splitlines()
    netlist_text = open(netlist).read()
except (OSError, KeyError, ValueError) as error:
    fail(str(error))

# POWER OF EACH INSTANCE
if power_lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    fail("instances.tsv has an unexpected header")
power = {}
for line in power_lines[1:]:
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"unparsed line in instances.tsv: {line!r}")
    power[fields[0]] = (fields[1], *map(float, fields[2:]))
if not power:
    fail("instances.tsv lists no instance")

# ACTIVITY: transitions per second and duty of each pin
activity = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
for line in activity_lines:
    match = pattern.match(line)
    if match:
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    elif line.startswith("set "):
        fail(f"unparsed activity line: {line!r}")
clock_rate = activity.get("core_clk", (0, 0))[0] / 2
if clock_rate <= 0:
    fail("no activity on core_clk")

# NETLIST: instances with their pin connections
instances = {}
inst_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
net_pattern = re.compile(r"\\\S+\s|[^\s,{}]+")
for match in inst_pattern.finditer(netlist_text):
    name = match.group(2).lstrip("\\")
    pins = {}
    for pin, net in pin_pattern.findall(match.group(3)):
        if net.startswith("{"):
            bits = [bit.strip().lstrip("\\") for bit in net_pattern.findall(net[1:-1])]
            for index, bit in enumerate(reversed(bits)):
                pins[f"{pin}[{index}]"] = bit
        else:
            pins[pin] = net.strip().lstrip("\\")
    instances[name] = (match.group(1), pins)
if len(instances) < len(power) * 0.3:
    fail(f"the netlist gave {len(instances)} instances against {len(power)} in the power table")

OUTPUTS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO", "Q_N"}
driver, loads = {}, collections.defaultdict(list)
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in OUTPUTS or (cell.startswith("RM_") and pin.startswith(("A_DOUT", "B_DOUT"))):
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))


def kind(cell):
    return re.sub(r"_\d+$", "", cell)


def unit_of(name):
    head = name.split(".")[0]
    return re.sub(r"\$.*", "", head) if "." in name else "(top)"


def mw(watts):
    return f"{watts * 1e3:8.3f}"


total = sum(p[4] for p in power.values())
print(f"POWER BREAKDOWN of {report.get('name')} ({folder})")
print(f"  instances {len(power)}, netlist instances {len(instances)}, annotated pins {len(activity)}")
print(f"  clock rate {clock_rate / 1e6:.2f} MHz, workload {figures['workload_ns']:.0f} ns")
print()
print("SIGN-OFF GROUPS (mW)")
for key in ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
            "internal_power_mw", "switching_power_mw", "leakage_power_mw"]:
    if key not in figures:
        fail(f"report.json has no {key}")
    print(f"  {key:26s} {figures[key]:8.3f}")
print(f"  sum of instances.tsv       {total * 1e3:8.3f}")
print()

# MACROS
# The power run weighs each access by the product of its enables' duties, as if they were independent. A read
# enable equal to the memory enable then counts at the square of its duty, and a write at the product of the
# memory and write enables' duties, though a write always has its memory enable.
print("MACROS: accesses per cycle by the power run's product of duties and by the enable's own duty, power (mW)")
results_rate = activity.get("res_valid", (0, None))[1]
if not results_rate:
    fail("no activity on res_valid, so accesses per sample cannot be counted")
macro_total = 0.0
reads = {"product": 0.0, "enable": 0.0}
for name, (cell, *p) in sorted(power.items()):
    if not cell.startswith("RM_"):
        continue
    duty = {pin: activity.get(f"{name}.{pin}", (None, None))[1] for pin in
            ["A_MEN", "A_REN", "A_WEN", "B_MEN", "B_REN", "B_WEN"]}
    if None in duty.values():
        fail(f"macro {name} has an enable without activity")
    macro_total += p[3]
    a_product = duty["A_MEN"] * duty["A_REN"] * (1 - duty["A_WEN"])
    b_write_product = duty["B_MEN"] * duty["B_WEN"] * (1 - duty["B_REN"])
    reads["product"] += a_product
    reads["enable"] += duty["A_MEN"]
    print(f"  {name:24s} A read {a_product:5.3f} / {duty['A_MEN']:5.3f}"
          f"  B write {b_write_product:5.3f} / {duty['B_WEN']:5.3f}  B read {duty['B_REN']:5.3f}"
          f"  per tile: B writes {duty['B_WEN'] * tile_cycles:5.1f} B reads {duty['B_REN'] * tile_cycles:4.1f}"
          f"  {mw(p[3])}")
print(f"  macros together {mw(macro_total)}")
print(f"  port-A reads per sample: {reads['enable'] / results_rate:5.2f} by the enables,"
      f" {reads['product'] / results_rate:5.2f} as the power run weighs them ({results_rate:5.3f} samples per cycle)")
print()

# CLOCK NETWORK: buffers that drive clock pins, directly or through other clock buffers
clock_pins = {(n, "CLK") for n, (c, pins) in instances.items() if "CLK" in pins}
clock_pins |= {(n, p) for n, (c, pins) in instances.items() if c.startswith("RM_") for p in ("A_CLK", "B_CLK")}
clock_cells = set()
frontier = [instances[n][1][p] for n, p in clock_pins if p in instances[n][1]]
seen_nets = set()
while frontier:
    net = frontier.pop()
    if net in seen_nets or net not in driver:
        continue
    seen_nets.add(net)
    name, pin = driver[net]
    cell, pins = instances[name]
    if kind(cell) in ("sg13g2_buf", "sg13g2_inv", "sg13g2_slgcp"):
        clock_cells.add(name)
        frontier.append(pins["A"] if "A" in pins else pins["CLK"])


def clock_class(name):
    cell = instances[name][0]
    if kind(cell) == "sg13g2_slgcp":
        return "clock gate (sg13g2_slgcp_1)"
    stem = re.sub(r"\d+", "N", name)
    for prefix, label in [("macro_clock", "macro clock branch"), ("clock_group_delay", "gated-group delay"),
                          ("clock_tap", "trunk tap (leaf driver)"), ("clock_drive", "trunk drive"),
                          ("clock_head", "head of gated group"), ("aclk", "aclk"), ("clkbuf_N_N__f_aclk", "aclk"),
                          ("clkbuf_N_N_N_aclk", "aclk"), ("clkbuf_N_aclk", "aclk")]:
        if stem.startswith(prefix):
            return label
    if "upper_root" in stem or "band_root" in stem or stem.startswith("clock_") or "clknet" in stem:
        return "tree builder (roots to trunk taps)"
    return "other: " + stem[:24]


def clock_depth(name):
    depth = 0
    net = instances[name][1].get("A", instances[name][1].get("CLK"))
    while net in driver and depth < 60:
        src, _ = driver[net]
        if src not in clock_cells:
            break
        depth += 1
        pins = instances[src][1]
        net = pins.get("A", pins.get("CLK"))
    return depth


levels = collections.defaultdict(lambda: [0, 0.0])
for name in clock_cells:
    entry = levels[clock_depth(name)]
    entry[0] += 1
    entry[1] += power[name][4]

groups = collections.defaultdict(lambda: [0, 0.0])
for name in clock_cells:
    if name not in power:
        fail(f"clock cell {name} has no power figure")
    label = f"{clock_class(name):40s} {instances[name][0]}"
    groups[label][0] += 1
    groups[label][1] += power[name][4]
print("CLOCK NETWORK by kind of cell (power of the cells, their output nets' switching included)")
clock_total = 0.0
for label, (count, watts) in sorted(groups.items(), key=lambda x: -x[1][1]):
    clock_total += watts
    print(f"  {label:58s} {count:5d} {mw(watts)}")
print(f"  clock network together {mw(clock_total)}")
print("CLOCK NETWORK by level (cells between the clock port and the cell)")
for depth, (count, watts) in sorted(levels.items()):
    print(f"  level {depth:2d} {count:5d} {mw(watts)}")
print()

# REGISTERS: free or gated clock, output activity, power
def clock_source(name):
    net = instances[name][1].get("CLK")
    hops = 0
    while net in driver and hops < 40:
        src, pin = driver[net]
        cell, pins = instances[src]
        if kind(cell) == "sg13g2_slgcp":
            return "gated", pins.get("GATE")
        net = pins.get("A")
        hops += 1
    if net in ("core_clk", "aclk"):
        return "free", net
    return "free", net


registers = [n for n, (c, _) in instances.items() if kind(c) in ("sg13g2_sdfrbpq", "sg13g2_dfrbpq", "sg13g2_dllrq")]
by_unit = collections.defaultdict(lambda: {"free": [0, 0.0, 0.0], "gated": [0, 0.0, 0.0]})
quiet = collections.defaultdict(lambda: [0, 0.0])
for name in registers:
    mode, _ = clock_source(name)
    q = instances[name][1].get("Q")
    rate = activity.get(f"{name}.Q", (None,))[0]
    if rate is None:
        fail(f"register {name} has no output activity")
    changes = rate / clock_rate
    entry = by_unit[unit_of(name)][mode]
    entry[0] += 1
    entry[1] += power[name][4]
    entry[2] += changes
    if mode == "free" and changes < 0.02:
        quiet[unit_of(name)][0] += 1
        quiet[unit_of(name)][1] += power[name][4]
print("REGISTERS by unit: count, power (mW), mean output changes per clock cycle; free clock | behind a gate")
reg_total = 0.0
for unit, modes in sorted(by_unit.items(), key=lambda x: -(x[1]["free"][1] + x[1]["gated"][1])):
    f, g = modes["free"], modes["gated"]
    reg_total += f[1] + g[1]
    print(f"  {unit:22s} free {f[0]:5d} {mw(f[1])} {f[2] / max(f[0], 1):5.3f} | gated {g[0]:5d} {mw(g[1])}"
          f" {g[2] / max(g[0], 1):5.3f}")
print(f"  registers together {mw(reg_total)}")
print("  registers on a free clock whose output changes on fewer than 2% of cycles:")
for unit, (count, watts) in sorted(quiet.items(), key=lambda x: -x[1][1]):
    print(f"    {unit:22s} {count:5d} {mw(watts)}")
print()

# COMBINATIONAL CELLS: hold cells, repair buffers, logic by unit
reg_set = set(registers)
owner = {}
for name in sorted(registers):
    stack = [instances[name][1].get(p) for p in ("D", "SCD", "RESET_B")]
    while stack:
        net = stack.pop()
        if net not in driver:
            continue
        src, _ = driver[net]
        if src in owner or src in reg_set or src in clock_cells or instances[src][0].startswith("RM_"):
            continue
        owner[src] = unit_of(name)
        stack.extend(n for p, n in instances[src][1].items() if p not in OUTPUTS)
def is_hold(name):
    return kind(instances[name][0]) == "sg13g2_dlygate4sd3" or name.split(".")[-1].startswith("hold")


def reaches_macro(name):
    """Whether a chain of hold cells and buffers from this one ends on a macro pin."""
    stack, seen = [name], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        out_net = next((n for pin, n in instances[current][1].items() if pin in OUTPUTS), None)
        for load, _ in loads.get(out_net, []):
            if instances[load][0].startswith("RM_"):
                return True
            if is_hold(load) or kind(instances[load][0]) == "sg13g2_buf":
                stack.append(load)
    return False


combo = collections.defaultdict(lambda: [0, 0.0])
combo_unit = collections.defaultdict(lambda: [0, 0.0])
for name, (cell, *p) in power.items():
    if name in reg_set or name in clock_cells or cell.startswith("RM_") or kind(cell) in (
            "sg13g2_fill", "sg13g2_decap", "sg13g2_tielo", "sg13g2_tiehi", "sg13g2_antennanp"):
        continue
    stem = re.sub(r"\d+", "N", name.split(".")[-1])
    if is_hold(name):
        if reaches_macro(name):
            label = "hold delay cells and hold buffers at macro inputs"
        else:
            label = "hold delay cells and hold buffers elsewhere"
    elif stem.startswith(("placeN", "fanoutN", "wireN", "rebufferN", "splitN", "max_cap", "max_length")):
        label = "repair buffers (slew, capacitance, fanout, timing)"
    elif stem.startswith(("inputN", "outputN")):
        label = "port buffers"
    elif stem.startswith("eco_"):
        label = "post-route ECO buffers"
    else:
        label = "logic"
    combo[label][0] += 1
    combo[label][1] += p[3]
    if label == "logic":
        unit = owner.get(name, "(drives no register)")
        combo_unit[unit][0] += 1
        combo_unit[unit][1] += p[3]
print("COMBINATIONAL CELLS by kind (mW)")
for label, (count, watts) in sorted(combo.items(), key=lambda x: -x[1][1]):
    print(f"  {label:52s} {count:6d} {mw(watts)}")
print("LOGIC CELLS by the unit of the first register their cone reaches (mW)")
for unit, (count, watts) in sorted(combo_unit.items(), key=lambda x: -x[1][1]):
    print(f"  {unit:22s} {count:6d} {mw(watts)}")
