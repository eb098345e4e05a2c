#!/usr/bin/env python3
"""Content stamp of a stage's inputs."""

import argparse
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for chunk in iter(lambda: source.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", help="file that holds the sums; rewritten only when they change")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[], help="settings that count as input")
    args = parser.parse_args()

    lines = [f"{digest(path)}  {path}" for path in sorted(set(args.inputs))]
    lines += [f"{hashlib.sha256(text.encode()).hexdigest()}  text:{text}" for text in args.text]
    content = "\n".join(lines) + "\n"
    old = ""
    if os.path.exists(args.stamp):
        with open(args.stamp) as current:
            old = current.read()
    if content == old:
        return 0
    changed = sorted(set(content.splitlines()) ^ set(old.splitlines()))
    names = sorted({line.split("  ", 1)[1] for line in changed})
    print(f"{args.stamp}: inputs changed: {' '.join(names[:6])}{' ...' if len(names) > 6 else ''}")
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp + ".tmp", "w") as out:
        out.write(content)
    os.replace(args.stamp + ".tmp", args.stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
