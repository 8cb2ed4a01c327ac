# Coupling noise on quiet tree nets

import argparse
import multiprocessing
import os
import sys

import numpy

from readers import CheckError, Library, read_spef, unescape
from transient import run_deck, supported, write_deck

# Levels at which each tree is held quiet in operation
# A reset is held high between resets, and a glitch down clears registers.
# The scan enable and every clock rest at both levels.
QUIET_LEVELS = {"reset": ("high",), "scan enable": ("low", "high"), "clock": ("low", "high")}


def quiet_levels(tree):
    for key, levels in QUIET_LEVELS.items():
        if tree == key or tree.endswith(" " + key):
            return levels
    raise CheckError(f"no quiet level known for tree '{tree}'")


def read_table(path, columns):
    """Rows of a tab-separated file with a header line, skipping comments"""
    if not os.path.exists(path):
        raise CheckError(f"missing input {path}")
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header[:len(columns)] != columns:
                    raise CheckError(f"{path}: header {header} is not {columns}")
                continue
            if len(fields) != len(header):
                raise CheckError(f"{path}:{number}: unparsed line")
            rows.append(dict(zip(header, fields)))
    if not rows:
        raise CheckError(f"{path} holds no rows")
    return rows


def read_thresholds(path, vdd):
    """Noise that each receiving pin tolerates from the low and the high quiet level"""
    if not os.path.exists(path):
        raise CheckError(f"missing input {path}")
    with open(path) as handle:
        header = "".join(line for line in handle if line.startswith("#"))
    if f" {vdd:g} V" not in header:
        raise CheckError(f"{path} was not swept at {vdd:g} V")
    limits = {}
    for row in read_table(path, ["cell", "pin", "method", "bias", "low_noise_v", "high_noise_v"]):
        entry = limits.setdefault((row["cell"], row["pin"]), {})
        for level in ("low", "high"):
            text = row[f"{level}_noise_v"]
            if text != "-":
                value = float(text)
                entry[level] = min(value, entry.get(level, value))
    return limits


class Aggressors:
    """Nets' fastest transitions, from the timer or, where it has none, the driver's Liberty"""

    def __init__(self, path, library, constant_cells):
        self.library = library
        self.constant_cells = constant_cells
        self.timed = {}
        self.driver = {}
        for row in read_table(path, ["net", "driver_cell", "rise_ns", "fall_ns"]):
            name = unescape(row["net"])
            self.driver[name] = row["driver_cell"]
            if row["rise_ns"] != "-":
                self.timed[name] = {"rise": float(row["rise_ns"]) * 1e-9, "fall": float(row["fall_ns"]) * 1e-9}
        self.fastest = min(min(tables[kind].values) for arcs in library.arcs.values() for tables in arcs
                           for kind in ("rise_transition", "fall_transition") if kind in tables)
        self.sources = {"timer": set(), "liberty": set(), "unknown": set(), "constant": set()}

    def ramp(self, net, direction, port_driver):
        """Seconds that a full swing of the net takes, or None for a constant"""
        cell = self.driver.get(net)
        if cell in self.constant_cells:
            self.sources["constant"].add(net)
            return None
        liberty_cell = port_driver if cell == "port" else cell
        span = self.library.slew_span.get(liberty_cell, {}).get(direction, 0.6)
        if net in self.timed:
            self.sources["timer"].add(net)
            slew = self.timed[net][direction]
        elif cell is not None and cell in self.library.arcs:
            self.sources["liberty"].add(net)
            slew = self.library.fastest_transition(cell, direction)
        else:
            self.sources["unknown"].add(net)
            slew = self.fastest
        return slew / span


def node_owner(node, pin_nets, names):
    """Net that a SPEF node belongs to"""
    if node in pin_nets:
        return pin_nets[node]
    prefix = node.split(":")[0]
    return unescape(names.get(prefix, prefix))


def noise_at_receivers(nodes, resistors, driver, hold, currents):
    """Devgan's bound: the DC response of the net to the coupling currents, held through its driver"""
    index = {node: position for position, node in enumerate(nodes)}
    neighbours = {node: [] for node in nodes}
    for first, second, value in resistors:
        neighbours[first].append((second, value))
        neighbours[second].append((first, value))

    # Keep to the metal joined to the driver
    reached = {driver}
    queue = [driver]
    while queue:
        node = queue.pop()
        for other, _ in neighbours[node]:
            if other not in reached:
                reached.add(other)
                queue.append(other)
    stray = [node for node in nodes if node not in reached and currents.get(node, 0.0) > 0.0]
    if stray:
        raise CheckError(f"nodes {stray[:3]} carry coupling but are not joined to the driver")
    kept = [node for node in nodes if node in reached]
    edges = [(first, second, value) for first, second, value in resistors if first in reached]

    if len(edges) == len(kept) - 1:
        # A tree: each node sits above its parent by the branch resistance times the current below it
        parent = {driver: (None, 0.0)}
        order = [driver]
        for node in order:
            for other, value in neighbours[node]:
                if other not in parent:
                    parent[other] = (node, value)
                    order.append(other)
        below = {node: currents.get(node, 0.0) for node in kept}
        for node in reversed(order[1:]):
            below[parent[node][0]] += below[node]
        voltage = {driver: hold * below[driver]}
        for node in order[1:]:
            up, value = parent[node]
            voltage[node] = voltage[up] + value * below[node]
        return voltage

    # Loops: solve the conductance matrix
    position = {node: number for number, node in enumerate(kept)}
    matrix = numpy.zeros((len(kept), len(kept)))
    for first, second, value in edges:
        conductance = 1.0 / max(value, 1e-6)
        a, b = position[first], position[second]
        matrix[a, a] += conductance
        matrix[b, b] += conductance
        matrix[a, b] -= conductance
        matrix[b, a] -= conductance
    matrix[position[driver], position[driver]] += 1.0 / hold
    vector = numpy.array([currents.get(node, 0.0) for node in kept])
    solution = numpy.linalg.solve(matrix, vector)
    return {node: solution[position[node]] for node in kept}


def judge_net(tree_row, parasitics, library, limits, aggressors, settings, pin_nets, names):
    """Worst glitch and margin of one net at each of its quiet levels, over its receivers"""
    vdd = settings.vdd
    net = unescape(tree_row["net"])
    pin_nodes = {node for _, node, _, _ in parasitics.pins}

    def is_own(node):
        return node in pin_nodes or node.split(":")[0] == parasitics.key

    # Driver and receivers as the extraction names them
    driver_node = None
    receivers = {}
    for kind, node, direction, _ in parasitics.pins:
        if (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I"):
            driver_node = node
        elif kind == "*I" and direction == "I":
            instance = unescape(names.get(node.split(":")[0], node.split(":")[0]))
            receivers[(instance, node.split(":", 1)[1])] = node
    if driver_node is None:
        raise CheckError(f"{net}: no driver in the extraction")
    driver_cell = tree_row["driver_cell"]
    if driver_cell == "none":
        raise CheckError(f"{net}: the layout gives it no driver")
    hold_cell = settings.port_driver if driver_cell == "port" else driver_cell

    pins = []
    for entry in tree_row["receivers"].split(","):
        instance, cell, pin = entry.rsplit("/", 2)
        instance = unescape(instance)
        if (instance, pin) not in receivers:
            raise CheckError(f"{net}: receiver {instance}/{pin} is not in the extraction")
        if (cell, pin) not in limits:
            raise CheckError(f"{net}: no threshold for {cell}/{pin}")
        if (cell, pin) not in library.pin_capacitance:
            raise CheckError(f"{net}: no Liberty capacitance for {cell}/{pin}")
        pins.append((instance, cell, pin, receivers[(instance, pin)]))

    # Capacitance to ground, with the receivers' pins, and to each aggressor
    ground = sum(parasitics.ground.values()) + sum(library.pin_capacitance[(cell, pin)] for _, cell, pin, _ in pins)
    coupled = []
    for first, second, value in parasitics.couplings:
        if is_own(first) and is_own(second):
            ground += value
            continue
        mine, other = (first, second) if is_own(first) else (second, first)
        if not is_own(mine):
            raise CheckError(f"{net}: coupling {first} {second} touches neither end of the net")
        coupled.append((mine, node_owner(other, pin_nets, names), value))
    total = ground - sum(library.pin_capacitance[(cell, pin)] for _, cell, pin, _ in pins) \
        + sum(value for _, _, value in coupled)
    if abs(total - parasitics.total) > 0.01 * parasitics.total + 1e-18:
        raise CheckError(f"{net}: elements add up to {total * 1e15:.3f} fF against {parasitics.total * 1e15:.3f} fF")

    nodes = pin_nodes | set(parasitics.ground) | {mine for mine, _, _ in coupled}
    nodes = sorted(nodes | {node for first, second, _ in parasitics.resistors for node in (first, second)})
    results = []
    for level in quiet_levels(tree_row["tree"]):
        best = None
        direction = "fall" if level == "high" else "rise"
        hold = library.holding_resistance(hold_cell, level)
        currents = {}
        by_aggressor = {}
        switching = 0.0
        quiet_ground = ground
        for mine, owner, value in coupled:
            ramp = aggressors.ramp(owner, direction, settings.port_driver)
            if ramp is None:
                quiet_ground += value
                continue
            current = value * vdd / ramp
            currents[mine] = currents.get(mine, 0.0) + current
            switching += value
            entry = by_aggressor.setdefault(owner, [0.0, 0.0, ramp])
            entry[0] += value
            entry[1] += current
        charge = vdd * switching / (switching + quiet_ground) if switching > 0 else 0.0
        voltage = noise_at_receivers(nodes, parasitics.resistors, driver_node, hold, currents)
        worst_aggressor = max(by_aggressor.items(), key=lambda item: item[1][1], default=("-", [0.0, 0.0, 0.0]))

        # The strongest aggressor alone, with the others held, shows how much the sum adds
        alone = {}
        for mine, owner, value in coupled:
            if owner == worst_aggressor[0]:
                alone[mine] = alone.get(mine, 0.0) + value * vdd / worst_aggressor[1][2]
        alone_voltage = noise_at_receivers(nodes, parasitics.resistors, driver_node, hold, alone)
        alone_charge = vdd * worst_aggressor[1][0] / (switching + quiet_ground) if switching > 0 else 0.0
        for instance, cell, pin, node in pins:
            devgan = voltage.get(node)
            if devgan is None:
                raise CheckError(f"{net}: receiver {instance}/{pin} is not joined to the driver")
            glitch = min(charge, devgan)
            threshold = limits[(cell, pin)].get(level)
            if threshold is None:
                raise CheckError(f"{net}: no {level}-level threshold for {cell}/{pin}")
            margin = threshold - glitch
            single = min(alone_charge, alone_voltage.get(node, 0.0))
            if best is None or margin < best["margin"]:
                best = {"level": level, "hold": hold, "switching": switching, "ground": quiet_ground,
                        "aggressors": len(by_aggressor), "worst_aggressor": worst_aggressor, "charge": charge,
                        "devgan": devgan, "bound": glitch, "glitch": glitch, "single": single,
                        "receiver": f"{instance}/{cell}/{pin}", "threshold": threshold, "margin": margin,
                        "transient": None, "pins": pins, "hold_cell": hold_cell}
        results.append(best)
    return results


def refine(failing, nets, library, limits, aggressors, settings, pin_nets, names):
    """Simulate the nets whose bound comes within the allowance, where their driver can be simulated"""
    jobs = []
    for row, result in failing:
        if not supported(result["hold_cell"]):
            continue
        net = unescape(row["net"])
        parasitics = nets[net]
        direction = "fall" if result["level"] == "high" else "rise"
        ramps = {}
        for first, second, _ in parasitics.couplings:
            for end in (first, second):
                if end not in ramps:
                    owner = node_owner(end, pin_nets, names)
                    ramp = aggressors.ramp(owner, direction, settings.port_driver) if owner != net else None
                    ramps[end] = None if ramp is None else (owner, ramp)
        folder = os.path.join(settings.transient_work, net.replace("/", "_").replace("[", "_").replace("]", "_"))
        jobs.append((result, write_deck(folder, net, parasitics, row, result["hold_cell"], result["level"], ramps,
                                        library, names, settings)))
    print(f"coupling: simulating {len(jobs)} nets on {settings.threads} threads")
    with multiprocessing.Pool(settings.threads) as pool:
        outcomes = pool.map(run_deck, [job for _, job in jobs])
    for (result, job), (peaks, error) in zip(jobs, outcomes):
        if error:
            raise CheckError(error)
        worst = None
        for instance, cell, pin, node in result["pins"]:
            margin = limits[(cell, pin)][result["level"]] - peaks[node]
            if worst is None or margin < worst[0]:
                worst = (margin, peaks[node], f"{instance}/{cell}/{pin}", limits[(cell, pin)][result["level"]])
        result["margin"], result["glitch"], result["receiver"], result["threshold"] = worst
        result["transient"] = worst[1]
    return len(jobs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trees", required=True)
    parser.add_argument("--slews", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--thresholds", required=True)
    parser.add_argument("--vdd", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True, help="share of the supply kept clear of each threshold")
    parser.add_argument("--port-driver", required=True, help="cell that the constraints drive input ports with")
    parser.add_argument("--constant-cells", nargs="*", default=[])
    parser.add_argument("--table", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--expect-trees", nargs="*", default=[], help="trees that must each have a net")
    parser.add_argument("--only", nargs="*", help="judge only these nets")
    parser.add_argument("--bound-only", action="store_true", help="judge by the bound alone, without simulation")
    parser.add_argument("--stdcells")
    parser.add_argument("--models")
    parser.add_argument("--spiceinit")
    parser.add_argument("--temperature", type=float)
    parser.add_argument("--transient-work")
    parser.add_argument("--threads", type=int, default=1)
    settings = parser.parse_args()
    if not settings.bound_only and None in (settings.stdcells, settings.models, settings.spiceinit,
                                             settings.temperature, settings.transient_work):
        parser.error("simulation needs --stdcells, --models, --spiceinit, --temperature and --transient-work")

    try:
        # Read the inputs
        trees = read_table(settings.trees, ["tree", "net", "level", "driver_cell", "driver", "receivers",
                                            "length_um", "layers"])
        for tree in settings.expect_trees:
            if not any(row["tree"] == tree for row in trees):
                raise CheckError(f"{settings.trees} holds no net of the {tree} tree")
        unknown = sorted({row["tree"] for row in trees} - set(settings.expect_trees))
        if settings.expect_trees and unknown:
            raise CheckError(f"{settings.trees} holds the {unknown[0]} tree, which is not judged")
        if settings.only:
            trees = [row for row in trees if unescape(row["net"]) in set(settings.only)]
            if len(trees) != len(set(settings.only)):
                raise CheckError(f"not every net of {settings.only} is a tree net")
        print(f"coupling: {len(trees)} tree nets in {settings.trees}")

        # Leave out tree nets that drive no pin, whose loads a change took, since no glitch on them reaches a cell
        idle = [row["net"] for row in trees if not row["receivers"].strip()]
        if idle:
            print(f"coupling: {len(idle)} tree nets drive no pin and are not judged: {', '.join(idle)}")
            trees = [row for row in trees if row["receivers"].strip()]
        limits = read_thresholds(settings.thresholds, settings.vdd)
        library = Library(settings.liberty)
        aggressors = Aggressors(settings.slews, library, set(settings.constant_cells))
        wanted = {unescape(row["net"]) for row in trees}
        nets, pin_nets, names = read_spef(settings.spef, wanted)
        missing = sorted(wanted - set(nets))
        if missing:
            raise CheckError(f"{len(missing)} tree nets are not in {settings.spef}, such as {missing[0]}")
        print(f"coupling: read {len(nets)} nets of {settings.spef}")
        coupling_total = sum(value for net in nets.values() for _, _, value in net.couplings)
        if coupling_total <= 0.0:
            raise CheckError(f"{settings.spef} holds no coupling capacitance on the tree nets, so it can't be judged")

        # Judge every net
        results = []
        for row in trees:
            for result in judge_net(row, nets[unescape(row["net"])], library, limits, aggressors, settings,
                                    pin_nets, names):
                results.append((row, result))

        # Simulate the nets that the bound puts within the allowance
        allowed = settings.margin * settings.vdd
        failing = [(row, result) for row, result in results if result["margin"] < allowed]
        simulated = 0
        if failing and not settings.bound_only:
            simulated = refine(failing, nets, library, limits, aggressors, settings, pin_nets, names)
    except (CheckError, OSError) as error:
        print(f"FAIL coupling: {error}")
        return 1

    # Write the table of every net
    os.makedirs(os.path.dirname(os.path.abspath(settings.table)), exist_ok=True)
    with open(settings.table, "w") as out:
        out.write(f"# Coupling noise at {settings.vdd} V from {os.path.basename(settings.spef)}, "
                  f"written by checks/coupling/noise.py\n")
        out.write("\t".join(["net", "tree", "level", "quiet", "driver_cell", "hold_ohm", "length_um", "layers",
                             "ground_fF", "coupling_fF", "aggressors", "worst_aggressor", "worst_aggressor_fF",
                             "worst_aggressor_ramp_ps", "worst_aggressor_alone_v", "charge_bound_v", "devgan_bound_v",
                             "bound_v", "transient_v", "glitch_v", "glitch_share", "receiver", "threshold_v",
                             "margin_v", "result"]) + "\n")
        for row, result in results:
            aggressor, (value, _, ramp) = result["worst_aggressor"]
            passed = result["margin"] >= allowed
            out.write("\t".join([row["net"], row["tree"], row["level"], result["level"], row["driver_cell"],
                                 f"{result['hold']:.0f}", row["length_um"], row["layers"] or "-",
                                 f"{result['ground'] * 1e15:.2f}", f"{result['switching'] * 1e15:.2f}",
                                 str(result["aggressors"]), aggressor or "-", f"{value * 1e15:.2f}",
                                 f"{ramp * 1e12:.0f}", f"{result['single']:.3f}", f"{result['charge']:.3f}",
                                 f"{result['devgan']:.3f}", f"{result['bound']:.3f}",
                                 "-" if result["transient"] is None else f"{result['transient']:.3f}",
                                 f"{result['glitch']:.3f}", f"{result['glitch'] / settings.vdd:.3f}",
                                 result["receiver"], f"{result['threshold']:.3f}", f"{result['margin']:.3f}",
                                 "pass" if passed else "FAIL"]) + "\n")

    # Summarize each tree with its worst nets
    lines = [f"Coupling noise at the fast corner, {settings.vdd} V, on {os.path.basename(settings.spef)}",
             f"A net fails when its glitch comes within {allowed:.3f} V ({settings.margin:.0%} of the supply) "
             f"of its receiver's threshold.",
             f"Aggressor transitions: {len(aggressors.sources['timer'])} nets from the timer, "
             f"{len(aggressors.sources['liberty'])} from the fastest Liberty transition of their driver, "
             f"{len(aggressors.sources['unknown'])} without a driver at the fastest of the library, "
             f"{len(aggressors.sources['constant'])} constant.",
             f"Glitch: the smaller of the charge-sharing and Devgan bounds, or, for the {simulated} nets and levels "
             f"that the bound put within the allowance and whose driver can be simulated, the simulated glitch with "
             f"every aggressor ramping at once.", ""]
    above_bound = [row["net"] for row, result in results
                   if result["transient"] is not None and result["transient"] > result["bound"]]
    if above_bound:
        lines.insert(-1, f"The simulated glitch exceeds the bound on {len(above_bound)} nets, such as {above_bound[0]}.")
    failures = []
    groups = sorted({(row["tree"], result["level"]) for row, result in results})
    for tree, level in groups:
        members = sorted(((row, result) for row, result in results
                          if row["tree"] == tree and result["level"] == level), key=lambda item: item[1]["margin"])
        failing = [(row, result) for row, result in members if result["margin"] < allowed]
        above = [row["net"] for row, result in members if result["margin"] < 0.0]
        failures += failing
        worst_glitch = max(result["glitch"] for _, result in members)
        lines.append(f"{tree} held {level}: {len(members)} nets, largest glitch {worst_glitch:.3f} V "
                     f"({worst_glitch / settings.vdd:.1%} of the supply), smallest margin "
                     f"{members[0][1]['margin']:.3f} V, {len(failing)} within the allowance, "
                     f"{len(above)} past the threshold itself")
        for row, result in members[:settings.worst]:
            aggressor, (value, _, ramp) = result["worst_aggressor"]
            simulated_text = "" if result["transient"] is None else f" simulated, {result['bound']:.3f} V bound"
            lines.append(f"  {row['net']}: {result['glitch']:.3f} V{simulated_text}, driven by {row['driver_cell']} "
                         f"({result['hold']:.0f} ohm), {row['length_um']} um ({row['layers']}), "
                         f"coupling {result['switching'] * 1e15:.1f} fF of "
                         f"{(result['switching'] + result['ground']) * 1e15:.1f} fF from {result['aggressors']} "
                         f"aggressors, the strongest {aggressor} {value * 1e15:.1f} fF giving {result['single']:.3f} V "
                         f"alone, threshold {result['threshold']:.3f} V at {result['receiver']}, "
                         f"margin {result['margin']:.3f} V")
        lines.append("")
    # One row for each tree over its quiet levels
    width = max(len(row["tree"]) for row, _ in results)
    lines.append(f"{'Tree':<{width}}  {'Nets':>5}  {'Glitch (V)':>10}  {'Margin (V)':>10}  {'Within':>6}  Worst net")
    for tree in sorted({row["tree"] for row, _ in results}, key=lambda name: (name.split()[-1], name)):
        members = [(row, result) for row, result in results if row["tree"] == tree]
        worst_row, worst = min(members, key=lambda item: item[1]["margin"])
        within = {row["net"] for row, result in members if result["margin"] < allowed}
        lines.append(f"{tree:<{width}}  {len({row['net'] for row, _ in members}):>5}  "
                     f"{max(result['glitch'] for _, result in members):>10.3f}  {worst['margin']:>10.3f}  "
                     f"{len(within):>6}  {worst_row['net']} held {worst['level']}")
    lines.append("")
    with open(settings.summary, "w") as out:
        out.write("\n".join(lines))
    print("\n".join(lines))

    for row, result in failures:
        print(f"FAIL coupling: {row['net']} ({row['tree']}, held {result['level']}) glitch {result['glitch']:.3f} V "
              f"against threshold "
              f"{result['threshold']:.3f} V at {result['receiver']}, margin {result['margin']:.3f} V "
              f"below {allowed:.3f} V")
    failed_nets = {row["net"] for row, _ in failures}
    if failures:
        print(f"FAIL coupling: {len(failed_nets)} of {len(trees)} nets within the allowance, see {settings.table}")
        return 1
    print(f"coupling: PASS, {len(trees)} nets, table in {settings.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
