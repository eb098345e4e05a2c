#!/usr/bin/env python3
"""Pin openings in a block's abstract."""

import argparse
import re
import sys


def subtract(rect, hole):
    """Pieces of rect outside hole."""
    x0, y0, x1, y1 = rect
    h0, k0, h1, k1 = hole
    if h0 >= x1 or h1 <= x0 or k0 >= y1 or k1 <= y0:
        return [rect]
    pieces = []
    if k0 > y0:
        pieces.append((x0, y0, x1, k0))
    if k1 < y1:
        pieces.append((x0, k1, x1, y1))
    low, high = max(y0, k0), min(y1, k1)
    if h0 > x0:
        pieces.append((x0, low, h0, high))
    if h1 < x1:
        pieces.append((h1, low, x1, high))
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="abstract to rewrite in place")
    # A closed obstruction counts as wide metal: M4 and M5 keep 72 nm from a shape over 25 nm wide.
    # A wire that ends on a pin reaches up to 23 nm past the pin's inner end for its via or end cap.
    parser.add_argument("--side", type=float, default=0.072, help="room beside each pin along the edge, um")
    parser.add_argument("--depth", type=float, default=0.12, help="room inward of each pin, um")
    args = parser.parse_args()

    with open(args.lef) as source:
        text = source.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    width, height = float(size.group(1)), float(size.group(2))

    # Cut an opening around each pin at the edge, from the edge to just inside the pin
    holes = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x0, y0, x1, y1 = map(float, words[1:5])
                if y1 >= height - 1e-6:
                    hole = (x0 - args.side, y0 - args.depth, x1 + args.side, height)
                elif y0 <= 1e-6:
                    hole = (x0 - args.side, 0.0, x1 + args.side, y1 + args.depth)
                elif x0 <= 1e-6:
                    hole = (0.0, y0 - args.side, x1 + args.depth, y1 + args.side)
                elif x1 >= width - 1e-6:
                    hole = (x0 - args.depth, y0 - args.side, width, y1 + args.side)
                else:
                    continue
                holes.setdefault(layer, []).append(hole)

    # Rewrite the obstructions without the openings
    start = text.index("  OBS")
    end = text.index("  END", start)
    lines = ["  OBS"]
    layer = None
    cut = 0
    for line in text[start:end].splitlines()[1:]:
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            lines.append(line)
            continue
        if words[:1] != ["RECT"]:
            lines.append(line)
            continue
        pieces = [tuple(map(float, words[1:5]))]
        for hole in holes.get(layer, []):
            pieces = [piece for rect in pieces for piece in subtract(rect, hole)]
        if len(pieces) != 1 or pieces[0] != tuple(map(float, words[1:5])):
            cut += 1
        for x0, y0, x1, y1 in pieces:
            lines.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    with open(args.lef, "w") as out:
        out.write(text[:start] + "\n".join(lines) + "\n" + text[end:])
    count = sum(len(value) for value in holes.values())
    print(f"{args.lef}: {count} pin openings, {cut} obstructions cut")
    return 0


if __name__ == "__main__":
    sys.exit(main())
