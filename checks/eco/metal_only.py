# Metal-only change check

import argparse
import json
import re
import sys
import time
import tkinter
import xml.etree.ElementTree as ElementTree

import klayout.db as db

REQUIRED = ("Activ", "GatPoly", "Cont")
INTERCONNECT = re.compile(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d|NAME)$")
SHOWN = 10
FILLER = ".filler"


def fail(message):
    print(f"FAIL metal-only: {message}")


def read_components(path):
    """Every component of a DEF with its master, location and orientation."""
    components = {}
    inside = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            words = entry.split()
            entry = ""
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"{path}: can't read component line '{' '.join(words)}'")
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
            components[words[1]] = (words[2], location)
    if not components:
        raise ValueError(f"{path}: no COMPONENTS section")
    return components


def compare_cells(start, result):
    faults = {"removed": [], "added": [], "master": [], "moved": [], "turned": []}
    for name, (master, location) in start.items():
        if name not in result:
            faults["removed"].append(f"{name} ({master}) was removed")
            continue
        new_master, new_location = result[name]
        if new_master != master:
            faults["master"].append(f"{name} changed master from {master} to {new_master}")
        if location is None or new_location is None:
            if location != new_location:
                faults["moved"].append(f"{name} moved from {location} to {new_location}")
            continue
        if new_location[:2] != location[:2]:
            faults["moved"].append(f"{name} moved from {location[:2]} to {new_location[:2]}")
        if new_location[2] != location[2]:
            faults["turned"].append(f"{name} turned from {location[2]} to {new_location[2]}")
    for name, (master, _) in result.items():
        if name not in start:
            faults["added"].append(f"{name} ({master}) was added")
    for kind, lines in faults.items():
        for line in lines[:SHOWN]:
            fail(line)
        if len(lines) > SHOWN:
            fail(f"{len(lines) - SHOWN} more {kind}")
    count = sum(len(lines) for lines in faults.values())
    print(f"metal-only: {len(start)} cells in the start, {len(result)} in the result, {count} changed")
    return count


def read_map(path):
    """GDS layer numbers of the interconnect, Metal1 and above, from the kit's layer map."""
    numbers = set()
    metal1 = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and not line.startswith("#") and INTERCONNECT.match(words[0]):
                numbers.add(int(words[-2]))
                if words[0] == "Metal1":
                    metal1 = int(words[-2])
    return numbers, metal1


def read_names(path):
    """Layer names of the kit's layer properties, by number and datatype."""
    names = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        name = node.findtext("name")
        source = node.findtext("source")
        if not name or not source:
            continue
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name)
    return names


def fill_reach(settings, rules):
    """Clearance from drawn metal, largest square and fill space of each metal layer."""
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{settings}}}")
    with open(rules) as handle:
        rule = json.load(handle)["drc_rules"]
    reach = {}
    for name, entry in zip(*[iter(tcl.splitlist(tcl.eval("set fill_layers")))] * 2):
        values = dict(zip(*[iter(tcl.splitlist(entry))] * 2))
        clearance = {"TopMetal1": "TM1Fil_c"}.get(name, "MFil_c" if name.startswith("Metal") else None)
        if clearance:
            sizes = [float(size) for size in tcl.splitlist(values["sizes"])]
            reach[name] = float(rule[clearance]) + max(sizes) + float(values["space"])
    return reach


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return index if index is not None else layout.insert_layer(db.LayerInfo(layer, datatype))


def xor_layers(start, start_keys, result, result_keys, threads):
    """XOR of the union of some layers of the start and of the result, in tiles."""
    difference = db.Region()
    processor = db.TilingProcessor()
    terms = {}
    for side, layout, keys in (("a", start, start_keys), ("b", result, result_keys)):
        terms[side] = []
        # A side without the layer is compared as an empty layer of the same number
        for key in keys or (start_keys or result_keys)[:1]:
            term = f"{side}{len(terms[side])}"
            processor.input(term, layout, layout.top_cell().cell_index(), layer_index(layout, *key))
            terms[side].append(term)
    processor.output("o", difference)
    processor.tile_size(400.0, 400.0)
    processor.threads = threads
    processor.queue(f"_output(o, ({' + '.join(terms['a'])}) ^ ({' + '.join(terms['b'])}))")
    processor.execute("xor")
    return difference


def flat(layout, key):
    index = layout.find_layer(*key)
    return db.Region(layout.top_cell().begin_shapes_rec(index)) if index is not None else db.Region()


def microns(box, dbu):
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f} {box.top * dbu:.3f}) um"


def compare_layers(start, result, interconnect, names, threads):
    keys = set()
    for layout in (start, result):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in interconnect:
                keys.add((info.layer, info.datatype))
    found = {names.get(key, "").split(".")[0] for key in keys}
    missing = [name for name in REQUIRED if name not in found]
    if missing:
        fail(f"the start has no {', '.join(missing)} shapes, so the layers can't be compared")
        return 1
    faults = 0
    for key in sorted(keys):
        name = names.get(key, "unnamed")
        label = f"{name} ({key[0]}/{key[1]})"
        begin = time.time()
        difference = xor_layers(start, [key], result, [key], threads)
        count = difference.count()
        kind = "base fill" if name.endswith(FILLER) else "layer"
        if count:
            remark = ", so it was drawn again or moved" if kind == "base fill" else ""
            fail(f"{kind} {label} differs in {count} polygons within {microns(difference.bbox(), start.dbu)}{remark}")
            faults += 1
        elif kind == "base fill":
            pieces = flat(start, key).count()
            print(f"metal-only: base fill {label} unchanged, {pieces} pieces in both ({time.time() - begin:.0f} s)")
        else:
            print(f"metal-only: layer {label} unchanged ({time.time() - begin:.0f} s)")
    return faults


def compare_metal_fill(start, result, interconnect, names, reach, threads):
    """Metal fill may differ only within reach of drawn metal that the change moved."""
    layers = {}
    for layout in (start, result):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in interconnect:
                layers.setdefault(info.layer, set()).add(info.datatype)
    faults = 0
    for number in sorted(layers):
        filler = next((key for key, name in names.items() if key[0] == number and name.endswith(FILLER)), None)
        if filler is None or filler[1] not in layers[number]:
            continue
        metal = names[filler][:-len(FILLER)]
        label = f"{names[filler]} ({filler[0]}/{filler[1]})"
        begin = time.time()
        start_fill = flat(start, filler)
        result_fill = flat(result, filler)
        difference = xor_layers(start, [filler], result, [filler], threads)
        if difference.is_empty():
            print(f"metal-only: metal fill {label} unchanged, {start_fill.count()} pieces "
                  f"({time.time() - begin:.0f} s)")
            continue

        # Grow the change of drawn metal by the fill's reach
        drawn = [(number, datatype) for datatype in sorted(layers[number]) if datatype != filler[1]]
        start_drawn = [key for key in drawn if start.find_layer(*key) is not None]
        result_drawn = [key for key in drawn if result.find_layer(*key) is not None]
        changed = db.Region()
        if metal in reach and (start_drawn or result_drawn):
            changed = xor_layers(start, start_drawn, result, result_drawn, threads)
            changed = changed.sized(int(round(reach[metal] / start.dbu)))
        old = start_fill.interacting(difference).count()
        new = result_fill.interacting(difference).count()
        outside = difference - changed
        area = changed.area() * start.dbu * start.dbu
        summary = (f"metal fill {label}: {old} pieces of the start and {new} of the result differ, "
                   f"within {microns(difference.bbox(), start.dbu)}")
        if metal not in reach:
            fail(f"{summary}, and the fill settings give no reach for {metal}")
            faults += 1
        elif not outside.is_empty():
            fail(f"{summary}, {outside.count()} polygons of it outside the {area:.0f} um2 within "
                 f"{reach[metal]:g} um of the changed drawn metal, within {microns(outside.bbox(), start.dbu)}")
            faults += 1
        else:
            print(f"metal-only: {summary}, all within {reach[metal]:g} um of the changed drawn metal "
                  f"({area:.0f} um2, {time.time() - begin:.0f} s)")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Cells and front-end layers of a metal-only change")
    parser.add_argument("--start", required=True, help="stem of the start's .def and .gds")
    parser.add_argument("--result", required=True, help="stem of the result's .def and .gds")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--fill-settings", required=True, help="the block's fill settings (fill.tcl)")
    parser.add_argument("--fill-rules", required=True, help="the kit's rule table (.json)")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    print(f"metal-only: cells of {arguments.result}.def against {arguments.start}.def")
    try:
        cell_faults = compare_cells(read_components(f"{arguments.start}.def"),
                                    read_components(f"{arguments.result}.def"))
    except (OSError, ValueError, AttributeError) as error:
        fail(f"can't compare the cells: {error}")
        return 1

    print(f"metal-only: layers below Metal1 of {arguments.result}.gds against {arguments.start}.gds")
    try:
        interconnect, metal1 = read_map(arguments.map)
        names = read_names(arguments.layers)
        if metal1 is None or not names:
            fail(f"{arguments.map} or {arguments.layers} gives no Metal1 or no layer names")
            return 1
        reach = fill_reach(arguments.fill_settings, arguments.fill_rules)
        start = db.Layout()
        start.read(f"{arguments.start}.gds")
        result = db.Layout()
        result.read(f"{arguments.result}.gds")
        if abs(start.dbu - result.dbu) > 1e-12:
            fail(f"database units differ, {start.dbu} and {result.dbu}")
            return 1
        layer_faults = compare_layers(start, result, interconnect, names, arguments.threads)
        print(f"metal-only: metal fill of {arguments.result}.gds against {arguments.start}.gds")
        fill_faults = compare_metal_fill(start, result, interconnect, names, reach, arguments.threads)
    except (OSError, RuntimeError, ValueError, KeyError, tkinter.TclError, ElementTree.ParseError) as error:
        fail(f"can't compare the layers: {error}")
        return 1

    if cell_faults or layer_faults or fill_faults:
        fail(f"{cell_faults} cells changed, {layer_faults} layers below Metal1 differ, "
             f"{fill_faults} metal fill layers differ away from the change")
        return 1
    print("metal-only: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
