#!/usr/bin/env python3
# Rawson-AEC ECO spares against the ECO configuration

import argparse
import re
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description="Check that the ECO configuration names the spares that the ECO stage chose")
    parser.add_argument("log", help="the ECO stage's log (12_freeze.log)")
    parser.add_argument("config", help="the ECO's sign-off configuration")
    args = parser.parse_args()

    print(f"eco spares: reading {args.log} and {args.config}")
    try:
        with open(args.log) as handle:
            log = handle.read()
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        sys.exit(f"eco spares: FAIL: {error}")

    # Roles and the spare each took, as the stage prints them
    chosen = dict(re.findall(r"^freeze: (\w+) on (spare_\d+_\w+) at ", log, re.M))
    if "freeze_register" not in chosen:
        sys.exit("eco spares: FAIL: the log names no spare flip-flop for the FREEZE register")
    frozen = config.get("frozen", {})
    excepted = frozen.get("except", [])
    reason = frozen.get("reason", "")
    problems = []
    if excepted != [chosen["freeze_register"]]:
        problems.append(f"[frozen] except is {excepted}, the stage chose {chosen['freeze_register']} for the FREEZE register")
    named = set(re.findall(r"spare_\d+_\w+", reason))
    if named != set(chosen.values()):
        problems.append(f"[frozen] reason names {sorted(named)}, the stage chose {sorted(set(chosen.values()))}")
    for role, spare in sorted(chosen.items()):
        print(f"eco spares: {role} on {spare}")
    if problems:
        for problem in problems:
            print(f"eco spares: FAIL: {problem}")
        sys.exit(1)
    print("eco spares: PASS, the configuration names the chosen spares")


if __name__ == "__main__":
    main()
