# Trunk shields

import sys
import pya

# Read the routed block with net names on every wire
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.net_property_name = "net"
config.produce_net_names = True
options.lefdef_config = config
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
dbu = layout.dbu
trunk_nets = set(open(nets).read().split())
print(f"shields: read {design}, {len(trunk_nets)} trunk nets")


def layer_index(name):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name and info.datatype == 0:
            return index
    sys.exit(f"shields: no layer {name} in {design}")


# Every shape of a layer, blockages and the macros' outlines included
def all_shapes(name):
    region = pya.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).name.split(".")[0] == name:
            region.insert(pya.Region(top.begin_shapes_rec(index)))
    if name == "Metal4":
        for line in open(macro_boxes):
            region.insert(pya.Box(*[int(value) for value in line.split()]))
    return region


def units(microns):
    return int(round(float(microns) / dbu))


shield_width = units(width)
shield_gap = units(gap)
clearance = units(spacing)
cut_clearance = units(cut_spacing)
shortest = units(min_length)
via_half = units(0.095)
pad_half = units(0.145)
metal4 = layer_index("Metal4")
metal5 = layer_index("Metal5")
via4 = layer_index("Via4")


def net_of(shape):
    if not shape.has_prop_id():
        return None
    for key, value in layout.properties(shape.prop_id):
        if key == "net":
            return value
    return None


# Every shape on a layer, and the trunk's straight runs in its direction
def runs(index, vertical):
    found = []
    for shape in top.shapes(index).each():
        if not shape.is_path() or net_of(shape) not in trunk_nets:
            continue
        points = list(shape.path.each_point())
        for start, end in zip(points, points[1:]):
            if vertical and start.x == end.x and abs(end.y - start.y) >= shortest:
                found.append((start.x, min(start.y, end.y), max(start.y, end.y), shape.path.width // 2))
            if not vertical and start.y == end.y and abs(end.x - start.x) >= shortest:
                found.append((start.y, min(start.x, end.x), max(start.x, end.x), shape.path.width // 2))
    return found


def ground_shapes(index):
    region = pya.Region()
    for shape in top.shapes(index).each():
        if net_of(shape) == ground:
            region.insert(shape.polygon)
    return region


# Keep only what lies near the trunk, where shields and their stubs can go
vertical_runs = runs(metal4, True)
horizontal_runs = runs(metal5, False)
reach = units(stub_reach)
near = pya.Region()
for x, low, high, half in vertical_runs:
    near.insert(pya.Box(x - half, low, x + half, high).enlarged(reach, reach))
for y, low, high, half in horizontal_runs:
    near.insert(pya.Box(low, y - half, high, y + half).enlarged(reach, reach))
near.merge()
occupied = {}
for index in (metal4, metal5):
    occupied[index] = all_shapes(layout.get_info(index).name) & near
    occupied[index].merge()
blocked_by = {index: region.sized(clearance) for index, region in occupied.items()}
cuts = pya.Region(top.begin_shapes_rec(via4)) & near
ground5 = ground_shapes(metal5) & near
added_cuts = pya.Region()
pieces = []
vias = []


# Cut a candidate strip wherever something lies within the spacing, across its whole width
def clear_pieces(strip, index, vertical):
    blocked = pya.Region(strip) & blocked_by[index]
    strip_region = pya.Region(strip)
    for polygon in blocked.each():
        box = polygon.bbox()
        if vertical:
            strip_region -= pya.Region(pya.Box(strip.left, box.bottom, strip.right, box.top))
        else:
            strip_region -= pya.Region(pya.Box(box.left, strip.bottom, box.right, strip.top))
    kept = []
    for polygon in strip_region.each():
        box = polygon.bbox()
        if (box.height() if vertical else box.width()) >= shortest:
            kept.append(box)
    return kept


def cut_is_free(x, y):
    cut = pya.Box(x - via_half, y - via_half, x + via_half, y + via_half)
    near = pya.Region(cut.enlarged(cut_clearance, cut_clearance))
    return (near & cuts).is_empty() and (near & added_cuts).is_empty()


def take(index, box):
    pieces.append((index, box))
    occupied[index].insert(box)
    blocked_by[index].insert(box.enlarged(clearance, clearance))


def add_via(x, y):
    vias.append((x, y))
    added_cuts.insert(pya.Box(x - via_half, y - via_half, x + via_half, y + via_half))


narrow_ground = [box for box in (polygon.bbox() for polygon in ground5.each()) if box.height() <= units(stripe_width)]

# Shield the vertical Metal4 runs and tie each piece to a ground stripe of Metal5 where it crosses one
for x, low, high, half in vertical_runs:
    for side in (-1, 1):
        inner = x + side * (half + shield_gap)
        outer = inner + side * shield_width
        strip = pya.Box(min(inner, outer), low + shield_gap, max(inner, outer), high - shield_gap)
        for box in clear_pieces(strip, metal4, True):
            crossings = pya.Region([stripe for stripe in narrow_ground]) & pya.Region(box)
            centre_x = box.center().x
            tie = None
            for crossing in crossings.each():
                y = crossing.bbox().center().y
                if y - pad_half >= box.bottom and y + pad_half <= box.top and cut_is_free(centre_x, y):
                    tie = y
                    break
            if tie is not None:
                take(metal4, box)
                add_via(centre_x, tie)

# Shield the horizontal Metal5 runs and tie each piece down a Metal4 stub to the nearest ground stripe
# Only the core grid's narrow stripes, since a wide one needs two cuts
widest = units(stripe_width)
stripes = sorted((box for box in (polygon.bbox() for polygon in ground5.each()) if box.height() <= widest),
                 key=lambda box: box.center().y)
track = units(0.48)
for y, low, high, half in horizontal_runs:
    for side in (-1, 1):
        inner = y + side * (half + shield_gap)
        outer = inner + side * shield_width
        strip = pya.Box(low + shield_gap, min(inner, outer), high - shield_gap, max(inner, outer))
        for box in clear_pieces(strip, metal5, False):
            centre_y = box.center().y
            tied = False
            for x in range(box.left + pad_half + track, box.right - pad_half - track, track):
                candidates = [stripe for stripe in stripes if stripe.left + pad_half <= x <= stripe.right - pad_half]
                candidates.sort(key=lambda stripe: abs(stripe.center().y - centre_y))
                for stripe in candidates[:2]:
                    stripe_y = stripe.center().y
                    if abs(stripe_y - centre_y) > reach - clearance - pad_half:
                        continue
                    stub = pya.Box(x - shield_width // 2, min(centre_y, stripe_y) - pad_half,
                                   x + shield_width // 2, max(centre_y, stripe_y) + pad_half)
                    if not (pya.Region(stub) & blocked_by[metal4]).is_empty():
                        continue
                    if not (cut_is_free(x, centre_y) and cut_is_free(x, stripe_y)):
                        continue
                    if not (pya.Region(pya.Box(x - pad_half, centre_y - shield_width // 2, x + pad_half, centre_y + shield_width // 2))
                            - pya.Region(box)).is_empty():
                        continue
                    take(metal5, box)
                    take(metal4, stub)
                    add_via(x, centre_y)
                    add_via(x, stripe_y)
                    tied = True
                    break
                if tied:
                    break

# Write the shields as ground wires for the layout tool
length = {metal4: 0, metal5: 0}
with open(output, "w") as script:
    script.write(f"set shield_wire [odb::dbSWire_create [[ord::get_db_block] findNet {ground}] ROUTED]\n")
    script.write("set shield_tech [ord::get_db_tech]\n")
    for index, box in pieces:
        name = layout.get_info(index).name
        length[index] += max(box.width(), box.height())
        script.write(f"odb::dbSBox_create $shield_wire [$shield_tech findLayer {name}] "
                     f"{box.left} {box.bottom} {box.right} {box.top} STRIPE\n")
    for x, y in vias:
        script.write(f"odb::dbSBox_create $shield_wire [$shield_tech findVia {via_name}] {x} {y} STRIPE\n")
print(f"shields: {len(pieces)} pieces, {length[metal4] * dbu:.0f} um on Metal4 and "
      f"{length[metal5] * dbu:.0f} um on Metal5, {len(vias)} ties to {ground}")
