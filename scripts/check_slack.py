#!/usr/bin/env python3
# Rawson-AEC stage slack check

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Hold a layout stage's worst setup slack to zero or better.")
parser.add_argument("log", help="log of the stage, with its 'worst slack max' line")
parser.add_argument("--least", type=float, default=0.0, help="least slack in ns")
arguments = parser.parse_args()

# Read the last slack that the stage reported
slack = None
try:
    with open(arguments.log) as log:
        for line in log:
            match = re.match(r"^worst slack max (\S+)", line)
            if match:
                slack = float(match.group(1))
except OSError as error:
    print(f"slack: cannot read {arguments.log}: {error}")
    sys.exit(1)

if slack is None:
    print(f"slack: no 'worst slack max' line in {arguments.log}")
    sys.exit(1)

print(f"slack: worst setup slack {slack:.3f} ns in {arguments.log}, least allowed {arguments.least:.3f} ns")
sys.exit(0 if slack >= arguments.least else 1)
