import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS AND COLOURS
# Registers keep the name of their unit. Synthesized cells without one take the unit that most of
# their neighbours on short signal nets belong to.
UNITS = [
    ("capture and FIFOs", ("u_tapa_capture", "u_tapb_capture", "u_tapa_fifo", "u_tapb_fifo",
                           "u_tapa_reset_sync", "u_tapb_reset_sync"), "#d62728"),
    ("reorder", ("u_reorder_a", "u_reorder_b"), "#ff7f0e"),
    ("merge", ("u_merge",), "#d4c21c"),
    ("key table", ("u_key_table",), "#2ca02c"),
    ("connection update", ("u_conn_update",), "#1f77b4"),
    ("record output", ("u_record_out",), "#9467bd"),
    ("pass-through", ("u_pass_through",), "#17becf"),
    ("ring and registers", ("u_ring_node", "u_ring_reset_sync", "u_control_regs"), "#e377c2"),
]
NEUTRAL = [
    ("clock tree", "#3c3c3c"),
    ("other cells", "#a8a8a8"),
    ("fill and tap", "#e8e8e8"),
    ("spare groups", "#000000"),
]
PIN_GROUPS = [
    (r"^pt_(in|out)_", "pass-through"),
    (r"^tap[ab]_lane_", "capture and FIFOs"),
    (r"^rec_", "record output"),
    (r"^ring_(in|out)_", "ring and registers"),
]
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SYNTHESIZED = re.compile(r"^_\d+_$")
NEIGHBOUR_LIMIT = 16  # pins on a net that still ties its cells to one unit
PROPAGATION_PASSES = 12


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return lines[start + 1:end]


def unescape(name):
    return name.replace("\\", "")


# DEF
def read_def(path):
    with open(path) as text:
        lines = text.read().split("\n")
    header = {}
    for line in lines[:200]:
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            header["dbu"] = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            header["die"] = numbers[:4]
        elif words[:1] == ["DESIGN"]:
            header["design"] = words[1]

    components = {}
    placed = re.compile(r"^\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    for line in section(lines, "COMPONENTS"):
        match = placed.match(line)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x), int(y), orient)

    pins = []
    pin = None
    for line in section(lines, "PINS"):
        words = line.split()
        if words[:1] == ["-"]:
            pin = {"name": unescape(words[1]), "power": "SPECIAL" in words}
            pins.append(pin)
        elif pin and ("PLACED" in words or "FIXED" in words):
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            pin["at"] = numbers[:2]

    nets = []
    connections = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    current = None
    for line in section(lines, "NETS"):
        if line.startswith("    - "):
            current = [line[6:], False]
            nets.append(current)
        elif current and not current[1]:
            if line.lstrip().startswith(("+ ROUTED", "+ FIXED", "+ COVER", "NEW")):
                current[1] = True
            else:
                current[0] += " " + line
    net_pins = []
    for text, _ in nets:
        head = text.partition(" + ")[0]
        members = [member for member in connections.findall(head) if member != "PIN"]
        net_pins.append((members, "USE CLOCK" in text))
    return header, components, pins, net_pins


# CLASSIFICATION
def classify(components, nets):
    unit_of_prefix = {}
    for label, prefixes, _ in UNITS:
        for prefix in prefixes:
            unit_of_prefix[prefix] = label

    clock_cells = set()
    for members, clock in nets:
        if clock:
            for member in members:
                if member in components and not SEQUENTIAL.match(components[member][0]):
                    clock_cells.add(member)

    group = {}
    for name, (master, _, _, _) in components.items():
        plain = unescape(name)
        top = plain.split("/")[0]
        if FILL.match(master):
            group[name] = "fill and tap"
        elif plain.startswith("spare_"):
            group[name] = "spare groups"
        elif name in clock_cells:
            group[name] = "clock tree"
        elif "/" in plain and top in unit_of_prefix:
            group[name] = unit_of_prefix[top]
        elif SYNTHESIZED.match(name):
            group[name] = None
        else:
            group[name] = "other cells"

    neighbours = collections.defaultdict(list)
    for members, clock in nets:
        if clock or len(members) > NEIGHBOUR_LIMIT:
            continue
        for member in members:
            if group.get(member, "") is None:
                neighbours[member].extend(other for other in members if other != member)

    unit_labels = {label for label, _, _ in UNITS}
    for _ in range(PROPAGATION_PASSES):
        found = {}
        for name, others in neighbours.items():
            if group[name] is not None:
                continue
            votes = collections.Counter(group[other] for other in others if group.get(other) in unit_labels)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        group.update(found)
    for name, label in group.items():
        if label is None:
            group[name] = "other cells"
    return group


# DRAWING
def cell_box(master, x, y, orient, sizes, dbu):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * dbu), y + round(height * dbu))


# Text as polygons, so that its size follows the scale of the picture. Height is that of a capital
# letter in um, and the text's lower left corner lands on x, y.
def add_text(shapes, text, x, y, height, dbu, vertical=False):
    generator = db.TextGenerator.default_generator()
    scale = height / (generator.text("X", 1.0 / dbu, 1.0).bbox().height() / dbu)
    region = generator.text(text, 1.0 / dbu, scale)
    if vertical:
        region.transform(db.Trans(db.Trans.R90))
    corner = region.bbox().p1
    shapes.insert(region.moved(x - corner.x, y - corner.y))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_view.py DEF PNG")
    def_path, png_path = sys.argv[1:]
    lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    lefs = [os.path.join(lef_folder, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("L", "R", "SL")]
    lefs += [os.path.join(lef_folder, "fakeram_256x128.lef"), os.path.join(lef_folder, "fakeram_256x64.lef")]
    sizes = read_sizes(lefs)

    header, components, pins, nets = read_def(def_path)
    dbu = header["dbu"]
    die_x0, die_y0, die_x1, die_y1 = header["die"]
    if not components:
        sys.exit("placement_view: no placed components in " + def_path)
    missing = sorted({master for master, _, _, _ in components.values() if master not in sizes})
    if missing:
        sys.exit("placement_view: no LEF size for " + ", ".join(missing))
    group = classify(components, nets)

    layout = db.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell(header["design"])
    colours = {label: colour for label, _, colour in UNITS}
    colours.update(dict(NEUTRAL))
    order = ["fill and tap", "other cells", "clock tree"] + [label for label, _, _ in UNITS] + ["spare groups"]
    layers = {label: layout.layer(index + 1, 0) for index, label in enumerate(order)}
    macro_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    # Standard cells and macros
    macros = []
    counts = collections.Counter()
    for name, (master, x, y, orient) in components.items():
        box = cell_box(master, x, y, orient, sizes, dbu)
        if master.startswith("fakeram"):
            macros.append((unescape(name), box))
            continue
        top.shapes(layers[group[name]]).insert(box)
        counts[group[name]] += 1
    for name, box in macros:
        top.shapes(macro_layer).insert(box)
        parts = [part for part in name.split("/") if part != "u_macro"]
        for line, part in enumerate(parts):
            add_text(top.shapes(text_layer), part, box.left + round((3.0 + 5.0 * line) * dbu),
                     box.bottom + round(3.0 * dbu), 3.0, dbu, vertical=True)
    top.shapes(outline_layer).insert(db.Box(die_x0, die_y0, die_x1, die_y1))

    # Pins, drawn outward from their edge
    pin_length = round(3.0 * dbu)
    pin_width = round(0.3 * dbu)
    for pin in pins:
        if pin["power"] or "at" not in pin:
            continue
        label = next((unit for pattern, unit in PIN_GROUPS if re.search(pattern, pin["name"])), "clock tree")
        x, y = pin["at"]
        edge = min((x - die_x0, "west"), (die_x1 - x, "east"), (y - die_y0, "south"), (die_y1 - y, "north"))[1]
        if edge == "west":
            box = db.Box(die_x0 - pin_length, y - pin_width, die_x0, y + pin_width)
        elif edge == "east":
            box = db.Box(die_x1, y - pin_width, die_x1 + pin_length, y + pin_width)
        elif edge == "south":
            box = db.Box(x - pin_width, die_y0 - pin_length, x + pin_width, die_y0)
        else:
            box = db.Box(x - pin_width, die_y1, x + pin_width, die_y1 + pin_length)
        top.shapes(layers[label]).insert(box)

    # Legend to the right of the die
    legend_x = die_x1 + round(10.0 * dbu)
    row = round(8.0 * dbu)
    legend = [(label, layers[label]) for label, _, _ in UNITS]
    legend += [(label, layers[label]) for label, _ in NEUTRAL] + [("SRAM macro", macro_layer)]
    for index, (label, layer) in enumerate(legend):
        y = die_y1 - (index + 1) * row
        top.shapes(layer).insert(db.Box(legend_x, y, legend_x + round(5.0 * dbu), y + round(5.0 * dbu)))
        add_text(top.shapes(text_layer), label, legend_x + round(7.0 * dbu), y + round(0.8 * dbu), 3.4, dbu)
    size = "die %.2f x %.2f um" % ((die_x1 - die_x0) / dbu, (die_y1 - die_y0) / dbu)
    add_text(top.shapes(text_layer), header["design"], legend_x, die_y0 + round(6.0 * dbu), 3.4, dbu)
    add_text(top.shapes(text_layer), size, legend_x, die_y0, 3.0, dbu)

    # Image
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.clear_layers()
    styles = [(layers[label], colours[label], colours[label]) for label in order]
    styles += [(macro_layer, "#f4f4f4", "#000000"), (outline_layer, None, "#000000"), (text_layer, "#000000", "#000000")]
    for layer, fill, frame in styles:
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.frame_color = int(frame[1:], 16)
        if fill:
            node.fill_color = int(fill[1:], 16)
            node.dither_pattern = 0
        else:
            node.dither_pattern = 1
        node.width = 2 if layer == outline_layer else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    margin = round(6.0 * dbu)
    frame = db.Box(die_x0 - margin, die_y0 - margin, legend_x + round(62.0 * dbu), die_y1 + margin)
    width = 1000
    height = round(width * frame.height() / frame.width())
    view.save_image_with_options(png_path, width, height, 0, 2, 0, frame.to_dtype(layout.dbu), False)

    print("placement_view: %s, %d x %d pixels" % (png_path, width, height))
    for label in order:
        print("  %-20s %6d cells" % (label, counts[label]))
    print("  %-20s %6d" % ("SRAM macros", len(macros)))


main()
