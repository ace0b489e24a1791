#!/usr/bin/env python3
import csv
import fnmatch
import os
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "typ", "fast")
SDC_DIR = os.environ.get("MODE_SDC_DIR") or "constraints"
PLAIN = {"create_clock", "set_propagated_clock", "set_clock_uncertainty", "set_case_analysis", "set_timing_derate",
         "set_driving_cell", "set_load", "set_input_delay", "set_output_delay"}
MODEL = {"create_clock", "set_propagated_clock", "set_case_analysis"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# REFERENCE PINS
# The register whose rising clock stays nearest its clock's mean register arrival over the three corners.
def reference_pins(views, mode):
    arrivals = {}
    for corner in CORNERS:
        path = views / "checks" / f"arrivals_{mode}_{corner}.tsv"
        if not path.exists():
            fail(f"no clock arrivals {path}")
        with open(path) as file:
            for clock, pin, time in csv.reader(file, delimiter="\t"):
                arrivals.setdefault(clock, {}).setdefault(pin, {})[corner] = float(time)

    chosen = {}
    for clock, pins in sorted(arrivals.items()):
        means = {}
        for corner in CORNERS:
            times = [corners[corner] for corners in pins.values() if corner in corners]
            if not times:
                fail(f"{clock} reaches no register at the {corner} corner in {mode}")
            means[corner] = sum(times) / len(times)
        ranked = []
        for pin, corners in pins.items():
            if len(corners) < len(CORNERS):
                continue
            offsets = {corner: corners[corner] - means[corner] for corner in CORNERS}
            ranked.append((max(abs(offset) for offset in offsets.values()), pin, offsets))
        if not ranked:
            fail(f"no register of {clock} is clocked at every corner in {mode}")
        worst, pin, offsets = min(ranked)
        chosen[clock] = (pin, offsets, means)
        print(f"reference {mode} {clock} {pin} " +
              " ".join(f"{corner} {offsets[corner] * 1000:+.2f} ps" for corner in CORNERS))
    return chosen


# SIGN-OFF SDC
# The mode's SDC with the files it sources read in place. The sign-off helper is left out.
def expand(path):
    lines = []
    for line in Path(path).read_text().splitlines():
        match = re.match(r"source\s+(\S+)\s*$", line)
        if match and match.group(1).startswith("/opt/signoff/"):
            continue
        if match:
            lines.extend(expand(match.group(1)))
        else:
            lines.append(line)
    return lines


# Port directions from the netlist, so that no selection by attribute is left in the SDC
def port_directions(views):
    directions = {}
    for line in (views / "tupelo_mip.v").read_text().splitlines():
        match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
        if match:
            directions[match.group(3)] = (match.group(1), bool(match.group(2)))
        elif re.match(r"\s*wire\s", line):
            break
    if not directions:
        fail(f"no port declarations in {views / 'tupelo_mip.v'}")
    return directions


def select_ports(match, directions):
    pattern, direction = match.groups()
    names = [f"{name}[*]" if bus else name for name, (port_direction, bus) in sorted(directions.items())
             if port_direction == direction and fnmatch.fnmatchcase(name, pattern)]
    if not names:
        fail(f"no {direction} port matches {pattern}")
    return "[get_ports {" + " ".join(names) + "}]"


def standalone(mode, chosen, directions):
    lines = [f"# Written by make views from {SDC_DIR}/{mode}.sdc, with the port budgets at fixed reference pins"]
    outside = {}
    for line in expand(f"{SDC_DIR}/{mode}.sdc"):
        match = re.match(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$", line)
        if match:
            name, clock = match.groups()
            if clock not in chosen:
                fail(f"{mode}: no register arrival of {clock}")
            pin, offsets, means = chosen[clock]
            outside[name] = f"-clock {clock} -reference_pin [get_pins {{{pin}}}]"
            slow, typical, fast = (f"{offsets[corner] * 1000:+.2f}" for corner in CORNERS)
            lines.append(f"# {clock} budgets count from the clock pin below. Its arrival is {slow}, {typical} and {fast} ps "
                         "off the mean")
            lines.append("# register arrival ({}, {} and {} ns) at the slow, typical and fast corners.".format(
                *(f"{means[corner]:.3f}" for corner in CORNERS)))
            continue
        for name, words in outside.items():
            line = line.replace(f"{{*}}${name}", words)
        line = re.sub(r'\[get_ports (\S+) -filter "direction == (input|output)"\]',
                      lambda match: select_ports(match, directions), line)
        match = re.match(r"set_load\s+(\S+)\s+\[get_ports \*\]\s*$", line)
        if match:
            # The supply ports are ports too, and a load on one stops OpenSTA.
            lines.append(f"set_load {match.group(1)} [all_inputs]")
            lines.append(f"set_load {match.group(1)} [all_outputs]")
            continue
        if line.strip() or lines[-1].strip():
            lines.append(line)

    last_clock = max(index for index, line in enumerate(lines) if line.startswith("create_clock"))
    lines[last_clock + 1:last_clock + 1] = [
        "# The budgets count from a register's clock pin, so the clocks are propagated.",
        "set_propagated_clock [all_clocks]"]

    # Only plain SDC commands may remain. Braces quote a pin name, which may hold a dollar sign.
    for line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        bare = re.sub(r"\{[^{}*]*\}", "{}", line)
        if line.split()[0] not in PLAIN or "$" in bare or "{*}" in bare:
            fail(f"{mode}: not a plain SDC command: {line}")
    return lines


def model(lines):
    kept = [f"# Written by make views from {SDC_DIR}/func.sdc: clocks and mode only, the conditions of the timing models"]
    kept += [line for line in lines if line.split()[:1] and line.split()[0] in MODEL]
    return kept


def main():
    views = Path(sys.argv[1])
    directions = port_directions(views)
    for mode in MODES:
        lines = standalone(mode, reference_pins(views, mode), directions)
        (views / f"tupelo_mip_{mode}.sdc").write_text("\n".join(lines) + "\n")
        print(f"sdc_written tupelo_mip_{mode}.sdc")
        if mode == "func":
            (views / "tupelo_mip_model.sdc").write_text("\n".join(model(lines)) + "\n")
            print("sdc_written tupelo_mip_model.sdc")


main()
