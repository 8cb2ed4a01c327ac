# Damaged GDS for the digest: one Activ shape of one cell moved by 10 nm

import sys

import klayout.db as db

ACTIV = (1, 0)
NUDGE = 10

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
index = layout.find_layer(*ACTIV)
cells = sorted((cell for cell in layout.each_cell() if index is not None and not cell.shapes(index).is_empty()),
               key=lambda cell: cell.name)
if not cells:
    print("damage: no cell draws Activ")
    sys.exit(1)
shape = next(iter(cells[0].shapes(index).each()))
print(f"damage: Activ shape {shape.bbox().to_dtype(layout.dbu)} of {cells[0].name} "
      f"moved by {NUDGE * layout.dbu * 1000:g} nm")
shape.transform(db.Trans(0, NUDGE))
layout.write(target)
