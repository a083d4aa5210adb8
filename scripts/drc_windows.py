"""Counts the die windows that DRC runs of the sign-off command covered, each run with its own seed.

Usage: drc_windows.py [--def DEF] OUT_DIR...  (each the --out folder of one `signoff run --only drc --seed N`)

A window is known by its place on the die's grid of 10 um windows: the die is cut into
ceil(width / 10) columns and ceil(height / 10) rows of equal size. A clipped GDS keeps whole cells,
so their layers run past the window, but the upper vias (layers 35, 45, 55 and 65) are cut at the
window's edge plus a margin of about 0.6 um. Each edge of those layers that lies within 0.8 um of
that margin outside a grid line votes for the window's column or row, and the most votes win. A
window with no such edge, most often one over an SRAM macro, takes the column and row whose window
with its margin holds every box of those layers, the nearest to their centre where several do.
Prints each run's windows, verdict and new windows, the number of distinct windows over all runs,
and the grid cells that no run reached. Exits 1 when a run has no windows, no readable verdict or a
failed drc check, or when two clipped files of one run fall in the same grid cell. With --def, each window that
no run reached is printed with the share of it that the SRAM macros of that DEF cover, from the
macros' LEF sizes in the flow's platform.
"""
import collections
import glob
import json
import math
import re
import os
import sys

import klayout.db as db


CUT_LAYERS = {35, 45, 55, 65}
MARGIN = 0.6
WINDOW = 10


def grid_shape(width, height):
    return math.ceil(width / WINDOW - 1e-6), math.ceil(height / WINDOW - 1e-6)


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
    columns, rows = grid_shape(die.width(), die.height())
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
    if column_votes and row_votes:
        return (column_votes.most_common(1)[0][0], row_votes.most_common(1)[0][0]), (columns, rows)
    cuts = [top.dbbox_per_layer(index) for index in layout.layer_indexes()
            if layout.get_info(index).layer in CUT_LAYERS and not top.dbbox_per_layer(index).empty()]
    cuts = [box for box in cuts if box.width() <= 12 and box.height() <= 12]
    if not cuts:
        return None, (columns, rows)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    slack = MARGIN + 0.2

    def holding(low, high, pitch, count):
        return [i for i in range(count) if i * pitch - slack <= low and (i + 1) * pitch + slack >= high]

    left = min(box.left for box in cuts) - die.left
    right = max(box.right for box in cuts) - die.left
    bottom = min(box.bottom for box in cuts) - die.bottom
    top_edge = max(box.top for box in cuts) - die.bottom
    column_choices = holding(left, right, pitch_x, columns)
    row_choices = holding(bottom, top_edge, pitch_y, rows)
    if not column_choices or not row_choices:
        return None, (columns, rows)
    column = min(column_choices, key=lambda i: abs((i + 0.5) * pitch_x - (left + right) / 2))
    row = min(row_choices, key=lambda i: abs((i + 0.5) * pitch_y - (bottom + top_edge) / 2))
    return (column, row), (columns, rows)


def macro_boxes(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = {}
    boxes = []
    for master, x, y, orient in re.findall(r"- \S+ (fakeram\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text):
        if master not in sizes:
            lef = open(os.path.join(lef_dir, master + ".lef")).read()
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups()
            sizes[master] = (float(width), float(height))
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        boxes.append(db.DBox(left, bottom, left + width, bottom + height))
    if not boxes:
        raise SystemExit("drc_windows.py: no SRAM macro in " + def_path)
    return boxes


def read_draw(folder):
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    found = [window_key(path) for path in paths]
    problems = []
    unknown = sum(1 for key, size in found if key is None)
    if unknown:
        problems.append("{}: {} clipped files give no window".format(folder, unknown))
    keys = {key for key, size in found if key is not None}
    grid = None
    for key, size in found:
        if size is not None:
            grid = size
    die_size = None
    if paths:
        layout = db.Layout()
        layout.read(paths[0])
        box = layout.top_cell().dbbox()
        die_size = (box.width(), box.height())
    if len(keys) != len(paths):
        problems.append("{}: {} clipped files give {} grid cells".format(folder, len(paths), len(keys)))
    verdict = "no report"
    failed = False
    try:
        with open(os.path.join(folder, "report.json")) as stream:
            check = json.load(stream)["checks"]["drc"]
        markers = check["figures"]["drc_violations"]["value"]
        passed = sum(1 for item in check["items"] if item["status"] == "pass")
        verdict = "{}, {} of {} items passed, {} markers beyond stock rules".format(
            check["status"], passed, len(check["items"]), markers)
        failed = check["status"] != "pass"
    except (OSError, KeyError, TypeError, ValueError) as error:
        verdict = "no readable verdict ({!r})".format(error)
        failed = True
    failures = len(problems) + (1 if failed else 0) + (0 if keys else 1)
    return keys, grid, die_size, verdict, problems, failures


def main(folders, def_path=None):
    every = set()
    grid = None
    die_size = None
    failures = 0
    for folder in folders:
        keys, draw_grid, draw_die, verdict, problems, draw_failures = read_draw(folder)
        for line in problems:
            print(line)
        failures += draw_failures
        if draw_grid is not None:
            grid = draw_grid
        if die_size is None:
            die_size = draw_die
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
        if def_path and missing:
            boxes = macro_boxes(def_path)
            width, height = die_size
            shares = []
            for c, r in missing:
                window = db.DBox(c * width / columns, r * height / rows, (c + 1) * width / columns, (r + 1) * height / rows)
                region = db.Region()
                for box in boxes:
                    region.insert(db.Box.from_dbox((box & window) * 1000))
                region.merge()
                shares.append(region.area() / 1e6 / window.area())
            print("not reached, share under SRAM macros: {} all covered, {} over half, {} half or less".format(
                sum(1 for share in shares if share > 0.999), sum(1 for share in shares if 0.5 < share <= 0.999),
                sum(1 for share in shares if share <= 0.5)))
            for (c, r), share in zip(missing, shares):
                print("  column {:2d} row {:2d}: {:.0f}% under macros".format(c, r, 100 * share))
    return 1 if failures else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    def_path = None
    if arguments[:1] == ["--def"] and len(arguments) > 1:
        def_path = arguments[1]
        arguments = arguments[2:]
    if not arguments:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(arguments, def_path))
