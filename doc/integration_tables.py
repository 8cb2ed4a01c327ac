#!/usr/bin/env python3
# Integration tables from a build

import argparse
import json
import os
import re
import sys
import tomllib

EDGES = [("left", "West edge", "y"), ("right", "East edge", "y"), ("bottom", "South edge", "x"), ("top", "North edge", "x")]
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
TIMING_ROWS = [
    ("samples", "setup", "Samples in, setup requirement"),
    ("samples", "hold", "Samples in, hold requirement"),
    ("slot", "setup", "Slot timing in, setup requirement"),
    ("slot", "hold", "Slot timing in, hold requirement"),
    ("register_in", "setup", "Register port in, setup requirement"),
    ("register_in", "hold", "Register port in, hold requirement"),
    ("register_out", "setup", "Register port out, clock-to-output"),
    ("register_out", "hold", "Register port out, least clock-to-output"),
    ("chips", "setup", "Equalized chips out, clock-to-output"),
    ("chips", "hold", "Equalized chips out, least clock-to-output"),
    ("resets", "setup", "Resets, recovery requirement"),
]
SHIFT_TIMING_ROWS = [
    ("scan_in", "setup", "Scan in, setup requirement"),
    ("scan_in", "hold", "Scan in, hold requirement"),
    ("scan_out", "setup", "Scan out, clock-to-output"),
    ("scan_out", "hold", "Scan out, least clock-to-output"),
    ("samples", "setup", "Samples in, setup requirement"),
    ("slot", "setup", "Slot timing in, setup requirement"),
    ("register_in", "setup", "Register port in, setup requirement"),
    ("register_out", "setup", "Register port out, clock-to-output"),
    ("register_out", "hold", "Register port out, least clock-to-output"),
    ("chips", "setup", "Equalized chips out, clock-to-output"),
    ("chips", "hold", "Equalized chips out, least clock-to-output"),
    ("resets", "setup", "Resets, recovery requirement"),
]
POWER_FIGURES = [
    ("power_mw", "Total", "mW"),
    ("internal_power_mw", "Internal", "mW"),
    ("switching_power_mw", "Switching", "mW"),
    ("leakage_power_mw", "Leakage", "mW"),
    ("clock_power_mw", "Clock network", "mW"),
    ("sequential_power_mw", "Registers", "mW"),
    ("combinational_power_mw", "Logic", "mW"),
    ("macro_power_mw", "SRAMs", "mW"),
    ("workload_ns", "Workload length", "ns"),
    ("workload_energy_nj", "Workload energy", "nJ"),
    ("ir_drop_pct", "", ""),
    ("ir_drop_mv", "", ""),
]


class TableError(Exception):
    pass


def progress(message):
    print(f"integration_tables: {message}", flush=True)


def table(header, rows):
    """A reStructuredText simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def read_def(path):
    """Die, signal pins and TopMetal1 supply stripes of a routed DEF, in um."""
    units = None
    die = None
    pins = []
    stripes = {}
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not found:
        raise TableError(f"{path} has no UNITS line")
    units = float(found.group(1))
    found = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not found:
        raise TableError(f"{path} has no rectangular DIEAREA")
    die = [int(value) / units for value in found.groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise TableError(f"{path} has no PINS section")
    for entry in section.group(1).split(";"):
        if not entry.strip():
            continue
        name = re.search(r"- (\S+) \+ NET", entry)
        if not name:
            raise TableError(f"unreadable pin entry: {entry.strip()[:80]}")
        if "USE POWER" in entry or "USE GROUND" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (direction and shape and place):
            raise TableError(f"pin {name.group(1)} has no direction, shape or placement")
        x1, y1, x2, y2 = (int(value) for value in shape.groups()[1:])
        turn = ORIENTATIONS[place.group(3)]
        corners = [turn(x1, y1), turn(x2, y2)]
        centre_x = int(place.group(1)) + (corners[0][0] + corners[1][0]) / 2
        centre_y = int(place.group(2)) + (corners[0][1] + corners[1][1]) / 2
        size = (abs(corners[1][0] - corners[0][0]) / units, abs(corners[1][1] - corners[0][1]) / units)
        pins.append({"name": name.group(1), "direction": direction.group(1).lower(), "layer": shape.group(1),
                     "x": centre_x / units, "y": centre_y / units, "size": size})
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        raise TableError(f"{path} has no SPECIALNETS section")
    net = None
    for line in special.group(1).splitlines():
        start = re.match(r"^\s*- (\S+)", line)
        if start:
            net = start.group(1)
        stripe = re.search(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if stripe and net:
            width, x1, y1, x2, y2 = (int(value) / units for value in stripe.groups())
            if x1 != x2:
                raise TableError(f"a TopMetal1 stripe of {net} is not vertical")
            stripes.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2), width))
    if not pins:
        raise TableError(f"{path} has no signal pins")
    return die, pins, stripes


def edge_of(pin, die):
    x1, y1, x2, y2 = die
    distances = {"left": pin["x"] - x1, "right": x2 - pin["x"], "bottom": pin["y"] - y1, "top": y2 - pin["y"]}
    return min(distances, key=distances.get)


def bus_key(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def pins_page(run, die, pins):
    lines = [f"Pin positions of {run}, from its routed DEF. Each position is the centre of the pin shape in um",
             "from the block's lower left corner."]
    sizes = {}
    for pin in pins:
        sizes.setdefault(pin["layer"], set()).add(pin["size"])
    described = []
    for layer in sorted(sizes):
        shapes = ", ".join(f"{width:g} x {height:g} um" for width, height in sorted(sizes[layer]))
        described.append(f"{layer} pins are {shapes}")
    sentence = described[0] if len(described) == 1 else ", ".join(described[:-1]) + " and " + described[-1]
    lines += [sentence + ".", ""]
    for edge, title, axis in EDGES:
        on_edge = sorted((pin for pin in pins if edge_of(pin, die) == edge), key=lambda pin: pin[axis])
        if not on_edge:
            continue
        lines += [title, "~" * len(title), "",
                  table(["Pin", "Direction", "Layer", "x (um)", "y (um)"],
                        [[f"``{pin['name']}``", pin["direction"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}"]
                         for pin in on_edge]), ""]
    return lines, {edge: sum(1 for pin in pins if edge_of(pin, die) == edge) for edge, _, _ in EDGES}


def runs_of(values, step):
    """Equally spaced values as first, last and step."""
    groups = []
    for value in sorted(values):
        if groups and abs(value - groups[-1][-1] - step) < 1e-6:
            groups[-1].append(value)
        else:
            groups.append([value])
    return groups


def supply_page(run, stripes, sources_path):
    with open(sources_path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    lines = [f"TopMetal1 stripes of {run}, from its routed DEF, and the feed points of the static",
             f"IR run, from ``{sources_path}``. Each feed point is a crossing of the stripe with a chip",
             "TopMetal2 strap.", ""]
    rows = []
    points_checked = 0
    for net in ("VDD", "VSS"):
        if not stripes.get(net):
            raise TableError(f"no TopMetal1 stripes of {net}")
        points = sources.get(net)
        if not points:
            raise TableError(f"{sources_path} has no feed points for {net}")
        for layer, x, y in points:
            on_stripe = [stripe for stripe in stripes[net]
                         if layer == "TopMetal1" and abs(stripe[0] - x) < 1e-3 and stripe[1] <= y <= stripe[2]]
            if not on_stripe:
                raise TableError(f"feed point {layer} ({x}, {y}) of {net} lies on no TopMetal1 stripe of {net}")
            points_checked += 1
        by_extent = {}
        for x, low, high, width in stripes[net]:
            by_extent.setdefault((low, high, width), []).append(x)
        for (low, high, width), xs in sorted(by_extent.items(), key=lambda item: min(item[1])):
            for group in runs_of(xs, 100.0):
                crossings = sorted({y for _, px, y in points if any(abs(px - x) < 1e-3 for x in group)})
                at = (f"{group[0]:.2f} to {group[-1]:.2f}, every 100" if len(group) > 1 else f"{group[0]:.2f}")
                straps = f"{crossings[0]:g} to {crossings[-1]:g}" if crossings else "none"
                rows.append([f"``{net}``", at, f"{width:g}", f"{low:.3f}", f"{high:.3f}", str(len(group)),
                             straps, str(sum(1 for _, px, _ in points if any(abs(px - x) < 1e-3 for x in group)))])
    lines += [table(["Net", "Stripe centres x (um)", "Width", "y from", "y to", "Stripes", "Straps at y (um)",
                     "Feed points"], rows), ""]
    straps = sorted({y for net in ("VDD", "VSS") for _, _, y in sources[net]})
    lines += [f"The straps run at y = {', '.join(f'{y:g}' for y in straps)} um. "
              f"All {points_checked} feed points lie on a stripe of their own net.", ""]
    return lines, points_checked


def chain_page(run, trace_log, chain_clocks):
    chains = []
    with open(trace_log) as handle:
        for line in handle:
            found = re.match(r"^trace: chain (\d+) has (\d+) flops, (\S+), from (\S+) to (\S+)", line)
            if found:
                chains.append((int(found.group(1)), int(found.group(2)), found.group(3).rstrip(",")))
            elif re.match(r"^trace: (FAIL|chain \d+ (broken|holds no flop))", line):
                raise TableError(f"the chain trace failed: {line.strip()}")
    if not chains:
        raise TableError(f"{trace_log} lists no chain")
    clocks = []
    for clock, count in zip(chain_clocks[0::2], chain_clocks[1::2]):
        clocks += [clock] * int(count)
    if len(clocks) != len(chains):
        raise TableError(f"{len(chains)} chains traced, {len(clocks)} planned")
    rows = [[str(index), f"``{clocks[index]}``", f"``scan_in[{index}]``", f"``scan_out[{index}]``", str(length), polarity]
            for index, length, polarity in sorted(chains)]
    total = sum(length for _, length, _ in chains)
    lines = [f"Scan chains of {run}, traced through its hand-off netlist. {total:,} scan flip-flops",
             "in all.", "",
             table(["Chain", "Clock", "Input", "Output", "Flip-flops", "Polarity"], rows), ""]
    return lines, total, max(length for _, length, _ in chains)


def read_summaries(summaries):
    """Port timing figures by mode, corner, group and check."""
    figures = {}
    for path in summaries:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:4] != ["mode", "corner", "group", "check"]:
                raise TableError(f"{path}: unexpected header")
            for line in handle:
                mode, corner, group, check, ports, block, model, difference = line.rstrip("\n").split("\t")
                figures[(mode, corner, group, check)] = (float(block), float(difference))
    return figures


def timing_table(figures, mode, corners, rows_wanted):
    """Rows of block figure and difference at each corner, and the largest difference."""
    found = [corner for corner in ("slow", "typ", "fast") if any(key[:2] == (mode, corner) for key in figures)]
    if found != corners:
        raise TableError(f"{mode} port timing summaries for {', '.join(found) or 'no corner'}, not {', '.join(corners)}")
    rows = []
    largest = 0.0
    for group, check, label in rows_wanted:
        row = [label]
        for corner in corners:
            if (mode, corner, group, check) not in figures:
                raise TableError(f"no {group} {check} figure in the {mode} mode at the {corner} corner")
            block, difference = figures[(mode, corner, group, check)]
            row += [f"{block:.3f}", f"{difference:+.3f}"]
            largest = max(largest, abs(difference))
        rows.append(row)
    return rows, largest


def timing_page(run, summaries, shift_summaries, tolerance):
    figures = read_summaries(summaries + shift_summaries)
    rows, largest = timing_table(figures, "func", ["slow", "typ", "fast"], TIMING_ROWS)
    shift_rows, shift_largest = timing_table(figures, "shift", ["slow", "fast"], SHIFT_TIMING_ROWS)
    lines = [f"Port timing of {run} at each corner, in ns, with every budget at zero, no derate and no",
             "uncertainty. The block column is the worst port of the group, timed from the hand-off netlist",
             "and parasitics. The difference is the model's figure less the block's, at the port where it is",
             "largest. A positive difference asks more of the chip than the block does, or gives an output",
             "later.", "",
             table(["Port group", "Slow", "Difference", "Typical", "Difference", "Fast", "Difference"], rows), "",
             f"The largest difference is {largest * 1000:.0f} ps, against a tolerance of {tolerance * 1000:.0f} ps.", "",
             f"Port timing of {run} in the scan shift mode, from the shift models against the block with",
             "every clock at 40 ns and ``scan_mode`` and ``scan_en`` held at 1. Each scan port is timed against",
             "the clock of its chain. The functional inputs carry no hold figure, because nothing they",
             "carry is captured during shift.", "",
             table(["Port group", "Slow", "Difference", "Fast", "Difference"], shift_rows), "",
             f"The largest difference is {shift_largest * 1000:.0f} ps, against the same tolerance.", ""]
    return lines, max(largest, shift_largest)


def power_page(run, report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    values = report.get("figures")
    checks = report.get("checks")
    if not isinstance(values, dict) or not isinstance(checks, dict):
        raise TableError(f"{report_path} has no figures or checks")
    for name in ("power", "ir"):
        if checks.get(name, {}).get("status") != "pass":
            raise TableError(f"the {name} check of {report_path} did not pass")
    rows = []
    for key, label, unit in POWER_FIGURES:
        if values.get(key) is None:
            raise TableError(f"{report_path} has no figure {key}")
        if not key.startswith("ir_"):
            value = float(values[key])
            rows.append([label, f"{value:,.0f}" if value >= 1000 else f"{value:.4g}", unit])
    items = {item["name"]: item["text"] for name in ("power", "ir") for item in checks[name]["items"]}
    drops = [[f"``{name.split('/', 1)[1]}``", text] for name, text in items.items() if name.startswith("drop/")]
    notes = [note for name in ("power", "ir") for note in checks[name].get("notes", [])]
    lines = [f"Power and static IR drop of {run}, from the power and IR checks of the sign-off command.",
             f"The power check reports {items.get('total', 'no total')}. Its activity covers",
             f"{items.get('annotated', 'an unknown share of the pins')}.", "",
             table(["Power", "Value", "Unit"], rows), "",
             "Internal, switching and leakage power add up to the total, and so do the clock network,",
             "registers, logic and SRAMs.", "",
             table(["Rail", "Static drop and worst instance (x, y in um)"], drops), "",
             "The command notes:", ""]
    lines += [f"* {note}" for note in notes] + [""]
    return lines


def sram_page(run, netlist):
    """How the SRAMs' delay, BIST and bit-mask pins are driven in the hand-off netlist."""
    ties = {}
    instances = []
    with open(netlist) as handle:
        text = handle.read()
    for value, net in re.findall(r"sg13g2_tie(hi|lo)\s+\S+\s*\(\.L_(?:HI|LO)\((\S+?)\)\);", text):
        ties[net] = "1" if value == "hi" else "0"
    for master, body in re.findall(r"(RM_IHPSG13_\w+)\s+\S+\s*\((.*?)\);", text, re.S):
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            pins[pin] = [net.strip() for net in nets.strip().strip("{}").split(",") if net.strip()]
        instances.append((master, pins))
    if not instances:
        raise TableError(f"{netlist} holds no SRAM")
    classes = {}
    for master, pins in instances:
        for pin, nets in pins.items():
            name = re.sub(r"^[AB]_", "", pin)
            if not (name == "DLY" or name == "BM" or name.startswith("BIST_")):
                continue
            values = {ties.get(net, "logic") for net in nets}
            value = values.pop() if len(values) == 1 else "mixed"
            classes.setdefault((name, master), set()).add(value)
    masters = sorted({master for master, _ in instances})
    counts = {master: sum(1 for name, _ in instances if name == master) for master in masters}
    rows = []
    for name in sorted({name for name, _ in classes}, key=lambda item: (item != "DLY", item != "BM", item)):
        row = [f"``{name}``"]
        for master in masters:
            values = classes.get((name, master), {"not connected"})
            row.append(", ".join(sorted(values)))
        rows.append(row)
    lines = [f"Delay, bit-mask and BIST pins of the SRAMs in the hand-off netlist of {run}, on both ports",
             "where the SRAM has two. A pin is tied when a tie cell of the kit drives it.", "",
             table(["Pin"] + [f"{master} ({counts[master]})" for master in masters], rows), ""]
    untied = [row for row in rows if any(cell not in ("1", "0") for cell in row[1:])]
    if untied:
        raise TableError(f"SRAM pins not tied in every instance: {', '.join(row[0] for row in untied)}")
    return lines, len(instances)


def latency_page(run, models):
    """Clock insertion delay of each clock port, from the timing models at zero input transition."""
    rows = []
    for corner, path in models:
        with open(path) as handle:
            text = handle.read()
        for pin, body in re.findall(r'pin\("(\w+)"\)\s*\{\s*direction : input;\s*clock : true;(.*?)\n    \}', text, re.S):
            delays = {}
            for kind, values in re.findall(r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([^\"]*)\"", body):
                delays[kind] = float(values.split(",")[0])
            if set(delays) != {"min", "max"}:
                raise TableError(f"{path}: clock {pin} has no clock tree delays")
            rows.append([f"``{pin}``", corner, f"{delays['min']:.3f}", f"{delays['max']:.3f}"])
    if not rows:
        raise TableError("the timing models hold no clock pin")
    rows.sort(key=lambda row: (row[0], ["slow", "typ", "fast"].index(row[1])))
    lines = [f"Clock insertion delay of {run} from each clock port to its registers and SRAMs, in ns, as the",
             "timing models give it for a rising clock with a sharp edge at the port.", "",
             table(["Clock", "Corner", "Least", "Most"], rows), ""]
    return lines


def last_line(path, prefix):
    """The last line of a check's log that starts with its verdict prefix."""
    if not os.path.isfile(path):
        raise TableError(f"missing check log {path}")
    found = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(prefix):
                found = line.strip()
    if found is None:
        raise TableError(f"{path} holds no line starting '{prefix}'")
    return found


def verdict(path, tool):
    """The check's closing verdict, with the items that failed."""
    if not os.path.isfile(path):
        raise TableError(f"missing check log {path}")
    found = None
    with open(path) as handle:
        for line in handle:
            found = re.match(rf"^{tool}: (PASS|FAIL)\b", line) or found
    if not found:
        raise TableError(f"{path} holds no verdict of {tool}")
    failed = failed_items(path)
    return found.group(1) + (f", failed: {', '.join(failed)}" if failed else "")


def failed_items(path):
    with open(path) as handle:
        return [line.split(":")[0].split()[1] for line in handle if line.startswith("FAIL ")]


def spef_capacitance(path):
    total = 0.0
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                total += float(line.split()[-1])
                nets += 1
    if nets == 0:
        raise TableError(f"{path} holds no net")
    return nets, total


def views_page(run, views, checks, def_path, corners, shift_corners):
    rows = []

    # GDS and abstract
    rows.append(["``ingoda_dfe.gds``", "``check-views-gds``", verdict(os.path.join(checks, "gds_check.log"), "gds_check")])
    rows.append(["``ingoda_dfe.lef``", "``check-views-lef``", verdict(os.path.join(checks, "lef_check.log"), "lef_check")])

    # Timing models of both modes, each under a library name of its own
    libraries = {}
    models = [(f"ingoda_dfe_{corner}.lib", f"port_timing_{corner}.log") for corner in corners]
    models += [(f"ingoda_dfe_shift_{corner}.lib", f"port_timing_shift_{corner}.log") for corner in shift_corners]
    for name, log_name in models:
        with open(os.path.join(views, name)) as handle:
            library = re.search(r"^library \((\w+)\)", handle.read(), re.M)
        if not library:
            raise TableError(f"{name} has no library name")
        if library.group(1) in libraries:
            raise TableError(f"{name} and {libraries[library.group(1)]} share the library name {library.group(1)}")
        libraries[library.group(1)] = name
        log = os.path.join(checks, log_name)
        largest = last_line(log, "compare_model: largest difference")
        value = re.search(r"difference (\S+) ns at (\S+) \((\w+)\)", largest)
        rows.append([f"``{name}``", "``check-views-timing``",
                     f"{verdict(log, 'compare_model')}, largest difference {float(value.group(1)) * 1000:+.0f} ps "
                     f"at ``{value.group(2)}`` ({value.group(3)})"])

    # Netlists against the routed DEF
    with open(def_path) as handle:
        components = next((int(line.split()[1]) for line in handle if line.startswith("COMPONENTS ")), None)
    if components is None:
        raise TableError(f"{def_path} has no COMPONENTS section")
    counts = {}
    for name in ("ingoda_dfe.v", "ingoda_dfe_physical.v"):
        with open(os.path.join(views, name)) as handle:
            counts[name] = sum(1 for line in handle if re.match(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s", line))
    rows.append(["``ingoda_dfe.v``", "timing checks", f"{counts['ingoda_dfe.v']:,} instances, read and linked"])
    rows.append(["``ingoda_dfe_physical.v``", "none", f"{counts['ingoda_dfe_physical.v']:,} instances, against "
                 f"{components:,} components in the routed DEF"])

    # Parasitics
    for corner in corners:
        nets, total = spef_capacitance(os.path.join(views, f"ingoda_dfe_{corner}.spef"))
        rows.append([f"``ingoda_dfe_{corner}.spef``", "timing checks", f"{nets:,} nets, {total:.1f} pF in all"])

    # Constraints read back
    readback = []
    verdicts = {}
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            log = os.path.join(checks, f"sdc_{mode}_{corner}.log")
            verdicts.setdefault(mode, []).append(verdict(log, "sdc_check").split(",")[0])
            with open(log) as handle:
                text = handle.read()
            setup = re.search(r"^worst slack max (\S+)", text, re.M)
            hold = re.search(r"^worst slack min (\S+)", text, re.M)
            if not setup or not hold:
                raise TableError(f"{log} holds no worst slack")
            readback.append([f"``{mode}``", corner, f"{float(setup.group(1)):+.3f}", f"{float(hold.group(1)):+.3f}"])
    for mode in ("func", "shift"):
        result = "PASS" if set(verdicts[mode]) == {"PASS"} else "FAIL"
        rows.append([f"``ingoda_dfe_{mode}.sdc``", "``check-views-sdc``", f"{result} at both corners, slack below"])

    lines = [f"Checks of the views of {run}. A check that failed names its failing items.", "",
             table(["View", "Check", "Result"], rows), "",
             f"Worst slack in ns of {run} when its mode constraints are read back on the hand-off netlist",
             "and parasitics by the open timer.", "",
             table(["Mode", "Corner", "Setup", "Hold"], readback), ""]
    return lines


def outline_page(run, lef_path, gds_log):
    """Outline and keep-out of the abstract, and what the GDS check found in the keep-out."""
    with open(lef_path) as handle:
        text = handle.read()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    overlap = re.search(r"LAYER OVERLAP ;\s*POLYGON\s+([^;]*);", text)
    if not size or not overlap:
        raise TableError(f"{lef_path} has no SIZE or no overlap outline")
    width, height = float(size.group(1)), float(size.group(2))
    corners = [float(value) for value in overlap.group(1).split()]
    xs, ys = corners[0::2], corners[1::2]
    inner = [(x, y) for x, y in zip(xs, ys) if 0 < x < width and 0 < y < height]
    if len(inner) != 1:
        raise TableError(f"the overlap outline of {lef_path} is not an L with one inner corner")
    keepout_x, keepout_y = inner[0]
    found = []
    with open(gds_log) as handle:
        for line in handle:
            if line.startswith(("PASS keepout/shapes", "FAIL keepout/shapes")):
                found.append(line.split(":", 1)[1].strip())
    if len(found) != 1:
        raise TableError(f"{gds_log} holds no keep-out result")
    rows = [["Die", f"{width:.2f} x {height:.2f} um, {width / height:.3f} to 1"],
            ["Keep-out", f"{width - keepout_x:.3f} x {height - keepout_y:.3f} um from x = {keepout_x:.3f} um "
                         f"and y = {keepout_y:.3f} um to the northeast corner"],
            ["Drawn in the keep-out", found[0]]]
    lines = [f"Outline and keep-out of {run}, from its abstract, and what its GDS holds in the keep-out.", "",
             table(["Item", "Value"], rows), ""]
    return lines


def write_page(out, name, run, generator_note, body):
    path = os.path.join(out, name)
    with open(path, "w") as handle:
        handle.write(f".. Generated by {generator_note} from {run}. Do not edit.\n\n")
        handle.write("\n".join(body).rstrip() + "\n")
    progress(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Write the integration notes' tables from a build")
    parser.add_argument("--run", required=True, help="name of the run that built the layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sources", required=True, help="feed points of the IR run")
    parser.add_argument("--chains", required=True, help="log of the scan chain trace")
    parser.add_argument("--chain-clocks", required=True, help="clock and chain count pairs")
    parser.add_argument("--timing", nargs=3, required=True, help="port timing summaries of the three corners")
    parser.add_argument("--shift-timing", nargs=2, required=True, help="shift port timing summaries, slow and fast")
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--signoff", required=True, help="report.json of the sign-off run")
    parser.add_argument("--netlist", required=True, help="hand-off netlist without physical cells")
    parser.add_argument("--models", nargs=3, required=True, help="timing models of the slow, typical and fast corners")
    parser.add_argument("--shift-models", nargs=2, required=True, help="shift timing models, slow and fast")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--checks", required=True, help="folder of the view checks' logs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    note = "doc/integration_tables.py (make integration-tables)"
    try:
        for path in [args.def_file, args.sources, args.chains, args.signoff, args.netlist, *args.timing, *args.models,
                     *args.shift_timing, *args.shift_models]:
            if not os.path.isfile(path):
                raise TableError(f"missing input {path}")
        os.makedirs(args.out, exist_ok=True)
        progress(f"reading {args.def_file}")
        die, pins, stripes = read_def(args.def_file)
        body = outline_page(args.run, os.path.join(args.views, "ingoda_dfe.lef"), os.path.join(args.checks, "gds_check.log"))
        write_page(args.out, "outline.rst", args.run, note, body)
        body, counts = pins_page(args.run, die, pins)
        write_page(args.out, "pins.rst", args.run, note, body)
        progress(f"{len(pins)} signal pins: " + ", ".join(f"{count} {edge}" for edge, count in counts.items()))
        body, points = supply_page(args.run, stripes, args.sources)
        write_page(args.out, "supply.rst", args.run, note, body)
        progress(f"{points} feed points on the stripes")
        body, total, longest = chain_page(args.run, args.chains, args.chain_clocks.split())
        write_page(args.out, "scan_chains.rst", args.run, note, body)
        progress(f"{total} scan flip-flops, longest chain {longest}")
        body, largest = timing_page(args.run, args.timing, args.shift_timing, args.tolerance)
        write_page(args.out, "port_timing.rst", args.run, note, body)
        progress(f"largest model difference {largest:.4f} ns")
        body, count = sram_page(args.run, args.netlist)
        write_page(args.out, "sram_pins.rst", args.run, note, body)
        progress(f"tie-offs of {count} SRAMs")
        body = latency_page(args.run, list(zip(("slow", "typ", "fast"), args.models)))
        write_page(args.out, "clock_latency.rst", args.run, note, body)
        body = views_page(args.run, args.views, args.checks, args.def_file, ("slow", "typ", "fast"), ("slow", "fast"))
        write_page(args.out, "views.rst", args.run, note, body)
        body = power_page(args.run, args.signoff)
        write_page(args.out, "power.rst", args.run, note, body)
    except (TableError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"integration_tables: FAIL, {error}")
        return 1
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
