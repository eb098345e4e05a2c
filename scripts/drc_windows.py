"""Count the DRC windows that several sign-off draws judged together.

Sign-off's DRC deck runs on a sample of windows, each clipped into drc/windowN.gds of its run
folder, and does not report which windows it drew. This script takes the centre of each clip (the
median centre of its layers' extents, leaving out layers wider than 20 um, which span the die) and
counts the windows of each draw, those shared between draws and the distinct ones. It is a
measurement of coverage, not a check. Run it with the Python that has the klayout module:

    $PYTHON_EXE scripts/drc_windows.py RUN1/drc RUN2/drc ...
"""

import glob
import statistics
import sys

import klayout.db as db


def centres(folder):
    """Centres of the window clips in one draw's folder, in um."""
    found = set()
    files = sorted(glob.glob(f"{folder}/window*.gds"))
    if not files:
        sys.exit(f"FAIL: no window clips in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        xs, ys = [], []
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if box.empty() or box.width() > 20 or box.height() > 20:
                continue
            xs.append(box.center().x)
            ys.append(box.center().y)
        if not xs:
            sys.exit(f"FAIL: {path} has no layer within a window's size")
        found.add((round(statistics.median(xs)), round(statistics.median(ys))))
    return found


def main():
    folders = sys.argv[1:]
    if len(folders) < 1:
        sys.exit("usage: drc_windows.py DRAW_FOLDER...")
    draws = [centres(folder) for folder in folders]
    for folder, draw in zip(folders, draws):
        print(f"{len(draw)} windows in {folder}")
    for first in range(len(draws)):
        for second in range(first + 1, len(draws)):
            print(f"draws {first + 1} and {second + 1} share {len(draws[first] & draws[second])}")
    print(f"distinct windows: {len(set().union(*draws))}")


if __name__ == "__main__":
    main()
