"""Lists the DRC windows in which two DEFs of one die differ in cells or wires.

Usage: changed_windows.py [--lef LEF]... [--require-reached] BEFORE_DEF AFTER_DEF [--reached OUT_DIR...]

The windows are those of drc_windows.py, on the grid of the die in the DEFs. A component that was
added, removed, moved, turned or given another master marks every window its placed box touches, in
both DEFs. Filler, decap and tap cells are counted apart from the other cells. For each net (special
nets included) whose routing statements differ, the wire segments, vias and rectangles found in only
one of the two DEFs mark the windows that their boxes touch; a wire's box is widened by half its
width, or by its given extension, on every side. Cell sizes, default wire widths and fixed vias come
from the LEF files (by default every LEF of the flow's ASAP7 platform), generated vias and
non-default rules from the DEFs themselves.

Each --reached folder is the --out folder of one draw of the sign-off DRC check, read as
drc_windows.py reads it, and every changed window is marked as reached by some draw or not.
Exits 1 when a DEF cannot be read in full, when the DEFs differ but no changed cell or wire is found,
when a draw cannot be read or lies on another grid, and with --require-reached when a changed window
was reached by no draw.
"""
import argparse
import collections
import glob
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import drc_windows  # noqa: E402


FILLER_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS",
            "REGIONS", "GROUPS", "BLOCKAGES", "FILLS", "SCANCHAINS", "STYLES", "SLOTS")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
ROUTE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NAMED_BLOCKS = ("MACRO", "LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE")
PLAIN_BLOCKS = ("PROPERTYDEFINITIONS", "UNITS", "SPACING")
NET_FIELDS = ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "SHIELDNET", "VOLTAGE", "FREQUENCY")
VIARULE_FIELDS = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                  "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}

LEF_VIAS = {}
LEF_WIDTHS = {}


class DefError(Exception):
    pass


# LEF

def read_lefs(paths):
    sizes = {}
    widths = {}
    vias = {}
    for path in paths:
        block = None
        name = None
        layer = None
        via_box = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise DefError("cannot read LEF {}: {}".format(path, error))
        for line in lines:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] in NAMED_BLOCKS and len(words) > 1:
                    block, name = words[0], words[1]
                    via_box = None
                elif words[0] in PLAIN_BLOCKS:
                    block, name = words[0], words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                if block == "VIA" and via_box is not None:
                    vias[name] = via_box
                block = None
                continue
            if block == "MACRO" and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                if sizes.get(name, size) != size:
                    raise DefError("LEF {} gives {} another size".format(path, name))
                sizes[name] = size
            elif block == "LAYER" and words[0] == "WIDTH" and len(words) == 3 and name not in widths:
                widths[name] = float(words[1])
            elif block == "VIA" and words[0] == "LAYER":
                layer = words[1]
            elif block == "VIA" and words[0] == "RECT" and layer is not None:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                via_box = box if via_box is None else union(via_box, box)
    return sizes, widths, vias


def platform_lefs():
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    paths = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not paths:
        raise DefError("no LEF in " + folder)
    return paths


# GEOMETRY

def union(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))


def orient_box(box, orient):
    x1, y1, x2, y2 = box
    if orient in ("E", "W", "FE", "FW"):
        x1, y1, x2, y2 = -y2, x1, -y1, x2
        if orient in ("W", "FW"):
            x1, y1, x2, y2 = -x2, -y2, -x1, -y1
        if orient in ("FE", "FW"):
            x1, x2 = -x2, -x1
        return (x1, y1, x2, y2)
    if orient in ("S", "FS"):
        x1, y1, x2, y2 = -x2, -y2, -x1, -y1
    if orient in ("FN", "FS"):
        x1, x2 = -x2, -x1
    return (x1, y1, x2, y2)


# DEF READING

def statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            elif word.endswith(";"):
                words.append(word[:-1])
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


class Section:
    def __init__(self, lines, name, digest):
        self.lines = lines
        self.name = name
        self.digest = digest
        self.closed = False
        self.count = 0

    def __iter__(self):
        for line in self.lines:
            self.count += 1
            self.digest.update(line.encode())
            if line.split()[:2] == ["END", self.name]:
                self.closed = True
                return
            yield line


class DefFile:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.nets = {}
        self.special = {}
        self.vias = {}
        self.rules = {}
        self.digests = {}
        self.declared = {}
        self.component_count = 0
        self.pin_count = 0
        self.read()

    def fail(self, message):
        raise DefError("{}: {}".format(self.path, message))

    def read(self):
        try:
            stream = open(self.path)
        except OSError as error:
            self.fail("cannot read: {}".format(error))
        try:
            self.read_lines(stream)
        except UnicodeDecodeError as error:
            self.fail("not a text file ({})".format(error))
        finally:
            stream.close()

    def read_lines(self, stream):
        ended = False
        header = hashlib.md5()
        with stream:
            lines = iter(stream)
            number = 0
            for line in lines:
                number += 1
                words = line.split()
                if not words:
                    continue
                if ended:
                    self.fail("text after END DESIGN on line {}".format(number))
                if words[0] == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                    continue
                if words[0] in SECTIONS:
                    name = words[0]
                    if name in self.declared:
                        self.fail("second {} section".format(name))
                    try:
                        self.declared[name] = int(words[1])
                    except (IndexError, ValueError):
                        self.fail("line {}: {}".format(number, line.strip()))
                    digest = hashlib.md5(line.encode())
                    body = Section(lines, name, digest)
                    self.read_section(name, body)
                    if not body.closed:
                        self.fail("{} section has no END {}".format(name, name))
                    number += body.count
                    self.digests[name] = digest.hexdigest()
                    continue
                header.update(line.encode())
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        self.fail("DIEAREA is not a rectangle")
                    self.die = (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))
        self.digests["header"] = header.hexdigest()
        if not ended:
            self.fail("no END DESIGN, the file is cut short")
        if self.units is None or self.die is None:
            self.fail("no UNITS or DIEAREA")
        for name in ("COMPONENTS", "NETS"):
            if name not in self.declared:
                self.fail("no {} section".format(name))
        counts = {"VIAS": len(self.vias), "NONDEFAULTRULES": len(self.rules), "COMPONENTS": self.component_count,
                  "SPECIALNETS": len(self.special), "NETS": len(self.nets), "PINS": self.pin_count}
        for name, count in counts.items():
            if name in self.declared and self.declared[name] != count:
                self.fail("{} declares {} but holds {}".format(name, self.declared[name], count))

    def read_section(self, name, body):
        if name == "VIAS":
            for words in statements(body):
                self.read_via(words)
        elif name == "NONDEFAULTRULES":
            for words in statements(body):
                self.read_rule(words)
        elif name == "COMPONENTS":
            for words in statements(body):
                self.read_component(words)
        elif name == "PINS":
            self.pin_count = sum(1 for words in statements(body) if words[:1] == ["-"])
        elif name in ("NETS", "SPECIALNETS"):
            store = self.nets if name == "NETS" else self.special
            for words in statements(body):
                if words[0] != "-" or len(words) < 2:
                    self.fail("{} statement without a name: {}".format(name, " ".join(words[:6])))
                if words[1] in store:
                    self.fail("net {} given twice".format(words[1]))
                store[words[1]] = " ".join(words[2:])
                route_segments(words[2:], name == "SPECIALNETS", self)
        else:
            for line in body:
                pass

    def read_via(self, words):
        if words[0] != "-" or len(words) < 2:
            self.fail("VIAS statement without a name: " + " ".join(words[:6]))
        name = words[1]
        rest = words[2:]
        box = None
        try:
            if "VIARULE" in rest:
                values = {}
                index = 0
                while index < len(rest):
                    if rest[index] == "+":
                        key = rest[index + 1]
                        count = VIARULE_FIELDS.get(key)
                        if count is None:
                            self.fail("via {} has an unknown field {}".format(name, key))
                        values[key] = rest[index + 2:index + 2 + count]
                        index += 2 + count
                    else:
                        self.fail("via {} has an unparsed word {}".format(name, rest[index]))
                cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
                space_x, space_y = (int(value) for value in values["CUTSPACING"])
                rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
                bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
                origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
                offsets = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
                half_x = (columns * cut_x + (columns - 1) * space_x) / 2
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2
                box = (-half_x, -half_y, half_x, half_y)
                for enclosure_x, enclosure_y, offset_x, offset_y in (
                        (bottom_x, bottom_y, offsets[0], offsets[1]), (top_x, top_y, offsets[2], offsets[3])):
                    box = union(box, (-half_x - enclosure_x + offset_x, -half_y - enclosure_y + offset_y,
                                      half_x + enclosure_x + offset_x, half_y + enclosure_y + offset_y))
                box = (box[0] + origin_x, box[1] + origin_y, box[2] + origin_x, box[3] + origin_y)
            else:
                index = 0
                while index < len(rest):
                    if rest[index:index + 2] == ["+", "RECT"] and rest[index + 3] == "(" and rest[index + 10] == ")":
                        x1, y1, x2, y2 = (int(rest[i]) for i in (index + 4, index + 5, index + 8, index + 9))
                        part = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                        box = part if box is None else union(box, part)
                        index += 11
                    elif rest[index:index + 2] == ["+", "POLYGON"]:
                        index += 3
                        while index < len(rest) and rest[index] == "(":
                            x, y = int(rest[index + 1]), int(rest[index + 2])
                            box = (x, y, x, y) if box is None else union(box, (x, y, x, y))
                            index += 4
                    else:
                        self.fail("via {} has an unparsed word {}".format(name, rest[index]))
        except (KeyError, IndexError, ValueError) as error:
            self.fail("via {} cannot be read ({!r})".format(name, error))
        if box is None:
            self.fail("via {} has no shape".format(name))
        self.vias[name] = box

    def read_rule(self, words):
        if words[0] != "-" or len(words) < 2:
            self.fail("NONDEFAULTRULES statement without a name: " + " ".join(words[:6]))
        widths = {}
        rest = words[2:]
        for index, word in enumerate(rest):
            if word == "LAYER" and index + 3 < len(rest) and rest[index + 2] == "WIDTH":
                widths[rest[index + 1]] = int(rest[index + 3])
        self.rules[words[1]] = widths

    def read_component(self, words):
        if words[0] != "-" or len(words) < 3:
            self.fail("COMPONENTS statement without a name: " + " ".join(words[:6]))
        self.component_count += 1
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")" or words[index + 5] not in ORIENTS:
                        raise ValueError(word)
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                except (IndexError, ValueError):
                    self.fail("component {} has an unreadable place".format(name))
        self.components[name] = (master, place)


# ROUTING

def route_segments(words, special, owner):
    segments = []
    index = 0
    rule = None
    count = len(words)
    while index < count:
        word = words[index]
        if word == "(":
            end = index
            while end < count and words[end] != ")":
                end += 1
            if end == count:
                owner.fail("net connection without a closing parenthesis: " + " ".join(words[index:index + 6]))
            index = end + 1
            continue
        if word != "+" or index + 1 == count:
            owner.fail("unparsed word {} in a net statement".format(word))
        key = words[index + 1]
        index += 2
        if key in NET_FIELDS:
            index += 1
        elif key == "FIXEDBUMP":
            pass
        elif key == "NONDEFAULTRULE":
            rule = words[index]
            if rule not in owner.rules:
                owner.fail("net uses an unknown non-default rule " + rule)
            index += 1
        elif key == "PROPERTY":
            while index < count and words[index] != "+":
                index += 1
        elif key in ROUTE_STATUS:
            index = route(words, index, special, rule, owner, segments)
        else:
            owner.fail("unknown net field + " + key)
    return segments


def route(words, index, special, rule, owner, segments):
    count = len(words)
    while True:
        if index >= count:
            owner.fail("routing statement ends without a layer")
        layer = words[index]
        index += 1
        width = None
        shape = None
        taper = None
        if special:
            try:
                width = int(words[index])
            except (IndexError, ValueError):
                owner.fail("special wire on {} without a width".format(layer))
            index += 1
            while index + 1 < count and words[index] == "+" and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                if words[index + 1] == "SHAPE":
                    shape = words[index + 2]
                index += 3
        else:
            while index < count and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
                if words[index] == "TAPER":
                    taper = "default"
                    index += 1
                else:
                    if words[index] == "TAPERRULE":
                        taper = words[index + 1]
                    index += 2
            width = wire_width(layer, rule, taper, owner)
        last = None
        virtual = False
        while index < count and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                try:
                    end = words.index(")", index)
                except ValueError:
                    owner.fail("routing point without a closing parenthesis")
                values = words[index + 1:end]
                if len(values) not in (2, 3):
                    owner.fail("routing point ( {} )".format(" ".join(values)))
                x = last[0] if values[0] == "*" and last else values[0]
                y = last[1] if values[1] == "*" and last else values[1]
                try:
                    point = (int(x), int(y))
                    extension = int(values[2]) if len(values) == 3 else None
                except ValueError:
                    owner.fail("routing point ( {} )".format(" ".join(values)))
                if last is not None and not virtual:
                    ends = tuple(sorted((last, point)))
                    segments.append(("wire", layer, width, shape, extension) + ends[0] + ends[1])
                last = point
                virtual = False
                index = end + 1
            elif word == "VIRTUAL":
                virtual = True
                index += 1
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                if last is None or words[index + 1] != "(" or words[index + 6] != ")":
                    owner.fail("RECT without a point or with an unreadable box")
                try:
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                except ValueError:
                    owner.fail("RECT with an unreadable box")
                segments.append(("rect", layer, last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                                 last[0] + max(dx1, dx2), last[1] + max(dy1, dy2)))
                index += 7
            elif word in owner.vias or word in LEF_VIAS:
                if last is None:
                    owner.fail("via {} without a point".format(word))
                orient = "N"
                if index + 1 < count and words[index + 1] in ORIENTS:
                    orient = words[index + 1]
                    index += 1
                segments.append(("via", word, orient) + last)
                index += 1
            else:
                owner.fail("unparsed word {} in the routing on {}".format(word, layer))
        if index < count and words[index] == "NEW":
            index += 1
            continue
        return index


def wire_width(layer, rule, taper, owner):
    name = taper if taper not in (None, "default") else (rule if taper is None else None)
    if name is not None:
        widths = owner.rules.get(name)
        if widths is None:
            owner.fail("unknown taper rule " + name)
        if layer in widths:
            return widths[layer]
    if layer not in LEF_WIDTHS:
        owner.fail("no width for layer " + layer)
    return round(LEF_WIDTHS[layer] * owner.units)


def segment_box(segment, owner):
    kind = segment[0]
    if kind == "wire":
        width, extension = segment[2], segment[4]
        x1, y1, x2, y2 = segment[5:9]
        grow = max(width / 2, extension or 0)
        return (x1 - grow, y1 - grow, x2 + grow, y2 + grow)
    if kind == "rect":
        return segment[2:6]
    name, orient, x, y = segment[1:5]
    if name in owner.vias:
        box = owner.vias[name]
    else:
        box = tuple(value * owner.units for value in LEF_VIAS[name])
    x1, y1, x2, y2 = orient_box(box, orient)
    return (x + x1, y + y1, x + x2, y + y2)


# COMPARISON

def component_box(master, place, sizes, owner):
    if master not in sizes:
        owner.fail("no LEF size for master " + master)
    width, height = (round(value * owner.units) for value in sizes[master])
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def is_filler(master):
    return master.startswith(FILLER_PREFIXES)


class Grid:
    def __init__(self, die, units):
        self.die = die
        self.width = (die[2] - die[0]) / units
        self.height = (die[3] - die[1]) / units
        self.columns, self.rows = drc_windows.grid_shape(self.width, self.height)
        self.pitch_x = (die[2] - die[0]) / self.columns
        self.pitch_y = (die[3] - die[1]) / self.rows

    def windows(self, box):
        def span(low, high, origin, pitch, count):
            first = int((low - origin) // pitch)
            last = int(-((origin - high) // pitch)) - 1
            return range(max(first, 0), min(max(last, first), count - 1) + 1)
        return [(column, row)
                for column in span(box[0], box[2], self.die[0], self.pitch_x, self.columns)
                for row in span(box[1], box[3], self.die[1], self.pitch_y, self.rows)]


def compare(before, after, sizes):
    changes = collections.defaultdict(lambda: {"cells": set(), "fillers": set(), "segments": 0, "nets": set()})
    kinds = collections.Counter()
    grid = Grid(after.die, after.units)
    outside = 0

    def mark(box, key, value):
        nonlocal outside
        if box[2] <= grid.die[0] or box[0] >= grid.die[2] or box[3] <= grid.die[1] or box[1] >= grid.die[3]:
            outside += 1
        for window in grid.windows(box):
            if key == "segments":
                changes[window]["segments"] += 1
                changes[window]["nets"].add(value)
            else:
                changes[window][key].add(value)

    for name in sorted(set(before.components) | set(after.components)):
        old = before.components.get(name)
        new = after.components.get(name)
        if old == new:
            continue
        masters = [entry[0] for entry in (old, new) if entry is not None]
        filler = all(is_filler(master) for master in masters)
        if old is None:
            kind = "added"
        elif new is None:
            kind = "removed"
        elif old[0] != new[0]:
            kind = "changed master"
        else:
            kind = "moved"
        kinds[("fillers" if filler else "cells", kind)] += 1
        for entry, owner in ((old, before), (new, after)):
            if entry is not None and entry[1] is not None:
                mark(component_box(entry[0], entry[1], sizes, owner), "fillers" if filler else "cells", name)

    text_only = 0
    for label, old_nets, new_nets in (("nets", before.nets, after.nets), ("special nets", before.special, after.special)):
        special = label == "special nets"
        for name in sorted(set(old_nets) | set(new_nets)):
            old_text = old_nets.get(name)
            new_text = new_nets.get(name)
            if old_text == new_text:
                continue
            old_segments = collections.Counter(
                route_segments(old_text.split(), special, before) if old_text is not None else [])
            new_segments = collections.Counter(
                route_segments(new_text.split(), special, after) if new_text is not None else [])
            gone = old_segments - new_segments
            came = new_segments - old_segments
            if not gone and not came:
                text_only += 1
                continue
            kinds[(label, "added" if old_text is None else "removed" if new_text is None else "rerouted")] += 1
            kinds[("segments", "only before")] += sum(gone.values())
            kinds[("segments", "only after")] += sum(came.values())
            for segments, owner in ((gone, before), (came, after)):
                for segment, number in segments.items():
                    box = segment_box(segment, owner)
                    for _ in range(number):
                        mark(box, "segments", (label, name))
    return grid, changes, kinds, text_only, outside


# REPORT

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--lef", action="append", default=None, help="LEF file, repeatable")
    parser.add_argument("--reached", nargs="+", default=[], action="extend", help="--out folders of DRC draws")
    parser.add_argument("--require-reached", action="store_true")
    arguments = parser.parse_args()
    if arguments.require_reached and not arguments.reached:
        parser.error("--require-reached needs --reached folders")

    try:
        sizes, widths, vias = read_lefs(arguments.lef or platform_lefs())
        LEF_WIDTHS.update(widths)
        LEF_VIAS.update(vias)
        before = DefFile(arguments.before)
        after = DefFile(arguments.after)
        if before.die != after.die or before.units != after.units:
            raise DefError("the DEFs have different dies or units: {} and {}".format(before.die, after.die))
        grid, changes, kinds, text_only, outside = compare(before, after, sizes)
    except DefError as error:
        print("FAIL: {}".format(error))
        return 1

    for owner in (before, after):
        print("{}: {} components, {} nets, {} special nets".format(
            owner.path, len(owner.components), len(owner.nets), len(owner.special)))
    print("grid of {} columns by {} rows, windows of {:.2f} x {:.2f} um".format(
        grid.columns, grid.rows, grid.pitch_x / after.units, grid.pitch_y / after.units))
    for group in ("cells", "fillers"):
        print("{}: {} added, {} removed, {} moved, {} changed master".format(
            "changed cells" if group == "cells" else "changed filler cells",
            *(kinds[(group, kind)] for kind in ("added", "removed", "moved", "changed master"))))
    for group in ("nets", "special nets"):
        print("{}: {} rerouted, {} added, {} removed".format(
            group, *(kinds[(group, kind)] for kind in ("rerouted", "added", "removed"))))
    print("wire segments, vias and rectangles: {} only in the first DEF, {} only in the second".format(
        kinds[("segments", "only before")], kinds[("segments", "only after")]))
    if text_only:
        print("nets whose statements differ with the same routing: {}".format(text_only))
    if outside:
        print("changed shapes outside the die: {}".format(outside))

    differing = [name for name in sorted(set(before.digests) | set(after.digests))
                 if before.digests.get(name) != after.digests.get(name)]
    if not changes and differing:
        print("FAIL: the DEFs differ ({}) but no changed cell or wire was found".format(", ".join(differing)))
        return 1

    reached = None
    failures = 0
    if arguments.reached:
        reached = set()
        for folder in arguments.reached:
            keys, draw_grid, draw_die, verdict, problems, draw_failures = drc_windows.read_draw(folder)
            for line in problems:
                print("FAIL: " + line)
            if draw_failures:
                print("FAIL: {}: draw cannot be counted, drc {}".format(folder, verdict))
                failures += 1
            if draw_grid is not None and draw_grid != (grid.columns, grid.rows):
                print("FAIL: {}: grid of {} by {} windows, not the DEF's".format(folder, *draw_grid))
                failures += 1
            if draw_die is not None and (abs(draw_die[0] - grid.width) > 0.002 or abs(draw_die[1] - grid.height) > 0.002):
                print("FAIL: {}: die of {:.3f} x {:.3f} um, not the DEF's".format(folder, *draw_die))
                failures += 1
            reached |= keys
        print("windows reached by {} draws: {}".format(len(arguments.reached), len(reached)))

    print("column row  cells fillers segments  nets" + ("  reached" if reached is not None else ""))
    unreached = []
    for column, row in sorted(changes, key=lambda key: (key[1], key[0])):
        change = changes[(column, row)]
        line = "{:6d} {:3d} {:6d} {:7d} {:8d} {:5d}".format(
            column, row, len(change["cells"]), len(change["fillers"]), change["segments"], len(change["nets"]))
        if reached is not None:
            line += "  yes" if (column, row) in reached else "  NO"
            if (column, row) not in reached:
                unreached.append((column, row))
        print(line)

    with_cells_or_wires = [key for key, change in changes.items() if change["cells"] or change["segments"]]
    print("changed windows: {} of {} ({} with cells or wires, {} with filler cells only)".format(
        len(changes), grid.columns * grid.rows, len(with_cells_or_wires), len(changes) - len(with_cells_or_wires)))
    if reached is not None:
        print("changed windows reached by no draw: {} ({} with cells or wires)".format(
            len(unreached), sum(1 for key in unreached if key in with_cells_or_wires)))
        for column, row in unreached:
            print("  column {:2d} row {:2d}".format(column, row))
    if failures:
        return 1
    if arguments.require_reached and unreached:
        print("FAIL: {} changed windows were reached by no draw".format(len(unreached)))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
