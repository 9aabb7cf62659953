# XOR below Metal1

import argparse
import os
import re
import sys
import time
from collections import defaultdict

import klayout.db as db

# Layers that are always compared, as the ECO rule names them
DEVICE_LAYERS = ["Activ", "GatPoly", "Cont", "NWell", "PWell", "nSD", "pSD", "ThickGateOx", "SalBlock"]

# Layers at or above Metal1 that the kit's stream map does not list with the
# routing stack
UPPER_LAYERS = {"MIM", "Vmim", "Passiv", "dfpad"}

MAX_THREADS = 4


class ReadError(Exception):
    pass


def kit_layers(tech_dir):
    """Names of every layer and datatype in the kit's layer table, and the
    layer numbers of Metal1 and everything above it"""
    properties = os.path.join(tech_dir, "sg13g2.lyp")
    stream_map = os.path.join(tech_dir, "sg13g2.map")
    try:
        with open(properties) as handle:
            table = handle.read()
        with open(stream_map) as handle:
            map_lines = handle.read().splitlines()
    except OSError as error:
        raise ReadError(f"kit layer table: {error}")

    # Read the names of the layer table
    names = {}
    for entry in re.findall(r"<properties>(.*?)</properties>", table, re.S):
        name = re.search(r"<name>([^<]+)</name>", entry)
        source = re.search(r"<source>(\d+)/(\d+)", entry)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
    if not names:
        raise ReadError(f"no layers found in {properties}")

    # Take the routing stack from the stream map
    upper = set()
    for line in map_lines:
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and re.match(r"(Top)?(Metal|Via)\d$", fields[0]):
            upper.add(int(fields[2]))
    if not any(names.get((number, 0), "").startswith("Metal1") for number in upper):
        raise ReadError(f"Metal1 not found in {stream_map}")
    for (number, datatype), name in names.items():
        if name.split(".")[0] in UPPER_LAYERS:
            upper.add(number)
    return names, upper


def read_layout(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ReadError(f"{path}: {error}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise ReadError(f"{path}: no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReadError(f"{path}: {len(tops)} top cells, name one with --top")
    return tops[0]


def flat_counts(layout, top):
    """Flat number of polygons, boxes and paths on each layer under top"""
    multiplicity = defaultdict(int)
    multiplicity[top.cell_index()] = 1
    for index in layout.each_cell_top_down():
        count = multiplicity.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            multiplicity[instance.cell_index] += count * instance.size()
    counts = defaultdict(int)
    for index, count in multiplicity.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer)
            if shapes.is_empty():
                continue
            texts = sum(1 for _ in shapes.each(db.Shapes.STexts))
            counts[layer] += count * (shapes.size() - texts)
    return counts


def main():
    parser = argparse.ArgumentParser(description="XOR of every layer below Metal1 between two GDS files")
    parser.add_argument("base", help="base GDS")
    parser.add_argument("eco", help="ECO GDS")
    parser.add_argument("--top", help="top cell, if a file has more than one")
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=MAX_THREADS)
    parser.add_argument("--tech", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                       "ihp-sg13g2/libs.tech/klayout/tech"))
    args = parser.parse_args()
    start = time.time()

    try:
        names, upper = kit_layers(args.tech)

        # Read both files
        layouts = []
        for label, path in (("base", args.base), ("eco", args.eco)):
            print(f"xor: reading {label} {path}", flush=True)
            layout = read_layout(path)
            layouts.append((layout, top_cell(layout, path, args.top)))
        (base, base_top), (eco, eco_top) = layouts
        if base_top.name != eco_top.name:
            print(f"xor: top cells differ: {base_top.name} and {eco_top.name}")
        print(f"xor: read in {time.time() - start:.1f} s", flush=True)

        # Collect the layers below Metal1 that either file holds
        by_name = {name: key for key, name in names.items()}
        selected = {by_name[f"{name}.drawing"] for name in DEVICE_LAYERS}
        unknown = []
        for layout in (base, eco):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                key = (info.layer, info.datatype)
                if info.layer in upper:
                    continue
                if key not in names:
                    unknown.append(f"{info.layer}/{info.datatype}")
                selected.add(key)
        if unknown:
            raise ReadError(f"layers not in the kit's layer table: {', '.join(sorted(set(unknown)))}")
        selected = sorted(selected)

        # Count the flat shapes of each file
        layer_pairs = []
        for key in selected:
            info = db.LayerInfo(*key)
            layer_pairs.append((key, base.layer(info), eco.layer(info)))
        base_counts = flat_counts(base, base_top)
        eco_counts = flat_counts(eco, eco_top)
        print(f"xor: {len(selected)} layers below Metal1, counted in {time.time() - start:.1f} s", flush=True)

        # XOR each layer in tiles
        processor = db.TilingProcessor()
        processor.dbu = base.dbu
        processor.tile_size(args.tile, args.tile)
        processor.threads = max(1, min(args.threads, MAX_THREADS))
        results = []
        script = []
        for number, (key, base_layer, eco_layer) in enumerate(layer_pairs):
            processor.input(f"a{number}", base, base_top.cell_index(), base_layer)
            processor.input(f"b{number}", eco, eco_top.cell_index(), eco_layer)
            region = db.Region()
            results.append(region)
            processor.output(f"o{number}", region)
            script.append(f"_output(o{number}, a{number} ^ b{number});")
        processor.queue(" ".join(script))
        print(f"xor: tiles of {args.tile:g} um on {processor.threads} threads", flush=True)
        processor.execute("XOR below Metal1")
    except ReadError as error:
        print(f"xor: cannot read: {error}")
        print("FAIL")
        return 2

    # Report each layer
    print(f"{'layer':<28} {'base shapes':>11} {'eco shapes':>11}  xor")
    differing = []
    for (key, base_layer, eco_layer), region in zip(layer_pairs, results):
        region.merge()
        label = f"{names[key]} ({key[0]}/{key[1]})"
        counts = f"{base_counts.get(base_layer, 0):>11,} {eco_counts.get(eco_layer, 0):>11,}"
        if region.is_empty():
            print(f"{label:<28} {counts}  clean")
            continue
        differing.append(names[key])
        box = region.bbox()
        where = f"({box.left * base.dbu:.2f}, {box.bottom * base.dbu:.2f}) to ({box.right * base.dbu:.2f}, {box.top * base.dbu:.2f})"
        print(f"{label:<28} {counts}  {region.count()} polygons, {region.area() * base.dbu ** 2:.3f} um2 within {where}")

    elapsed = time.time() - start
    print(f"xor: {len(layer_pairs)} layers, {len(differing)} differ, {elapsed:.1f} s")
    if differing:
        print(f"FAIL: {', '.join(differing)}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    # End a crash with 2, so that it never reads as a found difference
    try:
        sys.exit(main())
    except Exception as error:
        print(f"xor: {type(error).__name__}: {error}")
        print("FAIL")
        sys.exit(2)
