"""Chooses the places of the spare groups on a routed DEF and writes them as a Tcl list.

Usage: spare_sites.py DEF UNREACHED_WINDOWS OUT_TCL LEF...

The groups lie on a hexagonal grid over the standard cells, each grid point taken to the nearest
standard cell that keeps clear of the DRC windows that no draw reached, with further groups where a
cell is still too far from one. Of the grids tried, the one with the fewest groups wins. Three more
groups stand beside the register block, the record output and the connection update.
"""
import math
import re
import sys

import numpy

TARGET = 19.5                     # um, leaves 0.5 um of the check's 20 um for legalization
WINDOW_MARGIN = 5.0               # um between a group and an unreached window
NOT_LOGIC = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram)")
EXTRA_UNITS = ["u_control_regs", "u_record_out", "u_conn_update"]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    die = None
    units = 1000.0
    cells = []
    in_components = False
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = place.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    sys.exit(f"spare_sites.py: no LEF size for {master}")
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, width, height))
            elif line.strip().startswith("-"):
                sys.exit(f"spare_sites.py: unparsed component line: {line.strip()}")
    if die is None or not cells:
        sys.exit(f"spare_sites.py: no die area or no components in {path}")
    return die, cells


def read_windows(path):
    windows = []
    for line in open(path):
        line = line.split("#")[0]
        if line.strip():
            match = re.match(r"\s*column\s+(\d+)\s+row\s+(\d+)", line)
            if not match:
                sys.exit(f"spare_sites.py: unparsed window line: {line.strip()}")
            windows.append((int(match.group(1)), int(match.group(2))))
    return windows


def distances_to_groups(points, groups):
    groups = numpy.asarray(groups)
    nearest = numpy.full(len(points), numpy.inf)
    for gx, gy in groups:
        nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - gx, points[:, 1] - gy))
    return nearest


def main():
    def_path, windows_path, out_path = sys.argv[1:4]
    sizes = read_lef_sizes(sys.argv[4:])
    (die_width, die_height), components = read_def(def_path, sizes)

    logic = [c for c in components if not NOT_LOGIC.match(c[1])]
    centres = numpy.array([(x + w / 2, y + h / 2) for _, _, x, y, w, h in logic])

    # DRC WINDOWS LEFT ALONE
    columns, rows = math.ceil(die_width / 10), math.ceil(die_height / 10)
    pitch_x, pitch_y = die_width / columns, die_height / rows
    eligible = numpy.ones(len(centres), dtype=bool)
    for column, row in read_windows(windows_path):
        low_x, high_x = column * pitch_x - WINDOW_MARGIN, (column + 1) * pitch_x + WINDOW_MARGIN
        low_y, high_y = row * pitch_y - WINDOW_MARGIN, (row + 1) * pitch_y + WINDOW_MARGIN
        inside = (centres[:, 0] > low_x) & (centres[:, 0] < high_x) & (centres[:, 1] > low_y) & (centres[:, 1] < high_y)
        eligible &= ~inside
    candidates = centres[eligible]

    def nearest_candidate(x, y):
        return candidates[numpy.argmin(numpy.hypot(candidates[:, 0] - x, candidates[:, 1] - y))]

    # GRID
    best = None
    for spacing in numpy.arange(30.0, 44.0, 1.0):
        row_pitch = spacing * math.sqrt(3) / 2
        for offset_x in (0.0, spacing / 3, 2 * spacing / 3):
            for offset_y in (0.0, row_pitch / 2):
                groups = []
                for index in range(int(die_height / row_pitch) + 2):
                    y = offset_y + index * row_pitch
                    shift = spacing / 2 if index % 2 else 0.0
                    for x in numpy.arange(offset_x + shift, die_width + spacing, spacing):
                        if x > die_width or y > die_height:
                            continue
                        site = nearest_candidate(x, y)
                        if math.hypot(site[0] - x, site[1] - y) < spacing / 2:
                            groups.append(tuple(site))
                groups = sorted(set(groups))
                nearest = distances_to_groups(centres, groups)
                open_cells = nearest > TARGET
                while open_cells.any():
                    far = numpy.argmax(numpy.where(open_cells, nearest, -1.0))
                    site = tuple(nearest_candidate(*centres[far]))
                    open_cells[far] = False
                    if site in groups:
                        continue
                    groups.append(site)
                    nearest = numpy.minimum(nearest, numpy.hypot(centres[:, 0] - site[0], centres[:, 1] - site[1]))
                    open_cells &= nearest > TARGET
                score = (len(groups), nearest.max())
                if best is None or score < best[0]:
                    best = (score, groups, spacing, offset_x, offset_y)
    (count, farthest), groups, spacing, offset_x, offset_y = best

    # GROUPS BESIDE LIKELY FIXES
    extra = []
    for unit in EXTRA_UNITS:
        members = numpy.array([(x + w / 2, y + h / 2) for name, _, x, y, w, h in logic if name.startswith(unit + "/")])
        if not len(members):
            sys.exit(f"spare_sites.py: no cells of {unit}")
        site = nearest_candidate(*members.mean(axis=0))
        extra.append((unit, tuple(site)))

    # ORDER ACROSS THE DIE
    grid = sorted(groups, key=lambda g: (round(g[1] / 10), g[0]))
    with open(out_path, "w") as out:
        out.write(f"# Generated by scripts/spare_sites.py from {def_path}: {len(grid)} grid groups on a hexagonal grid of\n")
        out.write(f"# {spacing:.0f} um (offset {offset_x:.1f}, {offset_y:.1f} um) and {len(extra)} beside likely fixes.\n")
        out.write(f"# Farthest standard cell from a grid group: {farthest:.1f} um.\n")
        out.write("set spare_sites {\n")
        number = 0
        for x, y in grid:
            number += 1
            out.write(f"  {{{number:02d} {x:.3f} {y:.3f} grid}}\n")
        for unit, (x, y) in extra:
            number += 1
            out.write(f"  {{{number:02d} {x:.3f} {y:.3f} {unit}}}\n")
        out.write("}\n")
    print(f"spare_sites.py: {len(grid)} grid groups ({spacing:.0f} um grid), {len(extra)} beside likely fixes, "
          f"farthest standard cell {farthest:.1f} um from a grid group, {len(candidates)} of {len(centres)} cells allowed as sites")


if __name__ == "__main__":
    main()
