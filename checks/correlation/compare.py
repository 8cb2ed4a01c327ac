#!/usr/bin/env python3
# Estimate and extraction compared

import argparse
import csv
import math
import sys

import numpy as np

import parasitics

LONG_NET_UM = 100.0
TOLERANCE = 0.10
SHARE = 0.90
WNS_SHARE = 0.05
MARGIN_PERCENTILE = 99.0
MARGIN_STEP = 0.01
NEAR_CRITICAL_SHARE = 0.10
PERCENTILES = (1, 5, 10, 25, 50, 75, 90, 95, 99)


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.rstrip("\n").split("\t")
            slacks[name] = float(value)
    if not slacks:
        raise SystemExit(f"FAIL compare: no endpoint in {path}")
    return slacks


def routed_lengths(path):
    with open(path) as handle:
        return {row["net"]: sum(float(row[m]) for m in parasitics.METALS) for row in csv.DictReader(handle)}


def spread(values):
    return " ".join(f"p{q}={v:+.3f}" for q, v in zip(PERCENTILES, np.percentile(values, PERCENTILES)))


def histogram(values, edges):
    counts, _ = np.histogram(np.clip(values, edges[0], edges[-1]), bins=edges)
    return counts


def correlation(args):
    lengths = routed_lengths(args.table)
    extracted = parasitics.net_loads(args.extracted_loads)
    estimated = parasitics.net_loads(args.estimated_loads)
    failures = []

    # Compare the load of long nets, pins and wire, as the timer sees it
    # Pin capacitance comes from the same Liberty on both sides, so only the
    # wire differs, but a driver sees the sum and the error is judged on it.
    long_nets = [net for net, length in lengths.items() if length > LONG_NET_UM]
    missing = [net for net in long_nets if net not in estimated or net not in extracted]
    if missing:
        failures.append(f"{len(missing)} long nets are not in both timing sessions, first {missing[0]}")
    bare = [net for net in long_nets if net in extracted and extracted[net][1] <= 0]
    if bare:
        failures.append(f"{len(bare)} long nets carry no extracted wire in the timer, first {bare[0]}")
    compared = [net for net in long_nets if net in estimated and net in extracted and extracted[net][1] > 0]
    if len(compared) == 0:
        failures.append("no long net to compare")
        compared = long_nets[:0]
    load = {net: (sum(estimated[net]), sum(extracted[net])) for net in compared}
    error = np.array([load[net][0] / load[net][1] - 1.0 for net in compared]) if compared else np.zeros(1)
    wire_error = np.array([estimated[net][1] / extracted[net][1] - 1.0 for net in compared]) if compared else np.zeros(1)
    share = float(np.mean(np.abs(error) <= TOLERANCE))
    wire_share = float(np.mean(np.abs(wire_error) <= TOLERANCE))
    print(f"correlation: {len(compared)} nets over {LONG_NET_UM:g} um, load is pin plus wire capacitance "
          f"at the slow corner as the timer sees it")
    print(f"correlation: estimated over extracted load minus 1: {spread(error)}")
    edges = [-1.0, -0.3, -0.2, -0.1, -0.05, 0.0, 0.05, 0.1, 0.2, 0.3, 1.0]
    labels = ["<-30%", "-30..-20", "-20..-10", "-10..-5", "-5..0", "0..5", "5..10", "10..20", "20..30", ">30%"]
    for label, count in zip(labels, histogram(error, edges)):
        print(f"correlation: {label:>9} {count:6d} {'#' * int(round(60 * count / max(len(error), 1)))}")
    total_ratio = sum(value[0] for value in load.values()) / max(sum(value[1] for value in load.values()), 1e-30)
    print(f"correlation: long nets' total load, estimated over extracted {total_ratio:.3f}")
    print(f"correlation: wire alone, estimated over extracted minus 1: {spread(wire_error)}, "
          f"{100 * wire_share:.1f}% within {100 * TOLERANCE:g}%")
    print(f"correlation: {100 * share:.1f}% of long nets' loads within {100 * TOLERANCE:g}% (at least {100 * SHARE:g}%)")
    if share < SHARE:
        failures.append(f"capacitance: {100 * share:.1f}% of nets over {LONG_NET_UM:g} um within "
                        f"{100 * TOLERANCE:g}%, below {100 * SHARE:g}%")

    # Compare worst setup slack
    route = read_slacks(args.route_slack)
    final = read_slacks(args.extracted_slack)
    route_wns = min(route.values())
    final_wns = min(final.values())
    with open(args.period_file) as handle:
        clock, period = handle.read().split()
    limit = WNS_SHARE * float(period)
    print(f"correlation: WNS {route_wns:.3f} ns at global route, {final_wns:.3f} ns extracted, "
          f"difference {route_wns - final_wns:+.3f} ns (at most {limit:.3f} ns, 5% of {clock})")
    if abs(route_wns - final_wns) > limit:
        failures.append(f"WNS: global route {route_wns:.3f} ns against extracted {final_wns:.3f} ns, "
                        f"more than {limit:.3f} ns apart")

    for failure in failures:
        print(f"FAIL correlation: {failure}")
    if failures:
        return 1
    print(f"PASS correlation: load within {100 * TOLERANCE:g}% on {100 * share:.1f}% of long nets, "
          f"WNS within {abs(route_wns - final_wns):.3f} ns")
    return 0


def percentile_margin(loss):
    losing = loss[loss > 0]
    if not len(losing):
        return 0.0, 0
    value = np.percentile(losing, MARGIN_PERCENTILE)
    return math.ceil(value / MARGIN_STEP - 1e-9) * MARGIN_STEP, len(losing)


def margins(args):
    final = read_slacks(args.extracted_slack)
    with open(args.period_file) as handle:
        clock, period = handle.read().split()
    band = NEAR_CRITICAL_SHARE * float(period)
    failures = []
    sized = {}
    lines = [f"# Setup margins sized by '{args.command}'", ""]
    print(f"margins: margin = {MARGIN_PERCENTILE:g}th percentile of the slack lost to extraction by the "
          f"near-critical endpoints, those within {band:.3f} ns ({100 * NEAR_CRITICAL_SHARE:g}% of the {clock} "
          f"period) of the stage's WNS, rounded up to {1000 * MARGIN_STEP:g} ps")
    for stage, path in zip(args.stages, args.stage_slacks):
        slacks = read_slacks(path)
        common = [name for name in slacks if name in final]
        if len(common) < 0.9 * len(final):
            failures.append(f"{stage}: only {len(common)} of {len(final)} extracted endpoints found at the stage")
        drift = np.array([final[name] - slacks[name] for name in common])
        stage_slack = np.array([slacks[name] for name in common])
        loss = -drift
        near = stage_slack < stage_slack.min() + band
        margin, losing = percentile_margin(loss[near])
        overall, _ = percentile_margin(loss)
        sized[stage] = margin
        if args.written is not None:
            margin = args.written[args.stages.index(stage)]
        print(f"margins: {stage:5} {len(common)} endpoints, WNS {stage_slack.min():.3f} ns, "
              f"drift extracted minus stage: {spread(drift)}, worst {drift.min():+.3f} ns")
        print(f"margins: {stage:5} {near.sum()} near-critical endpoints, {losing} of them lose slack, "
              f"worst loss {max(loss[near].max(), 0.0):.3f} ns, sized margin {sized[stage]:.2f} ns "
              f"(over all endpoints {overall:.2f} ns), judged margin {margin:.2f} ns")
        lines.append(f"set {stage}_setup_margin {sized[stage]:.2f}")
        if args.carried is not None:
            carried = args.carried[args.stages.index(stage)]
            print(f"margins: {stage:5} the flow carries {carried:.2f} ns")
            if carried < sized[stage]:
                failures.append(f"the {stage} stage carries {carried:.2f} ns, less than its sized margin of "
                                f"{sized[stage]:.2f} ns")

        # Check endpoints that met the margin at the stage
        kept = [name for name in common if slacks[name] >= margin]
        failing = sorted((final[name], name) for name in kept if final[name] < 0)
        print(f"margins: {stage:5} {len(kept)} endpoints met the margin, {len(failing)} of them fail after extraction")
        for slack, name in failing[:5]:
            print(f"margins: {stage:5}   {name} {slacks[name]:.3f} ns at the stage, {slack:.3f} ns extracted")
        if stage == args.judged and failing:
            failures.append(f"{len(failing)} endpoints met the {stage} margin of {margin:.2f} ns and fail after "
                            f"extraction, worst {failing[0][1]} at {failing[0][0]:.3f} ns")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"margins: wrote {args.output}")
    print(f"margins: extracted WNS {min(final.values()):.3f} ns, "
          f"{sum(1 for value in final.values() if value < 0)} endpoints fail after extraction")

    for failure in failures:
        print(f"FAIL margins: {failure}")
    if failures:
        return 1
    judged = sized[args.judged] if args.written is None else args.written[args.stages.index(args.judged)]
    print(f"PASS margins: no endpoint that met its {args.judged} margin of {judged:.2f} ns fails after extraction")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    both = argparse.ArgumentParser(add_help=False)
    both.add_argument("--extracted-slack", required=True)
    first = steps.add_parser("correlation", parents=[both])
    first.add_argument("--table", required=True)
    first.add_argument("--extracted-loads", required=True)
    first.add_argument("--estimated-loads", required=True)
    first.add_argument("--route-slack", required=True)
    first.add_argument("--period-file", required=True)
    second = steps.add_parser("margins", parents=[both])
    second.add_argument("--stages", nargs="+", required=True)
    second.add_argument("--stage-slacks", nargs="+", required=True)
    second.add_argument("--judged", default="cts")
    second.add_argument("--period-file", required=True)
    second.add_argument("--carried", type=float, nargs="+", help="margins that the flow's stages repair to, by stage")
    second.add_argument("--written", type=float, nargs="+", help="margins to judge in place of the sized ones, by stage")
    second.add_argument("--output", required=True)
    second.add_argument("--command", required=True)
    args = parser.parse_args()
    if args.step == "correlation":
        return correlation(args)
    return margins(args)


if __name__ == "__main__":
    sys.exit(main())
