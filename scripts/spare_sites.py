"""Chooses the places of the spare groups on a routed DEF and writes them as a Tcl list.

Usage: spare_sites.py [--groups N] [--room MASTERS] DEF UNREACHED_WINDOWS OUT_TCL LEF...
       spare_sites.py [--groups N] [--room MASTERS] DEF --no-windows OUT_TCL LEF...

The groups lie on a hexagonal grid over the standard cells, each grid point taken to the nearest
standard cell that keeps clear of the DRC windows that no draw reached, with further groups where a
cell is still too far from one. Of the grids tried, the one with the fewest groups wins. Three more
groups stand beside the register block, the record output and the connection update.

A layout that no DRC draw has seen yet has no such windows, and --no-windows then lets every
standard cell serve as a site. With --groups N each grid is topped up to N groups in all, the three
included, by groups on the cells farthest from one. A grid that needs more is passed over, and the
grid whose farthest cell lies nearest a group wins.

With --room, a comma-separated list of the masters of one group, the tap cells serve as sites too,
since they also line the channels between SRAMs, and a site must have free rows for the group: free sites for twice its area within 4 um in x and y, and a free stretch for each of its
widest cells within 9 um. Without it the legalizer carried the flops of a group in the channel
between two SRAMs 18 um away, where the spare check allows 10 um from the group's centre.
"""
import math
import re
import sys

import numpy

TARGET = 19.5                     # um, leaves 0.5 um of the check's 20 um for legalization
WINDOW_MARGIN = 5.0               # um between a group and an unreached window
ROOM_RADIUS = 4.0                 # um, half the square around a site that holds the group's area twice
WIDE_REACH = 9.0                  # um from a site to a stretch for each widest cell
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


def read_rows(path):
    units = 1000.0
    rows = []
    for line in open(path):
        words = line.split()
        if words[:1] == ["UNITS"]:
            units = float(words[3])
        elif words[:1] == ["ROW"]:
            if len(words) < 11 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                sys.exit(f"spare_sites.py: unparsed row line: {line.strip()}")
            rows.append((float(words[3]) / units, float(words[4]) / units, int(words[7]), float(words[11]) / units))
        elif words[:1] == ["COMPONENTS"]:
            break
    if not rows:
        sys.exit(f"spare_sites.py: no rows in {path}")
    return rows


def room_for_group(path, die, cells, group, sizes, centres):
    """Whether the rows around each centre hold free space for the group."""
    rows = read_rows(path)
    site = rows[0][3]
    heights = sorted({y for _, y, _, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    columns, lines = math.ceil(die[0] / site), math.ceil(die[1] / row_height)
    free = numpy.zeros((lines, columns), dtype=bool)
    for x, y, count, _ in rows:
        free[round(y / row_height), round(x / site):round(x / site) + count] = True
    for _, _, x, y, width, height in cells:
        free[round(y / row_height):round((y + height) / row_height), round(x / site):round((x + width) / site)] = False

    # FREE AREA
    total = numpy.zeros((lines + 1, columns + 1))
    total[1:, 1:] = free.cumsum(axis=0).cumsum(axis=1)
    low_r = numpy.clip(((centres[:, 1] - ROOM_RADIUS) / row_height).astype(int), 0, lines)
    high_r = numpy.clip(((centres[:, 1] + ROOM_RADIUS) / row_height).astype(int), 0, lines)
    low_c = numpy.clip(((centres[:, 0] - ROOM_RADIUS) / site).astype(int), 0, columns)
    high_c = numpy.clip(((centres[:, 0] + ROOM_RADIUS) / site).astype(int), 0, columns)
    area = total[high_r, high_c] - total[low_r, high_c] - total[high_r, low_c] + total[low_r, low_c]
    widths = [round(sizes[master][0] / site) for master in group]

    # STRETCHES FOR THE WIDEST CELLS
    # Each stretch counts in the micron bin of its middle, and a site sees the bins whose middles lie
    # within reach of its own bin's middle.
    widest = max(widths)
    bins = numpy.zeros((math.ceil(die[1]) + 1, math.ceil(die[0]) + 1), dtype=int)
    for line in range(lines):
        edges = numpy.diff(numpy.concatenate(([0], free[line].astype(int), [0])))
        for start, end in zip(numpy.flatnonzero(edges == 1), numpy.flatnonzero(edges == -1)):
            for slot in range((end - start) // widest):
                middle = (start + slot * widest + widest / 2) * site
                bins[int((line + 0.5) * row_height), int(middle)] += 1
    seen = numpy.zeros(bins.shape, dtype=int)
    reach = int(WIDE_REACH)
    for dy in range(-reach, reach + 1):
        for dx in range(-reach, reach + 1):
            if math.hypot(dx, dy) > WIDE_REACH - 0.75:
                continue
            shifted = numpy.roll(numpy.roll(bins, dy, axis=0), dx, axis=1)
            if dy > 0:
                shifted[:dy, :] = 0
            elif dy < 0:
                shifted[dy:, :] = 0
            if dx > 0:
                shifted[:, :dx] = 0
            elif dx < 0:
                shifted[:, dx:] = 0
            seen += shifted
    stretches = seen[centres[:, 1].astype(int), centres[:, 0].astype(int)]

    return (area >= 2 * sum(widths)) & (stretches >= widths.count(widest))


def distances_to_groups(points, groups):
    groups = numpy.asarray(groups)
    nearest = numpy.full(len(points), numpy.inf)
    for gx, gy in groups:
        nearest = numpy.minimum(nearest, numpy.hypot(points[:, 0] - gx, points[:, 1] - gy))
    return nearest


def main():
    arguments = sys.argv[1:]
    wanted = None
    group = None
    while arguments[:1] in (["--groups"], ["--room"]):
        if arguments[0] == "--groups":
            wanted = int(arguments[1])
        else:
            group = arguments[1].split(",")
        arguments = arguments[2:]
    if len(arguments) < 4:
        sys.exit(__doc__)
    def_path, windows_path, out_path = arguments[:3]
    sizes = read_lef_sizes(arguments[3:])
    (die_width, die_height), components = read_def(def_path, sizes)

    logic = [c for c in components if not NOT_LOGIC.match(c[1])]
    centres = numpy.array([(x + w / 2, y + h / 2) for _, _, x, y, w, h in logic])
    points = centres
    if group:
        taps = [c for c in components if c[1].startswith("TAPCELL")]
        points = numpy.vstack([centres, [(x + w / 2, y + h / 2) for _, _, x, y, w, h in taps]])

    # DRC WINDOWS LEFT ALONE
    columns, rows = math.ceil(die_width / 10), math.ceil(die_height / 10)
    pitch_x, pitch_y = die_width / columns, die_height / rows
    eligible = numpy.ones(len(points), dtype=bool)
    windows = [] if windows_path == "--no-windows" else read_windows(windows_path)
    for column, row in windows:
        low_x, high_x = column * pitch_x - WINDOW_MARGIN, (column + 1) * pitch_x + WINDOW_MARGIN
        low_y, high_y = row * pitch_y - WINDOW_MARGIN, (row + 1) * pitch_y + WINDOW_MARGIN
        inside = (points[:, 0] > low_x) & (points[:, 0] < high_x) & (points[:, 1] > low_y) & (points[:, 1] < high_y)
        eligible &= ~inside
    if group:
        for master in group:
            if master not in sizes:
                sys.exit(f"spare_sites.py: no LEF size for {master}")
        eligible &= room_for_group(def_path, (die_width, die_height), components, group, sizes, points)
    candidates = points[eligible]

    def nearest_candidate(x, y):
        return candidates[numpy.argmin(numpy.hypot(candidates[:, 0] - x, candidates[:, 1] - y))]

    def add_group(groups, nearest, site):
        groups.append(site)
        return numpy.minimum(nearest, numpy.hypot(centres[:, 0] - site[0], centres[:, 1] - site[1]))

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
                    nearest = add_group(groups, nearest, site)
                    open_cells &= nearest > TARGET
                if wanted is not None:
                    if len(groups) + len(EXTRA_UNITS) > wanted:
                        continue
                    passed = numpy.zeros(len(centres), dtype=bool)
                    while len(groups) + len(EXTRA_UNITS) < wanted and not passed.all():
                        far = numpy.argmax(numpy.where(passed, -1.0, nearest))
                        passed[far] = True
                        site = tuple(nearest_candidate(*centres[far]))
                        if site not in groups:
                            nearest = add_group(groups, nearest, site)
                score = (len(groups), nearest.max()) if wanted is None else (nearest.max(), len(groups))
                if best is None or score < best[0]:
                    best = (score, groups, spacing, offset_x, offset_y)
    if best is None:
        sys.exit(f"spare_sites.py: every grid needs more than {wanted} groups")
    groups, spacing, offset_x, offset_y = best[1:]
    farthest = distances_to_groups(centres, groups).max()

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
          f"farthest standard cell {farthest:.1f} um from a grid group, {len(candidates)} of {len(points)} cells allowed as sites")


if __name__ == "__main__":
    main()
