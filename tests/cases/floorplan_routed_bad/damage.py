#!/usr/bin/env python3
# Routed layout with a signal wire in the keep-out and one on TopMetal1

import re
import sys

good, bad = sys.argv[1:3]
text = open(good).read()
match = re.search(r"^NETS (\d+) ;\n", text, re.M)
if not match:
    raise SystemExit(f"damage: {good} has no NETS section")

# One wire in the keep-out, in the die's northeast corner, and one above the signal layers
wires = ("- damage_keepout_wire\n  + ROUTED Metal2 ( 2050000 1250000 ) ( 2080000 * ) ;\n"
         "- damage_high_wire\n  + ROUTED TopMetal1 ( 500000 500000 ) ( 530000 * ) ;\n")
count = int(match[1]) + 2
text = text[:match.start()] + f"NETS {count} ;\n" + wires + text[match.end():]
open(bad, "w").write(text)
print(f"damage: {bad} with a Metal2 wire in the keep-out and a TopMetal1 wire")
