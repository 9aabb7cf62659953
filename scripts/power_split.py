#!/usr/bin/env python3
# Rawson-AEC burst power split

import argparse
import collections
import re
import sys

UNITS = [
    (r"^gen_lane\[(\d+)\]\.", "lane {}"),
    (r"^u_fft\.", "transform engine"),
    (r"^u_seq\.", "sequencer"),
    (r"^u_delay\.", "delay lines"),
    (r"^u_basis\.", "basis generator"),
    (r"^u_coef\.", "coefficient unit"),
    (r"^u_regs\.", "register file"),
    (r"^u_samples\.", "sample rings"),
    (r"^u_mbist\.", "memory BIST"),
    (r"^u_apb\.", "APB slave"),
    (r"^u_tap\.", "TAP"),
]


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return "top"


def group_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if name.startswith("spare_"):
        return "spare cells"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gates"
    if name.startswith("clkbuf_"):
        return "clock tree buffers"
    if "_clock_buffer_" in name or name.startswith("sram_clock_root_"):
        return "SRAM clock wires"
    if re.match(r"sg13g2_(s?dfr|dlh|dll|dfrbp)", cell):
        return "flip-flops"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return "fill, decap and diodes"
    return "combinational logic"


def read_activity(path):
    # The file sets the toggle rate and duty of each pin, as
    # set "::so::activity(INST.PIN)" {RATE DUTY} with Tcl escapes in the name,
    # and ends with the loop that applies them. A data line after the loop
    # has begun is an error.
    line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    rates = {}
    trailer = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = line_pattern.match(line)
            if match and not trailer:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
            elif match or line.startswith("set "):
                sys.exit(f"power split: {path}:{number}: unparsed line: {line[:120]}")
            elif line:
                trailer = True
    if not rates:
        sys.exit(f"power split: {path}: no activity read")
    return rates


def read_instances(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power split: {path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power split: {path}:{number}: unparsed line: {line[:120]}")
            yield fields[0], fields[1], float(fields[5])


def measure(power_dir):
    print(f"power split: reading {power_dir}", file=sys.stderr)
    rates = read_activity(f"{power_dir}/activity/activity.tcl")
    result = {
        "groups": collections.Counter(), "group_cells": collections.Counter(),
        "flops": collections.Counter(), "flop_power": collections.Counter(),
        "holding": collections.Counter(), "holding_power": collections.Counter(),
        "unit_power": collections.Counter(), "tree_masters": collections.Counter(), "total": 0.0,
    }
    missing = 0
    for name, cell, power in read_instances(f"{power_dir}/power/instances.tsv"):
        group = group_of(name, cell)
        unit = unit_of(name)
        if group == "SRAMs":
            group = {"delay lines": "delay-line SRAMs", "lane 0": "weight SRAMs", "lane 1": "weight SRAMs"}.get(
                unit, "other SRAMs")
        result["groups"][group] += power
        result["group_cells"][group] += 1
        result["total"] += power
        result["unit_power"][unit] += power
        if group == "clock tree buffers":
            result["tree_masters"][cell] += 1
        if group == "flip-flops":
            result["flops"][unit] += 1
            result["flop_power"][unit] += power
            rate = rates.get(f"{name}.Q")
            if rate is None:
                missing += 1
                continue
            if rate == 0.0:
                result["holding"][unit] += 1
                result["holding_power"][unit] += power
    if missing:
        sys.exit(f"power split: {missing} flip-flops have no activity on Q")
    return result


def print_one(result, label):
    groups, total = result["groups"], result["total"]
    print(f"Burst power by group{', ' + label if label else ''}")
    print()
    print(f"{'group':<28}{'cells':>8}{'mW':>9}{'share':>8}")
    for group, power in groups.most_common():
        print(f"{group:<28}{result['group_cells'][group]:>8}{power * 1e3:>9.2f}{power / total:>8.1%}")
    held = sum(result["holding_power"].values())
    print(f"{'  flip-flops that hold':<28}{sum(result['holding'].values()):>8}{held * 1e3:>9.2f}{held / total:>8.1%}")
    print(f"{'total':<28}{sum(result['group_cells'].values()):>8}{total * 1e3:>9.2f}")
    print()
    print("Clock tree buffers by cell: " + ", ".join(f"{cell} {count}" for cell, count in sorted(result["tree_masters"].items())))
    print()
    print("Flip-flops by unit")
    print()
    print(f"{'unit':<20}{'unit mW':>9}{'flops':>8}{'flop mW':>9}{'hold':>8}{'hold mW':>9}")
    for unit, _ in result["unit_power"].most_common():
        print(f"{unit:<20}{result['unit_power'][unit] * 1e3:>9.2f}{result['flops'][unit]:>8}"
              f"{result['flop_power'][unit] * 1e3:>9.2f}{result['holding'][unit]:>8}{result['holding_power'][unit] * 1e3:>9.2f}")


def print_both(before, after, before_label, after_label):
    print(f"Burst power in mW, {before_label} against {after_label}")
    print()
    print(f"{'group':<28}{before_label:>12}{after_label:>12}{'change':>9}")
    for group, _ in before["groups"].most_common():
        old = before["groups"][group] * 1e3
        new = after["groups"][group] * 1e3
        print(f"{group:<28}{old:>12.2f}{new:>12.2f}{new - old:>+9.2f}")
    for group in after["groups"]:
        if group not in before["groups"]:
            print(f"{group:<28}{0.0:>12.2f}{after['groups'][group] * 1e3:>12.2f}")
    old = sum(before["holding_power"].values()) * 1e3
    new = sum(after["holding_power"].values()) * 1e3
    print(f"{'  flip-flops that hold':<28}{old:>12.2f}{new:>12.2f}{new - old:>+9.2f}")
    print(f"{'total':<28}{before['total'] * 1e3:>12.2f}{after['total'] * 1e3:>12.2f}{(after['total'] - before['total']) * 1e3:>+9.2f}")
    print()
    print(f"{'unit':<20}{before_label:>12}{after_label:>12}{'change':>9}")
    for unit, _ in before["unit_power"].most_common():
        old = before["unit_power"][unit] * 1e3
        new = after["unit_power"][unit] * 1e3
        print(f"{unit:<20}{old:>12.2f}{new:>12.2f}{new - old:>+9.2f}")


def main():
    parser = argparse.ArgumentParser(description="Split the sign-off's burst power by group and by unit")
    parser.add_argument("power_dir", help="the power check's folder of a sign-off run (holds power/ and activity/)")
    parser.add_argument("--label", default="", help="name of the layout, printed in the heading")
    parser.add_argument("--before", help="a second run's folder, to print both side by side")
    parser.add_argument("--before-label", default="before", help="name of the layout of --before")
    args = parser.parse_args()

    after = measure(args.power_dir)
    if args.before:
        print_both(measure(args.before), after, args.before_label, args.label or "after")
    else:
        print_one(after, args.label)


if __name__ == "__main__":
    main()
