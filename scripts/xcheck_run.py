#!/usr/bin/env python3
"""Four-state run of the top with its control outputs checked."""

import argparse
import glob
import os
import shlex
import subprocess
import sys
import time

PROGRESS = ("xcheck:", "four-state check")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs WORK/files.f")
    parser.add_argument("--design", default="designs/igr_top.json")
    parser.add_argument("--bench", default="tb/igr_top_xcheck_tb.sv")
    parser.add_argument("--work", required=True)
    parser.add_argument("--plusarg", help="bench option that breaks the run, which must then fail")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.work, exist_ok=True)

    # List the RTL, the SRAM and clock gate models and the bench
    listing = subprocess.run([sys.executable, "scripts/design_files.py", args.design],
                             capture_output=True, text=True, check=True)
    files = listing.stdout.split() + sorted(glob.glob("tb/models/*.v")) + [args.bench]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        print(f"error: missing {' '.join(missing)}")
        print("four-state check igr_top: FAIL")
        return 1
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as target:
        target.write("\n".join(files) + "\n")
    print(f"{len(files)} files in {file_list}")

    # Run the bench, showing its progress and counting the other reports
    command = shlex.split(args.simulator)
    if file_list not in command:
        print(f"error: the simulator command does not read {file_list}")
        print("four-state check igr_top: FAIL")
        return 1
    if args.plusarg:
        command.append(f"+{args.plusarg}")
    print(f"simulation: {' '.join(shlex.quote(word) for word in command)}")
    log_path = os.path.join(args.work, "run.log")
    verdict = None
    others = 0
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(PROGRESS) or args.bench in line:
                print(f"  {line.rstrip()}", flush=True)
            elif line.startswith(("ERROR", "FATAL")):
                others += 1
            if line.startswith("four-state check"):
                verdict = line.split(":")[-1].strip()
        code = process.wait()
    print(f"  simulator exit {code}, {others} other error reports, log in {log_path}")
    print(f"run time {time.time() - started:.0f} s")

    if args.plusarg:
        good = code != 0 and verdict == "FAIL"
        print(f"with +{args.plusarg} the bench {'failed, as it must' if good else 'did not fail by its own check'}")
        print(f"four-state fault case igr_top: {'PASS' if good else 'FAIL'}")
        return 0 if good else 1
    good = code == 0 and verdict == "PASS"
    if verdict is None:
        print("error: the bench gave no verdict")
    print(f"four-state check igr_top: {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
