#!/usr/bin/env python3
# Abstracts that differ from a good one in their banner alone, and in one pin

import re
import sys

good, banner_path, moved_path = sys.argv[1:4]
lines = open(good).read().split("\n")

# Give the abstract another writer's banner
banner = [line for line in lines if not line.lstrip().startswith("#")]
banner.insert(0, "# written by another writer in another run")
open(banner_path, "w").write("\n".join(banner))
print(f"damage: {banner_path} with another banner")

# Move the first pin's first shape up by 0.01 um
moved = list(banner)
in_pin = None
for index, line in enumerate(moved):
    words = line.split()
    if words[:1] == ["PIN"]:
        in_pin = words[1]
    match = re.match(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$", line)
    if in_pin and match:
        x1, y1, x2, y2 = (float(value) for value in match.group(2, 3, 4, 5))
        moved[index] = f"{match.group(1)}{x1:.2f} {y1 + 0.01:.2f} {x2:.2f} {y2 + 0.01:.2f}{match.group(6)}"
        print(f"damage: pin {in_pin} moved up by 0.01 um in {moved_path}")
        break
else:
    raise SystemExit("damage: no pin shape found")
open(moved_path, "w").write("\n".join(moved))
