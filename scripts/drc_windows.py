"""Counts the die windows that DRC runs of the sign-off command covered, each run with its own seed.

Usage: drc_windows.py OUT_DIR...  (each the --out folder of one `signoff run --only drc --seed N`)

A window is known by the extents of all layers in its clipped GDS, which are the same in every run
that draws it and differ between windows. Prints each run's windows and verdict, and the number of
distinct windows over all runs. Exits 1 when a run has no windows, no readable verdict or a failed drc check.
"""
import glob
import json
import os
import sys

import klayout.db as db


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extents = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        extents.append((info.layer, info.datatype, round(box.left, 3), round(box.bottom, 3),
                        round(box.right, 3), round(box.top, 3)))
    return tuple(sorted(extents)) or None


def main(folders):
    every = set()
    failures = 0
    for folder in folders:
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        keys = {key for key in (window_key(path) for path in paths) if key is not None}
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
        print("{}: {} windows, drc {}".format(folder, len(keys), verdict))
        every |= keys
    print("distinct windows over {} runs: {}".format(len(folders), len(every)))
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
