"""Write the design description of the patched copy, with its sources under the copy."""

import json
import os
import sys

root = sys.argv[1]
with open(os.path.join(root, "design.json")) as file:
    design = json.load(file)

# Point the RTL, the bench and the model at the copy
design["files"] = [os.path.join(root, path) for path in design["files"]]
design["bench"]["files"] = [os.path.join(root, path) for path in design["bench"]["files"]]
design["model"] = os.path.join(root, design["model"])

for path in design["files"] + design["bench"]["files"] + [design["model"]]:
    if not os.path.isfile(path):
        sys.exit(f"eco_design: {path} is missing from the patched copy")

json.dump(design, sys.stdout, indent=2)
print()
