# Rawson-AEC metal and front-end fill

import time

import pya

# Fill layers: drawn layer, fill datatype, fill width and height, space
# between fills, space to drawn shapes, and whether fill may lie over the
# SRAMs
# Activ, GatPoly and Metal1 get no fill. The cells and the decap in every
# free site give them 43%, 25% and 55% of the die, within their windows, and
# Metal1 fill would take it past its 60% maximum. Metal2 to Metal4 stay off
# the SRAMs, which use them throughout.
layers = {
    "Metal2": (10, 22, 5.0, 2.0, 1.2, 1.0, "off_sram"),
    "Metal3": (30, 22, 2.0, 5.0, 1.2, 1.0, "off_sram"),
    "Metal4": (50, 22, 5.0, 2.0, 1.2, 1.0, "off_sram"),
    "Metal5": (67, 22, 2.0, 5.0, 1.2, 1.0, "everywhere"),
    "TopMetal1": (126, 22, 10.0, 5.0, 3.0, 4.9, "everywhere"),
    "TopMetal2": (134, 22, 5.0, 10.0, 3.0, 4.9, "everywhere"),
}
tile_size = 400.0

layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
print(f"fill: {in_file}, die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um", flush=True)

# Outline the SRAMs
macros = pya.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13_"):
        macros.insert(instance.bbox())
macros.merge()
print(f"fill: {macros.count()} SRAM outlines", flush=True)


# Collect a layer's drawn shapes in a box, leaving out the SRAMs' insides
# where fill stays off them anyway, since flattening their arrays is slow
sram_cells = [layout.cell(name).cell_index() for name in {instance.cell.name for instance in top.each_inst()} if name.startswith("RM_IHPSG13_")]


def drawn(layer, box, skip_srams):
    index = layout.find_layer(layer, 0)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec_touching(index, box)
    if skip_srams:
        shapes.unselect_cells(sram_cells)
    return pya.Region(shapes) & pya.Region(box)


# Lay each layer's fill on a grid in tiles
for name, (layer, datatype, width, height, space, keep_out, allowed) in layers.items():
    start = time.time()
    fill_index = layout.layer(layer, datatype)
    pitch_x = round((width + space) / dbu)
    pitch_y = round((height + space) / dbu)
    fill_w = round(width / dbu)
    fill_h = round(height / dbu)
    margin = round(keep_out / dbu)
    step = round(tile_size / dbu)
    halo = margin + max(pitch_x, pitch_y)
    area = 0.0
    count = 0
    for x0 in range(die.left, die.right, step):
        for y0 in range(die.bottom, die.top, step):
            tile = pya.Box(x0, y0, min(x0 + step, die.right), min(y0 + step, die.top))
            wide = tile.enlarged(halo, halo) & die
            blocked = drawn(layer, wide, allowed == "off_sram").sized(margin)
            if allowed == "off_sram":
                blocked += (macros & pya.Region(wide)).sized(margin)
            free = pya.Region(wide.enlarged(-margin, -margin)) - blocked
            if free.is_empty():
                continue
            candidates = pya.Region()
            first_x = die.left + ((tile.left - die.left) // pitch_x) * pitch_x
            first_y = die.bottom + ((tile.bottom - die.bottom) // pitch_y) * pitch_y
            for x in range(first_x, tile.right, pitch_x):
                if x < tile.left:
                    continue
                for y in range(first_y, tile.top, pitch_y):
                    if y >= tile.bottom:
                        candidates.insert(pya.Box(x, y, x + fill_w, y + fill_h))
            placed = candidates.inside(free)
            top.shapes(fill_index).insert(placed)
            count += placed.count()
            area += placed.area() * dbu * dbu
    print(f"fill: {name} {count} shapes, {area / (die.area() * dbu * dbu) * 100:.1f}% of the die ({time.time() - start:.0f} s)", flush=True)

layout.write(out_file)
print(f"fill: wrote {out_file}", flush=True)
