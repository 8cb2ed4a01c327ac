# Damaged fill for the metal-only check: base fill moved and drawn again, metal fill moved far from the change

import sys

import klayout.db as db

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
METAL2_FILL = (10, 22)
NUDGE = 1000
SHRINK = 100


def layer_shapes(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        print(f"fill_damage: no {key[0]}/{key[1]} shapes")
        sys.exit(1)
    return layout.top_cell().shapes(index)


start_path, result_path, target = sys.argv[1:4]
start = db.Layout()
start.read(start_path)
layout = db.Layout()
layout.read(result_path)

# Move one Activ fill piece
activ = layer_shapes(layout, ACTIV_FILL)
piece = next(iter(activ.each()))
print(f"fill_damage: Activ fill piece at {piece.bbox().to_dtype(layout.dbu)} moved by {NUDGE * layout.dbu:g} um")
piece.transform(db.Trans(NUDGE, 0))

# Draw every GatPoly fill piece again, smaller
gatpoly = layer_shapes(layout, GATPOLY_FILL)
pieces = db.Region(gatpoly)
gatpoly.clear()
gatpoly.insert(pieces.sized(-SHRINK))
print(f"fill_damage: {pieces.count()} GatPoly fill pieces drawn again {SHRINK * layout.dbu:g} um smaller on each side")

# Move the Metal2 fill piece farthest from where the change altered that fill
metal2 = layer_shapes(layout, METAL2_FILL)
changed = db.Region(layer_shapes(start, METAL2_FILL)) ^ db.Region(metal2)
centre = (changed.bbox() if not changed.is_empty() else layout.top_cell().bbox()).center()
far = max(metal2.each(), key=lambda shape: shape.bbox().center().distance(centre))
print(f"fill_damage: Metal2 fill piece at {far.bbox().to_dtype(layout.dbu)} moved by {NUDGE * layout.dbu:g} um, "
      f"{far.bbox().center().distance(centre) * layout.dbu:.0f} um from the change at {centre.to_dtype(layout.dbu)}")
far.transform(db.Trans(NUDGE, 0))

layout.write(target)
