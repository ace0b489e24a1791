#!/usr/bin/env python3
import re
import subprocess
import sys
from pathlib import Path

SUPPLY_VOLTS = {"slow": 1.08, "fast": 1.32}

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode:
        fail(f"{command[0]} ended with status {result.returncode}")
    for line in output.splitlines():
        if re.search(r"warning|error", line, re.IGNORECASE):
            fail(f"{command[0]}: {line.strip()}")
    return output


views = Path(sys.argv[1])
checks = views / "checks"
lef = views / "tupelo_mip.lef"
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read_text(), re.MULTILINE) if lef.exists() else None
if not size:
    print(f"FAIL no SIZE in {lef}")
    sys.exit(1)
die_area = float(size.group(1)) * float(size.group(2))

print(f"{'corner':<7} {'reader':<7} {'area um2':>14} {'VDD':>7} {'VSS':>7} {'pins':>6}")
for corner, supply in SUPPLY_VOLTS.items():
    lib = views / f"tupelo_mip_{corner}.lib"
    if not lib.exists():
        fail(f"no model {lib}")
        continue
    text = lib.read_text()

    # OPENSTA
    # report_lib_cell would show the supplies, but it crashes on the clock insertion arcs of these models.
    script = checks / f"liberty_{corner}.tcl"
    script.write_text(f"read_liberty {lib}\n"
                      f"set cell [get_lib_cells tupelo_mip_{corner}/tupelo_mip]\n"
                      f"puts \"area [get_property $cell area]\"\n"
                      f"foreach pin [get_lib_pins -of_objects $cell] {{\n"
                      f"  puts \"pin [get_property $pin name] [get_property $pin direction]\"\n"
                      f"}}\n")
    output = run(["sta", "-no_init", "-no_splash", "-exit", str(script)])
    pins = dict(re.findall(r"^pin (\S+) (\w+)$", output, re.MULTILINE))
    buses = {name.split("[")[0] for name in pins if "[" in name}
    signals = [name for name in pins if name not in buses]
    area = re.search(r"^area ([\d.]+)$", output, re.MULTILINE)
    supplies = [name for name in ("VDD", "VSS") if name in pins]
    shown = [("pin" if name in pins else "none") for name in ("VDD", "VSS")]
    print(f"{corner:<7} {'sta':<7} {float(area.group(1)) if area else 0:>14.3f} {shown[0]:>7} {shown[1]:>7} "
          f"{len(signals):>6}")
    if supplies:
        fail(f"{corner}: OpenSTA reads {' and '.join(supplies)} as {pins[supplies[0]]} pins")
    # OpenSTA keeps the area as a single-precision float.
    if not area or abs(float(area.group(1)) - die_area) > 1.0:
        fail(f"{corner}: OpenSTA reads the area as {area.group(1) if area else 'nothing'}, "
             f"the die is {die_area:.3f} um2")

    # YOSYS
    blackbox = checks / f"liberty_{corner}.v"
    run(["yosys", "-q", "-p", f"read_liberty -lib {lib}; write_verilog -blackboxes {blackbox}"])
    module = blackbox.read_text() if blackbox.exists() else ""
    area = re.search(r'\(\* area = "([\d.]+)" \*\)', module)
    ports = {name: int(high or 0) - int(low or 0) + 1 for high, low, name in
             re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", module, re.MULTILINE)}
    shown = [("port" if name in ports else "none") for name in ("VDD", "VSS")]
    print(f"{corner:<7} {'yosys':<7} {float(area.group(1)) if area else 0:>14.3f} {shown[0]:>7} {shown[1]:>7} "
          f"{sum(ports.values()):>6}")
    if {"VDD", "VSS"} & set(ports):
        fail(f"{corner}: Yosys gives the model supply ports")
    if not area or abs(float(area.group(1)) - die_area) > 0.001:
        fail(f"{corner}: Yosys reads the area as {area.group(1) if area else 'nothing'}, "
             f"the die is {die_area:.3f} um2")

    # SUPPLY GROUPS
    for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        group = rf'^\s*pg_pin\("{name}"\) {{\n\s*pg_type : {kind};\n\s*voltage_name : {name};'
        if not re.search(group, text, re.MULTILINE):
            fail(f"{corner}: no pg_pin {name} of type {kind}")
    maps = re.findall(r"^\s*voltage_map \((\w+), ([\d.]+)\);", text, re.MULTILINE)
    voltages = {name: float(value) for name, value in maps}
    if voltages != {"VDD": supply, "VSS": 0.0}:
        fail(f"{corner}: voltage maps {voltages}, the corner's supply is {supply} V")

if failures:
    print(f"check_liberty FAIL {len(failures)}")
    sys.exit(1)
print(f"check_liberty PASS, die area {die_area:.3f} um2")
