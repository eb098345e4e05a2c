#!/usr/bin/env python3
"""Cell counts per unit."""

import argparse
import collections
import json
import re
import sys

UNITS = {
    "igr_lane": [
        (r"u_lock", "lane_lock"),
        (r"u_fec\.u_syndrome", "fec_syndrome"),
        (r"u_fec\.u_ribm", "fec_ribm"),
        (r"u_fec\.u_chien", "fec_chien"),
        (r"u_fec\.u_forney", "fec_forney"),
        (r"u_fec\.u_buffer", "fec_buffer"),
        (r"u_xcode", "lane_xcode"),
        (r"u_framer", "lane_framer"),
        (r"u_match", "lane_match"),
        (r"u_capture", "lane_capture"),
        (r"g_window", "lane_capture"),
        (r"u_regs", "lane_regs"),
        (r"(rx_data|rx_valid|ring_in_data|ring_in_valid)_port", "port registers"),
    ],
    "igr_top": [
        (r"u_cfg", "top_cfg"),
        (r"u_record\.u_merge", "top_merge"),
        (r"u_record\.u_xtag", "top_xtag"),
        (r"u_record\.u_trigger", "top_trigger"),
        (r"u_record", "top_record"),
        (r"u_hostfifo", "top_hostfifo"),
        (r"u_rst_\w+|lane_rst_n", "resets"),
        (r"u_lane[0-3]", None),
    ],
}

# Names that synthesis and the layout tool give to the cells they make
GENERATED = re.compile(r"^(_\d+_|(rebuffer|hold|remap|output|input|load_slew|wire|split)\d+)$")
CLOCK_TREE = re.compile(r"^(clkbuf_|clock_delay_|clock_trunk_|clock_tap_|macro_clock_buffer_)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLOP = re.compile(r"^(DFF|SDF)")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\((.*)$")
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(")
NET = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$.]*(\s*\[\d+\])?")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class Failure(Exception):
    def __init__(self, key, text):
        super().__init__(text)
        self.key = key


def split_pins(text):
    pins = {}
    position = 0
    while True:
        found = PIN.search(text, position)
        if not found:
            return pins
        depth = 1
        index = found.end()
        while index < len(text) and depth:
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            index += 1
        body = re.sub(r"\d+'[bdh][0-9a-fA-FxXzZ_]+", " ", text[found.end():index - 1])
        pins[found.group(1)] = [net.group(0).replace(" ", "") for net in NET.finditer(body)]
        position = index


def read_netlist(path):
    modules = 0
    instances = []
    statement = None
    with open(path) as netlist:
        for line in netlist:
            if re.match(r"^\s*module\s", line):
                modules += 1
                continue
            if statement is not None:
                statement[2] += line
                if re.search(r"\)\s*;\s*$", line):
                    instances.append(statement)
                    statement = None
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                statement = [found.group(1), found.group(2).lstrip("\\"), found.group(3)]
                if re.search(r"\)\s*;\s*$", line):
                    instances.append(statement)
                    statement = None
    if modules == 0:
        raise Failure("module", f"{path} holds no module")
    if modules > 1:
        raise Failure("module", f"{path} holds {modules} modules, and only a flat netlist can be counted")
    return [(master, name, split_pins(text)) for master, name, text in instances]


def unit_of(name, table):
    for pattern, unit in table:
        if re.match(rf"^({pattern})([.\[$]|$)", name):
            return True, unit
    return False, None


def vote(labels):
    counts = collections.Counter(labels)
    best = max(counts.values())
    return min(label for label, count in counts.items() if count == best)


def spread(seeds, neighbours, label):
    frontier = list(seeds)
    while frontier:
        reached = collections.defaultdict(list)
        for index in frontier:
            for other in neighbours[index]:
                if other not in label:
                    reached[other].append(label[index])
        for other, labels in reached.items():
            label[other] = vote(labels)
        frontier = list(reached)


def count_units(path, block):
    table = UNITS[block]
    print(f"reading {path}")
    instances = read_netlist(path)
    if not instances:
        raise Failure("cells", f"{path} holds no instance")

    # Sort the instances
    label = {}
    open_cells = set()
    clock_cells = []
    physical = 0
    taps = 0
    unknown = []
    hard_blocks = set()
    for index, (master, name, _) in enumerate(instances):
        if PHYSICAL.match(master):
            physical += 1
            taps += master.startswith("TAPCELL")
        elif CLOCK_TREE.match(name):
            clock_cells.append(index)
        elif CELL.search(master) and GENERATED.match(name):
            open_cells.add(index)
        else:
            known, unit = unit_of(name, table)
            if not known:
                unknown.append(name)
            elif unit is None:
                hard_blocks.add(index)
            else:
                label[index] = unit
    if unknown:
        raise Failure("unit", f"{len(unknown)} instances belong to no unit of {block}, such as {unknown[0]}")
    named = [index for index in label if CELL.search(instances[index][0])]
    print(f"  {len(named) + len(open_cells) + len(clock_cells) + taps} cells: {len(named)} named by their unit, "
          f"{len(open_cells)} generated, {len(clock_cells)} of the clock tree, {taps} tap cells")
    print(f"  {physical - taps} fill cells left out")

    # Connect drivers and readers
    driver = {}
    for index, (master, _, pins) in enumerate(instances):
        if CELL.search(master):
            for pin, nets in pins.items():
                if pin in OUTPUTS:
                    for net in nets:
                        driver[net] = index
    for index, (master, _, pins) in enumerate(instances):
        if not CELL.search(master):
            for nets in pins.values():
                for net in nets:
                    driver.setdefault(net, index)
    fanin = collections.defaultdict(set)
    fanout = collections.defaultdict(set)
    for index, (master, _, pins) in enumerate(instances):
        if index in clock_cells or PHYSICAL.match(master):
            continue
        for pin, nets in pins.items():
            if CELL.search(master) and pin in OUTPUTS:
                continue
            for net in nets:
                source = driver.get(net)
                if source is None or source == index:
                    continue
                if source in open_cells:
                    fanin[index].add(source)
                if index in open_cells:
                    fanout[source].add(index)

    # Give each generated cell the unit of its nearest reader, then of its nearest driver
    print("  tracing generated cells to the registers and macros that they feed")
    spread(list(label), fanin, label)
    left = sum(1 for index in open_cells if index not in label)
    print(f"  tracing {left} cells that feed only ports or hard blocks from their drivers")
    spread(list(label), fanout, label)

    # Count what is left between the ports and the hard blocks as their buffers
    seeds = list(hard_blocks)
    for index in seeds:
        label[index] = "partition pin buffers"
    spread(seeds, fanin, label)
    spread(list(label), fanout, label)
    for index in seeds:
        del label[index]

    # Count
    cells = collections.Counter()
    flops = collections.Counter()
    for index, (master, _, _) in enumerate(instances):
        if index in label and CELL.search(master):
            cells[label[index]] += 1
            if FLOP.match(master):
                flops[label[index]] += 1
    if clock_cells:
        cells["clock tree"] = len(clock_cells)
    if taps:
        cells["tap cells"] = taps
    unattributed = sorted(instances[index][1] for index in open_cells if index not in label)
    if unattributed:
        cells["unattributed"] = len(unattributed)
        print(f"  {len(unattributed)} cells reach no unit, such as {' '.join(unattributed[:5])}")
    total = sum(cells.values())
    return {"netlist": path, "block": block, "cells": total, "fill": physical - taps,
            "units": {unit: {"cells": cells[unit], "flops": flops[unit]} for unit in sorted(cells)}}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--block", required=True, choices=sorted(UNITS))
    parser.add_argument("--json")
    parser.add_argument("--expect", help="the failure that this input must give (module, unit or cells)")
    args = parser.parse_args()

    try:
        result = count_units(args.netlist, args.block)
    except (Failure, OSError) as error:
        key = getattr(error, "key", "file")
        print(f"FAIL {key}: {error}")
        if args.expect:
            if key == args.expect:
                print(f"the bad case failed as expected ({key})")
                return 0
            print(f"the bad case gave '{key}' where '{args.expect}' was expected")
        return 1
    if args.expect:
        print(f"the bad case passed where it must fail on '{args.expect}'")
        return 1

    width = max(len(unit) for unit in result["units"])
    for unit, figures in result["units"].items():
        print(f"  {unit:<{width}}  {figures['cells']:>7,}  {figures['flops']:>6,} flops")
    print(f"  {'total':<{width}}  {result['cells']:>7,}")
    unattributed = result["units"].get("unattributed", {"cells": 0})["cells"]
    if unattributed > 0.01 * result["cells"]:
        print(f"FAIL cells: {unattributed} cells reach no unit")
        return 1
    if args.json:
        with open(args.json, "w") as out:
            json.dump(result, out, indent=2)
        print(f"wrote {args.json}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
