#!/usr/bin/env python3
"""Rawson-AEC gated against open-gate trace comparison"""

import argparse
import collections
import itertools
import sys

KINDS = ("east", "apb", "tap", "write", "bist_write")


def records(path):
    """Yield (time, text) in time order, each time step sorted.

    The probes of one time step may write in either order, so the lines of a
    step are sorted before they are compared. The trace is read step by step
    to keep memory low on the long reset runs.
    """
    with open(path) as trace:
        lines = (line.rstrip("\n").split(" ", 1) for line in trace)
        for time, group in itertools.groupby(lines, key=lambda fields: int(fields[0])):
            for text in sorted(fields[1] for fields in group):
                yield time, text


def describe(record):
    if record is None:
        return "end of trace"
    time, text = record
    return f"{time / 1000.0:.3f} ns: {text}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gated")
    parser.add_argument("open")
    parser.add_argument("--label", default="run")
    arguments = parser.parse_args()

    counts = collections.Counter()
    last = None
    try:
        pairs = itertools.zip_longest(records(arguments.gated), records(arguments.open))
        for index, (left, right) in enumerate(pairs):
            if left != right:
                print(f"FAIL {arguments.label}: first difference at record {index}")
                print(f"  gated: {describe(left)}")
                print(f"  open:  {describe(right)}")
                return 1
            counts[left[1].split(" ", 1)[0]] += 1
            last = left
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL {arguments.label}: cannot read a trace ({error})")
        return 1

    if last is None:
        print(f"FAIL {arguments.label}: empty trace")
        return 1
    summary = ", ".join(f"{counts[kind]} {kind}" for kind in KINDS if counts[kind])
    print(f"PASS {arguments.label}: equal up to {last[0] / 1000.0:.3f} ns ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
