#!/usr/bin/env python3
# Pin table from a final DEF

import argparse
import hashlib
import re
import sys

EDGES = ["west", "north", "east", "south"]
COLUMNS = ["pin", "direction", "edge", "order", "layer", "x", "y", "width", "height"]


def file_md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def read_pins(path):
    """Die box and every pin's shape, in database units."""
    units = die = None
    text = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: the die is not a rectangle: {line.strip()}")
                die = tuple(numbers)
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                text.append(line)
    if units is None or die is None or not text:
        raise ValueError(f"{path}: no units, die area or PINS section")

    pins = []
    for entry in re.finditer(r"- (\S+) \+ NET \S+(.*?);", "".join(text), re.S):
        name, rest = entry.groups()
        name = name.replace("\\", "")
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        direction = re.search(r"\+ DIRECTION (\S+)", rest)
        if len(shapes) != 1 or len(places) != 1 or rest.count("+ PORT") > 1:
            raise ValueError(f"{path}: pin {name} has {len(shapes)} shapes and {len(places)} places, one of each expected")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y, orient = places[0]
        x0, y0, x1, y1, x, y = map(int, (x0, y0, x1, y1, x, y))
        if orient != "N" or x0 != -x1 or y0 != -y1:
            raise ValueError(f"{path}: pin {name} is not a shape centred on its place in orientation N")
        pins.append({"pin": name, "direction": direction.group(1) if direction else "INPUT", "layer": layer,
                     "x": x, "y": y, "width": x1 - x0, "height": y1 - y0})
    return units, die, pins


def assign_edges(die, pins):
    """Give each pin the die edge that its shape touches, and its order along that edge."""
    left, bottom, right, top = die
    for pin in pins:
        x0, x1 = pin["x"] - pin["width"] // 2, pin["x"] + pin["width"] // 2
        y0, y1 = pin["y"] - pin["height"] // 2, pin["y"] + pin["height"] // 2
        touching = [edge for edge, hit in zip(EDGES, (x0 == left, y1 == top, x1 == right, y0 == bottom)) if hit]
        if len(touching) != 1:
            raise ValueError(f"pin {pin['pin']} touches {len(touching)} die edges, one expected")
        pin["edge"] = touching[0]
    for edge in EDGES:
        along = "y" if edge in ("west", "east") else "x"
        row = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin[along])
        for order, pin in enumerate(row, 1):
            pin["order"] = order


def main():
    parser = argparse.ArgumentParser(description="write the pin table of a final DEF")
    parser.add_argument("def_file")
    parser.add_argument("table")
    parser.add_argument("--release", default="release 1.0")
    args = parser.parse_args()

    # Read the pins
    print(f"pin table: reading {args.def_file}")
    try:
        units, die, pins = read_pins(args.def_file)
        assign_edges(die, pins)
    except (OSError, ValueError) as error:
        print(f"pin table: FAIL: {error}")
        return 1

    # Write the table in microns, west and north first
    def microns(value):
        return f"{value / units:.3f}"

    lines = [
        f"# Pin table of {args.release}",
        f"# Written by scripts/pin_table.py from {args.def_file} (MD5 {file_md5(args.def_file)}).",
        "# Regenerate it with make pin-table rather than edit it.",
        f"# Die {' '.join(microns(value) for value in die)} um. Each pin is one rectangle centred on x and y,",
        "# in um. Order counts along the edge from its south or west end.",
        "\t".join(COLUMNS),
    ]
    pins.sort(key=lambda pin: (EDGES.index(pin["edge"]), pin["order"]))
    for pin in pins:
        lines.append("\t".join([pin["pin"], pin["direction"], pin["edge"], str(pin["order"]), pin["layer"],
                                microns(pin["x"]), microns(pin["y"]), microns(pin["width"]), microns(pin["height"])]))
    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    counts = ", ".join(f"{sum(pin['edge'] == edge for pin in pins)} {edge}" for edge in EDGES)
    print(f"pin table: wrote {args.table}, {len(pins)} pins ({counts})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
