#!/usr/bin/env python3
"""Floorplan and scan targets of a placed block."""

import argparse
import os
import re
import sys
from collections import defaultdict

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
KIT_LEFS = [
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x64.lef",
    "lef/fakeregfile_128x64.lef",
    "lef/fakeram7_256x256.lef",
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# Targets of the specification: pin edges (pattern, edge, from, to as shares of the edge),
# routing layers, starting utilization, the frozen outline and scan chains
TARGETS = {
    "igr_lane": {
        "signal_top": "M6",
        "supply_top": "M6",
        "utilization": 62.0,
        "die": (160.92, 160.92),
        "chains": 8,
        "setting_chains": "scan_chains",
        "halo": "macro_halo",
        "pins": [
            (r"rx_(data|valid)", "bottom", 0.0, 1.0),
            (r"ring_in_", "top", 0.0, 0.25),
            (r"ring_out_", "top", 0.75, 1.0),
            (r"cap_", "top", 0.2, 0.8),
            (r"clk_core$", "top", 0.49, 0.51),
            (r"(rst_core_n|scan_)", "top", 0.35, 0.65),
        ],
    },
    "igr_top": {
        "signal_top": "M7",
        "supply_top": "M9",
        "utilization": None,
        "die": (690.12, 270.00),
        "chains": 9,
        "setting_chains": None,
        "halo": "lane_halo",
        "outline": {"ratio": 2.5, "tolerance": 0.25, "partition": "igr_lane", "count": 4, "channel": 12.0},
        "pins": [
            (r"rx_(data|valid)", "bottom", 0.0, 1.0),
            (r"(hin_|hout_|clk_host$|rst_host_n$)", "top", 0.25, 0.75),
            (r"(scan_|test_mode$)", "top", 0.0, 0.1),
            (r"trig_", "right", 0.0, 1.0),
            (r"(clk_core|rst_core_n)$", "corner_sw", 0.0, 10.0),
        ],
    },
}


class Failures:
    def __init__(self):
        self.items = []

    def add(self, check, text):
        self.items.append(check)
        count = self.items.count(check)
        if count <= 5:
            print(f"FAIL {check}: {text}")
        elif count == 6:
            print(f"FAIL {check}: more of the same, counted at the end")

    def summary(self):
        for check in sorted(set(self.items)):
            print(f"  {check}: {self.items.count(check)} faults")


def read_settings(path):
    settings = {}
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, blocks


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.signal_layers = set()
        self.read(path)

    def read(self, path):
        with open(path) as source:
            text = source.read()
        found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if found:
            self.units = float(found.group(1))
        found = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in found.groups())
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count, lines, step_x, step_y = (int(value) for value in row.groups())
            self.rows.append((x / self.units, y / self.units, count * max(step_x, 1) / self.units))
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_nets(self.section(text, "NETS"))
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", self.section(text, "SPECIALNETS")):
            self.special_layers.add(layer)

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    def read_components(self, text):
        for item in text.split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
            if not found:
                continue
            name, master, rest = found.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            location = None
            orient = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units)
                orient = place.group(4)
            self.components[name] = {"master": master, "at": location, "orient": orient}

    def read_pins(self, text):
        for item in text.split(";"):
            found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", item)
            if not found:
                continue
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            layer = re.search(r"\+\s+LAYER\s+(\w+)", item)
            self.pins[found.group(1)] = {
                "net": found.group(2),
                "at": (int(place.group(1)) / self.units, int(place.group(2)) / self.units) if place else None,
                "layer": layer.group(1) if layer else None,
            }

    def read_nets(self, text):
        for item in re.split(r";\s*\n", text):
            found = re.search(r"-\s+(\S+)(.*)", item, re.S)
            if not found:
                continue
            name, rest = found.groups()
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest):
                self.signal_layers.add(layer)


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else -1


def check_layers(target, settings, layout, failures):
    print("checking routing layers")
    signal = settings.get("signal_layers", "")
    top = signal.split("-")[-1] if signal else ""
    if top != target["signal_top"]:
        failures.add("layers", f"signal layers {signal} do not end at {target['signal_top']}")
    clock = settings.get("clock_layers", "")
    if clock and layer_index(clock.split("-")[-1]) > layer_index(target["signal_top"]):
        failures.add("layers", f"clock layers {clock} go above {target['signal_top']}")
    for layer in sorted(layout.signal_layers):
        if layer_index(layer) > layer_index(target["signal_top"]):
            failures.add("layers", f"signal wires on {layer}, above {target['signal_top']}")
    for layer in sorted(layout.special_layers):
        if layer_index(layer) > layer_index(target["supply_top"]):
            failures.add("layers", f"supply wires on {layer}, above {target['supply_top']}")
    for name, pin in layout.pins.items():
        top = target["supply_top"] if name in ("VDD", "VSS") else target["signal_top"]
        if pin["layer"] and layer_index(pin["layer"]) > layer_index(top):
            failures.add("layers", f"pin {name} on {pin['layer']}, above {top}")


def check_macros(layout, sizes, blocks, halo, failures):
    print("checking macros and keep-outs")
    x0, y0, x1, y1 = layout.die
    boxes = []
    for name, component in layout.components.items():
        if component["master"] not in blocks:
            continue
        if component["at"] is None:
            failures.add("macros", f"{name} is not placed")
            continue
        width, height = sizes[component["master"]]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["at"]
        box = (x, y, x + width, y + height)
        boxes.append((name, box))
        if component["orient"] not in ("N", "FN"):
            failures.add("orientation", f"{name} is {component['orient']}, not R0 or MY")
        if box[0] < x0 or box[1] < y0 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6:
            failures.add("macros", f"{name} lies outside the die")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                failures.add("macros", f"{name} overlaps {other}")
    intruders = defaultdict(int)
    for name, component in layout.components.items():
        master = component["master"]
        if master in blocks or component["at"] is None or master not in sizes:
            continue
        width, height = sizes[master]
        x, y = component["at"]
        for macro, box in boxes:
            if (x < box[2] + halo - 1e-6 and box[0] - halo < x + width - 1e-6
                    and y < box[3] + halo - 1e-6 and box[1] - halo < y + height - 1e-6):
                intruders[macro] += 1
    for macro, count in intruders.items():
        failures.add("halo", f"{count} cells inside the {halo} um keep-out of {macro}")
    print(f"  {len(boxes)} macros")


def check_pins(target, layout, failures):
    print("checking pin edges")
    x0, y0, x1, y1 = layout.die
    width, height = x1 - x0, y1 - y0
    checked = 0
    for name, pin in layout.pins.items():
        if pin["at"] is None:
            if name not in ("VDD", "VSS"):
                failures.add("pins", f"{name} is not placed")
            continue
        x, y = pin["at"]
        for pattern, edge, low, high in target["pins"]:
            if not re.match(pattern, name):
                continue
            checked += 1
            if edge == "corner_sw":
                if x - x0 > high or y - y0 > high:
                    failures.add("pins", f"{name} at {x:.2f} {y:.2f} is not at the south-west corner")
                break
            sides = {"bottom": abs(y - y0) < 0.5, "top": abs(y - y1) < 0.5,
                     "left": abs(x - x0) < 0.5, "right": abs(x - x1) < 0.5}
            share = (x - x0) / width if edge in ("top", "bottom") else (y - y0) / height
            if not sides[edge]:
                failures.add("pins", f"{name} at {x:.2f} {y:.2f} is not on the {edge} edge")
            elif not low - 1e-6 <= share <= high + 1e-6:
                failures.add("pins", f"{name} lies at {share:.2f} of the {edge} edge, not within {low}..{high}")
            break
    print(f"  {checked} pins against their edges")


def check_utilization(target, settings, layout, sizes, blocks, failures):
    print("checking utilization")
    rows = sum(width * 0.27 for _, _, width in layout.rows)
    cells = 0.0
    for component in layout.components.values():
        master = component["master"]
        if master in blocks or master not in sizes:
            continue
        width, height = sizes[master]
        cells += width * height
    share = 100.0 * cells / rows if rows else 0.0
    print(f"  {cells:.0f} um2 of cells in {rows:.0f} um2 of rows: {share:.1f}%")
    if target["utilization"] is None:
        return
    if not target["utilization"] - 5 <= share <= target["utilization"] + 10:
        failures.add("utilization", f"{share:.1f}% is far from the starting {target['utilization']}%")


def check_chains(target, settings, layout, failures):
    print("checking scan chains")
    loads = defaultdict(list)
    output = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            loads[net].append((instance, pin))
            output[(instance, pin)] = net
    net_of = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    masters = {name: component["master"] for name, component in layout.components.items()}
    flops = {name for name, master in masters.items() if master.startswith("SDFH")}
    plain = sorted(name for name, master in masters.items() if master.startswith("DFFHQN"))
    if plain:
        failures.add("chains", f"{len(plain)} flops were not swapped for scan flops, such as {plain[0]}")
    lanes = sorted((name for name, master in masters.items() if master == "igr_lane"), key=natural)
    first_stage = settings.get("sync_first_stage")

    def successors(net, index):
        found, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                master = masters.get(instance, "")
                if instance == "PIN":
                    if pin == f"scan_out[{index}]" or pin == f"scan_out\\[{index}\\]":
                        found.append(("port", pin))
                elif pin == "SI" and instance in flops:
                    found.append(("flop", instance))
                elif master == "igr_lane" and pin in (f"scan_in[{index}]", f"scan_in\\[{index}\\]"):
                    found.append(("lane", instance))
                elif re.match(r"(CK)?(BUF|INV|HB)", master) and pin == "A":
                    after = net_of.get((instance, "Y"))
                    if after:
                        todo.append(after)
        return found

    chained = set()
    chains = target["chains"]
    own_lengths = {}
    for index in range(chains):
        start = layout.pins.get(f"scan_in[{index}]")
        if start is None:
            failures.add("chains", f"no port scan_in[{index}]")
            continue
        net, length, lanes_passed, previous, ahead, complete = start["net"], 0, [], None, 0, False
        while True:
            found = successors(net, index)
            if len(found) != 1:
                failures.add("chains", f"chain {index} splits or stops after {length} flops ({len(found)} successors)")
                break
            kind, name = found[0]
            if previous and first_stage and re.search(first_stage, previous):
                if kind != "flop" or not feeds(previous, name, net_of, loads, masters):
                    failures.add("chains", f"chain {index} leaves synchronizer stage {previous} for {name}")
            if kind == "port":
                complete = True
                break
            if kind == "lane":
                if not lanes_passed:
                    ahead = length
                lanes_passed.append(name)
                net = net_of.get((name, f"scan_out[{index}]")) or net_of.get((name, f"scan_out\\[{index}\\]"))
                previous = None
                if net is None:
                    failures.add("chains", f"chain {index} ends in {name}")
                    break
                continue
            if name in chained:
                failures.add("chains", f"chain {index} loops at {name}")
                break
            chained.add(name)
            length += 1
            previous = name
            net = net_of.get((name, "QN"))
            if net is None:
                failures.add("chains", f"chain {index} ends at {name}, whose QN is open")
                break
        if lanes_passed:
            print(f"  chain {index}: {ahead} flops, {len(lanes_passed)} lanes, {length - ahead} flops")
        else:
            print(f"  chain {index}: {length} flops")
        if complete and index < 8:
            own_lengths[index] = length
        if lanes and index < 8 and lanes_passed != lanes:
            failures.add("chains", f"chain {index} passes {lanes_passed}, not {lanes}")

        # Check that a core chain enters the lanes straight from its port, as the RTL connects them
        if lanes and index < 8 and ahead:
            failures.add("chain_order", f"chain {index} passes {ahead} flops before {lanes_passed[0]}, "
                                        f"whose scan_in[{index}] the RTL drives from the port")

    # Check that the chains share the level's own flops evenly, a synchronizer pair being one step
    if len(own_lengths) > 1:
        shortest = min(own_lengths, key=own_lengths.get)
        longest = max(own_lengths, key=own_lengths.get)
        print(f"  own flops per chain: {own_lengths[shortest]} to {own_lengths[longest]}")
        if own_lengths[longest] - own_lengths[shortest] > 2:
            failures.add("chain_balance", f"chain {longest} holds {own_lengths[longest]} of the level's flops "
                                          f"and chain {shortest} {own_lengths[shortest]}")
    missing = flops - chained
    if missing:
        failures.add("chains", f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    if target["setting_chains"] and settings.get(target["setting_chains"]) != str(chains):
        failures.add("chains", f"the flow stitches {settings.get(target['setting_chains'])} chains, not {chains}")


def feeds(first, second, net_of, loads, masters):
    """Whether a flop's QN reaches the D of another through at most two gates."""
    target = net_of.get((second, "D"))
    nets = [net_of.get((first, "QN"))]
    for _ in range(3):
        if target in nets:
            return True
        following = []
        for net in nets:
            for instance, pin in loads.get(net, []):
                master = masters.get(instance, "")
                if instance == "PIN" or master.startswith(("SDFH", "DFF")) or master == "igr_lane":
                    continue
                after = net_of.get((instance, "Y"))
                if after and after != net:
                    following.append(after)
        nets = following
    return False


def check_die(target, layout, failures):
    print("checking the outline fixed at RTL freeze")
    x0, y0, x1, y1 = layout.die
    width, height = target["die"]
    if abs((x1 - x0) - width) > 0.001 or abs((y1 - y0) - height) > 0.001:
        failures.add("die", f"the die is {x1 - x0:.2f} x {y1 - y0:.2f} um, not {width:.2f} x {height:.2f} um")


def check_outline(target, layout, sizes, failures):
    outline = target.get("outline")
    if not outline:
        return
    print("checking outline and partition channels")
    x0, y0, x1, y1 = layout.die
    ratio = (x1 - x0) / (y1 - y0)
    print(f"  outline {x1 - x0:.2f} x {y1 - y0:.2f} um, {ratio:.2f}:1")
    if abs(ratio - outline["ratio"]) > outline["tolerance"]:
        failures.add("outline", f"the outline is {ratio:.2f}:1, not about {outline['ratio']}:1")
    partitions = sorted((component["at"][0], name) for name, component in layout.components.items()
                        if component["master"] == outline["partition"] and component["at"])
    if len(partitions) != outline["count"]:
        failures.add("outline", f"{len(partitions)} placed partitions, not {outline['count']}")
        return
    width, height = sizes[outline["partition"]]
    rows = {round(layout.components[name]["at"][1], 3) for _, name in partitions}
    if len(rows) != 1:
        failures.add("outline", "the partitions do not stand in one row")
    south = min(rows) - y0
    if south > outline["channel"] + 1e-6:
        failures.add("outline", f"the partitions stand {south:.2f} um above the south edge")
    for (left, left_name), (right, right_name) in zip(partitions, partitions[1:]):
        channel = right - (left + width)
        print(f"  channel {left_name} to {right_name}: {channel:.3f} um")
        if channel > outline["channel"] + 1e-6:
            failures.add("channels", f"{channel:.3f} um between {left_name} and {right_name}, over {outline['channel']} um")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", help="the block's flow settings (default flow/BLOCK/setup.tcl)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block")
    parser.add_argument("--expect", help="file naming the checks that must fail on this input")
    args = parser.parse_args()

    target = TARGETS[args.block]
    settings = read_settings(args.settings or f"flow/{args.block}/setup.tcl")
    print(f"checking {args.layout} against the targets of {args.block}")
    sizes, blocks = read_lef_sizes([os.path.join(PLATFORM, path) for path in KIT_LEFS] + args.lef)
    layout = Def(args.layout)
    print(f"  die {layout.die[2] - layout.die[0]:.2f} x {layout.die[3] - layout.die[1]:.2f} um, "
          f"{len(layout.components)} components, {len(layout.pins)} pins")
    unknown = sorted({c["master"] for c in layout.components.values()} - set(sizes))
    failures = Failures()
    if unknown:
        failures.add("views", f"no LEF for {' '.join(unknown[:5])}")

    check_layers(target, settings, layout, failures)
    check_macros(layout, sizes, blocks, float(settings.get(target["halo"], "0")), failures)
    check_pins(target, layout, failures)
    check_utilization(target, settings, layout, sizes, blocks, failures)
    check_die(target, layout, failures)
    check_outline(target, layout, sizes, failures)
    check_chains(target, settings, layout, failures)

    failures.summary()
    failed = sorted(set(failures.items))
    if args.expect:
        with open(args.expect) as source:
            expected = sorted({line.strip() for line in source if line.strip() and not line.startswith("#")})
        missed = [check for check in expected if check not in failed]
        if missed:
            print(f"the bad case passed checks that must fail: {' '.join(missed)}")
            print("0 passed, 1 failed")
            return 1
        print(f"the bad case failed as expected: {' '.join(failed)}")
        print("1 passed, 0 failed")
        return 0
    if failed:
        print(f"{args.block}: failed {' '.join(failed)}")
        return 1
    print(f"{args.block}: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
