import json
import sys

# The patched copy's design description, with every path from the project's root. The bench data and the
# specification stay those of the checkout.
source, target = sys.argv[1], sys.argv[2]
design = json.load(open(f"{source}/design.json"))
design["files"] = [f"{source}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]
design["model"] = f"{source}/{design['model']}"
with open(target, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
