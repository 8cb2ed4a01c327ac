#!/usr/bin/env python3
# Spare record with a taken spare set free and a free spare set taken

import sys

good, bad = sys.argv[1:3]
lines = open(good).read().strip("\n").split("\n")
freed = taken = None
for index, line in enumerate(lines):
    fields = line.split("\t")
    if freed is None and fields[-1] == "taken":
        lines[index] = "\t".join(fields[:-1])
        freed = fields[0]
    elif taken is None and len(fields) == 6:
        lines[index] = line + "\ttaken"
        taken = fields[0]
if freed is None or taken is None:
    raise SystemExit(f"damage: {good} needs a taken and a free spare")
open(bad, "w").write("\n".join(lines) + "\n")
print(f"damage: {freed} recorded as free and {taken} as taken in {bad}")
