#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# OpenSTA's write_timing_model declares the supplies as input pins and gives the cell the sum of its instance areas,
# on a line without a semicolon. Its only options are the scene, library and cell names. Everything outside the
# four edits below is kept as the timer wrote it.
timer_lib, lef, out_lib = (Path(name) for name in sys.argv[1:4])
text = timer_lib.read_text()


def replace_once(pattern, replacement, what):
    global text
    text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"FAIL {timer_lib}: {what} found {count} times")


# AREA
# The die of the abstract
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef.read_text(), re.MULTILINE)
if not size:
    sys.exit(f"FAIL {lef}: no SIZE statement")
area = float(size.group(1)) * float(size.group(2))
replace_once(r"^(    area : )[\d.]+ *$", rf"\g<1>{area:.3f};", "the cell area")

# VOLTAGE MAP
# The supply is the library's nominal voltage, which the timer takes from the corner's cell library.
nominal = re.search(r"^  nom_voltage\s*: ([\d.]+);$", text, re.MULTILINE)
if not nominal:
    sys.exit(f"FAIL {timer_lib}: no nom_voltage")
replace_once(r"^(  nom_voltage\s*: [\d.]+;\n)",
             rf"\g<1>  voltage_map (VDD, {nominal.group(1)});\n  voltage_map (VSS, 0.0);\n", "nom_voltage")

# SUPPLY PINS
for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
    replace_once(rf'^    pin\("{name}"\) {{\n      direction : input;\n      capacitance : [\d.]+;\n    }}$',
                 f'    pg_pin("{name}") {{\n      pg_type : {kind};\n      voltage_name : {name};\n    }}',
                 f"pin {name}")

out_lib.write_text(text)
print(f"{out_lib}: area {area:.3f} um2, VDD {nominal.group(1)} V")
