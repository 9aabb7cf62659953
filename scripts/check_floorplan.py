#!/usr/bin/env python3
"""Rawson-AEC floorplan and scan check"""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

from layout_reader import box, pin_place, read_def, read_lef

SCAN_TWINS = ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NOT_PLACED_AREA = ("sg13g2_fill_", "sg13g2_decap_")


class Checks:
    def __init__(self):
        self.failed = 0

    def hold(self, good, text):
        print(f"{'pass' if good else 'FAIL'}: {text}", flush=True)
        self.failed += not good


def read_settings(path):
    """The plain values of the flow's settings file."""
    values = {}
    for name, value in re.findall(r"^set (\w+) ([^\s{\[]+)\s*$", open(path).read(), re.M):
        values[name] = value
    return values


def driver_of(layout, masters, net):
    """The (instance, pin) that drives a net, ('PIN', port) for an input port."""
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            if layout.pins[pin].direction == "INPUT":
                return inst, pin
        elif masters[layout.components[inst].master].pins.get(pin) == "OUTPUT":
            return inst, pin
    return None


def root_of(layout, masters, pin_nets, net):
    """The input port that a net comes from, through buffers, inverters and clock gates."""
    for _ in range(100):
        driver = driver_of(layout, masters, net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "PIN":
            return pin
        master = masters[layout.components[inst].master]
        inputs = [name for name, direction in master.pins.items()
                  if direction == "INPUT" and (inst, name) in pin_nets and name not in ("VDD", "VSS")]
        if "CLK" in inputs:
            inputs = ["CLK"]
        if len(inputs) != 1:
            return None
        net = pin_nets[(inst, inputs[0])]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--limits", default="signoff/rawson_aec.limits.toml")
    parser.add_argument("--utilization-tolerance", type=float, default=0.03)
    parser.add_argument("--aspect-tolerance", type=float, default=0.02)
    parser.add_argument("--halo", type=float, default=2.0, help="largest gap between a macro's long edge and its row, um")
    parser.add_argument("--channel", type=float, default=100.0, help="least height of the channel that macro pins face, um")
    parser.add_argument("--gap", type=float, default=400.0, help="least width of the central gap, um")
    options = parser.parse_args()
    checks = Checks()

    print(f"reading {options.def_file}", flush=True)
    masters = read_lef(options.lef)
    layout = read_def(options.def_file)
    settings = read_settings(options.settings)
    limits = tomllib.load(open(options.limits, "rb"))
    core_x0, core_y0, core_x1, core_y1 = layout.core()
    width, height = core_x1 - core_x0, core_y1 - core_y0
    print(f"core {width:.2f} x {height:.2f} um, {len(layout.components)} components, {len(layout.pins)} pins", flush=True)

    # Settings against the targets
    print("settings", flush=True)
    checks.hold(float(settings["utilization"]) == 0.63, f"utilization target {settings['utilization']} is 0.63")
    checks.hold(float(settings["aspect_ratio"]) == 1.6, f"aspect ratio target {settings['aspect_ratio']} is 1.6")
    outline = [goal for goal in limits.get("goal", []) if goal["figure"] == "die_area_um2"]
    bounds = ", ".join(f"{goal['min']:,} to {goal['max']:,} um2" for goal in outline) or "no goal"
    die_area = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1])
    checks.hold(len(outline) == 1 and outline[0]["min"] <= die_area <= outline[0]["max"],
                f"die area {die_area:,.0f} um2 within the outline's {bounds}")
    top = limits.get("routing", {}).get("top_layer", "Metal5")
    signal_layers = (settings["min_routing_layer"], settings["max_routing_layer"])
    checks.hold(LAYERS.index(signal_layers[0]) >= 0 and LAYERS.index(signal_layers[1]) <= LAYERS.index(top),
                f"signal routing {signal_layers[0]} to {signal_layers[1]} stays within Metal1 to {top}")
    pin_layers = {pin.layer for pin in layout.pins.values()}
    checks.hold(all(LAYERS.index(layer) <= LAYERS.index(top) for layer in pin_layers),
                f"pins on {', '.join(sorted(pin_layers))}, within Metal1 to {top}")

    # Utilization and aspect ratio
    print("core", flush=True)
    cell_area = macro_area = 0.0
    macros = {}
    for name, component in layout.components.items():
        master = masters[component.master]
        if master.kind == "BLOCK":
            macros[name] = component
            macro_area += master.width * master.height
        elif not component.master.startswith(NOT_PLACED_AREA):
            cell_area += master.width * master.height
    utilization = (cell_area + macro_area) / (width * height)
    checks.hold(abs(utilization - 0.63) <= options.utilization_tolerance,
                f"utilization {100 * utilization:.1f}% (cells {cell_area / 1e6:.3f} mm2, macros {macro_area / 1e6:.3f} mm2) "
                f"within {100 * options.utilization_tolerance:g} points of 63%")
    checks.hold(abs(width / height - 1.6) <= 1.6 * options.aspect_tolerance, f"aspect ratio {width / height:.3f} near 1.6")

    # Macros
    print("macros", flush=True)
    boxes = {name: box(component, masters[component.master]) for name, component in macros.items()}
    checks.hold(len(macros) == 24, f"{len(macros)} macros placed, 24 expected")
    orients = {component.orient for component in macros.values()}
    checks.hold(orients <= {"N", "FS"}, f"macro orientations {', '.join(sorted(orients))} are R0 (N) or MX (FS) only")
    inside = all(core_x0 <= x0 and x1 <= core_x1 and core_y0 <= y0 and y1 <= core_y1 for x0, y0, x1, y1 in boxes.values())
    checks.hold(inside, "every macro lies inside the core")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    checks.hold(not overlaps, f"no macros overlap ({len(overlaps)} pairs do)")

    def space(name, side):
        """Free height beyond a macro's edge, up to the next macro over it or the core edge."""
        x0, y0, x1, y1 = boxes[name]
        limit = core_y0 if side == "below" else core_y1
        for other, (u0, v0, u1, v1) in boxes.items():
            if other != name and u0 < x1 and x0 < u1:
                if side == "below" and v1 <= y0:
                    limit = max(limit, v1)
                if side == "above" and v0 >= y1:
                    limit = min(limit, v0)
        return y0 - limit if side == "below" else limit - y1

    facing = [name for name, component in macros.items()
              if space(name, "below" if component.orient == "N" else "above") < options.channel]
    checks.hold(not facing, f"every macro's pin edge faces a channel of {options.channel:g} um or more "
                            f"({len(facing)} do not{': ' + facing[0] if facing else ''})")

    # Keep-outs on the long edges
    print("keep-outs", flush=True)
    row_edges = defaultdict(list)
    for x0, y0, x1, _ in layout.rows:
        row_edges[round(y0, 3)].append((x0, x1))
    row_height = masters[next(iter(c.master for c in layout.components.values() if masters[c.master].kind == "CORE"))].height
    far = []
    for name, (x0, y0, x1, y1) in boxes.items():
        for edge, row_y in (("south", y0 - row_height), ("north", y1)):
            candidates = [y for y in row_edges if (abs(y - row_y) <= options.halo if edge == "north" else abs(y + row_height - y0) <= options.halo)]
            covered = any(a < x1 and x0 < b for y in candidates for a, b in row_edges[y])
            if not covered:
                far.append(f"{name} {edge}")
    checks.hold(not far, f"cell rows stand within {options.halo:g} um of both long edges of every macro "
                         f"({len(far)} edges do not{': ' + far[0] if far else ''})")
    wrong_side = []
    for name, (x0, y0, x1, y1) in boxes.items():
        for edge, want in (("south", "FS"), ("north", "N")):
            for a, row_y, b, orient in layout.rows:
                beside = abs(row_y + row_height - y0) <= options.halo if edge == "south" else abs(row_y - y1) <= options.halo
                if beside and a < x1 and x0 < b and orient != want:
                    wrong_side.append(f"{name} {edge}")
                    break
    checks.hold(not wrong_side, f"every row along a macro's long edge turns its VSS rail to the macro "
                                f"({len(wrong_side)} edges do not{': ' + wrong_side[0] if wrong_side else ''})")
    intruders = 0
    for name, component in layout.components.items():
        master = masters[component.master]
        if master.kind == "BLOCK":
            continue
        x0, y0, x1, y1 = box(component, master)
        for u0, v0, u1, v1 in boxes.values():
            if x0 < u1 and u0 < x1 and y0 < v1 and v0 < y1:
                intruders += 1
                break
    checks.hold(intruders == 0, f"no cell overlaps a macro ({intruders} do)")

    # Channels and the central gap
    lines = [boxes[name] for name in names if name.startswith("u_delay.gen_line")]
    channel_low = max(y1 for x0, y0, x1, y1 in lines if y1 < (core_y0 + core_y1) / 2 + 200)
    channel_high = min(y0 for x0, y0, x1, y1 in lines if y0 > channel_low)
    top_row = [b for b in boxes.values() if b[3] == max(v[3] for v in boxes.values())]
    top_row.sort()
    gaps = [(right[0] - left[2], left[2], right[0]) for left, right in zip(top_row, top_row[1:])]
    gap_width, gap_low, gap_high = max(gaps)
    print(f"middle channel {channel_low:.1f} to {channel_high:.1f} um, central gap {gap_low:.1f} to {gap_high:.1f} um", flush=True)
    checks.hold(gap_width >= options.gap, f"central gap {gap_width:.1f} um, at least {options.gap:g} um")

    # Channels and the weight SRAMs' nets
    # Report how full each logic channel is and the longest net to a weight
    # SRAM, which show where the lanes sit at each size.
    spans = sorted({(y0, y1) for x0, y0, x1, y1 in boxes.values()})
    channels = [(low_top, high_bottom) for (_, low_top), (high_bottom, _) in zip(spans, spans[1:]) if high_bottom - low_top >= options.channel]
    for index, (low, high) in enumerate(channels):
        used = sum(masters[c.master].width * masters[c.master].height for c in layout.components.values()
                   if masters[c.master].kind != "BLOCK" and not c.master.startswith(NOT_PLACED_AREA)
                   and low <= c.y + masters[c.master].height / 2 <= high)
        print(f"channel {index} ({low:.0f} to {high:.0f} um): {100 * used / (width * (high - low)):.1f}% of its area in cells")
    pin_nets_of = defaultdict(list)
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            if ".gen_weight[" in inst and masters[layout.components[inst].master].kind == "BLOCK" and "CLK" not in pin:
                pin_nets_of[net].append(inst)
    longest, longest_net = 0.0, ""
    for net in pin_nets_of:
        places = [pin_place(layout.components[inst], masters[layout.components[inst].master], pin)
                  for inst, pin in layout.nets[net] if inst != "PIN"]
        length = max(x for x, y in places) - min(x for x, y in places) + max(y for x, y in places) - min(y for x, y in places)
        if length > longest:
            longest, longest_net = length, net
    print(f"longest signal net to a weight SRAM: {longest_net}, {longest:.0f} um half-perimeter")

    # Pin sides
    print("pins", flush=True)
    die_x0, die_y0, die_x1, die_y1 = layout.die
    misplaced = []
    for name, pin in layout.pins.items():
        if name.startswith("in_"):
            good = abs(pin.x - die_x0) < 1 and channel_low <= pin.y <= channel_high
        elif name.startswith("out_"):
            good = abs(pin.x - die_x1) < 1 and channel_low <= pin.y <= channel_high
        else:
            good = abs(pin.y - die_y1) < 1 and gap_low <= pin.x <= gap_high
        if not good:
            misplaced.append(name)
    checks.hold(not misplaced, f"samples west and outputs east at the middle channel, all other pins north in the gap "
                               f"({len(misplaced)} misplaced{': ' + misplaced[0] if misplaced else ''})")

    # Scan chains
    print("scan chains", flush=True)
    pin_nets = {}
    for net, terms in layout.nets.items():
        for term in terms:
            pin_nets[term] = net
    scan_flops = {name for name, component in layout.components.items() if component.master in SCAN_TWINS}

    def reached(net, inverted=0):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters, with the inversions."""
        found = []
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append((inst, pin, inverted))
            elif pin == "SCD" and inst in scan_flops:
                found.append((inst, pin, inverted))
            elif layout.components[inst].master.startswith("sg13g2_buf_") and pin == "A":
                found += reached(pin_nets.get((inst, "X")), inverted)
            elif layout.components[inst].master.startswith("sg13g2_inv_") and pin == "A":
                found += reached(pin_nets.get((inst, "Y")), inverted + 1)
        return found

    core_chains = int(settings["scan_chains_core"])
    apb_chains = int(settings["scan_chains_apb"])
    chains, faults, inversions = [], [], []
    for index in range(core_chains + apb_chains):
        net = pin_nets.get(("PIN", f"scan_in[{index}]"))
        members = []
        inverted = 0
        while True:
            following = reached(net)
            ends = [entry for entry in following if entry[:2] == ("PIN", f"scan_out[{index}]")]
            if ends:
                inverted += ends[0][2]
                break
            if len(following) != 1 or following[0][0] == "PIN":
                faults.append(f"chain {index} breaks after {len(members)} flip-flops ({len(following)} readers)")
                break
            members.append(following[0][0])
            inverted += following[0][2]
            net = pin_nets.get((following[0][0], "Q"))
        chains.append(members)
        inversions.append(inverted)
    print(f"inverters along each chain {inversions}", flush=True)
    lengths = [len(members) for members in chains]
    print(f"chain lengths {lengths}", flush=True)
    checks.hold(not faults and len(chains) == core_chains + apb_chains,
                f"{len(chains)} chains run from scan_in to scan_out{': ' + faults[0] if faults else ''}")
    stitched = [name for members in chains for name in members]
    checks.hold(len(stitched) == len(set(stitched)) == len(scan_flops),
                f"{len(set(stitched))} of {len(scan_flops)} scan flip-flops stitched, each once")
    core_lengths = lengths[:core_chains]
    checks.hold(max(core_lengths) - min(core_lengths) <= 1, f"the {core_chains} clk chains hold {min(core_lengths)} to {max(core_lengths)} flip-flops")
    clocks = [{root_of(layout, masters, pin_nets, pin_nets.get((name, "CLK"))) for name in members} for members in chains]
    wrong = [index for index, found in enumerate(clocks) if found != ({"clk"} if index < core_chains else {"pclk"})]
    checks.hold(not wrong, f"chains 0 to {core_chains - 1} run on clk and chain {core_chains} on pclk "
                           f"({'chain ' + str(wrong[0]) + ' runs on ' + ', '.join(map(str, clocks[wrong[0]])) if wrong else 'all do'})")
    first_stages = [name for name in stitched if re.search(r"\.stage1_q", name)]
    checks.hold(not first_stages, f"no synchronizer's first stage is in a chain ({len(first_stages)} are)")
    enables = {root_of(layout, masters, pin_nets, pin_nets.get((name, "SCE"))) for name in scan_flops}
    checks.hold(enables == {"scan_en"}, f"every scan enable comes from scan_en ({', '.join(map(str, enables))})")
    direct = sum(1 for inst, pin in layout.nets.get(pin_nets.get(("PIN", "scan_en")), []) if pin == "SCE")
    checks.hold(direct <= 8, f"scan_en is buffered as a tree: its port drives {direct} scan enables directly")

    print(f"{'FAIL' if checks.failed else 'PASS'}: {checks.failed} of the floorplan and scan checks failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
