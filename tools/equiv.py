#!/usr/bin/env python3
"""Netlist copies, job files and outcomes of eqcheck."""

import argparse
import json
import os
import re
import sys


def module_span(text, top):
    match = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
    if not match:
        sys.exit("equiv: module %s is not in the netlist" % top)
    return match.end(), text.index(");", match.end())


def closing_paren(text, start):
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    sys.exit("equiv: unbalanced parentheses after offset %d" % start)


def remove_port(text, top, port):
    start, end = module_span(text, top)
    names = [name.strip() for name in text[start:end].split(",")]
    if port not in names:
        sys.exit("equiv: %s has no port %s" % (top, port))
    names.remove(port)
    text = text[:start] + ",\n    ".join(names) + text[end:]

    # Keep the port's net as a plain wire
    pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port)
    text, count = re.subn(pattern, r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit("equiv: no output declaration of %s" % port)
    print("equiv: removed output %s of %s" % (port, top))
    return text


def connect_pin(text, instance, pin, expression):
    match = re.search(r"^\s*[\w$]+\s+%s\s*\(" % re.escape(instance), text, flags=re.M)
    if not match:
        sys.exit("equiv: no instance %s" % instance)
    body_end = closing_paren(text, match.end())
    pin_match = re.compile(r"\.%s\s*\(" % re.escape(pin)).search(text, match.end(), body_end)
    if not pin_match:
        sys.exit("equiv: %s has no pin %s" % (instance, pin))
    pin_end = closing_paren(text, pin_match.end())
    old = " ".join(text[pin_match.end():pin_end].split())
    print("equiv: %s.%s moved from %s to %s" % (instance, pin, old, expression))
    return text[:pin_match.end()] + expression + text[pin_end:]


def swap_cell(text, cell, other):
    match = re.search(r"^(\s*)%s(\s+)(\S+)(\s*\()" % re.escape(cell), text, flags=re.M)
    if not match:
        sys.exit("equiv: no instance of %s" % cell)
    print("equiv: instance %s changed from %s to %s" % (match.group(3), cell, other))
    return text[:match.start()] + match.group(1) + other + match.group(2) + match.group(3) + match.group(4) + text[match.end():]


def write_netlist(args):
    with open(args.source) as source:
        text = source.read()
    print("equiv: copying %s to %s" % (args.source, args.output))

    # Drop outputs that the reference lacks
    for port in args.remove_port:
        text = remove_port(text, args.top, port)

    # Give box pins the nets of the RTL
    for item in args.connect:
        target, expression = item.split("=", 1)
        instance, pin = target.rsplit(".", 1)
        text = connect_pin(text, instance, pin, expression)

    # Break the copy on purpose
    for item in args.swap:
        cell, other = item.split("=", 1)
        text = swap_cell(text, cell, other)

    with open(args.output, "w") as output:
        output.write(text)


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def write_job(args):
    with open(args.design) as source:
        design = json.load(source)
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    constants = dict(item.split("=", 1) for item in args.constant)

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % top,
        "verilog_design2_top: '%s'" % top,
        "liberty_files: %s" % quoted(os.path.realpath(path) for path in args.lib),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: %s" % quoted(clocks),
    ]

    # Turn the control rule off with several clocks, as eqcheck asks; sign-off checks the crossings
    if len(clocks) > 1:
        lines.append("control_rule: off")

    lines += [
        "constants: {%s}" % ", ".join("%s: %s" % item for item in constants.items()),
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
        "budget_rss_gb: %d" % args.memory,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]

    # Guide the search with the synthesis stages where the flow kept them
    if args.hints and os.path.isfile(os.path.join(args.hints, "hints.lec")):
        lines.append("hints: %s" % quoted([os.path.realpath(args.hints)]))
        print("equiv: hints from %s" % args.hints)
    else:
        print("equiv: no synthesis stages, proving without hints")

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("equiv: job for %s with clocks %s written to %s" % (top, ", ".join(clocks), args.output))


def summarize(args):
    if not os.path.isfile(args.report):
        sys.exit("equiv: %s gave no report" % args.name)
    with open(args.report) as source:
        report = json.load(source)
    resources = report.get("resources") or {}
    comparison = report.get("comparison") or {}
    counted = report.get("counted") or {}
    stores = counted.get("stores") or [0, 0]
    print("%s: %s (exit %s) in %.0f s, %.2f GB" % (
        args.name, report["verdict"], report["exit_code"],
        resources.get("wall_s", 0.0), resources.get("peak_rss_mb", 0) / 1000.0))
    print("%s: %s points compared (%s outputs, %s box pins), registers %s in the RTL and %s in the netlist" % (
        args.name, comparison.get("compare_points_compared"), counted.get("outputs_compared"),
        counted.get("box_pins_compared"), stores[0], stores[1]))
    for difference in comparison.get("differences") or []:
        print("%s: differs at %s of the RTL and %s of the netlist, trace length %s" % (
            args.name, difference.get("golden"), difference.get("candidate"), difference.get("frames")))
    for reason in report.get("reasons") or []:
        print("%s: %s, %s" % (args.name, reason.get("code"), reason.get("detail")))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="copy a netlist for the proof")
    netlist.add_argument("source")
    netlist.add_argument("output")
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--remove-port", action="append", default=[])
    netlist.add_argument("--connect", action="append", default=[], metavar="INSTANCE.PIN=NETS")
    netlist.add_argument("--swap", action="append", default=[], metavar="CELL=OTHER")

    job = commands.add_parser("job", help="write the job file")
    job.add_argument("design")
    job.add_argument("output")
    job.add_argument("--lib", action="append", default=[])
    job.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    job.add_argument("--threads", type=int, default=2)
    job.add_argument("--wall", type=int, default=1800)
    job.add_argument("--memory", type=int, default=9)
    job.add_argument("--hints")

    summary = commands.add_parser("summary", help="print the outcome of a proof")
    summary.add_argument("report")
    summary.add_argument("--name", required=True)

    args = parser.parse_args()
    {"netlist": write_netlist, "job": write_job, "summary": summarize}[args.command](args)


if __name__ == "__main__":
    main()
