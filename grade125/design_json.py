import json
import sys

# The grade's design description: release 1.1's patched copy with the grade's own changes, every path from the
# project's root, and the grade's clock periods. The bench data and the specification stay those of the checkout.
source, target = sys.argv[1], sys.argv[2]
periods = {"core_clk": 8.0, "aclk": 16.0}

design = json.load(open(f"{source}/design.json"))
design["files"] = [f"{source}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{source}/{design['model']}"
for clock in design["clocks"]:
    clock["period_ns"] = periods[clock["port"]]
    clock["target_ns"] = periods[clock["port"]]
design["flow"] = {"config": "grade125/config.mk", "sdc": ["grade125/constraints/func.sdc"]}
with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
