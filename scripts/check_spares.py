#!/usr/bin/env python3
"""Rawson-AEC spare coverage check"""

import argparse
import re
import sys

import numpy

from layout_reader import box, read_def, read_lef


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=100.0, help="largest distance to a cluster, um")
    parser.add_argument("--step", type=float, default=5.0, help="sampling grid, um")
    parser.add_argument("--prefix", default="spare_", help="name of a cluster's cells: PREFIX<number>_<kind>")
    options = parser.parse_args()

    print(f"reading {options.def_file}", flush=True)
    masters = read_lef(options.lef)
    layout = read_def(options.def_file, nets=False)

    # Gather each cluster's outline from its cells
    pattern = re.compile(re.escape(options.prefix) + r"(\d+)_\w+$")
    clusters = {}
    for name, component in layout.components.items():
        found = pattern.match(name)
        if not found:
            continue
        x0, y0, x1, y1 = box(component, masters[component.master])
        low_x, low_y, high_x, high_y = clusters.get(found.group(1), (x0, y0, x1, y1))
        clusters[found.group(1)] = (min(low_x, x0), min(low_y, y0), max(high_x, x1), max(high_y, y1))
    print(f"{len(clusters)} spare clusters", flush=True)
    if not clusters:
        print("FAIL: no spare clusters")
        return 1

    # Sample the whole core, macro interiors included
    core_x0, core_y0, core_x1, core_y1 = layout.core()
    xs = numpy.linspace(core_x0, core_x1, int(numpy.ceil((core_x1 - core_x0) / options.step)) + 1)
    ys = numpy.linspace(core_y0, core_y1, int(numpy.ceil((core_y1 - core_y0) / options.step)) + 1)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    print(f"core {core_x1 - core_x0:.1f} x {core_y1 - core_y0:.1f} um, {grid_x.size} points on a {options.step:g} um grid",
          flush=True)

    # Take the distance from each point to the nearest cluster outline
    nearest = numpy.full(grid_x.shape, numpy.inf)
    for count, (x0, y0, x1, y1) in enumerate(clusters.values(), 1):
        dx = numpy.maximum(numpy.maximum(x0 - grid_x, grid_x - x1), 0.0)
        dy = numpy.maximum(numpy.maximum(y0 - grid_y, grid_y - y1), 0.0)
        numpy.minimum(nearest, numpy.hypot(dx, dy), out=nearest)
        if count % 200 == 0:
            print(f"  {count} clusters measured", flush=True)

    worst = numpy.unravel_index(numpy.argmax(nearest), nearest.shape)
    over = int(numpy.count_nonzero(nearest > options.reach))
    print(f"largest distance to a cluster {nearest[worst]:.1f} um at ({grid_x[worst]:.1f}, {grid_y[worst]:.1f}), "
          f"limit {options.reach:g} um")
    if over:
        print(f"FAIL: {over} of {nearest.size} points lie over {options.reach:g} um from a cluster")
        return 1
    print("PASS: every point of the core lies within reach of a spare cluster")
    return 0


if __name__ == "__main__":
    sys.exit(main())
