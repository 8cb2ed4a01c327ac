# Routed lengths and parasitics by net

import re

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]


def plain(name):
    return name.replace("\\", "")


def lef_vias(paths):
    """Cut layer and cut count of each via that the LEFs define."""
    vias = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            cut, count = None, 0
            for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|\Z)", body, re.S):
                if layer in CUTS:
                    cut, count = layer, len(re.findall(r"\bRECT\b", shapes))
            if cut:
                vias[name] = (cut, max(count, 1))
    return vias


def def_routes(path, lefs):
    """Length in um on each metal and single-cut-equivalent vias on each cut, by signal net."""
    vias = lef_vias(lefs)
    routes = {}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])

    # Add the generated vias of the DEF
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", re.search(r"^VIAS.*?^END VIAS", text, re.M | re.S)[0], re.M | re.S):
        layers = re.search(r"\+ LAYERS \S+ (\S+) \S+", body)
        rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
        if layers and layers[1] in CUTS:
            vias[name] = (layers[1], int(rowcol[1]) * int(rowcol[2]) if rowcol else 1)

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)[1]
    for entry in re.split(r"^\s*-\s+", nets, flags=re.M)[1:]:
        name = plain(entry.split(None, 1)[0])
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use[1] in ("POWER", "GROUND"):
            continue
        lengths = dict.fromkeys(METALS, 0.0)
        cuts = dict.fromkeys(CUTS, 0.0)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = statement.split("+")[0].replace(";", " ").split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement.split("RECT")[0])
            x, y = None, None
            for px, py in points:
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                if x is not None and layer in lengths:
                    lengths[layer] += (abs(nx - x) + abs(ny - y)) / units
                x, y = nx, ny
            tail = statement.split(")")[-1].split()
            if "RECT" not in statement and tail and tail[0] in vias:
                cut, count = vias[tail[0]]
                cuts[cut] += 1.0 / count
        routes[name] = (lengths, cuts)
    return routes


def spef_nets(path):
    """Total capacitance in pF and summed resistance in ohm by net, in the file's scaled units."""
    names = {}
    nets = {}
    c_scale = r_scale = 1.0
    prefixes = {"F": 1e-3, "P": 1.0, "N": 1e3, "U": 1e6}
    r_prefixes = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                c_scale = float(value) * prefixes[unit[0].upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                r_scale = float(value) * r_prefixes[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = plain(names.get(key, key))
                nets[net] = [float(total) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and line.startswith("*") and not re.match(r"\*\d+\s", line):
                section = None
            elif section == "map" and re.match(r"\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) >= 4:
                    nets[net][1] += float(words[3]) * r_scale
    return nets


def clock_nets(path):
    """Nets that the DEF marks as clock."""
    with open(path) as handle:
        text = handle.read()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)[1]
    return [plain(name) for name in re.findall(r"^\s*-\s+(\S+)[^;]*?\+ USE CLOCK", nets, re.M)]


def net_names(path):
    """Every net of the DEF."""
    with open(path) as handle:
        text = handle.read()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)[1]
    return {plain(name) for name in re.findall(r"^\s*-\s+(\S+)", nets, re.M)}


def route_lengths(path):
    """Length in um on each metal as the global-route estimate sees it, by net."""
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")[1:]
        lengths = {}
        for line in handle:
            name, *values = line.rstrip("\n").split("\t")
            lengths[plain(name)] = dict(zip(header, map(float, values)))
    return lengths


def net_loads(path):
    """Pin and wire capacitance in pF by net, as the timer sees them."""
    loads = {}
    with open(path) as handle:
        for line in handle:
            name, pin, wire = line.rstrip("\n").split("\t")
            loads[plain(name)] = (float(pin), float(wire))
    if not loads:
        raise SystemExit(f"FAIL loads: no net in {path}")
    return loads
