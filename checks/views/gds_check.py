# GDS check

import re
import sys
import time

import pya

started = time.monotonic()
failures = 0
checked = 0


def progress(message):
    print(f"gds_check: [{time.monotonic() - started:5.1f} s] {message}", flush=True)


def result(name, passed, detail):
    global failures, checked
    checked += 1
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    if not passed:
        failures += 1


# Outline and overlap outline of the abstract
with open(lef) as handle:
    text = handle.read()
size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
overlap = re.search(r"LAYER OVERLAP ;\s*POLYGON\s+([^;]*);", text)
if not size or not overlap:
    print(f"gds_check: FAIL, {lef} has no SIZE or no overlap outline")
    sys.exit(1)
width, height = float(size.group(1)), float(size.group(2))
corners = [float(value) for value in overlap.group(1).split()]
points = [pya.DPoint(corners[index], corners[index + 1]) for index in range(0, len(corners), 2)]

# Read the layout
layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
progress(f"read {gds}, {layout.cells()} cells, top {' '.join(cell.name for cell in tops)}")
result("gds/top", len(tops) == 1 and tops[0].name == design, f"top cells {', '.join(cell.name for cell in tops)}")
top = tops[0]
scale = 1.0 / layout.dbu
outline = pya.Region(pya.Box(0, 0, round(width * scale), round(height * scale)))
usable = pya.Region(pya.Polygon([pya.Point(round(point.x * scale), round(point.y * scale)) for point in points]))
keepout = outline - usable
progress(f"keep-out {keepout.area() * layout.dbu * layout.dbu:.1f} um2 at {keepout.bbox().to_dtype(layout.dbu)}")

# Nothing drawn in the keep-out on any layer
# The block's own outline on the boundary layer covers the keep-out too, so that layer counts from the cells down.
outline_layer = tuple(int(value) for value in outline_layer.split("/"))
found = {}
for index in layout.layer_indexes():
    iterator = pya.RecursiveShapeIterator(layout, top, index, keepout.bbox(), True)
    info = layout.get_info(index)
    if (info.layer, info.datatype) == outline_layer:
        iterator.min_depth = 1
    shapes = pya.Region(iterator) & keepout
    if not shapes.is_empty():
        bbox = shapes.bbox().to_dtype(layout.dbu)
        found[f"{info.layer}/{info.datatype}"] = (shapes.count(), bbox)
result("keepout/shapes", not found,
       "none" if not found else "; ".join(f"{count} shapes on layer {layer} within {bbox}"
                                          for layer, (count, bbox) in found.items()))

# Nothing of the block on the chip's layers
chip_numbers = [int(value) for value in chip_layers.split()]
chip_shapes = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer in chip_numbers:
        chip_shapes += pya.Region(pya.RecursiveShapeIterator(layout, top, index)).count()
result("layers/chip", chip_shapes == 0, f"{chip_shapes} shapes on layers {', '.join(map(str, chip_numbers))}")

# Memories drawn in full
for name in macros.split():
    cell = layout.cell(name)
    if cell is None:
        result(f"macros/{name}", False, "no such cell")
        continue
    layers = sum(1 for index in layout.layer_indexes() if not cell.begin_shapes_rec(index).at_end())
    children = sum(1 for _ in cell.each_child_cell())
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    result(f"macros/{name}", layers > 0 and placed > 0,
           f"{placed} placed, drawn on {layers} layers through {children} cells of its own")

if failures:
    print(f"gds_check: FAIL, {failures} of {checked} checks failed")
    sys.exit(1)
print(f"gds_check: PASS, {checked} checks")
