# Design description of a patched copy

import json
import sys

source, output = sys.argv[1], sys.argv[2]
with open(f"{source}/design.json") as handle:
    design = json.load(handle)

# Name the copy's files from the project's root, where the sign-off command runs
prefix = source.rstrip("/") + "/"
design["files"] = [prefix + path for path in design["files"]]
design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = prefix + design[key]
with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco: {output} names {len(design['files'])} RTL and {len(design['bench']['files'])} bench files of {source}")
