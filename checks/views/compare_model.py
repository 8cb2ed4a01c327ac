#!/usr/bin/env python3
# Timing model against the block, port by port

import argparse
import os
import re
import sys

HEADER = ["group", "port", "check", "clock", "figure_ns"]
LABELS = {
    ("samples", "setup"): "Samples in, setup requirement",
    ("samples", "hold"): "Samples in, hold requirement",
    ("slot", "setup"): "Slot timing in, setup requirement",
    ("slot", "hold"): "Slot timing in, hold requirement",
    ("register_in", "setup"): "Register port in, setup requirement",
    ("register_in", "hold"): "Register port in, hold requirement",
    ("register_out", "setup"): "Register port out, clock-to-output",
    ("register_out", "hold"): "Register port out, least clock-to-output",
    ("chips", "setup"): "Equalized chips out, clock-to-output",
    ("chips", "hold"): "Equalized chips out, least clock-to-output",
    ("resets", "setup"): "Resets, recovery requirement",
    ("resets", "hold"): "Resets, removal requirement",
    ("scan_in", "setup"): "Scan in, setup requirement",
    ("scan_in", "hold"): "Scan in, hold requirement",
    ("scan_out", "setup"): "Scan out, clock-to-output",
    ("scan_out", "hold"): "Scan out, least clock-to-output",
}
OUTPUT_GROUPS = {"register_out", "chips", "scan_out"}

# Checks that neither side times: the block's constraints check no removal from the resets,
# and in shift no hold from the functional inputs, whose values are never captured there
UNTIMED = {
    "func": {("resets", "hold")},
    "shift": {("resets", "hold"), ("samples", "hold"), ("slot", "hold"), ("register_in", "hold")},
}


class CompareError(Exception):
    pass


def read_figures(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CompareError(f"missing or empty {path}")
    figures = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise CompareError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise CompareError(f"{path}:{number}: expected {len(HEADER)} fields")
            group, port, check, clock, figure = fields
            value = None if figure == "none" else float(figure)
            figures[(group, port, check)] = (clock, value)
    if not figures:
        raise CompareError(f"{path} holds no port")
    return figures


def check_log(path, allowed):
    """Lines of a timing session's log that are neither progress nor an allowed warning."""
    if not os.path.isfile(path):
        raise CompareError(f"missing log {path}")
    problems = []
    finished = False
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("port_timing: wrote"):
                finished = True
            if re.search(r"\b(Error|Warning)\b", line) and not any(name in line for name in allowed):
                problems.append(line)
    if not finished:
        problems.append(f"{path} does not end with the port_timing summary")
    return problems


def physical_instances(path):
    """Instances of the antenna diodes and fill cells, which the netlist without physical cells leaves out."""
    names = set()
    pattern = re.compile(r"^\s*sg13g2_(antennanp|fill_\d+)\s+(\S+)\s*\(")
    with open(path) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                names.add(found.group(2))
    return names


def main():
    parser = argparse.ArgumentParser(description="Compare a timing model's port timing with the block's")
    parser.add_argument("--mode", required=True, choices=["func", "shift"])
    parser.add_argument("--corner", required=True)
    parser.add_argument("--work", required=True, help="folder with block.tsv, model.tsv and their logs")
    parser.add_argument("--physical", required=True, help="netlist with physical cells")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, ns")
    args = parser.parse_args()

    failures = []
    try:
        # Read both sides
        block = read_figures(os.path.join(args.work, "block.tsv"))
        model = read_figures(os.path.join(args.work, "model.tsv"))
        allowed = [f"{name}:" for name in physical_instances(args.physical)]
        allowed += [f"net {name} not found" for name in physical_instances(args.physical)]
        for side in ("block", "model"):
            for line in check_log(os.path.join(args.work, f"{side}.log"), allowed):
                failures.append(f"{side} session: {line}")
        if set(block) != set(model):
            missing = sorted(set(block) ^ set(model))
            raise CompareError(f"the two sides time different ports, first {missing[0]}")

        # Compare each port check
        groups = {}
        largest = (0.0, None)
        untimed = {}
        for key in sorted(block):
            group, port, check = key
            block_clock, block_value = block[key]
            model_clock, model_value = model[key]
            if block_value is None and model_value is None:
                if (group, check) not in UNTIMED[args.mode]:
                    failures.append(f"{port} {check}: no path on either side")
                untimed[(group, check)] = untimed.get((group, check), 0) + 1
                continue
            if block_value is None or model_value is None:
                side = "model" if model_value is None else "block"
                failures.append(f"{port} {check}: no path on the {side} side")
                continue
            if block_clock != model_clock:
                failures.append(f"{port} {check}: timed against {block_clock} in the block, {model_clock} in the model")
                continue
            difference = model_value - block_value
            if abs(difference) > abs(largest[0]):
                largest = (difference, key)
            entry = groups.setdefault((group, check), {"ports": 0, "block": None, "model": None, "difference": 0.0})
            entry["ports"] += 1
            # The least clock-to-output binds hold, every other figure at its largest
            worst = min if (group in OUTPUT_GROUPS and check == "hold") else max
            entry["block"] = block_value if entry["block"] is None else worst(entry["block"], block_value)
            entry["model"] = model_value if entry["model"] is None else worst(entry["model"], model_value)
            if abs(difference) > abs(entry["difference"]):
                entry["difference"] = difference

        # Report by port group
        print(f"\ncompare_model: {args.mode} mode, {args.corner} corner, worst figure of each group in ns, "
              "difference model less block")
        print(f"{'group':<44} {'ports':>5} {'block':>8} {'model':>8} {'largest difference':>19}")
        for key, entry in sorted(groups.items(), key=lambda item: list(LABELS).index(item[0])):
            print(f"{LABELS[key]:<44} {entry['ports']:>5} {entry['block']:>8.3f} {entry['model']:>8.3f} "
                  f"{entry['difference']:>+19.3f}")
        for (group, check), count in sorted(untimed.items(), key=lambda item: list(LABELS).index(item[0])):
            print(f"{count} port checks have no path on either side: {LABELS[(group, check)]}")
        if largest[1] is None:
            raise CompareError("no port check was compared")
        group, port, check = largest[1]
        print(f"compare_model: largest difference {largest[0]:+.4f} ns at {port} ({check}), "
              f"tolerance {args.tolerance:.3f} ns")
        if abs(largest[0]) > args.tolerance:
            failures.append(f"the model differs from the block by {largest[0]:+.4f} ns at {port} ({check})")

        # Keep the group table for the integration notes
        with open(os.path.join(args.work, "summary.tsv"), "w") as handle:
            handle.write("mode\tcorner\tgroup\tcheck\tports\tblock_ns\tmodel_ns\tdifference_ns\n")
            for (group_name, check_name), entry in groups.items():
                handle.write(f"{args.mode}\t{args.corner}\t{group_name}\t{check_name}\t{entry['ports']}\t{entry['block']:.4f}\t"
                             f"{entry['model']:.4f}\t{entry['difference']:.4f}\n")
    except CompareError as error:
        failures.append(str(error))
    except (OSError, ValueError) as error:
        failures.append(f"could not read the inputs ({type(error).__name__}: {error})")

    for failure in failures:
        print(f"FAIL compare_model: {failure}")
    if failures:
        print(f"compare_model: FAIL ({len(failures)} problems)")
        return 1
    print("compare_model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
