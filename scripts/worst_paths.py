#!/usr/bin/env python3
# Rawson-AEC worst timing paths

import argparse
import re
import sys

STAGE = re.compile(r"^\s*(?:(\d+)\s+(\S+)\s+)?(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$")


def read_paths(path):
    with open(path) as handle:
        text = handle.read()
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not blocks:
        sys.exit(f"worst paths: {path}: no path found")
    paths = []
    for block in blocks:
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)(?: \(([^)]*)\)|\s*\n\s*\(([^)]*)\))", block, re.M)
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        if not (slack and start and end and group):
            sys.exit(f"worst paths: {path}: a path without slack, startpoint, endpoint or group")
        paths.append((float(slack.group(1)), start.group(1), end.group(1), end.group(2) or end.group(3),
                      group.group(1), block))
    return paths


def stages(text):
    rows = []
    for line in text.splitlines():
        match = STAGE.match(line)
        if match:
            rows.append((match.group(7), match.group(8), float(match.group(4)), float(match.group(5))))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Print the worst path of a sign-off timing report")
    parser.add_argument("report", help="setup.rpt or hold.rpt of the sign-off's timing check")
    parser.add_argument("--group", help="only paths of this path group, e.g. clk")
    parser.add_argument("--brief", type=float, default=0.0, help="print only stages of at least this delay in ns")
    args = parser.parse_args()

    paths = read_paths(args.report)
    if args.group:
        paths = [path for path in paths if path[4] == args.group]
        if not paths:
            sys.exit(f"worst paths: {args.report}: no path in group {args.group}")
    slack, start, end, check, group, block = min(paths, key=lambda path: path[0])
    # The launch half runs from the clock edge to the data arrival time
    launch, _, capture = block.partition("data arrival time")
    rows = stages(launch)
    capture_rows = [row for row in stages(capture) if row[0].startswith(end + "/")]
    if not rows:
        sys.exit(f"worst paths: {args.report}: the worst path has no stage lines")
    clock_pin = next((index for index, row in enumerate(rows) if row[0].startswith(start + "/")), None)
    print(f"report     {args.report}")
    print(f"group      {group}")
    print(f"startpoint {start}")
    print(f"endpoint   {end} ({check})")
    print(f"slack      {slack:+.4f} ns")
    if clock_pin is not None:
        print(f"launch clock at {start}: {rows[clock_pin][3]:.3f} ns")
        data = rows[clock_pin:]
    else:
        data = rows
    if capture_rows:
        print(f"capture clock at {end}: {capture_rows[-1][3]:.3f} ns")
    print(f"data arrival: {rows[-1][3]:.3f} ns, {len(data)} stages")
    shown = data if not args.brief else [row for row in data if row[2] >= args.brief or row in (data[0], data[-1])]
    for pin, cell, delay, time in shown:
        print(f"  {delay:7.3f} {time:7.3f}  {pin} ({cell})")
    if len(shown) < len(data):
        print(f"  ({len(data) - len(shown)} stages under {args.brief} ns left out)")


if __name__ == "__main__":
    main()
