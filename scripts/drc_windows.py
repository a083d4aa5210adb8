"""Counts the die windows that DRC runs of the sign-off command covered, each run with its own seed.

Usage: drc_windows.py OUT_DIR...  (each the --out folder of one `signoff run --only drc --seed N`)

A window is known by its place on the die's grid of 10 um windows: the die is cut into
ceil(width / 10) columns and ceil(height / 10) rows of equal size, and the window is the cell of
that grid which holds the median centre of those layers of its clipped GDS whose extents are under
12 um each way. Straps and long wires are kept whole in a clipped file, so wider layers are passed. Prints each
run's windows, verdict and new windows, the number of distinct windows over all runs, and the grid
cells that no run reached. Exits 1 when a run has no windows, no readable verdict or a failed drc
check, or when two clipped files of one run fall in the same grid cell.
"""
import glob
import json
import math
import os
import sys

import klayout.db as db


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    centres = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty() and box.width() < 12 and box.height() < 12:
            centres.append(box.center())
    if not centres or die.empty():
        return None, None
    x = sorted(point.x for point in centres)[len(centres) // 2]
    y = sorted(point.y for point in centres)[len(centres) // 2]
    columns = math.ceil(die.width() / 10 - 1e-6)
    rows = math.ceil(die.height() / 10 - 1e-6)
    column = min(columns - 1, int((x - die.left) / (die.width() / columns)))
    row = min(rows - 1, int((y - die.bottom) / (die.height() / rows)))
    return (column, row), (columns, rows)


def main(folders):
    every = set()
    grid = None
    failures = 0
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        found = [window_key(path) for path in paths]
        keys = {key for key, size in found if key is not None}
        for key, size in found:
            if size is not None:
                grid = size
        if len(keys) != len(paths):
            print("{}: {} clipped files give {} grid cells".format(folder, len(paths), len(keys)))
            failures += 1
        verdict = "no report"
        try:
            with open(os.path.join(folder, "report.json")) as stream:
                check = json.load(stream)["checks"]["drc"]
            markers = check["figures"]["drc_violations"]["value"]
            passed = sum(1 for item in check["items"] if item["status"] == "pass")
            verdict = "{}, {} of {} items passed, {} markers beyond stock rules".format(
                check["status"], passed, len(check["items"]), markers)
            if check["status"] != "pass":
                failures += 1
        except (OSError, KeyError, TypeError, ValueError) as error:
            verdict = "no readable verdict ({!r})".format(error)
            failures += 1
        if not keys:
            failures += 1
        print("{}: {} windows, {} new, drc {}".format(folder, len(keys), len(keys - every), verdict))
        every |= keys
    print("distinct windows over {} runs: {}".format(len(folders), len(every)))
    if grid is not None:
        columns, rows = grid
        missing = [(c, r) for r in range(rows) for c in range(columns) if (c, r) not in every]
        print("grid of {} columns by {} rows, {} windows; not reached: {}".format(
            columns, rows, columns * rows, len(missing)))
        for r in range(rows):
            cells = [c for c in range(columns) if (c, r) not in every]
            if cells:
                print("  row {:2d}: columns {}".format(r, " ".join(str(c) for c in cells)))
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
