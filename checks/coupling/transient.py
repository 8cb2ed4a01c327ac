# Transient of a quiet net under its aggressors

import os
import shutil
import subprocess

from readers import CheckError, unescape


def supported(cell):
    return cell.startswith(("sg13g2_buf_", "sg13g2_inv_"))


def write_deck(folder, net, parasitics, row, cell, level, ramps, library, names, settings):
    """A deck of the net's extracted wires, its driver cell held at the quiet level and its aggressors

    Every aggressor ramps across the supply at its fastest, all starting together, and the
    deck reports the voltage at each receiving pin. Returns the deck and its receivers.
    """
    vdd = settings.vdd
    quiet = vdd if level == "high" else 0.0
    inverting = cell.startswith("sg13g2_inv_")
    spice = {}

    def node(name):
        return spice.setdefault(name, f"n{len(spice) + 1}")

    def is_own(name):
        return name in pins or name.split(":")[0] == parasitics.key

    pins = {name for _, name, _, _ in parasitics.pins}
    driver = None
    receivers = []
    for kind, name, direction, _ in parasitics.pins:
        if (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I"):
            driver = name
        elif kind == "*I" and direction == "I":
            receivers.append(name)
    pin_cells = {}
    for entry in row["receivers"].split(","):
        instance, receiver_cell, pin = entry.rsplit("/", 2)
        pin_cells[(unescape(instance), pin)] = receiver_cell

    lines = [f"* {net} held {level}",
             f".lib {settings.models}/cornerMOSlv.lib mos_ff",
             f".include {settings.stdcells}",
             f".temp {settings.temperature}",
             f"Vsupply supply 0 {vdd}",
             f"Vinput driver_in 0 {vdd - quiet if inverting else quiet}",
             f"Xdriver {node(driver)} driver_in supply 0 {cell}"]

    # Wires, capacitance to ground and the receivers' pins
    for index, (first, second, value) in enumerate(parasitics.resistors):
        lines.append(f"R{index} {node(first)} {node(second)} {max(value, 1e-3):.6g}")
    for index, (name, value) in enumerate(parasitics.ground.items()):
        lines.append(f"Cg{index} {node(name)} 0 {value:.6g}")
    for index, name in enumerate(receivers):
        instance = unescape(names.get(name.split(":")[0], name.split(":")[0]))
        pin = name.split(":", 1)[1]
        if (instance, pin) not in pin_cells:
            raise CheckError(f"{net}: receiver {instance}/{pin} is not in the tree table")
        lines.append(f"Cp{index} {node(name)} 0 {library.pin_capacitance[(pin_cells[(instance, pin)], pin)]:.6g}")

    # Aggressors, each a ramp from its own source, and constants as ground
    sources = {}
    start, end = (vdd, 0.0) if level == "high" else (0.0, vdd)
    for index, (first, second, value) in enumerate(parasitics.couplings):
        if is_own(first) and is_own(second):
            lines.append(f"Cs{index} {node(first)} 0 {value:.6g}")
            continue
        mine, owner = (first, ramps[second]) if is_own(first) else (second, ramps[first])
        if owner is None:
            lines.append(f"Cc{index} {node(mine)} 0 {value:.6g}")
            continue
        name, ramp = owner
        if name not in sources:
            sources[name] = f"a{len(sources) + 1}"
            lines.append(f"V{sources[name]} {sources[name]} 0 pwl(0 {start} 100p {start} {100e-12 + ramp:.4e} {end})")
        lines.append(f"Cc{index} {node(mine)} {sources[name]} {value:.6g}")

    longest = max((entry[1] for entry in ramps.values() if entry), default=0.0)
    probes = " ".join(f"v({node(name)})" for name in receivers)
    # Hold the simulator to one thread, since it takes two unless told and the pool runs one job a thread
    lines += [".control", "set num_threads=1", f"tran 1p {100e-12 + longest + 1.5e-9:.4e}",
              f"wrdata {level}.txt {probes}", "quit", ".endc", ".end"]
    os.makedirs(folder, exist_ok=True)
    shutil.copy(settings.spiceinit, os.path.join(folder, ".spiceinit"))
    with open(os.path.join(folder, f"{level}.cir"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return {"folder": folder, "level": level, "quiet": quiet, "receivers": receivers, "aggressors": len(sources)}


def run_deck(job):
    """Largest excursion from the quiet level at each receiver, in V"""
    level = job["level"]
    run = subprocess.run(["ngspice", "-b", f"{level}.cir"], cwd=job["folder"], capture_output=True, text=True,
                         env=dict(os.environ, PDK="ihp-sg13g2"))
    with open(os.path.join(job["folder"], f"{level}.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    result = os.path.join(job["folder"], f"{level}.txt")
    if run.returncode != 0 or not os.path.exists(result):
        return None, f"ngspice failed in {job['folder']}"
    peaks = [0.0] * len(job["receivers"])
    rows = 0
    with open(result) as handle:
        for line in handle:
            values = [float(value) for value in line.split()][1::2]
            if len(values) != len(job["receivers"]):
                return None, f"{result}: unparsed line"
            peaks = [max(peak, abs(value - job["quiet"])) for peak, value in zip(peaks, values)]
            rows += 1
    if rows < 100:
        return None, f"{result}: only {rows} points"
    return dict(zip(job["receivers"], peaks)), None
