# Rawson-AEC metal fill
#
# Reads the merged GDS (in_file) and writes it with fill shapes on datatype
# 22 in the top cell (out_file). Prints each layer's share of the die and the
# lowest and highest 800 um window, drawn shapes and fill together.

import time

import pya

# Fill layers: GDS layer, fill datatype, whether fill may lie over the SRAMs,
# space to drawn shapes, and passes of (width, height, space between fills).
# Each pass fills what the one before left, so that narrow gaps between wires
# get small squares.
#
# Activ, GatPoly and Metal1 get no fill. The cells and the decap in every
# free site give them 43%, 25% and 55% of the die, within their windows, and
# Metal1 fill would take it past its 60% maximum.
#
# Metal2 to Metal4 stay off the SRAMs, which use them at 36 to 48% of their
# area. The logic between them then needs about half its area on these layers
# for the die to reach the 35% minimum, so fill keeps to the rules' spaces
# there and the first pass's squares take 69% of open ground. Metal5 has only
# the straps over the SRAMs, so a lighter pattern there keeps the die under
# the 60% maximum.
#
# Kit fill rules: Metal(n) fill 1 to 5 um wide, 0.42 um from drawn metal and
# from other fill; TopMetal fill 5 to 10 um wide, 3 um from drawn metal and
# other fill, 4.9 um from TRANS.
layers = {
    "Metal2": (10, 22, False, 0.45, [(3.0, 3.0, 0.6), (1.0, 1.0, 0.45)]),
    "Metal3": (30, 22, False, 0.45, [(3.0, 3.0, 0.6), (1.0, 1.0, 0.45)]),
    "Metal4": (50, 22, False, 0.45, [(3.0, 3.0, 0.6), (1.0, 1.0, 0.45)]),
    "Metal5": (67, 22, True, 0.45, [(3.0, 3.0, 0.9), (1.0, 1.0, 0.45)]),
    "TopMetal1": (126, 22, True, 4.9, [(10.0, 5.0, 3.0)]),
    "TopMetal2": (134, 22, True, 4.9, [(5.0, 10.0, 3.0)]),
}
tile_size = 400.0
window_step = 400.0

layout = pya.Layout()
layout.read(in_file)
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
die_area = die.area() * dbu * dbu
print(f"fill: {in_file}, die {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um", flush=True)

# SRAM outlines, and each SRAM master's merged area on each layer, for the
# density figures (an SRAM's share of a window is taken at its mean density)
sram_masters = {instance.cell.cell_index() for instance in top.each_inst() if instance.cell.name.startswith("RM_IHPSG13_")}
sram_boxes = [instance.bbox() for instance in top.each_inst() if instance.cell.cell_index() in sram_masters]
macros = pya.Region()
for box in sram_boxes:
    macros.insert(box)
macros.merge()
print(f"fill: {len(sram_boxes)} SRAMs", flush=True)


def sram_density(layer):
    index = layout.find_layer(layer, 0)
    result = {}
    for master in sram_masters:
        cell = layout.cell(master)
        if index is None:
            result[master] = 0.0
            continue
        region = pya.Region(cell.begin_shapes_rec(index))
        region.merge()
        result[master] = region.area() / cell.bbox().area()
    return result


# Drawn shapes of a layer in a box, outside the SRAMs' insides
def drawn(layer, box):
    region = pya.Region()
    for datatype in (0, 2):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec_touching(index, box)
        shapes.unselect_cells(list(sram_masters))
        region += pya.Region(shapes)
    return region & pya.Region(box)


def fill_layer(name, layer, datatype, over_srams, keep_out, passes):
    start = time.time()
    target = layout.layer(layer, datatype)
    holder = layout.create_cell(f"FILL_HOLDER_{name}")
    patterns = []
    for number, (width, height, space) in enumerate(passes):
        pattern = layout.create_cell(f"FILL_{name}_{number}")
        pattern.shapes(target).insert(pya.Box(0, 0, round(width / dbu), round(height / dbu)))
        # The footprint reaches half a space beyond the shape on each side, so
        # that footprints inside the free ground keep the spaces
        half = round(space / 2 / dbu)
        footprint = pya.Box(-half, -half, round(width / dbu) + half, round(height / dbu) + half)
        patterns.append((pattern, footprint, round((width + space) / dbu), round((height + space) / dbu), half))
    step = round(tile_size / dbu)
    edge = round(keep_out / dbu)
    core = pya.Region(die.enlarged(-edge, -edge))
    for x0 in range(die.left, die.right, step):
        for y0 in range(die.bottom, die.top, step):
            tile = pya.Box(x0, y0, min(x0 + step, die.right), min(y0 + step, die.top))
            reach = round((keep_out + 10.0) / dbu)
            blocked = drawn(layer, tile.enlarged(reach, reach))
            if not over_srams:
                blocked += macros & pya.Region(tile.enlarged(reach, reach))
            ground_all = core & pya.Region(tile)
            placed = pya.Region()
            for pattern, footprint, pitch_x, pitch_y, half in patterns:
                # A footprint reaches half a space beyond its shape, so
                # keeping footprints that far less from drawn metal and
                # earlier fill keeps the shapes the full distance away
                ground = ground_all - blocked.sized(edge - half) - placed.sized(half)
                if ground.is_empty():
                    break
                left = pya.Region()
                holder.fill_region(ground, pattern.cell_index(), footprint, pya.Vector(pitch_x, 0), pya.Vector(0, pitch_y), None, left, pya.Vector(0, 0), None)
                placed = pya.Region(holder.begin_shapes_rec_touching(target, tile)) & pya.Region(tile)
    top.shapes(target).insert(holder.begin_shapes_rec(target))
    count = top.shapes(target).size()
    # the holder takes its pattern cells with it
    layout.delete_cell_rec(holder.cell_index())
    print(f"fill: {name} {count} shapes ({time.time() - start:.0f} s)", flush=True)


def report_density(name, layer, datatype):
    start = time.time()
    shares = sram_density(layer)
    fill_index = layout.find_layer(layer, datatype)
    srams = [(shares[i.cell.cell_index()], i.bbox()) for i in top.each_inst() if i.cell.cell_index() in sram_masters]
    # Area on the layer in each tile of the window step; a window is two by
    # two tiles, and the die's last row and column of tiles may be narrower
    stride = round(window_step / dbu)
    xs = list(range(die.left, die.right, stride))
    ys = list(range(die.bottom, die.top, stride))
    area = {}
    for i, x in enumerate(xs):
        for j, y in enumerate(ys):
            box = pya.Box(x, y, min(x + stride, die.right), min(y + stride, die.top))
            region = drawn(layer, box) + (pya.Region(top.begin_shapes_rec_touching(fill_index, box)) & pya.Region(box))
            region.merge()
            covered = region.area() + sum(share * (outline & box).area() for share, outline in srams)
            area[i, j] = (covered, box.area())
    total = sum(covered for covered, _ in area.values())
    windows = []
    for i in range(max(1, len(xs) - 1)):
        for j in range(max(1, len(ys) - 1)):
            cells = [area[a, b] for a in (i, i + 1) for b in (j, j + 1) if (a, b) in area]
            windows.append(sum(c for c, _ in cells) / sum(s for _, s in cells))
    print(f"fill: {name} {total / die.area() * 100:.1f}% of the die, 800 um windows {min(windows) * 100:.1f} to {max(windows) * 100:.1f}% ({time.time() - start:.0f} s)", flush=True)
    # the map of 400 um tiles, north row first, in percent
    for j in reversed(range(len(ys))):
        print(f"fill: {name} tiles " + " ".join(f"{area[i, j][0] / area[i, j][1] * 100:3.0f}" for i in range(len(xs))), flush=True)


for name, (layer, datatype, over_srams, keep_out, passes) in layers.items():
    fill_layer(name, layer, datatype, over_srams, keep_out, passes)
    report_density(name, layer, datatype)

layout.write(out_file)
print(f"fill: wrote {out_file}", flush=True)
