#!/usr/bin/env python3
"""Cell counts of a synthesized netlist."""

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
BANNED = re.compile(r"^(DFFHQx4|DFFLQ|DFFLQN|DHL|DLL|SDFL)")
SCANNABLE = re.compile(r"^DFFHQNx[123]_")
ASYNC_FLOP = re.compile(r"^DFFASRHQN")


def read_instances(path):
    instances = []
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                instances.append((found.group(1), found.group(2).lstrip("\\")))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--json", required=True)
    parser.add_argument("--plan", type=int, default=0, help="planned cell count")
    parser.add_argument("--async-pattern", default="u_reset_sync",
                        help="text in the names of the only registers with asynchronous controls")
    parser.add_argument("--slvt-max", type=float, default=25.0)
    args = parser.parse_args()

    print(f"counting cells of {args.netlist}")
    instances = read_instances(args.netlist)
    cells = [(master, name) for master, name in instances if FLAVOUR.search(master)]
    macros = [(master, name) for master, name in instances if not FLAVOUR.search(master)]
    flavours = {"L": 0, "R": 0, "SL": 0}
    for master, _ in cells:
        flavours[FLAVOUR.search(master).group(1)] += 1
    buffers = sum(1 for master, _ in cells if master.startswith(("BUF", "TIE")))
    flops = [(master, name) for master, name in cells if master.startswith(("DFF", "SDF"))]
    gates = [name for master, name in cells if master.startswith("ICG")]
    banned = sorted({master for master, _ in cells if BANNED.match(master)})
    unscannable = sorted(name for master, name in flops
                         if not SCANNABLE.match(master)
                         and not (ASYNC_FLOP.match(master) and args.async_pattern in name))
    total = len(cells)
    slvt_pct = 100.0 * flavours["SL"] / total if total else 0.0

    result = {
        "netlist": args.netlist,
        "cells": total,
        "logic_cells": total - buffers,
        "macros": len(macros),
        "macro_masters": sorted({master for master, _ in macros}),
        "flops": len(flops),
        "async_flops": sum(1 for master, _ in flops if ASYNC_FLOP.match(master)),
        "clock_gates": len(gates),
        "lvt": flavours["L"], "rvt": flavours["R"], "slvt": flavours["SL"],
        "slvt_pct": round(slvt_pct, 2),
        "banned_masters": banned,
        "unscannable_flops": unscannable[:50],
        "unscannable_count": len(unscannable),
    }
    if args.plan:
        result["plan"] = args.plan
        result["plan_ratio"] = round(total / args.plan, 3)
    with open(args.json, "w") as out:
        json.dump(result, out, indent=2)

    print(f"  cells {total}, logic cells {total - buffers}, flops {len(flops)}, "
          f"clock gates {len(gates)}, macros {len(macros)}")
    print(f"  LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} ({slvt_pct:.1f}%)")
    if args.plan:
        print(f"  {total / args.plan:.3f} of the planned {args.plan}")
    failed = False
    if banned:
        print(f"FAIL: banned cells in the netlist: {' '.join(banned)}")
        failed = True
    if unscannable:
        print(f"FAIL: {len(unscannable)} flops have no scan twin, such as {unscannable[0]}")
        failed = True
    if slvt_pct > args.slvt_max:
        print(f"FAIL: SLVT share {slvt_pct:.1f}% is over {args.slvt_max}%")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
