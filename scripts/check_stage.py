#!/usr/bin/env python3
"""Slack of a layout stage against the pending list."""

import argparse
import json
import sys


def pending_keys(path):
    keys = {}
    with open(path) as source:
        for line in source:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                keys[words[0]] = words[1].strip() if len(words) > 1 else ""
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    path = f"build/{args.block}/{args.stage}.json"
    with open(path) as source:
        figures = json.load(source)
    pending = pending_keys(args.pending)
    print(f"{args.block} at {args.stage}: WNS {figures['wns_ps']} ps, TNS {figures['tns_ps']} ps, "
          f"hold {figures['hold_ps']} ps, {figures['cells']} cells, SLVT {figures.get('slvt_pct')}%, "
          f"utilization {figures['utilization_pct']}%")
    failed = 0
    for check, slack in (("setup", figures["wns_ps"]), ("hold", figures["hold_ps"])):
        key = f"{args.block}_{args.stage}_{check}"
        if slack >= 0:
            if key in pending:
                print(f"FAIL {key}: {check} is met, so its pending row must go")
                failed += 1
            continue
        if key in pending:
            print(f"pending {key}: {pending[key]}")
        else:
            print(f"FAIL {key}: {check} slack {slack} ps, and signoff/pending has no row {key}")
            failed += 1
    for corner in ("ss", "ff"):
        if corner in figures:
            values = figures[corner]
            print(f"  {corner.upper()}: WNS {values['wns_ps']} ps, TNS {values['tns_ps']} ps, hold {values['hold_ps']} ps")
    for item, text in (("router_markers", "router DRC markers"), ("wiring_faults", "opens or dead ends in the wiring"),
                       ("unrouted_nets", "nets without wires")):
        if item not in figures:
            continue
        print(f"  {text}: {figures[item]}")
        key = f"{args.block}_{args.stage}_{item}"
        if figures[item] > 0:
            if key in pending:
                print(f"pending {key}: {pending[key]}")
            else:
                print(f"FAIL {key}: {figures[item]} {text}, and signoff/pending has no row {key}")
                failed += 1
        elif key in pending:
            print(f"FAIL {key}: none are left, so its pending row must go")
            failed += 1
    if figures.get("slvt_pct", 0) > 25.0:
        print(f"FAIL {args.block}_{args.stage}_slvt: SLVT is {figures['slvt_pct']}% of the cells, over 25%")
        failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
