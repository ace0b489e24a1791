import json
import sys

# The design description of a derivative (release 3.0, or 4.0 on 3.0's copy): its patched copy, every path from the
# project's root, release 1.0's clock periods, and the compact outline's constraints. The bench data and the
# specification stay those of the checkout. A third argument names the derivative's flow configuration.
source, target = sys.argv[1], sys.argv[2]
config = sys.argv[3] if len(sys.argv) > 3 else "compact/config.mk"
design = json.load(open(f"{source}/design.json"))
design["files"] = [f"{source}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{source}/{design['model']}"
design["flow"] = {"config": config, "sdc": ["compact/constraints/func.sdc"]}
with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
