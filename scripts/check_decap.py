#!/usr/bin/env python3
"""Rawson-AEC decap coverage check"""

import argparse
import bisect
import re
import sys
from collections import defaultdict

from layout_reader import box, read_def, read_lef


def read_list(path, name):
    """A braced list of the flow's settings file."""
    found = re.search(r"^set " + name + r" \{([^}]*)\}", open(path).read(), re.M)
    return found.group(1).split() if found else []


def read_hard_blockages(path, scale):
    """Placement blockages that no cell may enter, in microns."""
    text = open(path).read()
    start = text.find("\nBLOCKAGES")
    if start < 0:
        return []
    section = text[start:text.index("\nEND BLOCKAGES", start)]
    found = []
    for entry in re.finditer(r"- PLACEMENT(.*?);", section, re.S):
        if "SOFT" in entry.group(1) or "PARTIAL" in entry.group(1):
            continue
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry.group(1)):
            found.append(tuple(int(value) / scale for value in rect.groups()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--show", type=int, default=5, help="faults to print")
    options = parser.parse_args()

    # Decap and fill masters of the flow
    decaps = read_list(options.settings, "decap_cells")
    fills = read_list(options.settings, "fill_cells")
    print(f"decap cells {' '.join(decaps)}, fill cells {' '.join(fills)}", flush=True)
    masters = read_lef(options.lef)
    missing = [name for name in decaps + fills if name not in masters]
    if not decaps or missing:
        print(f"FAIL: decap or fill cells not in the LEFs ({' '.join(missing) or 'none listed'})")
        return 1
    smallest = min(decaps, key=lambda name: masters[name].width)
    print(f"smallest decap {smallest}, {masters[smallest].width:g} um wide", flush=True)

    print(f"reading {options.def_file}", flush=True)
    layout = read_def(options.def_file, nets=False)
    scale = layout.units
    core_x0, core_y0, core_x1, core_y1 = layout.core()
    print(f"core {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um, {len(layout.rows)} row segments, "
          f"{len(layout.components)} components", flush=True)

    # Sort the row cells by row and kind, in database units
    # Decap, fill and the other cells are told apart by master, since the
    # filler step names its cells alike whatever their master.
    cells_by_row = defaultdict(list)
    obstacles = []
    decap_count = defaultdict(int)
    decap_area = cell_area = macro_area = 0.0
    for component in layout.components.values():
        master = masters[component.master]
        x0, y0, x1, y1 = box(component, master)
        if master.kind == "BLOCK":
            obstacles.append((x0, y0, x1, y1))
            macro_area += master.width * master.height
            continue
        if component.master in decaps:
            kind = "decap"
            decap_count[component.master] += 1
            decap_area += master.width * master.height
        elif component.master in fills:
            kind = "fill"
        else:
            kind = "cell"
            cell_area += master.width * master.height
        cells_by_row[round(y0 * scale)].append((round(x0 * scale), round(x1 * scale), kind))
    blockages = read_hard_blockages(options.def_file, scale)
    obstacles += blockages
    print(f"{sum(decap_count.values())} decap cells, {len(obstacles) - len(blockages)} macros, "
          f"{len(blockages)} hard placement blockages", flush=True)
    for cells in cells_by_row.values():
        cells.sort()
    row_height = round(masters[smallest].height * scale)
    needed = round(masters[smallest].width * scale)

    # Walk each row between cells, macros and blockages
    # A run is free row space that holds no cell but fill. Every run as wide
    # as the smallest decap must have had one put in it.
    site = round(min(masters[name].width for name in fills) * scale)
    reach = round(max(master.width for master in masters.values() if master.kind == "CORE") * scale)
    gaps = wide_gaps = filled_gaps = empty_sites = 0
    faults = []
    for row_x0, row_y, row_x1, _ in layout.rows:
        x_low, y_low, x_high = round(row_x0 * scale), round(row_y * scale), round(row_x1 * scale)
        cells = cells_by_row.get(y_low, [])
        cells = cells[bisect.bisect_left(cells, (x_low - reach,)):bisect.bisect_right(cells, (x_high,))]
        spacers = [(x0, x1, kind) for x0, x1, kind in cells if kind != "cell"]
        starts = [x0 for x0, _, _ in spacers]
        taken = [(x0, x1) for x0, x1, kind in cells if kind == "cell" and x1 > x_low and x0 < x_high]
        for ox0, oy0, ox1, oy1 in obstacles:
            if round(oy0 * scale) < y_low + row_height and y_low < round(oy1 * scale):
                if round(ox0 * scale) < x_high and x_low < round(ox1 * scale):
                    taken.append((round(ox0 * scale), round(ox1 * scale)))
        taken.sort()
        edge = x_low
        for x0, x1 in taken + [(x_high, x_high)]:
            gap_x0, gap_x1 = edge, min(x0, x_high)
            edge = max(edge, x1)
            if gap_x1 <= gap_x0:
                continue
            gaps += 1
            inside = [entry for entry in spacers[bisect.bisect_left(starts, gap_x0):bisect.bisect_left(starts, gap_x1)]
                      if entry[1] <= gap_x1]
            empty_sites += ((gap_x1 - gap_x0) - sum(x1 - x0 for x0, x1, _ in inside)) // site
            if gap_x1 - gap_x0 < needed:
                continue
            wide_gaps += 1
            decap_spans = [(x0, x1) for x0, x1, kind in inside if kind == "decap"]
            filled_gaps += bool(decap_spans)
            run = gap_x0
            for x0, x1 in decap_spans + [(gap_x1, gap_x1)]:
                if x0 - run >= needed:
                    faults.append((run, x0, y_low, bool(decap_spans)))
                run = max(run, x1)

    # Report counts, area and faults
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    print(f"{gaps} free gaps in the rows, {wide_gaps} as wide as {smallest}, {filled_gaps} of them with decap")
    print(f"decap: {', '.join(f'{count} {name}' for name, count in sorted(decap_count.items())) or 'none'}, "
          f"{decap_area / 1e6:.3f} mm2, {100 * decap_area / core_area:.1f}% of the core")
    print(f"cells without fill and decap {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2, "
          f"utilization {100 * (cell_area + macro_area) / core_area:.1f}%")
    print(f"empty sites in the gaps: {empty_sites}")
    for x0, x1, y, has_decap in faults[:options.show]:
        print(f"  {(x1 - x0) / scale:.2f} um without decap at ({x0 / scale:.2f}, {y / scale:.2f}) um"
              f"{'' if has_decap else ', gap holds none'}")
    if faults:
        print(f"FAIL: {len(faults)} runs of free sites fit {smallest} and hold no decap "
              f"({sum(1 for fault in faults if not fault[3])} in gaps that hold none)")
        return 1
    print(f"PASS: every run of free sites that fits {smallest} holds decap")
    return 0


if __name__ == "__main__":
    sys.exit(main())
