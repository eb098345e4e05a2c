#!/usr/bin/env python3
"""Source files named by a design file."""

import json
import sys


def main():
    with open(sys.argv[1]) as source:
        design = json.load(source)
    key = sys.argv[2] if len(sys.argv) > 2 else "files"
    print(" ".join(design[key]))


if __name__ == "__main__":
    main()
