# Metal-only change check

import argparse
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

REQUIRED = ("Activ", "GatPoly", "Cont")
INTERCONNECT = re.compile(r"^(Metal\d|TopMetal\d|Via\d|TopVia\d|NAME)$")
SHOWN = 10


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


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    return index if index is not None else layout.insert_layer(db.LayerInfo(layer, datatype))


def xor_layer(start, result, key, threads):
    start_index = layer_index(start, *key)
    result_index = layer_index(result, *key)
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.input("a", start, start.top_cell().cell_index(), start_index)
    processor.input("b", result, result.top_cell().cell_index(), result_index)
    processor.output("o", difference)
    processor.tile_size(400.0, 400.0)
    processor.threads = threads
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"xor {key[0]}/{key[1]}")
    return difference


def compare_layers(start_path, result_path, interconnect, names, threads):
    start = db.Layout()
    start.read(start_path)
    result = db.Layout()
    result.read(result_path)
    if abs(start.dbu - result.dbu) > 1e-12:
        fail(f"database units differ, {start.dbu} and {result.dbu}")
        return 1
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
        label = f"{names.get(key, 'unnamed')} ({key[0]}/{key[1]})"
        begin = time.time()
        difference = xor_layer(start, result, key, threads)
        count = difference.count()
        if count:
            box = difference.bbox()
            fail(f"layer {label} differs in {count} polygons within "
                 f"({box.left * start.dbu:.3f} {box.bottom * start.dbu:.3f}) to "
                 f"({box.right * start.dbu:.3f} {box.top * start.dbu:.3f}) um")
            faults += 1
        else:
            print(f"metal-only: layer {label} unchanged ({time.time() - begin:.0f} s)")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Cells and front-end layers of a metal-only change")
    parser.add_argument("--start", required=True, help="stem of the start's .def and .gds")
    parser.add_argument("--result", required=True, help="stem of the result's .def and .gds")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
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
        layer_faults = compare_layers(f"{arguments.start}.gds", f"{arguments.result}.gds", interconnect, names,
                                      arguments.threads)
    except (OSError, RuntimeError, ElementTree.ParseError) as error:
        fail(f"can't compare the layers: {error}")
        return 1

    if cell_faults or layer_faults:
        fail(f"{cell_faults} cells changed, {layer_faults} layers below Metal1 differ")
        return 1
    print("metal-only: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
