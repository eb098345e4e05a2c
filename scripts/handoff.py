#!/usr/bin/env python3
"""Hand-off views of one revision and their manifest."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib

CORNERS = ("SS", "TT", "FF")
BENCH = ("bench_fec_latency_cycles", "bench_min_fec_latency_cycles", "bench_max_fec_latency_cycles",
         "bench_codeword_cycles", "bench_min_codeword_cycles", "bench_max_codeword_cycles")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def stamp_time(path):
    return time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime(os.path.getmtime(path)))


def signoff_run(configs, runs, config):
    """Configuration, run folder and report of a level's sign-off."""
    with open(f"{configs}/{config}.toml", "rb") as source:
        settings = tomllib.load(source)
    folder = f"{runs}/{config}"
    report_path = f"{folder}/report.json"
    with open(report_path) as source:
        report = json.load(source)
    return settings, folder, report_path, report


def commit():
    """HEAD and whether the tree has changes outside the build folder."""
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = [line[3:] for line in status.splitlines() if not line[3:].startswith("build")]
    return {"sha": head, "clean": not changed, "changed": changed}


def main():
    parser = argparse.ArgumentParser(description="Gather one revision's hand-off views and write the manifest.")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--lane", required=True, help="sign-off configuration of the lane")
    parser.add_argument("--top", required=True, help="sign-off configuration of the top")
    parser.add_argument("--top-views", required=True, help="folder of the top's LEF, Liberty, netlist and check")
    parser.add_argument("--out", required=True)
    parser.add_argument("--configs", default="signoff", help="folder of the sign-off configurations")
    parser.add_argument("--runs", default="build/signoff", help="folder of the sign-off runs")
    parser.add_argument("--expect", help="file of the faults that a bad case must show")
    options = parser.parse_args()

    faults = []
    lane_settings, lane_folder, lane_report_path, lane_report = signoff_run(options.configs, options.runs, options.lane)
    top_settings, top_folder, top_report_path, top_report = signoff_run(options.configs, options.runs, options.top)
    lane_macro = next(item for item in top_settings.get("macro", []) if item["name"] == "igr_lane")

    # List each view with its source and the run that made it
    lane_def = lane_settings["files"]["def"]
    top_def = top_settings["files"]["def"]
    views = []
    for level, settings, folder in (("igr_lane", lane_settings, lane_folder), ("igr_top", top_settings, top_folder)):
        run = f"sign-off run {folder}"
        views.append((level, "gds", settings["files"]["gds"], f"{level}.gds", f"layout flow, signed off in {folder}"))
        for corner in CORNERS:
            views.append((level, "spef", f"{folder}/parasitics/{corner}.spef", f"{level}_{corner}.spef", run))
        for mode in settings["mode"]:
            for sdc in mode["sdc"]:
                views.append((level, f"sdc {mode['name']}", sdc, f"{level}.{mode['name']}.sdc", "repository"))
    lane_views = os.path.dirname(lane_macro["lef"])
    views.append(("igr_lane", "lef", lane_macro["lef"], "igr_lane.lef", f"flow's abstract of {os.path.dirname(lane_def)}/final.odb"))
    views.append(("igr_lane", "netlist", f"{os.path.dirname(lane_def)}/final.v", "igr_lane.v", f"layout flow, with {lane_def}"))
    for corner, key in zip(CORNERS, ("slow", "typical", "fast")):
        views.append(("igr_lane", f"liberty {corner}", lane_macro["lib"][key], f"igr_lane_{corner}.lib",
                      f"flow/igr_lane/signoff_views.tcl on {os.path.dirname(lane_def)}/final.odb with parasitics of {lane_folder}"))
    made = f"flow/igr_top/views.tcl on {top_def} with parasitics of {top_folder}"
    views.append(("igr_top", "lef", f"{options.top_views}/igr_top.lef", "igr_top.lef", made))
    views.append(("igr_top", "netlist", f"{options.top_views}/igr_top.v", "igr_top.v", made))
    for corner in CORNERS:
        views.append(("igr_top", f"liberty {corner}", f"{options.top_views}/igr_top_{corner}.lib",
                      f"igr_top_{corner}.lib", made))

    # Hold the layouts and lane views to the checksums that sign-off read
    print(f"checking the {options.revision} revision's sources against their sign-off runs")
    signed = {**lane_report["inputs"], **top_report["inputs"]}
    held = [lane_def, top_def, lane_settings["files"]["gds"], top_settings["files"]["gds"], lane_macro["lef"],
            *lane_macro["lib"].values()]
    for path in held:
        if path not in signed:
            faults.append(f"{path} is not among the inputs of its sign-off run")
        elif not os.path.exists(path):
            faults.append(f"{path} is missing")
        elif digest(path) != signed[path]:
            faults.append(f"{path} differs from the file that sign-off read")
    print(f"  {len(held)} files held to sign-off's checksums")

    # Copy the views and sum them
    os.makedirs(options.out, exist_ok=True)
    files = []
    for level, kind, source, name, run in views:
        if not os.path.exists(source):
            faults.append(f"{source} is missing")
            continue
        target = f"{options.out}/{name}"
        shutil.copyfile(source, target)
        files.append({"file": name, "level": level, "kind": kind, "size": os.path.getsize(target),
                      "sha256": digest(target), "source": source, "made_by": run})
        print(f"  {name}: {files[-1]['size']} bytes from {source}")

    # Gather the sign-off runs, the bench figures of their sustained runs and both view checks
    runs = {}
    for level, config, folder, path, report in ((
            "igr_lane", options.lane, lane_folder, lane_report_path, lane_report),
            ("igr_top", options.top, top_folder, top_report_path, top_report)):
        figures = report["figures"]
        missing = [key for key in BENCH if key not in figures]
        if missing:
            faults.append(f"{path} lacks {', '.join(missing)}")
        goals = report["checks"].get("goals", {})
        runs[level] = {
            "config": f"{options.configs}/{config}.toml",
            "folder": folder,
            "verdict": report["verdict"],
            "report_written": stamp_time(path),
            "report_sha256": digest(path),
            "open_checks": sorted(name for name, check in report["checks"].items()
                                  if check["status"] not in ("pass", "n/a")),
            "bench": {key: figures.get(key) for key in BENCH},
            "bench_runs": [item["name"] for item in report["checks"]["bench"]["items"] if item["name"].startswith("run/")],
            "goals": [f"{item['name']}: {item['status']}, {item['text']}" for item in goals.get("items", [])],
        }
        print(f"  {level}: sign-off {report['verdict']} in {folder}, FEC latency "
              f"{figures.get('bench_fec_latency_cycles')} cycles, codeword every {figures.get('bench_codeword_cycles')}")
    checks = {}
    for level, folder in (("igr_top", options.top_views), ("igr_lane", lane_views)):
        check_path = f"{folder}/check.json"
        if os.path.exists(check_path):
            with open(check_path) as source:
                checks[level] = json.load(source)
        else:
            faults.append(f"{check_path} is missing")
            checks[level] = None

    manifest = {
        "revision": options.revision,
        "commit": commit(),
        "written": time.strftime("%Y-%m-%dT%H:%M:%SZ", time.gmtime()),
        "signoff": runs,
        "view_check": checks["igr_top"],
        "lane_view_check": checks["igr_lane"],
        "files": files,
    }
    with open(f"{options.out}/manifest.json", "w") as out:
        json.dump(manifest, out, indent=2)
        out.write("\n")
    with open(f"{options.out}/SHA256SUMS", "w") as out:
        for item in files:
            out.write(f"{item['sha256']}  {item['file']}\n")
    print(f"wrote {options.out}/manifest.json: {len(files)} files, commit {manifest['commit']['sha'][:12]}"
          f"{'' if manifest['commit']['clean'] else ' with local changes'}")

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
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
