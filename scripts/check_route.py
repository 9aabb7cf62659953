#!/usr/bin/env python3
# Rawson-AEC routing check

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Hold the routing stage to no router or antenna violation and no negative slack.")
parser.add_argument("log", help="log of the routing stage")
arguments = parser.parse_args()

# Read the last figures that the stage reported
patterns = {
    "router violations": r"Number of violations = (\d+)",
    "antenna nets": r"\[INFO ANT-0002\] Found (\d+) net violations",
    "setup slack": r"^worst slack max (\S+)",
    "hold slack": r"^worst slack min (\S+)",
}
figures = {}
try:
    with open(arguments.log) as log:
        for line in log:
            for name, pattern in patterns.items():
                match = re.search(pattern, line)
                if match:
                    figures[name] = float(match.group(1))
except OSError as error:
    print(f"route: cannot read {arguments.log}: {error}")
    sys.exit(1)

# Judge each figure, and fail on one that is missing
failed = False
for name in patterns:
    if name not in figures:
        print(f"route: no {name} figure in {arguments.log}")
        failed = True
        continue
    value = figures[name]
    good = value >= 0.0 if "slack" in name else value == 0
    print(f"route: {name} {value:g} {'ok' if good else 'MISS'}")
    failed = failed or not good
sys.exit(1 if failed else 0)
