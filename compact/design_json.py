import json
import sys

# Release 3.0's design description: release 1.1's patched copy with the derivative's own changes, if any, every path
# from the project's root, release 1.0's clock periods, and the derivative's constraints. The bench data and the
# specification stay those of the checkout.
source, target = sys.argv[1], sys.argv[2]
design = json.load(open(f"{source}/design.json"))
design["files"] = [f"{source}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{source}/{design['model']}"
design["flow"] = {"config": "compact/config.mk", "sdc": ["compact/constraints/func.sdc"]}
with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
