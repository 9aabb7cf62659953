# Pin and feed point tables of the integration guide

import argparse
import re
import sys
import tomllib
from collections import defaultdict

from layout_reader import read_def

EDGE_ORDER = ["north", "west", "east", "south"]


def pin_edge(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin.x - x0, "east": x1 - pin.x, "south": pin.y - y0, "north": y1 - pin.y}
    return min(distances, key=distances.get)


def pin_table(def_path):
    layout = read_def(def_path, nets=False)
    if not layout.pins:
        raise ValueError(f"{def_path}: no placed pins")

    # Group the pins by bus and edge
    groups = defaultdict(list)
    for pin in layout.pins.values():
        name = re.sub(r"\[\d+\]$", "", pin.name)
        groups[(pin_edge(pin, layout.die), name)].append(pin)

    x0, y0, x1, y1 = layout.die
    lines = [
        f"The block is {x1 - x0:,.2f} by {y1 - y0:,.2f} um, with its origin at the lower left corner.",
        "Positions are the pin centres along the edge, x on the north and south edges and y on the west",
        "and east edges.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Edge",
        "     - Port",
        "     - Pins",
        "     - Direction",
        "     - Layer",
        "     - Position (um)",
    ]
    order = sorted(groups, key=lambda key: (EDGE_ORDER.index(key[0]),
                                            min(pin.x if key[0] in ("north", "south") else -pin.y
                                                for pin in groups[key])))
    for edge, name in order:
        pins = groups[(edge, name)]
        along = sorted(pin.x if edge in ("north", "south") else pin.y for pin in pins)
        layers = sorted({pin.layer for pin in pins})
        directions = sorted({pin.direction.lower() for pin in pins})
        span = f"{along[0]:,.2f}" if len(along) == 1 else f"{along[0]:,.2f} to {along[-1]:,.2f}"
        lines += [
            f"   * - {edge}",
            f"     - ``{name}``",
            f"     - {len(pins)}",
            f"     - {', '.join(directions)}",
            f"     - {', '.join(layers)}",
            f"     - {span}",
        ]
    return lines


def feed_table(sources_path):
    with open(sources_path, "rb") as handle:
        sources = tomllib.load(handle).get("sources", {})
    if set(sources) != {"VDD", "VSS"}:
        raise ValueError(f"{sources_path}: sources of VDD and VSS expected, found {', '.join(sources) or 'none'}")
    middle = sum(point[2] for points in sources.values() for point in points) / sum(map(len, sources.values()))
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Net",
        "     - Edge",
        "     - Layer",
        "     - x (um)",
        "     - y (um)",
    ]
    for net in ("VDD", "VSS"):
        for layer, x, y in sorted(sources[net], key=lambda point: (-point[2], point[1])):
            lines += [
                f"   * - {net}",
                f"     - {'north' if y > middle else 'south'}",
                f"     - {layer}",
                f"     - {x:,.2f}",
                f"     - {y:,.2f}",
            ]
    return lines


def replace_region(text, name, source, generated):
    begin = f".. begin {name}"
    end = f".. end {name}"
    pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.M | re.S)
    if not pattern.search(text):
        raise ValueError(f"no region '{name}' in the document")
    header = [begin, "", f".. Written by scripts/integration_tables.py from {source} (make integration-tables).", ""]
    return pattern.sub(lambda match: "\n".join(header + generated + ["", end]), text, count=1)


def main():
    parser = argparse.ArgumentParser(description="write the pin and feed point tables into the integration guide")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the block")
    parser.add_argument("--sources", required=True, help="feed points written by the power grid stage")
    parser.add_argument("--doc", required=True, help="document to update in place")
    args = parser.parse_args()

    try:
        with open(args.doc) as handle:
            text = handle.read()
        print(f"tables: reading {args.def_path}", flush=True)
        text = replace_region(text, "pin table", args.def_path, pin_table(args.def_path))
        text = replace_region(text, "feed points", args.sources, feed_table(args.sources))
    except (OSError, ValueError, KeyError) as error:
        print(f"tables: {error}")
        return 1
    with open(args.doc, "w") as handle:
        handle.write(text)
    print(f"tables: wrote the pin and feed point tables into {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
