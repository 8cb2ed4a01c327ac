# Input thresholds of receiving pins

import argparse
import os
import re
import shutil
import subprocess
import sys

SUPPLIES = {"VDD", "VSS", "VDD!", "VSS!", "VDDARRAY!"}
DEVICE_MODELS = {"sg13_lv_nmos": "n", "sg13_lv_pmos": "p"}


def fail(message):
    print(f"FAIL thresholds: {message}")
    sys.exit(1)


def read_subckts(path):
    """Subcircuits of a SPICE or CDL file, as name -> (ports, element lines)"""
    with open(path) as handle:
        lines = []
        for raw in handle:
            line = raw.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            elif line.strip() and not line.startswith("*"):
                lines.append(line)
    subckts = {}
    current = None
    for line in lines:
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = words[1]
            subckts[current] = (words[2:], [])
        elif keyword == ".ends":
            current = None
        elif current is not None:
            subckts[current][1].append(words)
    return subckts


def element(words):
    """An element line as (kind, name, nodes, model, parameters)"""
    name = words[0]
    if "/" in words:
        split = words.index("/")
        return "instance", name, words[1:split], words[split + 1], words[split + 2:]
    nodes = [word for word in words[1:] if "=" not in word]
    parameters = [word for word in words[1:] if "=" in word]
    model = nodes.pop()
    if model in DEVICE_MODELS:
        return "device", name, nodes, model, parameters
    return "instance", name, nodes, model, parameters


def leaf_of(subckts, cell, pin):
    """Follow a pin down the hierarchy to the one cell whose transistors it drives"""
    path = []
    while True:
        if cell not in subckts:
            fail(f"no subcircuit {cell} in the netlist")
        ports, body = subckts[cell]
        gated = [words for words in body
                 if element(words)[0] == "device" and element(words)[2][1] == pin]
        if gated:
            return cell, pin, path
        entries = []
        for words in body:
            kind, name, nodes, model, _ = element(words)
            if kind == "instance" and pin in nodes:
                child_ports = subckts.get(model, ([],))[0]
                entries.append((name, model, child_ports[nodes.index(pin)]))
        if len(entries) != 1:
            fail(f"{cell}/{pin} enters {len(entries)} cells, not one")
        name, cell, pin = entries[0]
        path.append(name)


def used_subckts(subckts, cell, found=None):
    found = [] if found is None else found
    if cell in found:
        return found
    for words in subckts[cell][1]:
        kind, _, _, model, _ = element(words)
        if kind == "instance":
            used_subckts(subckts, model, found)
    found.append(cell)
    return found


def stage_nodes(subckts, cell, pin):
    """Outputs of the stages that the pin drives: nodes joined by channels to its transistors that drive a gate or a port"""
    ports, body = subckts[cell]
    devices = [element(words) for words in body if element(words)[0] == "device"]
    gates = {nodes[1] for _, _, nodes, _, _ in devices}
    channel = {}
    for _, _, nodes, _, _ in devices:
        drain, source = nodes[0], nodes[2]
        channel.setdefault(drain, set()).add(source)
        channel.setdefault(source, set()).add(drain)
    queue = [node for _, _, nodes, _, _ in devices if nodes[1] == pin for node in (nodes[0], nodes[2])]
    reached = set()
    while queue:
        node = queue.pop()
        if node in reached or node in SUPPLIES or node == pin:
            continue
        reached.add(node)
        queue.extend(channel.get(node, ()))
    return sorted(node for node in reached if node in gates or node in ports)


def spice_name(node):
    return re.sub(r"[!<>]", "_", node)


def spice_line(words):
    kind, name, nodes, model, parameters = element(words)
    nodes = [spice_name(node) for node in nodes]
    if kind == "device":
        # The kit's transistor models are subcircuits, and they take no nrd or nrs
        kept = [word for word in parameters if word.split("=")[0].lower() not in ("nrd", "nrs")]
        return " ".join(["X" + name if not name.upper().startswith("X") else name] + nodes + [model] + kept)
    return " ".join([name if name.upper().startswith("X") else "X" + name] + nodes + [model] + parameters)


def parse_bias(text):
    if text == "-":
        return {}
    bias = {}
    for item in text.split(","):
        name, value = item.split("=")
        bias[name] = int(value)
    return bias


def write_deck(path, subckts, cell, pin, bias, method, watch, load, settings, output):
    ports = subckts[cell][0]
    devices = [element(words) for words in subckts[cell][1] if element(words)[0] == "device"]
    gate_ports = {nodes[1] for _, _, nodes, _, _ in devices if nodes[1] in ports}
    channel_ports = {node for _, _, nodes, _, _ in devices for node in (nodes[0], nodes[2]) if node in ports}
    for port in sorted(gate_ports - channel_ports - SUPPLIES - {pin}):
        if port not in bias and port != load:
            fail(f"{cell}/{pin}: input {port} has no bias")
    vdd = settings.vdd
    lines = [f"* {cell} {pin} {method}",
             f".lib {settings.models}/cornerMOSlv.lib {settings.section}",
             f".temp {settings.temperature}",
             ".option gmin=1e-15"]
    for name in used_subckts(subckts, cell):
        child_ports, body = subckts[name]
        lines.append(".subckt " + " ".join([name] + [spice_name(port) for port in child_ports]))
        lines.extend(spice_line(words) for words in body)
        lines.append(".ends")
    nodes = []
    for port in ports:
        if port.startswith("VSS"):
            nodes.append("0")
        elif port in SUPPLIES:
            nodes.append("supply")
        else:
            nodes.append("p_" + spice_name(port))
    lines.append("Vsupply supply 0 " + f"{vdd}")
    lines.append("Xcell " + " ".join(nodes) + " " + cell)
    if method == "flip":
        # Clock the held state in, then lower the pin slowly enough to be a DC sweep
        # A DC sweep of a latch starts from whichever state the solver finds first.
        watched, level = watch.split("=")
        clock_level = bias.pop(load)
        final = vdd * clock_level
        lines.append(f"Vload p_{spice_name(load)} 0 pwl(0 0 1n 0 1.05n {vdd} 3n {vdd} 3.05n {final})")
        ramp = vdd / settings.ramp_rate
        lines.append(f"Vsweep p_{spice_name(pin)} 0 pwl(0 {vdd} 5n {vdd} {5e-9 + ramp:.4e} 0)")
        for name, value in sorted(bias.items()):
            lines.append(f"Vbias_{spice_name(name)} p_{spice_name(name)} 0 {vdd * value}")
        sweep = f"tran 1n {5e-9 + ramp:.4e} 5n {ramp / 2000:.4e}"
        probes = [f"v(p_{spice_name(watched)})"]
    else:
        for name, level in sorted(bias.items()):
            lines.append(f"Vbias_{spice_name(name)} p_{spice_name(name)} 0 {vdd * level}")
        lines.append(f"Vsweep p_{spice_name(pin)} 0 0")
        sweep = f"dc Vsweep 0 {vdd} {settings.step}"
        probes = []
        for node in stage_nodes(subckts, cell, pin):
            probes.append(f"v(p_{spice_name(node)})" if node in ports else f"v(xcell.{spice_name(node)})")
        if not probes:
            fail(f"{cell}/{pin} drives no stage")
    # Hold the simulator to one thread, since it takes two unless told
    lines += [".control", "set num_threads=1", sweep, f"wrdata {output} v(p_{spice_name(pin)}) " + " ".join(probes),
              "quit", ".endc", ".end"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return probes


def read_sweep(path, probes):
    rows = []
    with open(path) as handle:
        for line in handle:
            values = [float(value) for value in line.split()]
            if len(values) != 2 * (len(probes) + 1):
                fail(f"{path}: unparsed line {line.strip()}")
            rows.append(values[1::2])
    if len(rows) < 10:
        fail(f"{path}: only {len(rows)} points")
    return rows


def unity_points(rows, column):
    """Lowest and highest input at which the stage's gain reaches one"""
    crossing = []
    for index in range(1, len(rows) - 1):
        step = rows[index + 1][0] - rows[index - 1][0]
        gain = (rows[index + 1][column] - rows[index - 1][column]) / step
        if abs(gain) >= 1.0:
            crossing.append(rows[index][0])
    if not crossing:
        return None
    return min(crossing), max(crossing)


def flip_point(rows, vdd, level):
    start = rows[0][1]
    if abs(start - vdd * level) > 0.1 * vdd:
        fail(f"the watched output starts at {start:.3f} V, not at the state held")
    for input_value, output in rows:
        if abs(output - vdd * level) > 0.5 * vdd:
            return input_value
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--receivers", required=True)
    parser.add_argument("--stdcells", required=True)
    parser.add_argument("--macro-netlists", required=True, help="folder of the memories' CDL")
    parser.add_argument("--models", required=True)
    parser.add_argument("--spiceinit", required=True)
    parser.add_argument("--section", default="mos_ff")
    parser.add_argument("--vdd", type=float, default=1.32)
    parser.add_argument("--temperature", type=float, default=-40)
    parser.add_argument("--step", type=float, default=0.001)
    parser.add_argument("--ramp-rate", type=float, default=1e6, help="V/s of the flip ramp")
    parser.add_argument("--work", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--command", required=True)
    settings = parser.parse_args()

    os.makedirs(settings.work, exist_ok=True)
    shutil.copy(settings.spiceinit, os.path.join(settings.work, ".spiceinit"))
    environment = dict(os.environ, PDK="ihp-sg13g2")
    stdcells = read_subckts(settings.stdcells)
    netlists = {}

    # Sweep each receiving pin under each bias
    results = []
    with open(settings.receivers) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    for index, (cell, pin, method, bias, watch, load) in enumerate(rows[1:]):
        if cell in stdcells:
            subckts, source = stdcells, "cell netlist"
        else:
            path = os.path.join(settings.macro_netlists, cell + ".cdl")
            if not os.path.exists(path):
                fail(f"no netlist for {cell}")
            subckts = netlists.setdefault(cell, read_subckts(path))
            source = "memory netlist"
        leaf, leaf_pin, path = leaf_of(subckts, cell, pin)
        name = f"sweep_{index}"
        deck = os.path.join(settings.work, name + ".cir")
        output = name + ".txt"
        probes = write_deck(deck, subckts, leaf, leaf_pin, parse_bias(bias), method, watch, load, settings, output)
        run = subprocess.run(["ngspice", "-b", name + ".cir"], cwd=settings.work, env=environment,
                             capture_output=True, text=True)
        with open(os.path.join(settings.work, name + ".log"), "w") as log:
            log.write(run.stdout + run.stderr)
        if run.returncode != 0 or not os.path.exists(os.path.join(settings.work, output)):
            fail(f"ngspice failed on {cell}/{pin} ({deck})")
        sweep = read_sweep(os.path.join(settings.work, output), probes)
        where = "/".join(path + [leaf]) + "/" + leaf_pin if path else leaf_pin

        if method == "flip":
            level = int(watch.split("=")[1])
            flip = flip_point(sweep, settings.vdd, level)
            if flip is None:
                fail(f"{cell}/{pin} never flips {watch.split('=')[0]} under {bias}")
            low_limit = flip if level == 0 else None
            high_limit = settings.vdd - flip if level == 1 else None
            detail = f"{watch.split('=')[0]} flips at {flip:.3f} V"
        else:
            points = [unity_points(sweep, column) for column in range(1, len(probes) + 1)]
            points = [point for point in points if point is not None]
            if points:
                low = min(point[0] for point in points)
                high = max(point[1] for point in points)
                low_limit, high_limit = low, settings.vdd - high
                detail = f"unity gain at {low:.3f} and {high:.3f} V on {len(points)} of {len(probes)} stages"
            else:
                low_limit, high_limit = settings.vdd, settings.vdd
                detail = f"no stage reaches unity gain"
        results.append((cell, pin, method, bias, low_limit, high_limit, f"{source}, {where}: {detail}"))
        print(f"thresholds: {cell}/{pin} {method} {bias}: {detail}")

    # Write the noise each pin tolerates from either quiet level
    with open(settings.output, "w") as out:
        out.write(f"# Generated by checks/coupling/thresholds.py ({settings.command}); do not edit\n")
        out.write(f"# ngspice at {settings.vdd} V, {settings.temperature:g} C, {settings.section} models: DC sweeps in "
                  f"{settings.step * 1000:.0f} mV steps, clear pins on a {settings.ramp_rate / 1e6:g} V/us ramp\n")
        out.write("cell\tpin\tmethod\tbias\tlow_noise_v\thigh_noise_v\tnote\n")
        for cell, pin, method, bias, low, high, note in results:
            low_text = "-" if low is None else f"{low:.3f}"
            high_text = "-" if high is None else f"{high:.3f}"
            out.write(f"{cell}\t{pin}\t{method}\t{bias}\t{low_text}\t{high_text}\t{note}\n")
    print(f"thresholds: {len(results)} sweeps written to {settings.output}")


if __name__ == "__main__":
    main()
