# Digest of a layout's cells and base layers

import argparse
import hashlib
import multiprocessing
import re
import sys
import time
from decimal import Decimal

import klayout.db as db
import numpy

from metal_only import read_map, read_names

STATUSES = ("PLACED", "FIXED", "COVER", "UNPLACED")
started = time.monotonic()
shared = None


def progress(message):
    print(f"digest: [{time.monotonic() - started:5.1f} s] {message}", flush=True)


def fail(message):
    print(f"FAIL digest: {message}", flush=True)


def read_components(path):
    """One line per component: name, master, placement status, location in um and orientation."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise ValueError(f"{path} has no UNITS or no COMPONENTS section")
    scale = Decimal(units.group(1))
    lines = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if len(words) < 3 or words[0] != "-":
            raise ValueError(f"{path}: can't read component '{' '.join(words[:8])}'")
        status = "UNPLACED"
        location = []
        for index, word in enumerate(words[:-1]):
            if word == "+" and words[index + 1] in STATUSES:
                status = words[index + 1]
                if status != "UNPLACED":
                    place = words[index + 2:index + 7]
                    if len(place) < 5 or place[0] != "(" or place[3] != ")":
                        raise ValueError(f"{path}: can't read the place of {words[1]}")
                    x, y = (format((Decimal(value) / scale).normalize(), "f") for value in place[1:3])
                    location = [x, y, place[4]]
        lines.append(" ".join([words[1], words[2], status] + location))
    if len(lines) != int(section.group(1)):
        raise ValueError(f"{path}: COMPONENTS {section.group(1)} but {len(lines)} components read")
    return sorted(lines)


def layer_digest(job):
    """Merged geometry as its boundary, maximal segments in nm, sorted, so that hierarchy and shape order drop out."""
    index, nanometres = job
    region = db.Region(shared.top_cell().begin_shapes_rec(index))
    region.merge()
    edges = region.edges().merged()
    text = edges.to_s(edges.count() + 1).translate(str.maketrans("(),;", "    "))
    ends = numpy.array(text.split(), dtype="<i8").reshape(-1, 2, 2) * nanometres
    if len(ends) != edges.count():
        raise ValueError(f"read {len(ends)} of {edges.count()} edges")

    # Put the lower end of each segment first, then sort the segments
    swap = (ends[:, 0, 0] > ends[:, 1, 0]) | ((ends[:, 0, 0] == ends[:, 1, 0]) & (ends[:, 0, 1] > ends[:, 1, 1]))
    ends[swap] = ends[swap][:, ::-1]
    rows = ends.reshape(-1, 4)
    rows = rows[numpy.lexsort(rows.T[::-1])]
    return region.count(), hashlib.sha256(rows.tobytes()).hexdigest()


def digest(stem, map_path, layers_path, threads):
    """Record lines of a DEF's components and of every GDS layer below Metal1."""
    components = read_components(f"{stem}.def")
    record = {"components": (len(components), hashlib.sha256("\n".join(components).encode()).hexdigest())}
    progress(f"{stem}.def: {len(components)} components")

    interconnect, metal1 = read_map(map_path)
    names = read_names(layers_path)
    if metal1 is None or not names:
        raise ValueError(f"{map_path} or {layers_path} gives no Metal1 or no layer names")
    layout = db.Layout()
    layout.read(f"{stem}.gds")
    nanometres = round(layout.dbu * 1000)
    if nanometres < 1 or abs(layout.dbu * 1000 - nanometres) > 1e-9:
        raise ValueError(f"{stem}.gds has a database unit of {layout.dbu} um, not a whole number of nm")
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in interconnect and not layout.top_cell().begin_shapes_rec(index).at_end():
            keys[(info.layer, info.datatype)] = index
    progress(f"{stem}.gds: {len(keys)} layers below Metal1")

    # Take the layers in parallel, in processes that share the layout read here
    global shared
    shared = layout
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        results = pool.imap(layer_digest, [(keys[key], nanometres) for key in sorted(keys)])
        for key, (count, value) in zip(sorted(keys), results):
            record[f"layer {key[0]}/{key[1]}"] = (count, value)
            progress(f"{stem}.gds: {names.get(key, 'unnamed')} ({key[0]}/{key[1]}), {count} merged polygons")
    return record, names


def label(item, names):
    if item == "components":
        return "component list"
    key = tuple(int(part) for part in item.split()[1].split("/"))
    return f"layer {names.get(key, 'unnamed')} ({key[0]}/{key[1]})"


def write(record, names, stem, path):
    base = stem.split("/")[-1]
    with open(path, "w") as handle:
        handle.write(f"# Generated by checks/eco/digest.py (make digest-record) from {base}.def and {base}.gds, "
                     f"do not edit\n")
        handle.write("# item, SHA-256, components or merged polygons, name\n")
        for item, (count, value) in record.items():
            name = "components" if item == "components" else label(item, names).split()[1]
            handle.write(f"{item} {value} {count} {name}\n")


def read_record(path):
    record = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# Generated by checks/eco/digest.py"):
        raise ValueError(f"{path} is not a digest record")
    for line in lines[1:]:
        if line.startswith("#"):
            continue
        match = re.fullmatch(r"(components|layer \d+/\d+) ([0-9a-f]{64}) (\d+) \S+", line)
        if not match:
            raise ValueError(f"{path}: can't read '{line}'")
        record[match.group(1)] = (int(match.group(3)), match.group(2))
    if "components" not in record:
        raise ValueError(f"{path} has no components line")
    return record


def compare(record, names, expected):
    faults = 0
    for item in list(expected) + [item for item in record if item not in expected]:
        if item not in expected:
            fail(f"{label(item, names)} is not in the record")
        elif item not in record:
            fail(f"{label(item, names)} of the record is missing")
        elif record[item][1] != expected[item][1]:
            fail(f"{label(item, names)} differs from the record, {record[item][0]} "
                 f"{'components' if item == 'components' else 'merged polygons'} against {expected[item][0]}")
        else:
            print(f"digest: {label(item, names)} as recorded, {record[item][0]} "
                  f"{'components' if item == 'components' else 'merged polygons'}")
            continue
        faults += 1
    return faults


def main():
    parser = argparse.ArgumentParser(description="Digest of a DEF's components and of its GDS below Metal1")
    parser.add_argument("--stem", required=True, help="stem of the .def and .gds")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=1)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", help="record to write")
    action.add_argument("--record", help="record to compare with")
    arguments = parser.parse_args()

    try:
        expected = read_record(arguments.record) if arguments.record else None
        record, names = digest(arguments.stem, arguments.map, arguments.layers, arguments.threads)
    except (OSError, ValueError, RuntimeError) as error:
        fail(f"can't take the digest: {error}")
        return 1

    if arguments.write:
        write(record, names, arguments.stem, arguments.write)
        progress(f"wrote {arguments.write}, {len(record)} digests")
        return 0
    faults = compare(record, names, expected)
    if faults:
        fail(f"{arguments.stem} is not the recorded layout, {faults} digests differ from {arguments.record}")
        return 1
    progress(f"PASS, {arguments.stem} matches {arguments.record} in {len(record)} digests")
    return 0


if __name__ == "__main__":
    sys.exit(main())
