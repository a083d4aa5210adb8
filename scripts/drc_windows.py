"""Counts the die windows that DRC runs of the sign-off command covered, each run with its own seed.

Usage: drc_windows.py OUT_DIR...  (each the --out folder of one `signoff run --only drc --seed N`)

A window is known by its place on the die's grid of 10 um windows: the die is cut into
ceil(width / 10) columns and ceil(height / 10) rows of equal size. A clipped GDS keeps whole cells,
so their layers run past the window, but the upper vias (layers 35, 45, 55 and 65) are cut at the
window's edge plus a margin of about 0.6 um. Each edge of those layers that lies within 0.8 um of
that margin outside a grid line votes for the window's column or row, and the most votes win.
Prints each run's windows, verdict and new windows, the number of distinct windows over all runs,
and the grid cells that no run reached. Exits 1 when a run has no windows, no readable verdict or a
failed drc check, or when two clipped files of one run fall in the same grid cell.
"""
import collections
import glob
import json
import math
import os
import sys

import klayout.db as db


CUT_LAYERS = {35, 45, 55, 65}
MARGIN = 0.6


def vote(low, high, pitch, count, votes):
    first = (low + MARGIN) / pitch
    if abs(first - round(first)) * pitch < 0.8 and 0 <= round(first) < count:
        votes[round(first)] += 1
    last = (high - MARGIN) / pitch
    if abs(last - round(last)) * pitch < 0.8 and 0 < round(last) <= count:
        votes[round(last) - 1] += 1


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    if die.empty():
        return None, None
    columns = math.ceil(die.width() / 10 - 1e-6)
    rows = math.ceil(die.height() / 10 - 1e-6)
    column_votes = collections.Counter()
    row_votes = collections.Counter()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in CUT_LAYERS:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty() or box.width() > 12 or box.height() > 12:
            continue
        vote(box.left - die.left, box.right - die.left, die.width() / columns, columns, column_votes)
        vote(box.bottom - die.bottom, box.top - die.bottom, die.height() / rows, rows, row_votes)
    if not column_votes or not row_votes:
        return None, (columns, rows)
    return (column_votes.most_common(1)[0][0], row_votes.most_common(1)[0][0]), (columns, rows)


def main(folders):
    every = set()
    grid = None
    failures = 0
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        found = [window_key(path) for path in paths]
        unknown = sum(1 for key, size in found if key is None)
        if unknown:
            print("{}: {} clipped files give no window".format(folder, unknown))
            failures += 1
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
