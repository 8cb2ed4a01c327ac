# Damaged copy of the block's GDS for the GDS check

import pya

layout = pya.Layout()
layout.read(good)
top = layout.top_cell()
scale = 1.0 / layout.dbu

# Draw Metal1 near the northeast corner, inside the keep-out
corner = top.bbox()
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(pya.Box(corner.right - round(30 * scale), corner.top - round(30 * scale),
                                  corner.right - round(20 * scale), corner.top - round(20 * scale)))

# Draw a TopMetal2 strap across the block
topmetal2 = layout.layer(134, 0)
top.shapes(topmetal2).insert(pya.Box(0, round(100 * scale), round(200 * scale), round(110 * scale)))

# Leave the single-port SRAM as an empty reference
memory = layout.cell("RM_IHPSG13_1P_256x32_c2_bm_bist")
memory.prune_subcells()
memory.clear_shapes()

layout.write(bad)
print(f"damage: wrote {bad} with Metal1 in the keep-out, a TopMetal2 strap and an empty single-port SRAM")
