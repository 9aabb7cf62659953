#!/usr/bin/env python3
# Supply taps and TopMetal2 straps against a release

import argparse
import sys
import tomllib

NETS = ("VDD", "VSS")
STRAP_LAYER = "TopMetal2"


def read_straps(path):
    """Special wires of the supply nets on TopMetal2, as (net, width, x0, y0, x1, y1) in database units."""
    units = None
    net = None
    inside = False
    straps = set()
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif not inside:
                continue
            elif line.lstrip().startswith("- "):
                net = line.split()[1]
            elif net in NETS and STRAP_LAYER in line:
                words = line.replace("(", " ( ").replace(")", " ) ").split()
                if words[0] not in ("+", "NEW") or words[0] == "+" and words[1] != "ROUTED":
                    continue
                at = words.index(STRAP_LAYER)
                width = int(words[at + 1])
                points = []
                index = at + 2
                while index < len(words):
                    if words[index] == "(":
                        x, y = words[index + 1], words[index + 2]
                        last = points[-1] if points else (None, None)
                        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                        index += 4
                    else:
                        index += 1
                if len(points) == 2 and width > 0:
                    (x0, y0), (x1, y1) = sorted(points)
                    straps.add((net, width, x0, y0, x1, y1))
    if units is None:
        raise ValueError(f"{path}: no UNITS line")
    return units, straps


def read_sources(path):
    """The [power] sources of a sign-off configuration, by net."""
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    if set(sources) != set(NETS):
        raise ValueError(f"{path}: [power] sources of VDD and VSS expected, found {', '.join(sources) or 'none'}")
    return {net: sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in points) for net, points in sources.items()}


def strap_text(strap, units):
    net, width, x0, y0, x1, y1 = strap
    return f"{net} strap {width / units:.2f} um wide from ({x0 / units:.2f}, {y0 / units:.2f}) to ({x1 / units:.2f}, {y1 / units:.2f})"


def on_strap(point, strap, units):
    """Whether a point in microns lies on the strap's rectangle."""
    _, width, x0, y0, x1, y1 = strap
    x, y = point[0] * units, point[1] * units
    half = width / 2
    if y0 == y1:
        return x0 <= x <= x1 and y0 - half <= y <= y0 + half
    return y0 <= y <= y1 and x0 - half <= x <= x0 + half


def main():
    parser = argparse.ArgumentParser(description="compare the supply taps and TopMetal2 straps with a release")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--release-def", required=True)
    parser.add_argument("--release-config", required=True)
    parser.add_argument("--release", default="release 1.0")
    args = parser.parse_args()

    # Read both layouts and configurations
    try:
        print(f"taps: reading {args.def_file} and {args.release_def}")
        units, straps = read_straps(args.def_file)
        release_units, release_straps = read_straps(args.release_def)
        sources = read_sources(args.config)
        release_sources = read_sources(args.release_config)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"taps: FAIL: {error}")
        return 1
    faults = []
    if units != release_units:
        faults.append(f"the DEF has {units} units a micron and {args.release}'s {release_units}")
    for net in NETS:
        if not any(strap[0] == net for strap in straps):
            faults.append(f"{args.def_file} has no {STRAP_LAYER} strap of {net}")

    # Compare the straps
    for strap in sorted(release_straps - straps):
        faults.append(f"{strap_text(strap, units)} of {args.release} is missing")
    for strap in sorted(straps - release_straps):
        faults.append(f"{strap_text(strap, units)} is not in {args.release}")
    counts = ", ".join(f"{sum(strap[0] == net for strap in straps)} of {net}" for net in NETS)
    print(f"taps: {STRAP_LAYER} straps {counts}, {len(straps & release_straps)} equal to {args.release}'s")

    # Compare the sources
    for net in NETS:
        for point in sorted(set(release_sources[net]) - set(sources[net])):
            faults.append(f"{net} source {point[0]} at ({point[1]:.2f}, {point[2]:.2f}) of {args.release} is missing")
        for point in sorted(set(sources[net]) - set(release_sources[net])):
            faults.append(f"{net} source {point[0]} at ({point[1]:.2f}, {point[2]:.2f}) is not in {args.release}")
    print("taps: sources " + ", ".join(f"{len(sources[net])} of {net}" for net in NETS) + f" in {args.config}")

    # Find each source's strap
    for net in NETS:
        for layer, x, y in sources[net]:
            if layer != STRAP_LAYER or not any(strap[0] == net and on_strap((x, y), strap, units) for strap in straps):
                faults.append(f"{net} source {layer} at ({x:.2f}, {y:.2f}) lies on no {STRAP_LAYER} strap of {net}")

    for fault in faults:
        print(f"taps: FAIL: {fault}")
    if faults:
        print(f"taps: FAIL, {len(faults)} differences from {args.release}")
        return 1
    print(f"taps: pass, straps and sources equal to {args.release}'s, every source on a strap of its net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
