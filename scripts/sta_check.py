#!/usr/bin/env python3
"""Flat timing and clock tree figures against their limits."""

import argparse
import json
import math
import os
import sys

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
ROLES = ("port", "buffer", "inverter", "gate", "logic", "sink")


def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as source:
        for line in source:
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def read_table(path):
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in source]


def worst_path(path):
    # The report can carry the timer's warnings ahead of the JSON.
    with open(path) as source:
        text = source.read()
    start = text.find('{"checks"')
    if start < 0:
        return None
    checks = json.loads(text[start:]).get("checks", [])
    if not checks:
        return None
    worst = min(checks, key=lambda check: float(check["slack"]))
    return worst["startpoint"], worst["endpoint"]


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    if not math.isfinite(value) or abs(value) > 1e9:
        return None
    return value


class Verdict:
    """Misses of one check, judged against the pending list."""

    def __init__(self, prefix, pending_path):
        self.prefix = prefix
        self.pending_path = pending_path
        self.pending = {key: reason for key, reason in read_pending(pending_path).items()
                        if key.startswith(prefix + "_")}
        self.judged = set()
        self.misses = {}
        self.errors = []

    def judge(self, key, missed, text):
        key = f"{self.prefix}_{key}"
        self.judged.add(key)
        if missed:
            self.misses.setdefault(key, []).append(text)

    def error(self, text):
        self.errors.append(text)

    def close(self, title, out):
        failed = len(self.errors)
        for text in self.errors:
            out(f"FAIL {text}")
        for key, texts in sorted(self.misses.items()):
            text = "; ".join(texts)
            if key in self.pending:
                out(f"pending {key}: {text} (listed: {self.pending[key]})")
            else:
                out(f"FAIL {key}: {text}, and {self.pending_path} has no row {key}")
                failed += 1
        for key in sorted(self.judged & set(self.pending) - set(self.misses)):
            out(f"FAIL {key}: the figure is met, so its pending row must go")
            failed += 1
        out(f"{title} {'FAIL' if failed else 'PASS'}")
        return 1 if failed else 0


class Report:
    """Lines printed and kept in a file beside the sessions."""

    def __init__(self, path):
        self.path = path
        self.lines = []

    def __call__(self, line=""):
        print(line)
        self.lines.append(line)

    def save(self):
        with open(self.path, "w") as out:
            out.write("\n".join(self.lines) + "\n")


def check_timing(args):
    out = Report(os.path.join(args.run, "flat_timing.txt"))
    verdict = Verdict("flat_timing", args.pending)
    out(f"flat timing of igr_top with u_lane0 to u_lane3 as netlists, from {args.run}")
    out(f"{'corner':6} {'mode':6} {'clocks':10} {'setup WNS':>10} {'setup TNS':>13} {'hold WNS':>10} {'hold TNS':>11}")
    paths = []
    for corner in args.corners:
        for mode in args.modes:
            session = os.path.join(args.run, f"{corner}.{mode}")
            figures_path = os.path.join(session, "figures.tsv")
            if not os.path.exists(figures_path):
                verdict.error(f"{corner} {mode}: no figures in {session}")
                continue
            row = read_table(figures_path)[0]
            setup_wns = float(row["setup_wns"])
            setup_tns = float(row["setup_tns"])
            hold_wns = float(row["hold_wns"])
            hold_tns = float(row["hold_tns"])
            out(f"{corner:6} {mode:6} {row['clocks']:10} {setup_wns:10.1f} {setup_tns:13.1f} {hold_wns:10.1f} {hold_tns:11.1f}")
            for check, report, wns, tns in (("setup", "setup.json", setup_wns, setup_tns),
                                            ("hold", "hold.json", hold_wns, hold_tns)):
                worst = worst_path(os.path.join(session, report))
                if worst is None:
                    verdict.error(f"{corner} {mode}: no {check} path in {session}/{report}")
                    continue
                paths.append(f"{corner} {mode} {check}: {worst[0]} -> {worst[1]}")
                verdict.judge(f"{corner}_{mode}_{check}", wns < 0,
                              f"{check} WNS {wns:.1f} ps, TNS {tns:.1f} ps at {corner} in {mode}")
    out("worst paths, start -> end")
    for line in paths:
        out(f"  {line}")
    status = verdict.close("flat timing", out)
    out.save()
    return status


def clock_slew_limit(path):
    # The first plain word after the options is the limit, in the constraints' unit (ps).
    limits = []
    with open(path) as source:
        for line in source:
            words = line.split("#", 1)[0].split()
            if not words or words[0] != "set_max_transition" or "-clock_path" not in words:
                continue
            values = [word for word in words[1:] if not word.startswith("-")]
            value = number(values[0]) if values else None
            if value is None:
                raise ValueError(f"{path}: cannot read the limit of: {line.strip()}")
            limits.append(value)
    if not limits:
        raise ValueError(f"{path} sets no set_max_transition -clock_path")
    return min(limits)


def statistics(values):
    ranked = sorted(values, key=lambda item: item[0])
    spread = [value for value, _ in ranked]
    return {
        "count": len(spread),
        "max": spread[-1],
        "min": spread[0],
        "mean": sum(spread) / len(spread),
        "skew": spread[-1] - spread[0],
        "latest": ranked[-3:][::-1],
        "earliest": ranked[:3],
    }


def latency_groups(corner, rows, args, verdict):
    # Latency is the mean of early and late arrival, so the derates cancel.
    sinks = {}
    references = {}
    missing = []
    for row in rows:
        if row["kind"] not in ("sink", "port", "root"):
            continue
        early, late = number(row["early"]), number(row["late"])
        if early is None or late is None:
            missing.append(row["pin"])
            continue
        middle = (early + late) / 2
        if row["kind"] == "sink":
            sinks.setdefault(row["clock"], {}).setdefault(row["partition"], []).append((middle, row["pin"]))
        elif row["kind"] == "port":
            references[row["partition"]] = middle
        else:
            references[row["clock"]] = middle
    if missing:
        verdict.error(f"{corner}: {len(missing)} clock pins without an arrival, such as {missing[0]}")
    core = sinks.get("clk_core", {})
    if "clk_core" not in references or any(lane not in core or lane not in references for lane in LANES):
        verdict.error(f"{corner}: clk_core does not reach the top's pin and all four lanes")
        return [], None

    # Each lane from its clock pin
    groups = []
    for lane in LANES:
        figures = statistics([(value - references[lane], pin) for value, pin in core[lane]])
        groups.append((corner, lane, "lane", f"{lane}/clk_core", figures, args.lane_insertion, args.lane_skew))

    # The top's own sinks and the whole block from the corner pin
    origin = references["clk_core"]
    if "top" in core:
        figures = statistics([(value - origin, pin) for value, pin in core["top"]])
        groups.append((corner, "top", None, "clk_core", figures, None, None))
    figures = statistics([(value - origin, pin) for group in core.values() for value, pin in group])
    groups.append((corner, "block", "block", "clk_core", figures, args.block_insertion, args.block_skew))

    # Host clock within its own domain
    host = [(value - references.get("clk_host", 0.0), pin)
            for group in sinks.get("clk_host", {}).values() for value, pin in group]
    if host:
        groups.append((corner, "clk_host", "host", "clk_host", statistics(host), None, args.host_skew))
    pins = ", ".join(f"{lane} {references[lane] - origin:.1f}" for lane in LANES)
    return groups, f"{corner} lane clock pins from clk_core: {pins}"


def check_clock(args):
    out = Report(os.path.join(args.run, "clock_tree_bad.txt" if args.expect else "clock_tree.txt"))
    verdict = Verdict("clock_tree", args.pending)
    out(f"clock trees of igr_top with u_lane0 to u_lane3 as netlists, from {args.run}")
    slew_limits = {}
    for mode in args.modes:
        if args.slew_limit:
            limit = float(args.slew_limit)
            slew_limits[mode] = {"top": (limit, "the command line"), "lane": (limit, "the command line")}
            continue
        top_sdc = args.top_sdc.replace("MODE", mode)
        lane_sdc = args.lane_sdc.replace("MODE", mode)
        try:
            top_limit = clock_slew_limit(top_sdc)
            lane_limit = min(top_limit, clock_slew_limit(lane_sdc))
        except (OSError, ValueError) as problem:
            verdict.error(f"{mode}: no clock-path slew limit to judge against: {problem}")
            continue
        slew_limits[mode] = {"top": (top_limit, top_sdc), "lane": (lane_limit, f"{top_sdc} and {lane_sdc}")}

    # Read each session's clock pins
    groups = []
    details = []
    slews = []
    for corner in args.corners:
        for mode in args.modes:
            session = os.path.join(args.run, f"{corner}.{mode}")
            figures_path = os.path.join(session, "figures.tsv")
            clock_path = os.path.join(session, "clock.tsv")
            if os.path.exists(figures_path) and read_table(figures_path)[0]["clocks"] == "ideal":
                verdict.error(f"{corner} {mode}: the layout has no clock tree, so {session} was timed with ideal clocks")
                continue
            if not os.path.exists(clock_path):
                verdict.error(f"{corner} {mode}: no clock measurement in {session}")
                continue
            rows = read_table(clock_path)
            if mode == "func":
                found, pins = latency_groups(corner, rows, args, verdict)
                groups += found
                if pins:
                    details.append(pins)

            # Slew at every pin of the trees, lane pins against the tighter of both levels' limits
            tree = [row for row in rows if row["kind"] == "tree"]
            unread = [row["pin"] for row in tree if number(row["slew"]) is None or not row.get("role")]
            if not tree or unread:
                verdict.error(f"{corner} {mode}: {len(tree)} clock tree pins, {len(unread)} of them "
                              f"without a slew or role{', such as ' + unread[0] if unread else ''}")
                continue
            if mode not in slew_limits:
                continue
            for level in ("top", "lane"):
                limit, source = slew_limits[mode][level]
                pins = [row for row in tree if (row["partition"] == "top") == (level == "top")]
                if not pins:
                    verdict.error(f"{corner} {mode}: no clock tree pins in the {level}")
                    continue
                for role in ROLES:
                    found = [(number(row["slew"]), row["pin"], row["cell"]) for row in pins if row["role"] == role]
                    if not found:
                        continue
                    worst = max(found)
                    over = sum(1 for item in found if item[0] > limit)
                    slews.append(f"{corner:6} {mode:6} {level:5} {role:9} {len(found):7} {worst[0]:9.1f} {limit:6g} "
                                 f"{over:6}  {worst[1]} ({worst[2]})")
                over = [(number(row["slew"]), row["pin"]) for row in pins if number(row["slew"]) > limit]
                worst = max((number(row["slew"]), row["pin"]) for row in pins)
                verdict.judge(f"{corner}_{mode}_{level}_slew", bool(over),
                              f"{len(over)} clock tree pins in the {level} over {limit:g} ps from {source} "
                              f"at {corner} in {mode}, worst {worst[0]:.1f} ps at {worst[1]}")

    # Judge insertion and skew of each group
    if groups:
        out("latency in ps, the mean of early and late arrival at each flop and SRAM clock pin (func mode)")
        out(f"{'corner':6} {'group':9} {'from':16} {'sinks':>6} {'max':>7} {'min':>7} {'mean':>7} "
            f"{'skew':>7} {'limits':>9}")
    for corner, group, item, reference, figures, insertion, skew in groups:
        limits = "/".join("-" if limit is None else f"{limit:g}" for limit in (insertion, skew))
        out(f"{corner:6} {group:9} {reference:16} {figures['count']:6} {figures['max']:7.1f} {figures['min']:7.1f} "
            f"{figures['mean']:7.1f} {figures['skew']:7.1f} {limits:>9}")
        details.append(f"{corner} {group} latest: " +
                       ", ".join(f"{pin} {value:.1f}" for value, pin in figures["latest"]))
        details.append(f"{corner} {group} earliest: " +
                       ", ".join(f"{pin} {value:.1f}" for value, pin in figures["earliest"]))
        for kind, limit, value in (("insertion", insertion, figures["max"]), ("skew", skew, figures["skew"])):
            if limit is not None:
                verdict.judge(f"{corner}_{item}_{kind}", value > limit,
                              f"{group} {kind} {value:.1f} ps over {limit:g} ps at {corner}")
    if details:
        out("lane clock pins and worst sinks")
        for line in details:
            out(f"  {line}")

    # Print the slews
    if slews:
        out("clock tree slew in ps, at every pin that a clock reaches, against set_max_transition -clock_path")
        out(f"{'corner':6} {'mode':6} {'level':5} {'role':9} {'pins':>7} {'max slew':>9} {'limit':>6} {'over':>6}  worst pin")
        for line in slews:
            out(line)
    if args.expect:
        status = expect_misses(verdict, args.expect, out)
    else:
        status = verdict.close("clock tree", out)
    out.save()
    return status


def expect_misses(verdict, path, out):
    # A bad case passes only where every miss that it lists is seen, and nothing failed to run.
    with open(path) as source:
        expected = [line.split("#", 1)[0].strip() for line in source]
    expected = [f"{verdict.prefix}_{key}" for key in expected if key]
    failed = len(verdict.errors)
    for text in verdict.errors:
        out(f"FAIL {text}")
    for key in expected:
        if key in verdict.misses:
            out(f"seen {key}: {'; '.join(verdict.misses[key])}")
        else:
            out(f"FAIL {key}: the bad case should miss it, and does not")
            failed += 1
    for key in sorted(set(verdict.misses) - set(expected)):
        out(f"also {key}: {'; '.join(verdict.misses[key])}")
    if not expected:
        out(f"FAIL {path} lists no miss")
        failed += 1
    out(f"clock tree bad case {'FAIL' if failed else 'PASS'}: {len(expected)} misses expected")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    checks = parser.add_subparsers(dest="check", required=True)
    timing = checks.add_parser("timing")
    clock = checks.add_parser("clock")
    for check in (timing, clock):
        check.add_argument("--run", required=True, help="folder of the flat sessions, one CORNER.MODE folder each")
        check.add_argument("--corners", nargs="+", required=True)
        check.add_argument("--modes", nargs="+", required=True)
        check.add_argument("--pending", default="signoff/pending")
    for name in ("lane-insertion", "block-insertion", "lane-skew", "block-skew", "host-skew"):
        clock.add_argument(f"--{name}", type=float, required=True, help="ps")
    clock.add_argument("--slew-limit", default="", help="ps; empty takes the constraints' own")
    clock.add_argument("--top-sdc", required=True, help="the top's constraints, with MODE for the mode's name")
    clock.add_argument("--lane-sdc", required=True, help="the lane's constraints, with MODE for the mode's name")
    clock.add_argument("--expect", help="misses that a bad case must show, one key a line")
    args = parser.parse_args()
    if args.check == "timing":
        return check_timing(args)
    if "func" not in args.modes:
        print("clock tree FAIL: insertion and skew are measured in the func mode, which is not among the modes")
        return 1
    return check_clock(args)


if __name__ == "__main__":
    sys.exit(main())
