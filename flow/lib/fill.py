# Layout fill

import argparse
import json
import re
import sys
import time
import tkinter
import xml.etree.ElementTree as ElementTree

import klayout.db as pya

parser = argparse.ArgumentParser()
for option in ("input", "output", "design", "settings", "layers", "rules", "macros"):
    parser.add_argument(f"--{option}", required=True)
parser.add_argument("--start", help="filled GDS of the frozen layout, whose fill is kept but where the metal changed")
parser.add_argument("--threads", type=int, default=1)
arguments = parser.parse_args()

started = time.monotonic()


def progress(message):
    print(f"fill: [{time.monotonic() - started:6.1f} s] {message}", flush=True)


def stop(message):
    print(f"fill: FAIL, {message}", flush=True)
    sys.exit(1)


# Read the block's settings
tcl = tkinter.Tcl()
tcl.eval(f"source {{{arguments.settings}}}")
edge_margin = float(tcl.eval("set fill_edge_margin"))
patterns = {}
for name, entry in zip(*[iter(tcl.splitlist(tcl.eval("set fill_layers")))] * 2):
    values = dict(zip(*[iter(tcl.splitlist(entry))] * 2))
    patterns[name] = ([float(size) for size in tcl.splitlist(values["sizes"])], float(values["space"]))

# Read the kit's layer names and fill rules
numbers = {}
for node in ElementTree.parse(arguments.layers).getroot().iter("properties"):
    name, source = node.findtext("name"), node.findtext("source")
    if name and source and re.fullmatch(r"\d+/\d+", source):
        numbers[name] = tuple(int(value) for value in source.split("/"))
with open(arguments.rules) as handle:
    rule = {key: float(value) for key, value in json.load(handle)["drc_rules"].items()
            if isinstance(value, (int, float))}

# Spacing, width and the layers that each kind of fill keeps clear of
# The kit's rule table and its deck disagree on some fill spacings, so the
# wider of the two is kept: 1.0 um between Activ fill and 0.6 um between metal fill.
metal_rules = {"min": rule["MFil_a1"], "max": rule["MFil_a2"], "space": max(rule["MFil_b"], 0.42),
               "drawn": rule["MFil_c"], "TRANS": rule["MFil_d"]}
kinds = {
    "Activ": {"min": rule["AFil_a1"], "max": rule["AFil_a"], "space": max(rule["AFil_b"], 0.42),
              "cells": max(rule["AFil_c"], rule["AFil_c1"], rule["AFil_d"], rule["AFil_e"], rule["AFil_i"])},
    "GatPoly": {"min": rule["GFil_b"], "max": rule["GFil_a"], "space": rule["GFil_c"],
                "cells": max(rule["GFil_d"], rule["GFil_e"], rule["GFil_f"]), "Activ": rule["GFil_d"]},
    "TopMetal1": {"min": rule["TM1Fil_a"], "max": rule["TM1Fil_a1"], "space": rule["TM1Fil_b"],
                  "drawn": rule["TM1Fil_c"], "TRANS": rule["TM1Fil_d"]},
}
for level in range(1, 6):
    kinds[f"Metal{level}"] = metal_rules
memory_layers = {"Metal1", "Metal2", "Metal3", "Metal4"}

# Hold each pattern to the kit's limits
faults = []
for name, (sizes, space) in patterns.items():
    if name not in kinds:
        faults.append(f"{name}: no fill rules for this layer")
        continue
    limits = kinds[name]
    for size in sizes:
        if not limits["min"] <= size <= limits["max"]:
            bounds = f"{limits['min']:g} to {limits['max']:g} um"
            faults.append(f"{name}: square of {size:g} um outside the kit's {bounds}")
    if space < limits["space"]:
        faults.append(f"{name}: space {space:g} um below the kit's {limits['space']:g} um")
    progress(f"{name}: squares {', '.join(f'{size:g}' for size in sizes)} um, space {space:g} um")
for fault in faults:
    print(f"FAIL {fault}", flush=True)
if faults:
    stop(f"{len(faults)} settings break the kit's fill rules")

# Read the die and the routing blockages from the routed DEF
with open(arguments.design) as handle:
    text = handle.read()
die_match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not die_match or not units_match:
    stop(f"{arguments.design} has no rectangular DIEAREA or no UNITS")
def_units = int(units_match.group(1))
section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
blockage_boxes = []
if section:
    for match in re.finditer(r"- LAYER \S+.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
        blockage_boxes.append([int(value) for value in match.groups()])
del text

# Read the merged layout
layout = pya.Layout()
layout.read(arguments.input)
top = layout.top_cell()
scale = layout.dbu


def units(microns):
    return int(round(microns / scale))


def from_def(values):
    return pya.Box(*[int(round(value / def_units / scale)) for value in values])


die = pya.Region(from_def([int(value) for value in die_match.groups()]))
blockages = pya.Region()
for values in blockage_boxes:
    blockages.insert(from_def(values))
blockages.merge()
progress(f"read {arguments.input}, top {top.name}, die {die.bbox().to_dtype(scale)}, "
         f"routing blockages {blockages.bbox().to_dtype(scale)}")


def inside(clearance):
    # Keep fill off the die edge and the blockages by the margin, or by the layer's own spacing where wider
    margin = units(max(edge_margin, clearance))
    return die.sized(-margin) - blockages.sized(margin)


# Collect cell outlines and memory footprints
# An instance's box holds every layer of its cell, the wells too.
outlines = pya.Region()
footprints = pya.Region()
memories = set(arguments.macros.split())
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA"):
        continue
    (footprints if name in memories else outlines).insert(instance.bbox())
outlines.merge()
footprints.merge()
if footprints.count() == 0:
    stop(f"no instance of {arguments.macros} in {top.name}")
progress(f"cell outlines {outlines.area() * scale * scale:.0f} um2, {footprints.count()} memories")


def layer_shapes(name):
    region = pya.Region()
    if name not in numbers:
        stop(f"the kit's layer table has no {name}")
    number, datatype = numbers[name]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype == datatype:
            region.insert(top.begin_shapes_rec(index))
    return region


def drawn_shapes(name, within=None):
    # Every datatype but the fill's own counts as drawn metal
    region = pya.Region()
    number, filler = numbers[f"{name}.filler"]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != filler:
            if within is None:
                region.insert(top.begin_shapes_rec(index))
            else:
                region.insert(pya.RecursiveShapeIterator(layout, top, index, within, True))
    region.merge()
    return region


def grid_squares(frame, origin, size, pitch, shift):
    # Squares on the lattice of the origin, from just below the frame's corner
    left = frame.left - (frame.left - origin.x + shift) % pitch
    bottom = frame.bottom - (frame.bottom - origin.y + shift) % pitch
    grid = pya.Region()
    for x in range(left, frame.right, pitch):
        for y in range(bottom, frame.top, pitch):
            grid.insert(pya.Box(x, y, x + units(size), y + units(size)))
    return grid


def check_pieces(name, placed, kept):
    # Check the pieces as the kit's deck does, the kept ones with them
    half = units(kinds[name]["min"] / 2.0)
    space = patterns[name][1]
    every = placed + kept
    faults = every.space_check(units(space)).count() + every.width_check(2 * half).count()
    largest = units(kinds[name]["max"])
    faults += every.with_bbox_max(largest + 1, None).count()
    faults += placed.interacting(kept).count()
    if faults:
        stop(f"{name}: {faults} fill pieces break the width or space rules")
    progress(f"{name}: {every.count()} pieces, {every.area() * scale * scale:.0f} um2, "
             f"{100.0 * every.area() / die.area():.1f}% of the die")


def fill(name, region, origin=None, kept=None):
    # Cut the free region along a grid of squares and keep the pieces that hold the kit's width
    kept = kept if kept is not None else pya.Region()
    sizes, space = patterns[name]
    half = units(kinds[name]["min"] / 2.0)
    target = layout.layer(*numbers[f"{name}.filler"])
    placed = pya.Region()
    free = region
    frame = region.bbox()
    origin = frame.p1 if origin is None else origin
    for number, size in enumerate(sizes):
        if free.is_empty():
            break
        pitch = units(size + space)
        grid = grid_squares(frame, origin, size, pitch, number * pitch // 2)
        pieces = (free & grid).sized(-half).sized(half)
        faults = pieces.space_check(units(space)).polygons() + pieces.width_check(2 * half).polygons()
        pieces = pieces.not_interacting(faults)
        placed += pieces
        free = free - pieces.sized(units(space))

    check_pieces(name, placed, kept)
    top.shapes(target).insert(placed)
    top.shapes(target).insert(kept)
    return placed


# Read the start's fill
start = None
if arguments.start:
    start = pya.Layout()
    start.read(arguments.start)
    if abs(start.dbu - scale) > 1e-12 or start.top_cell().name != top.name:
        stop(f"{arguments.start} has another top cell or database unit than {arguments.input}")
    fillers = [numbers[f"{name}.filler"] for name in patterns]
    if not any(start.find_layer(*key) is not None for key in fillers):
        stop(f"{arguments.start} holds no fill, so it is not the filled layout of the release")
    progress(f"read the start {arguments.start}, its fill is kept but where the metal changed")


def start_fill(name):
    region = pya.Region()
    index = start.find_layer(*numbers[f"{name}.filler"])
    if index is not None:
        region.insert(start.top_cell().begin_shapes_rec(index))
    return region


def base_fill(name, region):
    # Fill a device layer, or keep the start's fill, which must still lie in the free region
    if start is None:
        return fill(name, region)
    kept = start_fill(name)
    stray = kept.not_inside(region)
    if not stray.is_empty():
        stop(f"{name}: {stray.count()} pieces of the start's fill lie outside the free area, too near a cell, "
             f"the edge or a blockage, within {stray.bbox().to_dtype(scale)}")
    check_pieces(name, pya.Region(), kept)
    top.shapes(layout.layer(*numbers[f"{name}.filler"])).insert(kept)
    progress(f"{name}: every piece kept from the start, none drawn")
    return kept


def changed_metal(name):
    # XOR the drawn metal of the start and the result in tiles
    number, filler = numbers[f"{name}.filler"]
    processor = pya.TilingProcessor()
    terms = {"a": [], "b": []}
    for side, source in (("a", start), ("b", layout)):
        for index in source.layer_indexes():
            info = source.get_info(index)
            if info.layer == number and info.datatype != filler:
                term = f"{side}{len(terms[side])}"
                processor.input(term, source, source.top_cell().cell_index(), index)
                terms[side].append(term)
    if not terms["a"] or not terms["b"]:
        stop(f"{name}: no drawn metal in the start or in the result")
    difference = pya.Region()
    processor.output("difference", difference)
    processor.tile_size(400.0, 400.0)
    processor.threads = arguments.threads
    processor.queue(f"_output(difference, ({' + '.join(terms['a'])}) ^ ({' + '.join(terms['b'])}))")
    processor.execute(f"{name} drawn metal")
    return difference


def off_grid(name, pieces, frame, origin):
    # Count the pieces that lie in no square of any of the layer's grids
    sizes, space = patterns[name]
    for number, size in enumerate(sizes):
        pitch = units(size + space)
        pieces = pieces.not_inside(grid_squares(frame, origin, size, pitch, number * pitch // 2))
    return pieces.count()


def refill(name):
    # Draw again the metal fill that a change of drawn metal can reach
    # A piece is at most the largest square across, so a piece that is not wholly
    # within this reach of the change stays the kit's clearance plus the fill space
    # away from it and is kept.
    limits = kinds[name]
    sizes, space = patterns[name]
    clearance = units(limits["drawn"])
    reach = limits["drawn"] + max(sizes) + space

    # Take the grid from the die as the release did, and hold the start's fill to it
    previous = start_fill(name)
    area = inside(limits["drawn"])
    origin = area.bbox().p1
    strays = off_grid(name, previous, area.bbox(), origin)
    if strays:
        stop(f"{name}: {strays} pieces of the start's fill lie off the grid from {origin.to_dtype(scale)}")

    changed = changed_metal(name).sized(units(reach))
    removed = previous.inside(changed)
    kept = previous.not_inside(changed)

    # Free the changed area as the release does, and keep the fill space from the kept pieces
    region = area & changed
    if not changed.is_empty():
        drawn = drawn_shapes(name, changed.sized(clearance))
        region -= drawn.sized(clearance) + trans.sized(units(limits["TRANS"]))
        region -= layer_shapes(f"{name}.nofill") + blocked
        if name in memory_layers:
            region -= footprints.sized(clearance)
        near = kept.interacting(changed.sized(units(space)))
        region -= near.sized(units(space))
        close = near.interacting(drawn.sized(clearance - 1)).count()
        if close:
            stop(f"{name}: {close} kept pieces lie within {limits['drawn']:g} um of the drawn metal")
        box = changed.bbox().to_dtype(scale)
        progress(f"{name}: drawn metal changed, {changed.area() * scale * scale:.0f} um2 within {reach:g} um "
                 f"of it in {box}, {removed.count()} pieces of the start removed")
    else:
        progress(f"{name}: drawn metal unchanged")
    placed = fill(name, region, origin, kept)
    progress(f"{name}: {placed.count()} pieces drawn, {kept.count()} kept from the start")


# Fill Activ and GatPoly outside every cell and memory
# Device layers may not reach over a cell, so the outlines and footprints stand
# for all that the cells draw there.
trans = layer_shapes("TRANS.drawing")
activ_fill = pya.Region()
if "Activ" in patterns:
    distance = units(kinds["Activ"]["cells"])
    region = inside(kinds["Activ"]["cells"]) - outlines.sized(distance) - footprints.sized(distance)
    activ_fill = base_fill("Activ", region - trans.sized(distance) - layer_shapes("Activ.nofill"))
if "GatPoly" in patterns:
    distance = units(kinds["GatPoly"]["cells"])
    region = inside(kinds["GatPoly"]["cells"]) - outlines.sized(distance) - footprints.sized(distance)
    region -= activ_fill.sized(units(kinds["GatPoly"]["Activ"]))
    base_fill("GatPoly", region - trans.sized(distance) - layer_shapes("GatPoly.nofill"))

# Fill each metal layer clear of the drawn metal of every net
blocked = layer_shapes("NoMetFiller.drawing")
for name in [name for name in patterns if name.startswith(("Metal", "TopMetal"))]:
    limits = kinds[name]
    if start is not None:
        refill(name)
        continue
    region = inside(limits["drawn"]) - drawn_shapes(name).sized(units(limits["drawn"]))
    region -= trans.sized(units(limits["TRANS"])) + layer_shapes(f"{name}.nofill") + blocked
    if name in memory_layers:
        region -= footprints.sized(units(limits["drawn"]))
    fill(name, region)

# Keep the start's fill of layers without settings
if start is not None:
    for index in start.layer_indexes():
        info = start.get_info(index)
        name = next((name for name, key in numbers.items() if key == (info.layer, info.datatype)), "")
        if name.endswith(".filler") and name[:-len(".filler")] not in patterns:
            kept = pya.Region(start.top_cell().begin_shapes_rec(index))
            top.shapes(layout.layer(info.layer, info.datatype)).insert(kept)
            progress(f"{name}: {kept.count()} pieces kept from the start, the layer has no settings")

layout.write(arguments.output)
progress(f"wrote {arguments.output}")
