#!/usr/bin/env python3
# Extraction rules for estimates

import argparse
import re
import sys


def routing_layers(lef):
    """Routing layer names in the order of the technology LEF, which the rules number from 1."""
    with open(lef) as handle:
        text = handle.read()
    names = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            names.append(name)
    return names


def corner_factor(path, corner):
    with open(path) as handle:
        match = re.search(r"^set corner_capacitance \{([^}]*)\}", handle.read(), re.M)
    if not match:
        raise SystemExit(f"FAIL estimate rules: no corner_capacitance in {path}")
    values = match[1].split()
    factors = dict(zip(values[0::2], (float(v) for v in values[1::2])))
    if corner not in factors:
        raise SystemExit(f"FAIL estimate rules: corner {corner} not in {path}")
    return factors[corner]


def layer_factors(path, names):
    factors = {}
    if path is None:
        return factors
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2 or fields[0] not in names:
                raise SystemExit(f"FAIL estimate rules: {path}:{number} is not a routing layer and a factor")
            factors[fields[0]] = float(fields[1])
    return factors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rules", required=True, help="the kit's extraction rules")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--corners", required=True, help="block corner settings with corner_capacitance")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--factors", help="capacitance factor of each routing layer")
    parser.add_argument("--scale", type=float, help="overall factor in place of the corner's")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names = routing_layers(args.lef)
    overall = args.scale if args.scale is not None else corner_factor(args.corners, args.corner)
    factors = layer_factors(args.factors, names)

    # Scale the capacitance columns of every table but the resistance ones
    # A table row holds spacing, coupling, fringe and resistance.
    section = None
    scaled = 0
    lines = []
    with open(args.rules) as handle:
        for line in handle:
            header = re.match(r"^Metal (\d+) (\w+)", line)
            if header:
                section = (int(header[1]), header[2])
            fields = line.split()
            if section and section[1] != "RESOVER" and len(fields) == 4 and \
                    all(re.fullmatch(r"[-+0-9.eE]+", f) for f in fields):
                factor = overall * factors.get(names[section[0] - 1], 1.0)
                fields[1] = f"{float(fields[1]) * factor:.6g}"
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            lines.append(line)
    if scaled == 0:
        raise SystemExit(f"FAIL estimate rules: no capacitance table found in {args.rules}")
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    given = ", ".join(f"{name} {value:g}" for name, value in factors.items()) or "none"
    print(f"estimate rules: {scaled} rows scaled by {overall:g} ({args.corner if args.scale is None else 'given'}), "
          f"layer factors {given}, wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
