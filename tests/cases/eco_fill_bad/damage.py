# Damaged starts for the change's fill: Activ fill over the cells, Metal2 fill off its grid

import sys

import klayout.db as db

ACTIV_FILL = (1, 22)
METAL2_FILL = (10, 22)
SQUARE = 5000
STRAY = 2000
NUDGE = 300

source, over_cells, off_grid = sys.argv[1:4]

# Put one Activ fill square in the middle of the die, among the cells
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
middle = top.bbox().center()
top.shapes(layout.layer(*ACTIV_FILL)).insert(db.Box(middle.x, middle.y, middle.x + STRAY, middle.y + STRAY))
layout.write(over_cells)
print(f"damage: one Activ fill square at {middle.to_dtype(layout.dbu)} in {over_cells}")

# Move one whole Metal2 fill square off the grid
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
index = layout.find_layer(*METAL2_FILL)
square = next((shape for shape in top.shapes(index).each()
               if shape.bbox().width() == SQUARE and shape.bbox().height() == SQUARE), None) if index is not None else None
if square is None:
    print("damage: no whole Metal2 fill square in the start")
    sys.exit(1)
was = square.bbox()
square.transform(db.Trans(NUDGE, 0))
layout.write(off_grid)
print(f"damage: Metal2 fill square at {was.to_dtype(layout.dbu)} moved by {NUDGE * layout.dbu:g} um in {off_grid}")
