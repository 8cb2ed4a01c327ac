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


def drawn_shapes(name):
    # Every datatype but the fill's own counts as drawn metal
    region = pya.Region()
    number, filler = numbers[f"{name}.filler"]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != filler:
            region.insert(top.begin_shapes_rec(index))
    region.merge()
    return region


def fill(name, region):
    # Cut the free region along a grid of squares and keep the pieces that hold the kit's width
    sizes, space = patterns[name]
    half = units(kinds[name]["min"] / 2.0)
    target = layout.layer(*numbers[f"{name}.filler"])
    placed = pya.Region()
    free = region
    frame = region.bbox()
    for number, size in enumerate(sizes):
        pitch = units(size + space)
        shift = number * pitch // 2
        grid = pya.Region()
        for x in range(frame.left - shift, frame.right, pitch):
            for y in range(frame.bottom - shift, frame.top, pitch):
                grid.insert(pya.Box(x, y, x + units(size), y + units(size)))
        pieces = (free & grid).sized(-half).sized(half)
        faults = pieces.space_check(units(space)).polygons() + pieces.width_check(2 * half).polygons()
        pieces = pieces.not_interacting(faults)
        placed += pieces
        free = free - pieces.sized(units(space))

    # Check the pieces as the kit's deck does
    faults = placed.space_check(units(space)).count() + placed.width_check(2 * half).count()
    largest = units(kinds[name]["max"])
    faults += placed.with_bbox_max(largest + 1, None).count()
    if faults:
        stop(f"{name}: {faults} fill pieces break the width or space rules")
    top.shapes(target).insert(placed)
    progress(f"{name}: {placed.count()} pieces, {placed.area() * scale * scale:.0f} um2, "
             f"{100.0 * placed.area() / die.area():.1f}% of the die")
    return placed


# Fill Activ and GatPoly outside every cell and memory
# Device layers may not reach over a cell, so the outlines and footprints stand
# for all that the cells draw there.
trans = layer_shapes("TRANS.drawing")
activ_fill = pya.Region()
if "Activ" in patterns:
    distance = units(kinds["Activ"]["cells"])
    region = inside(kinds["Activ"]["cells"]) - outlines.sized(distance) - footprints.sized(distance)
    activ_fill = fill("Activ", region - trans.sized(distance) - layer_shapes("Activ.nofill"))
if "GatPoly" in patterns:
    distance = units(kinds["GatPoly"]["cells"])
    region = inside(kinds["GatPoly"]["cells"]) - outlines.sized(distance) - footprints.sized(distance)
    region -= activ_fill.sized(units(kinds["GatPoly"]["Activ"]))
    fill("GatPoly", region - trans.sized(distance) - layer_shapes("GatPoly.nofill"))

# Fill each metal layer clear of the drawn metal of every net
blocked = layer_shapes("NoMetFiller.drawing")
for name in [name for name in patterns if name.startswith(("Metal", "TopMetal"))]:
    limits = kinds[name]
    region = inside(limits["drawn"]) - drawn_shapes(name).sized(units(limits["drawn"]))
    region -= trans.sized(units(limits["TRANS"])) + layer_shapes(f"{name}.nofill") + blocked
    if name in memory_layers:
        region -= footprints.sized(units(limits["drawn"]))
    fill(name, region)

layout.write(arguments.output)
progress(f"wrote {arguments.output}")
