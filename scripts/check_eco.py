#!/usr/bin/env python3
# ECO disturbance check

import argparse
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)((?:\s+\+[^;]*)?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET = re.compile(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))*)(.*?);", re.S)
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end:
        raise SystemExit(f"FAIL parse: no {name} section")
    return text[start.end():end.start()]


def read_def(path):
    print(f"reading {path}")
    with open(path) as source:
        text = source.read()
    components = {}
    for match in COMPONENT.finditer(section(text, "COMPONENTS")):
        name, master, rest = match.groups()
        placed = PLACEMENT.search(rest)
        components[name] = (master, placed.groups()[1:] if placed else None)
    clock_pins = {}
    for match in NET.finditer(section(text, "NETS")):
        name, pins, rest = match.groups()
        if "+ USE CLOCK" not in rest:
            continue
        clock_pins[name] = set(NET_PIN.findall(pins))
    layout = {
        "die": re.search(r"^DIEAREA[^;]*;", text, re.M).group(0),
        "pins": section(text, "PINS"),
        "grid": section(text, "SPECIALNETS"),
    }
    return components, clock_pins, layout


def main():
    parser = argparse.ArgumentParser(description="Hold an ECO's final layout to the frozen one.")
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--limit", type=int, default=400, help="cells added and moved together, at most")
    parser.add_argument("--expect", help="file of the faults that a bad case must show")
    options = parser.parse_args()

    start, start_clocks, start_layout = read_def(options.start)
    final, final_clocks, final_layout = read_def(options.final)
    faults = []

    print("checking outline, pins and power grid")
    for key, label in (("die", "outline"), ("pins", "pins"), ("grid", "grid")):
        if start_layout[key] != final_layout[key]:
            faults.append(f"frozen: the {label} changed")

    print("checking macros")
    macros = [name for name, (master, _) in start.items() if master.startswith("fake")]
    for name in macros:
        if final.get(name) != start[name]:
            faults.append(f"frozen: macro {name} moved, changed or went")
    print(f"  {len(macros)} macros")

    print("checking the clock tree")
    tree = {inst for pins in start_clocks.values() for inst, pin in pins if pin not in ("CLK", "clk", "wclk", "rclk")}
    tree.discard("PIN")
    for name in sorted(tree):
        if final.get(name) != start.get(name):
            faults.append(f"frozen: clock tree cell {name} moved, changed or went")
    for net, pins in start_clocks.items():
        if net not in final_clocks:
            faults.append(f"frozen: clock net {net} went")
            continue
        lost = pins - final_clocks[net]
        if lost:
            faults.append(f"frozen: clock net {net} lost {len(lost)} pins, such as {sorted(lost)[0]}")
    new_leaves = set(final_clocks) - set(start_clocks)
    if new_leaves:
        faults.append(f"frozen: {len(new_leaves)} new clock nets, such as {sorted(new_leaves)[0]}")
    joined = sum(len(final_clocks[net] - start_clocks[net]) for net in start_clocks if net in final_clocks)
    print(f"  {len(tree)} tree cells, {joined} new sinks on existing leaves")

    # Count the budget as one sum: cells added, plus base cells moved
    # A base cell that was resized or removed is disturbed as much as one that was moved, so it
    # counts as moved, and each base cell counts once.
    print("checking the cell budget, added and moved together")
    logic_start = {name: value for name, value in start.items() if not FILL.match(value[0])}
    logic_final = {name: value for name, value in final.items() if not FILL.match(value[0])}
    added = [name for name in logic_final if name not in logic_start]
    removed = [name for name in logic_start if name not in logic_final]
    placed = [name for name in logic_start if name in logic_final and logic_start[name][1] != logic_final[name][1]]
    resized = [name for name in logic_start if name in logic_final and logic_start[name][0] != logic_final[name][0]]
    moved = set(placed) | set(resized) | set(removed)
    budget = len(added) + len(moved)
    print(f"  {len(logic_start)} cells before, {len(logic_final)} after: {len(added)} added, "
          f"{len(placed)} moved, {len(resized)} resized, {len(removed)} removed")
    print(f"  budget: {len(added)} added + {len(moved)} moved, resized or removed = {budget} (at most {options.limit})")
    if budget > options.limit:
        faults.append(f"disturbance: {budget} cells added or moved, over {options.limit}")

    for fault in faults:
        print(f"FAIL {fault}")
    if options.expect:
        with open(options.expect) as source:
            wanted = [line.strip() for line in source if line.strip()]
        missing = [item for item in wanted if not any(item in fault for fault in faults)]
        if missing or not faults:
            print(f"FAIL the bad case did not show: {', '.join(missing) or 'any fault'}")
            return 1
        print("the bad case failed as expected")
        return 0
    if faults:
        return 1
    print("ECO disturbance within limits, frozen parts unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
