#!/usr/bin/env python3
# Copy with one supply tap or strap moved

import argparse
import re
import sys


def move_tap(source, target, net, index, dy):
    """Move one feed point of a net in a sign-off configuration north by dy um."""
    pattern = re.compile(rf'^(sources\.{net} = )(.*)$')
    moved = None
    with open(source) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines):
        found = pattern.match(line)
        if not found:
            continue
        points = re.findall(r'\["(\w+)", ([-\d.]+), ([-\d.]+)\]', found.group(2))
        layer, x, y = points[index]
        points[index] = (layer, x, f"{float(y) + dy:.2f}")
        moved = f"{net} tap {index} from ({x}, {y}) to ({x}, {points[index][2]})"
        lines[number] = found.group(1) + "[" + ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points) + "]"
        break
    if moved is None:
        raise ValueError(f"{source}: no sources.{net} line")
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    return moved


def move_strap(source, target, net, index, dy):
    """Move one TopMetal2 strap of a net in a DEF north by dy um."""
    units = 1000
    current = None
    count = 0
    moved = None
    inside = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                inside = False
            elif inside and line.lstrip().startswith("- "):
                current = line.split()[1]
            elif inside and moved is None and current == net:
                found = re.match(r"^(\s*(?:NEW|\+ ROUTED) TopMetal2 [1-9]\d* \+ SHAPE STRIPE )"
                                 r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(.*)$", line, re.S)
                if found:
                    if count == index:
                        head, x0, y0, x1, y1, tail = found.groups()
                        shift = round(dy * units)
                        line = f"{head}( {x0} {int(y0) + shift} ) ( {x1} {int(y1) + shift} ){tail}"
                        moved = f"{net} strap {index} at y {int(y0) / units:.2f} moved to {(int(y0) + shift) / units:.2f}"
                    count += 1
            writer.write(line)
    if moved is None:
        raise ValueError(f"{source}: {net} has {count} TopMetal2 straps, none with index {index}")
    return moved


def main():
    parser = argparse.ArgumentParser(description="write a copy with one supply tap or TopMetal2 strap moved")
    parser.add_argument("shape", choices=["tap", "strap"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--index", type=int, default=0)
    parser.add_argument("--dy", type=float, required=True)
    args = parser.parse_args()
    mover = move_tap if args.shape == "tap" else move_strap
    try:
        moved = mover(args.source, args.target, args.net, args.index, args.dy)
    except (OSError, ValueError, IndexError) as error:
        print(f"move: FAIL: {error}")
        return 1
    print(f"move: {moved} in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
