"""Clock tree and power baseline tables"""

import argparse
import collections
import csv
import glob
import json
import os
import re
import statistics
import sys

GROUPS = [
    ("clock tree", "Clock tree buffers"),
    ("clock gate", "Clock gates"),
    ("register", "Registers"),
    ("sram", "SRAMs"),
    ("logic", "Combinational logic"),
    ("tie", "Tie cells and their buffers"),
    ("physical", "Fill and other physical cells"),
]
Q_BANDS = [(0.0, "none"), (0.01, "under 1%"), (0.10, "1 to 10%"), (0.50, "10 to 50%"), (float("inf"), "50% or more")]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_tsv(path):
    if not os.path.exists(path):
        fail(f"input: {path} is missing")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))


def table(header, rows):
    """An RST simple table"""
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)) for row in cells[1:]]
    lines.append(rule)
    print("\n".join(lines))
    print()


def heading(text):
    print(text)
    print("-" * len(text))
    print()


def mw(watts):
    return f"{watts * 1e3:.3f}"


# Split sign-off's power by group and check it against the total
def power(work, signoff):
    groups = {plain(row["instance"]): row for row in read_tsv(f"{work}/groups.tsv")}
    tree = {plain(row["instance"]): row["kind"] for row in read_tsv(f"{work}/tree.tsv")}
    rows = read_tsv(f"{signoff}/power/instances.tsv")
    report = f"{signoff}/report.json"
    if not os.path.exists(report):
        fail(f"input: {report} is missing")
    with open(report) as handle:
        figures = json.load(handle)["figures"]
    if "power_mw" not in figures:
        fail(f"power: {report} has no power_mw")

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    unmatched = [row["instance"] for row in rows if row["instance"] not in groups]
    if unmatched:
        fail(f"power: instances of sign-off's table without a group: {len(unmatched)}, first {unmatched[0]}")
    seen = set()
    for row in rows:
        name = row["instance"]
        seen.add(name)
        group = groups[name]["group"]
        if group == "clock":
            group = "clock gate" if tree.get(name) == "gate" else "clock tree"
        entry = sums[group]
        entry[0] += 1
        for index, column in enumerate(("internal_w", "switching_w", "leakage_w", "total_w"), 1):
            entry[index] += float(row[column])
    missing = [name for name in groups if name not in seen]
    if missing:
        fail(f"power: instances of the layout missing from sign-off's table: {len(missing)}, first {missing[0]}")

    total = sum(entry[4] for entry in sums.values())
    reported = figures["power_mw"] * 1e-3
    if abs(total - reported) > 1e-6 * reported:
        fail(f"power: the groups add up to {mw(total)} mW, sign-off reports {mw(reported)} mW")

    heading("Power by group")
    body = []
    for key, label in GROUPS:
        count, internal, switching, leakage, watts = sums.get(key, [0, 0.0, 0.0, 0.0, 0.0])
        body.append([label, count, mw(internal), mw(switching), mw(leakage), mw(watts), f"{100 * watts / total:.1f}"])
    body.append(["Total", sum(entry[0] for entry in sums.values()), mw(sum(e[1] for e in sums.values())),
                 mw(sum(e[2] for e in sums.values())), mw(sum(e[3] for e in sums.values())), mw(total), "100.0"])
    table(["Group", "Instances", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share %"], body)
    print(f"power: groups add up to {mw(total)} mW, sign-off's total {mw(reported)} mW; "
          f"the tie group takes {1e6 * sums['tie'][4]:.3f} uW")
    print()


# Tabulate depth, insertion delay, skew and tree cells of each clock
def tree_figures(work, clocks, corners):
    sinks = read_tsv(f"{work}/sinks.tsv")
    tree = read_tsv(f"{work}/tree.tsv")
    others = [row for row in sinks if row["kind"] == "other"]
    if others:
        print(f"depth: {len(others)} loads on clock nets are neither tree cells nor clock pins, "
              f"first {others[0]['pin']}")

    heading("Depth")
    body = []
    for clock in clocks:
        depths = collections.Counter((row["kind"], int(row["gates"]) > 0, int(row["depth"]))
                                     for row in sinks if row["clock"] == clock)
        for kind, gated, depth in sorted(depths):
            body.append([clock, kind, "yes" if gated else "no", depth, depths[(kind, gated, depth)]])
    table(["Clock", "Pin of", "Behind a gate", "Depth", "Pins"], body)

    arrivals = {}
    for corner in corners:
        arrivals[corner] = {plain(row["pin"]): row for row in read_tsv(f"{work}/arrivals_{corner}.tsv")}

    heading("Insertion delay and skew")
    body = []
    pairs = []
    for clock in clocks:
        for corner in corners:
            times = arrivals[corner]
            line = [clock, corner]
            for kind in ("register", "sram"):
                pins = [plain(row["pin"]) for row in sinks if row["clock"] == clock and row["kind"] == kind]
                nominal = [float(times[pin]["nominal"]) for pin in pins]
                line += [f"{min(nominal):.3f}", f"{max(nominal):.3f}"] if pins else ["-", "-"]
            registers = [plain(row["pin"]) for row in sinks if row["clock"] == clock and row["kind"] == "register"]
            nominal = [float(times[pin]["nominal"]) for pin in registers]
            late = max(float(times[pin]["late"]) for pin in registers)
            early = min(float(times[pin]["early"]) for pin in registers)
            line += [f"{max(nominal) - min(nominal):.3f}", f"{late - early:.3f}"]
            for mode in ("nominal", "derated"):
                skew, source, target = timer_skew(f"{work}/skew_{corner}_{mode}.rpt", clock)
                line.append(skew)
            pairs.append(f"{clock} at the {corner} corner from {source} to {target}")
            body.append(line)
    table(["Clock", "Corner", "Registers least", "greatest", "SRAMs least", "greatest", "Spread",
           "Spread derated", "Timer's skew", "Timer's skew derated"], body)
    print("The timer's skew, less the clock uncertainty, lies between these pins with derates:")
    print()
    print("\n".join(f"- {pair}" for pair in pairs))
    print()

    heading("Tree cells by master")
    counts = collections.Counter((row["clock"], row["master"]) for row in tree)
    table(["Clock", "Master", "Cells"], [[clock, master, counts[(clock, master)]] for clock, master in sorted(counts)])


def timer_skew(path, clock):
    """The timer's setup skew less its clock uncertainty, with the pins it was found between"""
    if not os.path.exists(path):
        fail(f"input: {path} is missing")
    text = open(path).read()
    match = re.search(rf"^Clock {re.escape(clock)}\n\s*\S+ source latency (\S+).*\n\s*\S+ target latency (\S+).*\n"
                      r"\s*(-?[0-9.]+) clock uncertainty\n(?:.*\n)*?\s*(-?[0-9.]+) setup skew", text, re.MULTILINE)
    if not match:
        fail(f"skew: no setup skew of {clock} in {path}")
    source, target, uncertainty, skew = match.groups()
    return f"{float(skew) - float(uncertainty):.3f}", source, target


# Read the activity of each pin on the workload, as sign-off annotated it
def read_activity(signoff):
    path = f"{signoff}/activity/activity.tcl"
    if not os.path.exists(path):
        fail(f"input: {path} is missing")
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"activity: no pin activity in {path}")
    return activity


# Count registers behind gates, and tabulate gate enables and register outputs
def gating(work, signoff, clocks, shown=12):
    sinks = [row for row in read_tsv(f"{work}/sinks.tsv") if row["kind"] == "register"]
    gates = [row for row in read_tsv(f"{work}/tree.tsv") if row["kind"] == "gate"]
    gates.sort(key=lambda row: row["instance"])
    activity = read_activity(signoff)
    edges = {}
    for clock in clocks:
        if clock not in activity:
            fail(f"activity: no activity on the {clock} port")
        edges[clock] = activity[clock][0] / 2

    heading("Registers behind clock gates")
    body = []
    for clock in clocks:
        registers = [row for row in sinks if row["clock"] == clock]
        gated = [row for row in registers if int(row["gates"]) > 0]
        body.append([clock, len(registers), len(gated), f"{100 * len(gated) / len(registers):.1f}"])
    table(["Clock", "Registers", "Behind a gate", "Share %"], body)

    heading("Clock gate enables on the workload")
    behind = collections.Counter(plain(row["gate"]) for row in sinks)
    body = []
    for gate in gates:
        name = plain(gate["instance"])
        cycles = edges[gate["clock"]]
        enable = activity.get(f"{name}.GATE")
        clock_in = activity.get(f"{name}.CLK")
        clock_out = activity.get(f"{name}.GCLK")
        if enable is None or clock_in is None or clock_out is None:
            body.append([name, behind[name], "not in the data", "-", "-"])
            continue
        body.append([name, behind[name], f"{100 * enable[1]:.1f}", f"{enable[0] / cycles:.4f}",
                     f"{100 * clock_out[0] / clock_in[0]:.1f}" if clock_in[0] else "-"])
    table(["Gate", "Registers", "Enable high %", "Enable changes per cycle", "Clock passed %"], body)

    heading("Register outputs on the workload")
    watts = {row["instance"]: float(row["total_w"]) for row in read_tsv(f"{signoff}/power/instances.tsv")}
    for row in sinks:
        instance = plain(row["pin"]).rpartition("/")[0]
        output = activity.get(f"{instance}.Q")
        row["watts"] = watts.get(instance, 0.0)
        if output is None:
            row["band"] = "no data"
            continue
        rate = output[0] / edges[row["clock"]]
        row["band"] = next(label for limit, label in Q_BANDS if (rate <= limit if limit == 0 else rate < limit))
    body = []
    for clock in clocks:
        for gated in (False, True):
            rows = [row for row in sinks if row["clock"] == clock and (int(row["gates"]) > 0) == gated]
            if not rows:
                continue
            bands = collections.Counter(row["band"] for row in rows)
            held = [row for row in rows if row["band"] in ("none", "under 1%")]
            body.append([clock, "gated" if gated else "free-running", len(rows)] +
                        [bands[label] for _, label in Q_BANDS] + [bands["no data"], mw(sum(r["watts"] for r in rows)),
                                                                  mw(sum(r["watts"] for r in held))])
    table(["Clock", "Clock pin", "Registers", "Q never changes"] + [f"Q changes {label}" for _, label in Q_BANDS[1:]] +
          ["No data", "Power mW", "Held mW"], body)
    print("Rates are Q changes per cycle of the clock at the port.")
    print("Held registers change on under 1% of cycles or never.")
    print()

    heading("Free-running registers whose Q changes on under 1% of cycles")
    held = collections.defaultdict(lambda: [0, 0.0])
    for row in sinks:
        if int(row["gates"]) == 0 and row["band"] in ("none", "under 1%"):
            entry = held[(row["clock"], re.sub(r"\[[0-9]+\]|\$.*", "", plain(row["pin"]).rpartition("/")[0]))]
            entry[0] += 1
            entry[1] += row["watts"]
    ranked = sorted(held.items(), key=lambda item: -item[1][0])
    body = [[clock, name, count, mw(power)] for (clock, name), (count, power) in ranked[:shown]]
    if len(ranked) > shown:
        rest = [entry for _, entry in ranked[shown:]]
        body.append(["", f"{len(rest)} other names", sum(e[0] for e in rest), mw(sum(e[1] for e in rest))])
    table(["Clock", "Register name", "Registers", "Power mW"], body)


# Tabulate the levels of the main clock and what each buffer carries
def levels(work, signoff, clock, corner, distance):
    tree = {plain(row["instance"]): row for row in read_tsv(f"{work}/tree.tsv") if row["clock"] == clock}
    watts = {row["instance"]: float(row["total_w"]) for row in read_tsv(f"{signoff}/power/instances.tsv")
             if row["instance"] in tree}
    times = {plain(row["pin"]): float(row["nominal"]) for row in read_tsv(f"{work}/arrivals_{corner}.tsv")}
    for name, row in tree.items():
        if row["kind"] == "inverter":
            fail(f"levels: {name} is an inverter, whose delay this table does not measure")
        row["delay"] = times[f"{name}/{row['output']}"] - times[f"{name}/{row['input']}"]
        if row["kind"] == "gate":
            row["role"] = "gate"
        elif int(row["loads"]) > 1:
            row["role"] = "fan-out"
        else:
            row["role"] = "distance" if float(row["span_um"]) >= distance else "balance"

    heading(f"Levels of {clock}")
    body = []
    for level in sorted({int(row["level"]) for row in tree.values()}):
        cells = [row for row in tree.values() if int(row["level"]) == level and row["kind"] == "buffer"]
        if not cells:
            continue
        roles = collections.Counter(row["role"] for row in cells)
        body.append([level, len(cells), sum(int(row["gates"]) > 0 for row in cells), roles["fan-out"],
                     roles["distance"], roles["balance"], f"{statistics.mean(int(row['loads']) for row in cells):.2f}",
                     f"{statistics.mean(float(row['wire_um']) for row in cells):.0f}",
                     f"{1000 * statistics.mean(row['delay'] for row in cells):.0f}",
                     f"{statistics.mean(times[plain(row['instance']) + '/' + row['output']] for row in cells):.3f}",
                     f"{1e6 * sum(watts[plain(row['instance'])] for row in cells):.0f}"])
    table(["Level", "Buffers", "Behind a gate", "Fan-out", "Distance", "Balance", "Mean loads", "Mean wire um",
           f"Mean delay ps ({corner})", "Mean arrival ns", "Power uW"], body)

    roles = collections.defaultdict(list)
    for row in tree.values():
        roles[row["role"]].append(row)
    body = []
    for role in ("fan-out", "distance", "balance", "gate"):
        cells = roles[role]
        body.append([role, len(cells), f"{sum(float(row['wire_um']) for row in cells):.0f}",
                     mw(sum(watts[plain(row['instance'])] for row in cells))])
    table(["Role", "Cells", "Wire um", "Power mW"], body)

    sinks = [row for row in read_tsv(f"{work}/sinks.tsv") if row["clock"] == clock and row["kind"] == "register"]
    port = next(row for row in read_tsv(f"{work}/ports.tsv") if row["clock"] == clock)
    reach = [abs(float(row["x_um"]) - float(port["x_um"])) + abs(float(row["y_um"]) - float(port["y_um"]))
             for row in sinks]
    print(f"The {clock} port stands at ({float(port['x_um']):.0f}, {float(port['y_um']):.0f}) um. Its registers lie "
          f"{min(reach):.0f} to {max(reach):.0f} um from it, {statistics.median(reach):.0f} um at the median "
          f"(Manhattan).")
    print()
    paths = collections.Counter()
    for row in sinks:
        cell = plain(row["driver"])
        while cell in tree:
            paths[tree[cell]["role"]] += 1
            cell = plain(tree[cell]["parent"])
    print(f"Along the path to each of the {len(sinks)} {clock} registers lie on average " +
          ", ".join(f"{paths[role] / len(sinks):.1f} {role}" for role in ("fan-out", "distance", "balance", "gate")) +
          f" cells. A buffer with one load at {distance:.0f} um or more carries distance.")
    print()


# Quote the launch clock path of sign-off's worst setup path
def launch_path(signoff, corner):
    reports = glob.glob(f"{signoff}/timing/func/{corner}_*/setup.rpt")
    heading("Launch clock path of sign-off's worst setup path")
    if len(reports) != 1:
        print(f"launch: no single {corner} corner setup report under {signoff}/timing/func, path not given")
        print()
        return
    worst = None
    for block in open(reports[0]).read().split("Startpoint: ")[1:]:
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack", block, re.MULTILINE)
        if not slack or re.search(r"\((recovery|removal) check", block):
            continue
        if worst is None or float(slack.group(1)) < worst[0]:
            worst = (float(slack.group(1)), block)
    if worst is None:
        fail(f"launch: no setup path in {reports[0]}")
    lines = ("Startpoint: " + worst[1]).splitlines()
    start = lines[0].split()[1]
    end = next(index for index, line in enumerate(lines) if f"{start}/" in line and "^" in line)
    first = next(index for index, line in enumerate(lines) if "clock source latency" in line)
    print(f"From {os.path.relpath(reports[0], signoff)}, slack {worst[0]:.4f} ns:")
    print()
    print(".. code-block:: text")
    print()
    print("\n".join("   " + line for line in lines[:6] + lines[first - 3:end + 1]))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--distance", type=float, default=50.0)
    parser.add_argument("--sections", nargs="+", default=["power", "tree", "gating", "levels", "launch"])
    args = parser.parse_args()

    if "power" in args.sections:
        power(args.work, args.signoff)
    if "tree" in args.sections:
        tree_figures(args.work, args.clocks, args.corners)
    if "gating" in args.sections:
        gating(args.work, args.signoff, args.clocks)
    if "levels" in args.sections:
        levels(args.work, args.signoff, args.clocks[0], args.corners[0], args.distance)
    if "launch" in args.sections:
        launch_path(args.signoff, args.corners[0])
    print("tables: done")


if __name__ == "__main__":
    main()
