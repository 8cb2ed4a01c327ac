#!/usr/bin/env python3
# Layer RC fit to extraction

import argparse
import csv
import re
import sys

import numpy as np

import parasitics

LONG_NET_UM = 100.0
TOLERANCE = 0.10
SHARE = 0.90
FIT_MIN_UM = 20.0


def write_table(args):
    routes = parasitics.def_routes(args.def_file, args.lef)
    extracted = parasitics.spef_nets(args.spef)
    clocks = set(parasitics.clock_nets(args.def_file))
    estimated = parasitics.route_lengths(args.lengths)
    loads = parasitics.net_loads(args.loads)
    start = parasitics.net_names(args.start_def) if args.start_def else None
    added = []
    with open(args.table, "w", newline="") as handle:
        out = csv.writer(handle)
        out.writerow(["net", "kind", *parasitics.METALS, *parasitics.CUTS, "capacitance_pf", "resistance_ohm",
                      *(f"route_{m}" for m in parasitics.METALS), "pin_capacitance_pf"])
        count = 0
        for net, (lengths, cuts) in sorted(routes.items()):
            if net not in extracted or sum(lengths.values()) == 0:
                continue
            # A net that a change added to the routed layout has no global route of its own
            if net not in estimated and start is not None and net not in start:
                added.append(net)
                continue
            if net not in estimated or net not in loads:
                raise SystemExit(f"FAIL fit: routed net {net} has no global route or no pin load")
            capacitance, resistance = extracted[net]
            out.writerow([net, "clock" if net in clocks else "signal",
                          *(f"{lengths[m]:.3f}" for m in parasitics.METALS),
                          *(f"{cuts[c]:.3f}" for c in parasitics.CUTS),
                          f"{capacitance:.6g}", f"{resistance:.6g}",
                          *(f"{estimated[net].get(m, 0.0):.3f}" for m in parasitics.METALS),
                          f"{loads[net][0]:.6g}"])
            count += 1
    if added:
        print(f"fit: {len(added)} routed nets that {args.start_def} lacks left out: {', '.join(added)}")
    print(f"fit: {count} routed nets of {len(routes)} tabled in {args.table}")


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    lengths = np.array([[float(row[m]) for m in parasitics.METALS] for row in rows])
    cuts = np.array([[float(row[c]) for c in parasitics.CUTS] for row in rows])
    capacitance = np.array([float(row["capacitance_pf"]) for row in rows])
    resistance = np.array([float(row["resistance_ohm"]) for row in rows])
    clock = np.array([row["kind"] == "clock" for row in rows])
    estimated = np.array([[float(row[f"route_{m}"]) for m in parasitics.METALS] for row in rows])
    pins = np.array([float(row["pin_capacitance_pf"]) for row in rows])
    return lengths, cuts, capacitance, resistance, clock, estimated, pins


def first_order(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -(layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?", line)
            if match:
                values[match[2]] = (float(match[3]), float(match[4]) if match[4] else None)
    return values


# Least squares on relative error, so that short and long nets count alike
def relative_fit(columns, target, offset=None):
    weights = 1.0 / target
    wanted = np.ones_like(target) if offset is None else 1.0 - offset * weights
    solution, *_ = np.linalg.lstsq(columns * weights[:, None], wanted, rcond=None)
    return solution


def share_within(columns, offset, target, values):
    return float(np.mean(np.abs((columns @ values + offset) / target - 1.0) <= TOLERANCE))


# Raise the share of nets within tolerance, one layer value at a time
# The share is a step function of the values, so the search moves each value
# up and down by a relative step, keeps any move that adds a net, and halves
# the step when none does.
def share_search(columns, offset, target, values):
    best = share_within(columns, offset, target, values)
    step = 0.08
    while step >= 0.002:
        moved = False
        for index in range(len(values)):
            for sign in (1.0, -1.0):
                trial = values.copy()
                trial[index] *= 1.0 + sign * step
                share = share_within(columns, offset, target, trial)
                if share > best:
                    values, best, moved = trial, share, True
        if not moved:
            step /= 2
    return values


def load_fit(columns, offset, target):
    return share_search(columns, offset, target, relative_fit(columns, target, offset))


def fit(args):
    lengths, cuts, capacitance, resistance, clock, estimated, pins = read_table(args.table)
    total = lengths.sum(axis=1)
    used = lengths[total >= FIT_MIN_UM].sum(axis=0) > 0.005 * lengths[total >= FIT_MIN_UM].sum()
    layers = [m for m, keep in zip(parasitics.METALS, used) if keep]
    chosen = (total >= FIT_MIN_UM) & (capacitance > 0) & (resistance > 0)
    print(f"fit: {chosen.sum()} nets of {FIT_MIN_UM:g} um or more, on {', '.join(layers)}")
    failures = []
    if chosen.sum() < 10 * (len(layers) + len(parasitics.CUTS)):
        failures.append(f"too few nets to fit ({chosen.sum()})")
        chosen = chosen | (total > 0)

    # Fit capacitance per layer to the load of long nets on their global routes
    # The layer values price global routes, so they are fitted on the lengths
    # that the estimate gives each layer, not on the detailed routes. The load
    # is wire plus pin capacitance, and the pins are the same on both sides.
    long_nets = (total > LONG_NET_UM) & (capacitance > 0)
    if long_nets.sum() < 10 * len(layers):
        failures.append(f"too few nets over {LONG_NET_UM:g} um to fit ({long_nets.sum()})")
        long_nets = chosen
    columns = estimated[long_nets][:, used]
    load = capacitance[long_nets] + pins[long_nets]
    start = relative_fit(columns, load, pins[long_nets])
    c_layer = load_fit(columns, pins[long_nets], load)
    print(f"fit: capacitance on global routes, {long_nets.sum()} nets over {LONG_NET_UM:g} um, load within "
          f"{100 * TOLERANCE:g}% on {100 * share_within(columns, pins[long_nets], load, start):.1f}% by least squares, "
          f"{100 * share_within(columns, pins[long_nets], load, c_layer):.1f}% after the search")

    # Check the search on nets it did not see
    halves = np.arange(long_nets.sum()) % 2 == 0
    held_out = []
    for seen in (halves, ~halves):
        values = load_fit(columns[seen], pins[long_nets][seen], load[seen])
        held_out.append(share_within(columns[~seen], pins[long_nets][~seen], load[~seen], values))
    print(f"fit: fitted on alternate halves, the other half within {100 * TOLERANCE:g}%: "
          f"{100 * held_out[0]:.1f}% and {100 * held_out[1]:.1f}%")

    # Fit resistance per layer and per via cut
    via_used = cuts[chosen].sum(axis=0) > 0
    columns = np.hstack([lengths[chosen][:, used], cuts[chosen][:, via_used]])
    solution = relative_fit(columns, resistance[chosen])
    r_layer = solution[:used.sum()]
    r_via = solution[used.sum():]

    # Fit single values for estimates before routing
    wire = {}
    for kind, members in (("signal", chosen & ~clock), ("clock", chosen & clock)):
        if members.sum() == 0:
            members = chosen
        wire[kind] = (relative_fit(total[members][:, None], resistance[members])[0],
                      relative_fit(total[members][:, None], capacitance[members])[0])

    # Compare the resistance fit with extraction on long nets
    full_r = np.zeros(len(parasitics.METALS))
    full_r[used] = r_layer
    via_r = np.zeros(len(parasitics.CUTS))
    via_r[via_used] = r_via
    long_routes = total > LONG_NET_UM
    r_error = (lengths @ full_r + cuts @ via_r)[long_routes] / resistance[long_routes] - 1.0
    r_share = float(np.mean(np.abs(r_error) <= TOLERANCE)) if long_routes.any() else 0.0
    print(f"fit: resistance on routed lengths and vias, {100 * r_share:.1f}% within {100 * TOLERANCE:g}%")

    # Check the values
    for name, value in list(zip(layers, c_layer)) + list(zip(layers, r_layer)) + [(c, v) for c, v in zip(
            [c for c, keep in zip(parasitics.CUTS, via_used) if keep], r_via)]:
        if not value > 0:
            failures.append(f"{name} fitted to {value:.4g}, not positive")
    # Resistance follows length and cuts closely, so a poor fit means the table is wrong.
    if r_share < SHARE:
        failures.append(f"resistance: only {100 * r_share:.1f}% of long nets within {100 * TOLERANCE:g}% of extraction")

    # Write set_layer_rc in kohm and pF per um, first-order values where a layer carries no routing
    given = first_order(args.first_order)
    lines = [f"# Generated by '{args.command}' from {args.source}; do not edit", "",
             f"# Layer RC, kohm and pF per um, resistance fitted over {chosen.sum()} routed nets, "
             f"capacitance over {long_nets.sum()} global routes"]
    fitted = {m: (r, c) for m, r, c in zip(layers, r_layer, c_layer)}
    for metal in parasitics.METALS:
        if metal in fitted:
            r, c = fitted[metal]
            lines.append(f"set_layer_rc -layer {metal} -resistance {r / 1000:.4e} -capacitance {c:.4e}")
        else:
            r, c = given[metal]
            lines.append(f"# {metal} carries no routing and keeps its LEF values")
            lines.append(f"set_layer_rc -layer {metal} -resistance {r:.4e} -capacitance {c:.4e}")
    via_fitted = dict(zip([c for c, keep in zip(parasitics.CUTS, via_used) if keep], r_via))
    for cut in parasitics.CUTS:
        r = via_fitted[cut] / 1000 if cut in via_fitted else given[cut][0]
        lines.append(f"set_layer_rc -via {cut} -resistance {r:.4e}")
    lines += ["", "# Estimates before routing"]
    for kind in ("signal", "clock"):
        r, c = wire[kind]
        lines.append(f"set_wire_rc -{kind} -resistance {r / 1000:.4e} -capacitance {c:.4e}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"fit: wrote {args.output}")

    # Report the fit against the first-order values
    print(f"fit: {'layer':8} {'R first':>11} {'R fitted':>11} {'C first':>11} {'C fitted':>11}  (kohm, pF per um)")
    for metal in parasitics.METALS:
        r0, c0 = given[metal]
        r, c = (fitted[metal][0] / 1000, fitted[metal][1]) if metal in fitted else (r0, c0)
        print(f"fit: {metal:8} {r0:11.4e} {r:11.4e} {c0:11.4e} {c:11.4e}")
    for cut in parasitics.CUTS:
        r = via_fitted[cut] / 1000 if cut in via_fitted else given[cut][0]
        print(f"fit: {cut:8} {given[cut][0]:11.4e} {r:11.4e}")

    for failure in failures:
        print(f"FAIL fit: {failure}")
    if failures:
        return 1
    print("PASS fit: every fitted value positive, and resistance holds on long nets")
    return 0


def fit_rules(args):
    """Capacitance factor of each layer on the rule-based global-route estimate."""
    with open(args.table) as handle:
        rows = list(csv.DictReader(handle))
    estimated = parasitics.net_loads(args.loads)
    layer_c = {name: values[1] for name, values in first_order(args.layer_rc).items() if values[1] is not None}
    names, routes, wires, pins, loads = [], [], [], [], []
    for row in rows:
        routed = sum(float(row[m]) for m in parasitics.METALS)
        if routed <= LONG_NET_UM or float(row["capacitance_pf"]) <= 0:
            continue
        if row["net"] not in estimated:
            raise SystemExit(f"FAIL fit: long net {row['net']} has no rule-based estimate")
        pin, wire = estimated[row["net"]]
        names.append(row["net"])
        routes.append([float(row[f"route_{m}"]) * layer_c[m] for m in parasitics.METALS])
        wires.append(wire)
        pins.append(float(row["pin_capacitance_pf"]))
        loads.append(float(row["capacitance_pf"]) + float(row["pin_capacitance_pf"]))
    routes, wires, pins, loads = (np.array(v) for v in (routes, wires, pins, loads))
    if len(names) < 1000:
        raise SystemExit(f"FAIL fit: only {len(names)} long nets to fit the layer factors on")

    # Split each net's estimated wire by layer in proportion to its priced route there
    # A layer factor then scales that layer's share, as the scaled rules do.
    shares = routes / np.maximum(routes.sum(axis=1, keepdims=True), 1e-12)
    used = (shares.sum(axis=0) / len(names)) > 0.005
    columns = shares[:, used] * wires[:, None]
    ones = np.ones(used.sum())
    unit = share_within(columns, pins, loads, ones)
    factors = load_fit(columns, pins, loads)
    print(f"fit: rule-based load within {100 * TOLERANCE:g}% on {100 * unit:.1f}% of {len(names)} long nets "
          f"without layer factors, {100 * share_within(columns, pins, loads, factors):.1f}% with them")
    halves = np.arange(len(names)) % 2 == 0
    held_out = []
    for seen in (halves, ~halves):
        values = load_fit(columns[seen], pins[seen], loads[seen])
        held_out.append((share_within(columns[~seen], pins[~seen], loads[~seen], ones),
                         share_within(columns[~seen], pins[~seen], loads[~seen], values)))
    print("fit: fitted on alternate halves, the other half within "
          f"{100 * TOLERANCE:g}%: " + ", ".join(f"{100 * a:.1f}% -> {100 * b:.1f}%" for a, b in held_out))
    for failure in [f"{m} factor {v:.3f} not positive" for m, v in
                    zip([m for m, keep in zip(parasitics.METALS, used) if keep], factors) if not v > 0]:
        print(f"FAIL fit: {failure}")
        return 1

    lines = [f"# Generated by '{args.command}' from {args.source}; do not edit", "",
             "# Capacitance factor of each routing layer over the kit's rules at the setup corner"]
    for metal, value in zip([m for m, keep in zip(parasitics.METALS, used) if keep], factors):
        lines.append(f"{metal} {value:.3f}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"fit: wrote {args.output}")
    print("PASS fit: every layer factor positive")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    table = steps.add_parser("table")
    table.add_argument("--def", dest="def_file", required=True)
    table.add_argument("--spef", required=True)
    table.add_argument("--lef", nargs="+", required=True)
    table.add_argument("--lengths", required=True, help="global-route lengths by layer")
    table.add_argument("--loads", required=True, help="pin and wire capacitance by net from the extracted timing")
    table.add_argument("--table", required=True)
    table.add_argument("--start-def", help="DEF that a change started from; routed nets that it lacks are left out")
    values = steps.add_parser("fit")
    values.add_argument("--table", required=True)
    values.add_argument("--first-order", required=True)
    values.add_argument("--output", required=True)
    values.add_argument("--command", required=True)
    values.add_argument("--source", required=True)
    rules = steps.add_parser("rules")
    rules.add_argument("--table", required=True)
    rules.add_argument("--loads", required=True, help="pin and wire capacitance by net from the rule-based estimate")
    rules.add_argument("--layer-rc", required=True, help="per-layer values that weigh each layer's route")
    rules.add_argument("--output", required=True)
    rules.add_argument("--command", required=True)
    rules.add_argument("--source", required=True)
    args = parser.parse_args()
    if args.step == "rules":
        return fit_rules(args)
    if args.step == "table":
        write_table(args)
        return 0
    return fit(args)


if __name__ == "__main__":
    sys.exit(main())
