# Port timing of the views against the flat block

import argparse
import re
import sys
from collections import defaultdict

CHECKS = (("setup", 2), ("hold", 3))


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            slacks[fields[0]] = fields[1:]
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def value(text):
    return None if text == "untimed" else float(text)


def main():
    parser = argparse.ArgumentParser(description="compare port slacks of the top with the block's flat timing")
    parser.add_argument("flat", help="port slacks of the routed block with the sign-off's constraints")
    parser.add_argument("handoff", help="port slacks of the routed block with the handed-off constraints")
    parser.add_argument("top", help="port slacks of the top with the abstract and timing model")
    parser.add_argument("--report", required=True)
    parser.add_argument("--optimism", type=float, default=0.05,
                        help="most that the top may read above the flat slack, ns")
    parser.add_argument("--pessimism", type=float, default=0.25,
                        help="most that the top may read below the flat slack, ns")
    parser.add_argument("--model-gap", action="append", default=[],
                        help="port whose flat worst path the timing model cannot hold, not judged at the top")
    args = parser.parse_args()

    try:
        flat = read_slacks(args.flat)
        handoff = read_slacks(args.handoff)
        top = read_slacks(args.top)
    except (OSError, ValueError) as error:
        print(f"readback: {error}")
        print("FAIL")
        return 2

    # Compare each port
    faults = []
    groups = defaultdict(lambda: {"flat": None, "handoff": None, "top": None, "numbers": 0.0, "difference": 0.0,
                                  "port": ""})
    for port in sorted(set(flat) | set(top) | set(handoff)):
        if port not in flat or port not in top or port not in handoff:
            faults.append(f"{port}: not in every file")
            continue
        direction = flat[port][0]
        group_name = re.sub(r"\[\d+\]$", "", port)
        for check, column in CHECKS:
            reference = value(flat[port][column - 1])
            numbers = value(handoff[port][column - 1])
            model = value(top[port][column - 1])
            if (reference is None) != (model is None) or (reference is None) != (numbers is None):
                faults.append(f"{port} {check}: timed in some runs only "
                              f"({flat[port][column - 1]}, {handoff[port][column - 1]}, {top[port][column - 1]})")
                continue
            if reference is None:
                continue
            group = groups[(group_name, direction, check)]
            for key, slack in (("flat", reference), ("handoff", numbers), ("top", model)):
                group[key] = slack if group[key] is None else min(group[key], slack)
            if abs(numbers - reference) > abs(group["numbers"]):
                group["numbers"] = numbers - reference
            difference = model - reference
            if abs(difference) > abs(group["difference"]):
                group["difference"] = difference
                group["port"] = port
            for label, slack in (("handed-off constraints", numbers), ("top", model)):
                if port in args.model_gap and label == "top":
                    continue
                if slack - reference > args.optimism or slack - reference < -args.pessimism:
                    faults.append(f"{port} {check}: {label} {slack:.4f} ns against flat {reference:.4f} ns")

    # Write the report
    lines = [
        "Port slacks at the slow corner, ns",
        f"flat: {args.flat}",
        f"flat, handed-off constraints: {args.handoff}",
        f"top with the abstract and the timing model: {args.top}",
        f"judged: handed-off constraints and top at most {args.optimism} above and {args.pessimism} below "
        "the flat slack",
        f"top not judged: {', '.join(args.model_gap) or 'none'}",
        "",
        f"{'ports':<14} {'dir':<6} {'check':<6} {'flat':>9} {'handoff':>9} {'top':>9} {'hand-flat':>9} "
        f"{'top-flat':>9}  at",
    ]
    for (group_name, direction, check), group in sorted(groups.items()):
        lines.append(f"{group_name:<14} {direction:<6} {check:<6} {group['flat']:>9.4f} {group['handoff']:>9.4f} "
                     f"{group['top']:>9.4f} {group['numbers']:>+9.4f} {group['difference']:>+9.4f}  {group['port']}")
    lines.append("")
    lines.extend(faults)
    lines.append(f"FAIL: {len(faults)} ports" if faults else "PASS")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
