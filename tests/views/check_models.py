#!/usr/bin/env python3
import csv
import sys
from pathlib import Path

# The model is written by the same timer from the same database and parasitics. Input figures agree to the
# rounding of the Liberty values. An output's delay goes through the model's load table and the delay calculator
# again, which moved it by 0.25 ps at most here. A wrong corner or a driving cell counted in moves a figure by
# tens of picoseconds.
TOLERANCE_PS = 2.0

PROBES = [
    ("req_data[0]", "setup"),
    ("load_data[0]", "setup"),
    ("axi_wdata[0]", "setup"),
    ("req_data[0]", "hold"),
    ("res_data[0]", "clock_to_output"),
    ("res_valid", "clock_to_output"),
    ("axi_rdata[0]", "clock_to_output"),
    ("axi_rvalid", "clock_to_output"),
]

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


def load(path):
    if not path.exists():
        print(f"FAIL no figures {path}")
        sys.exit(1)
    with open(path) as file:
        return {(port, kind): (clock, float(figure)) for port, kind, clock, figure in csv.reader(file, delimiter="\t")}


views = Path(sys.argv[1])
models = {}
print(f"{'corner':<7} {'path':<42} {'block ns':>10} {'model ns':>10} {'diff ps':>8}")
for corner in ("slow", "fast"):
    block = load(views / "checks" / f"figures_block_{corner}.tsv")
    model = load(views / "checks" / f"figures_model_{corner}.tsv")
    models[corner] = model

    # Named paths
    for port, kind in PROBES:
        if (port, kind) not in block or (port, kind) not in model:
            fail(f"{corner}: no {kind} figure for {port} in the {'block' if (port, kind) not in block else 'model'}")
            continue
        clock, figure = block[(port, kind)]
        difference = (model[(port, kind)][1] - figure) * 1000
        label = f"{port} {kind.replace('_', ' ')} ({clock})"
        print(f"{corner:<7} {label:<42} {figure:>10.4f} {model[(port, kind)][1]:>10.4f} {difference:>8.2f}")

    # Every port
    for key in sorted(set(block) ^ set(model)):
        fail(f"{corner}: {key[1]} of {key[0]} only in the {'block' if key in block else 'model'}")
    for kind in ("setup", "hold", "clock_to_output"):
        keys = [key for key in block if key in model and key[1] == kind]
        if not keys:
            fail(f"{corner}: no {kind} figure at any port")
            continue
        worst = max(keys, key=lambda key: abs(model[key][1] - block[key][1]))
        difference = (model[worst][1] - block[worst][1]) * 1000
        label = f"{len(keys)} {kind.replace('_', ' ')}, worst {worst[0]}"
        print(f"{corner:<7} {label:<42} {block[worst][1]:>10.4f} {model[worst][1]:>10.4f} {difference:>8.2f}")
        beyond = [key for key in sorted(keys) if abs(model[key][1] - block[key][1]) * 1000 > TOLERANCE_PS]
        for key in beyond[:3]:
            fail(f"{corner}: {key[1].replace('_', ' ')} of {key[0]} is {model[key][1]:.4f} ns in the model and "
                 f"{block[key][1]:.4f} ns in the block")
        if len(beyond) > 3:
            fail(f"{corner}: {len(beyond)} of {len(keys)} {kind.replace('_', ' ')} figures differ by more than {TOLERANCE_PS} ps")

# The fast model must hold its own clock-to-output delays, not the slow ones.
outputs = sorted(key for key in models["slow"] if key[1] == "clock_to_output" and key in models["fast"])
same = [key for key in outputs if (models["slow"][key][1] - models["fast"][key][1]) * 1000 <= TOLERANCE_PS]
for key in same[:3]:
    fail(f"clock-to-output of {key[0]} is {models['fast'][key][1]:.4f} ns in the fast model and "
         f"{models['slow'][key][1]:.4f} ns in the slow one")
if len(same) > 3:
    fail(f"{len(same)} of {len(outputs)} outputs are no faster in the fast model than in the slow one")
if outputs and not same:
    least = min(outputs, key=lambda key: models["slow"][key][1] - models["fast"][key][1])
    print(f"fast model ahead of slow at every output by {(models['slow'][least][1] - models['fast'][least][1]) * 1000:.1f} ps "
          f"or more ({least[0]})")

if failures:
    print(f"check_models FAIL {len(failures)}")
    sys.exit(1)
print(f"check_models PASS, tolerance {TOLERANCE_PS} ps")
