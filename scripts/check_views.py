#!/usr/bin/env python3
"""Port timing of a Liberty view against its routed block."""

import argparse
import csv
import json
import sys

FIGURES = ("setup_ps", "hold_ps")


def read_table(path):
    """Rows of a port slack table by port name."""
    rows = {}
    with open(path) as source:
        reader = csv.DictReader(source, delimiter="\t")
        if reader.fieldnames != ["port", "direction", *FIGURES]:
            raise ValueError(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            for key in FIGURES:
                if row[key] != "-":
                    float(row[key])
            rows[row["port"]] = row
    if not rows:
        raise ValueError(f"{path}: no ports")
    return rows


def compare(routed, view, tolerance):
    """Faults and the largest difference of one corner's tables."""
    faults = []
    worst = {"difference_ps": 0.0, "port": "", "figure": ""}
    for port in sorted(set(routed) | set(view)):
        if port not in view:
            faults.append(f"port {port} is missing from the view")
            continue
        if port not in routed:
            faults.append(f"port {port} is in the view only")
            continue
        for key in FIGURES:
            a, b = routed[port][key], view[port][key]
            if (a == "-") != (b == "-"):
                faults.append(f"port {port} {key}: timed in one only (routed {a}, view {b})")
                continue
            if a == "-":
                continue
            difference = float(b) - float(a)
            if abs(difference) > abs(worst["difference_ps"]):
                worst = {"difference_ps": round(difference, 2), "port": port, "figure": key}
            if abs(difference) > tolerance:
                faults.append(f"port {port} {key}: view {b} against routed {a}, {difference:+.2f} ps")
    return faults, worst


def compare_optimistic(routed, view, tolerance):
    """Faults where the view promises more slack than the routed block, and the demanding side apart."""
    faults = []
    demanding = []
    optimistic_worst = {"difference_ps": None, "port": "", "figure": ""}
    demanding_worst = {"difference_ps": None, "port": "", "figure": ""}
    for port in sorted(set(routed) | set(view)):
        if port not in view:
            faults.append((float("inf"), f"port {port} is missing from the view"))
            continue
        if port not in routed:
            faults.append((float("inf"), f"port {port} is in the view only"))
            continue
        for key in FIGURES:
            a, b = routed[port][key], view[port][key]
            if a == "-" and b == "-":
                continue
            if b == "-":
                faults.append((float("inf"), f"port {port} {key}: untimed in the view, routed {a}"))
                continue
            if a == "-":
                demanding.append((float("-inf"), f"port {port} {key}: timed in the view only ({b})"))
                continue
            difference = float(b) - float(a)
            if optimistic_worst["difference_ps"] is None or difference > optimistic_worst["difference_ps"]:
                optimistic_worst = {"difference_ps": round(difference, 2), "port": port, "figure": key}
            if demanding_worst["difference_ps"] is None or difference < demanding_worst["difference_ps"]:
                demanding_worst = {"difference_ps": round(difference, 2), "port": port, "figure": key}
            if difference > tolerance:
                faults.append((difference, f"port {port} {key}: view {b} against routed {a}, {difference:+.2f} ps optimistic"))
            elif difference < -tolerance:
                demanding.append((difference, f"port {port} {key}: view {b} against routed {a}, {difference:+.2f} ps"))

    # List the largest differences first
    faults = [text for difference, text in sorted(faults, key=lambda item: -item[0])]
    demanding = [text for difference, text in sorted(demanding, key=lambda item: item[0])]
    return faults, demanding, optimistic_worst, demanding_worst


def describe(worst):
    """A largest difference as text."""
    if worst["difference_ps"] is None:
        return "none"
    return f"{worst['difference_ps']:+.2f} ps ({worst['port']} {worst['figure']})"


def main():
    parser = argparse.ArgumentParser(description="Compare a view's port slacks with its routed block's.")
    parser.add_argument("--dir", required=True, help="folder of routed_CORNER.tsv and view_CORNER.tsv")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--json", help="summary to write")
    parser.add_argument("--expect", help="file of the faults that a bad case must show")
    parser.add_argument("--optimistic-only", action="store_true",
                        help="fail only where the view has more slack than the routed block")
    options = parser.parse_args()

    faults = []
    notes = []
    summary = {"tolerance_ps": options.tolerance, "corners": {}}
    if options.optimistic_only:
        summary["side"] = "optimistic"
    for corner in options.corners:
        print(f"comparing the view with the routed block at {corner}")
        try:
            routed = read_table(f"{options.dir}/routed_{corner}.tsv")
            view = read_table(f"{options.dir}/view_{corner}.tsv")
        except (OSError, ValueError) as error:
            faults.append(f"{corner}: {error}")
            continue
        timed = sum(1 for row in routed.values() for key in FIGURES if row[key] != "-")
        if options.optimistic_only:
            found, demanding, optimistic, strictest = compare_optimistic(routed, view, options.tolerance)
            print(f"  {timed} port figures, largest optimistic difference {describe(optimistic)},"
                  f" {len(found)} over {options.tolerance} ps")
            print(f"  largest demanding difference {describe(strictest)},"
                  f" {len(demanding)} beyond {options.tolerance} ps, which pass")
            summary["corners"][corner] = {"figures": timed, "optimistic": optimistic, "demanding": strictest,
                                          "over": len(found), "demanding_beyond": len(demanding)}
            notes += [f"{corner}: {note}" for note in demanding]
        else:
            found, worst = compare(routed, view, options.tolerance)
            print(f"  {timed} port figures, largest difference {worst['difference_ps']:+.2f} ps"
                  f" ({worst['port']} {worst['figure']}), {len(found)} over {options.tolerance} ps")
            summary["corners"][corner] = {"figures": timed, "largest": worst, "over": len(found)}
        faults += [f"{corner}: {fault}" for fault in found]

    # List the demanding side for the record
    for note in notes[:10]:
        print(f"demanding {note}")
    if len(notes) > 10:
        print(f"demanding ... and {len(notes) - 10} more")

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL ... and {len(faults) - 40} more")
    if options.json:
        summary["faults"] = len(faults)
        with open(options.json, "w") as out:
            json.dump(summary, out, indent=2)
            out.write("\n")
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
    if options.optimistic_only:
        print(f"the view's port slack exceeds the routed block's by at most {options.tolerance} ps")
    else:
        print(f"the view's port timing matches the routed block within {options.tolerance} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
