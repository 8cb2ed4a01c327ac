#!/usr/bin/env python3
# Netlist with one inferred clock gate's enable inverted

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: damage.py NETLIST DAMAGED")
source, target = sys.argv[1:]
with open(source) as handle:
    text = handle.read()

# Find the first gate that synthesis inferred
gate = re.search(r"sg13g2_slgcp_1 (clockgate\$_\d+) \((.*?)\);", text, re.S)
if not gate:
    sys.exit(f"damage: no inferred clock gate in {source}")
enable = re.search(r"\.GATE\(([^)]*?)\s*\)", gate.group(2))
if not enable:
    sys.exit(f"damage: no GATE pin on {gate.group(1)}")

# Drive its GATE pin through an inverter
pins = gate.group(2).replace(enable.group(0), ".GATE(damage_enable_n)")
inverter = f"  wire damage_enable_n;\n  sg13g2_inv_1 damage_inverter (\n    .A({enable.group(1)}),\n    .Y(damage_enable_n)\n  );\n"
damaged = text[:gate.start()] + inverter.lstrip() + f"  sg13g2_slgcp_1 {gate.group(1)} ({pins});" + text[gate.end():]
with open(target, "w") as handle:
    handle.write(damaged)
print(f"damage: inverted the enable {enable.group(1).strip()} of {gate.group(1)}")
