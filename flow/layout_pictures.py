import argparse
import collections
import itertools
import math
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay


class InputError(Exception):
    pass


# UNITS
# Instance prefix of each unit in the flat netlist, its module and its colour, west to east
UNITS = [
    ("u_ingress", "sym_ingress", "#e6194b"),
    ("u_symbol_buffer", "symbol_buffer", "#f58231"),
    ("u_estimator", "dmrs_estimator", "#c9a800"),
    ("u_llr_buffer", "llr_buffer", "#8fce00"),
    ("u_sequencer", "cand_sequencer", "#2e9e44"),
    ("u_decoder", "polar_decoder", "#4363d8"),
    ("u_verdict", "verdict_unit", "#911eb4"),
    ("u_ring", "ring_node", "#17becf"),
    ("u_clock_reset", "clock_reset", "#f032e6"),
]
TOP_CLASS = ("top", "top level (pdcch)", "#7f7f7f")
CLOCK_CLASS = ("clock", "clock tree buffers", "#000000")
HOLD_CLASS = ("hold", "hold buffers", "#9a6324")
PHYSICAL_CLASS = ("physical", "tap and end cap cells", "#d8d8d8")
UNASSIGNED_CLASS = ("unassigned", "no named neighbour", "#bdbdbd")

ANONYMOUS_NAME = re.compile(r"^(_\d+_|remap\d+|rebuffer\d+|fanout\d+|load_slew\d+|input\d+|output\d+|"
                            r"wire\d+|split\d+|max_length\d+|place\d+)$")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|cts|clk_buf)")
HOLD_NAME = re.compile(r"^hold\d+$")
PHYSICAL_NAME = re.compile(r"^(TAP|PHY_EDGE|FILLER|DECAP|tap|fill|decap)")

# Nets with more cells than this carry clocks, resets or scan enables and say nothing of a unit.
PROPAGATION_FANOUT = 32

ROUTING_COLOURS = {
    "M1": "#7f7f7f", "M2": "#3c64c8", "M3": "#d23c3c", "M4": "#2ca02c",
    "M5": "#ff9f1c", "M6": "#9467bd", "M7": "#17a2a2",
}
STRAP_COLOURS = {"M5": "#c8c8c8", "M6": "#e0b0b0", "M7": "#b0b8e0"}


# LEF AND DEF
def require_file(path, what):
    if not path or not os.path.isfile(path):
        raise InputError(f"{what} {path!r} not found")
    if os.path.getsize(path) == 0:
        raise InputError(f"{what} {path!r} is empty")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        require_file(path, "LEF")
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    if not sizes:
        raise InputError("the LEF files define no MACRO with a SIZE")
    return sizes, classes


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.die = None
        self.components = []
        self.unplaced = 0
        self.pins = []
        self.straps = []
        self.nets = []
        self.sections = set()


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_LAYER = re.compile(r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NET_MEMBER = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def unescape(name):
    return name.replace("\\", "")


def read_def(path, nets=False, strap_layers=()):
    """Reads the parts of a DEF that the pictures use. Routed wires are left to KLayout's reader."""
    require_file(path, "DEF")
    design = Design(path)
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                keyword = words[0]
                if keyword == "DESIGN":
                    design.name = words[1]
                elif keyword == "UNITS":
                    design.units = int(words[3])
                elif keyword == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    if len(points) < 2:
                        raise InputError(f"{path}: DIEAREA has fewer than two points")
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif keyword in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = keyword
                    design.sections.add(keyword)
                    if keyword == "NETS" and not nets:
                        break
                elif keyword == "END" and words[1:2] == ["DESIGN"]:
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "SPECIALNETS" and not strap_layers:
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                whole = "".join(statement)
                statement = []
                if section == "COMPONENTS":
                    read_component(design, whole)
                elif section == "PINS":
                    read_pin(design, whole)
                elif section == "SPECIALNETS":
                    read_special_net(design, whole, strap_layers)
                elif section == "NETS":
                    read_net(design, whole)

    if design.units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS line")
    if design.die is None:
        raise InputError(f"{path}: no DIEAREA")
    if "COMPONENTS" not in design.sections:
        raise InputError(f"{path}: no COMPONENTS section")
    if not design.components:
        raise InputError(f"{path}: COMPONENTS holds no placed component")
    if nets and "NETS" not in design.sections:
        raise InputError(f"{path}: no NETS section")
    return design


def read_component(design, text):
    words = text.split()
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"{design.path}: unreadable component {text[:80]!r}")
    placement = PLACEMENT.search(text)
    if not placement:
        design.unplaced += 1
        return
    design.components.append((unescape(words[1]), words[2], int(placement.group(2)),
                              int(placement.group(3)), placement.group(4)))


def read_pin(design, text):
    words = text.split()
    name = unescape(words[1])
    direction = re.search(r"\+\s*DIRECTION\s+(\S+)", text)
    use = re.search(r"\+\s*USE\s+(\S+)", text)
    placement = PLACEMENT.search(text)
    shape = PIN_LAYER.search(text)
    if not placement or not shape:
        return
    x, y = int(placement.group(2)), int(placement.group(3))
    x0, y0, x1, y1 = (int(value) for value in shape.group(2, 3, 4, 5))
    box = db.Box(x0, y0, x1, y1).transformed(db.Trans(orientation_code(placement.group(4)), db.Vector(x, y)))
    design.pins.append({
        "name": name,
        "direction": direction.group(1) if direction else "INOUT",
        "use": use.group(1) if use else "SIGNAL",
        "box": box,
    })


def read_special_net(design, text, strap_layers):
    net = text.split()[1]
    for chunk in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\b", text)[1:]:
        words = chunk.split()
        if len(words) < 2 or words[0] not in strap_layers or not words[1].isdigit():
            continue
        width = int(words[1])
        points = POINT.findall(chunk)
        if width == 0 or len(points) < 2:
            continue
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous:
                design.straps.append((net, words[0], width, previous[0], previous[1], x, y))
            previous = (x, y)


def read_net(design, text):
    head = text.split(" + ", 1)[0]
    members = [unescape(instance) for instance, _ in NET_MEMBER.findall(head) if instance != "PIN"]
    if len(members) > 1:
        design.nets.append(members)


def orientation_code(orient):
    codes = {"N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
             "FN": db.Trans.M90, "FW": db.Trans.M135, "FS": db.Trans.M0, "FE": db.Trans.M45}
    if orient not in codes:
        raise InputError(f"unknown orientation {orient!r}")
    return codes[orient]


def component_box(component, sizes, units):
    name, master, x, y, orient = component
    if master not in sizes:
        raise InputError(f"component {name} has master {master}, which no LEF defines")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * units), y + round(height * units))


# UNIT OF EACH CELL
def cell_classes(design, lef_classes):
    """Unit key of every component. Named cells carry their unit in the instance path. The
    anonymous cells of synthesis and repair take the unit that most of their nearest named
    neighbours have, counted over nets of up to PROPAGATION_FANOUT cells."""
    prefixes = {prefix: module for prefix, module, _ in UNITS}
    count = len(design.components)
    label = [None] * count
    shown = [None] * count
    for index, (name, master, _, _, _) in enumerate(design.components):
        first = name.split(".", 1)[0]
        if lef_classes.get(master, "").startswith("BLOCK"):
            shown[index] = "macro"
        elif first in prefixes:
            label[index] = prefixes[first]
        elif CLOCK_NAME.match(name):
            shown[index] = CLOCK_CLASS[0]
        elif HOLD_NAME.match(name):
            shown[index] = HOLD_CLASS[0]
        elif PHYSICAL_NAME.match(name) or lef_classes.get(master, "").split()[-1:] in (["WELLTAP"], ["ENDCAP"], ["SPACER"]):
            shown[index] = PHYSICAL_CLASS[0]
        elif not ANONYMOUS_NAME.match(name):
            label[index] = TOP_CLASS[0]

    position = {component[0]: index for index, component in enumerate(design.components)}
    clock_cells = {index for index in range(count) if shown[index] == CLOCK_CLASS[0]}
    net_cells = []
    nets_of_cell = [[] for _ in range(count)]
    for members in design.nets:
        cells = sorted({position[name] for name in members if name in position})
        if len(cells) < 2 or len(cells) > PROPAGATION_FANOUT or clock_cells.intersection(cells):
            continue
        for cell in cells:
            nets_of_cell[cell].append(len(net_cells))
        net_cells.append(cells)

    frontier = [index for index in range(count) if label[index] is not None]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            for net in nets_of_cell[cell]:
                for neighbour in net_cells[net]:
                    if label[neighbour] is None and shown[neighbour] in (None, HOLD_CLASS[0]):
                        votes[neighbour][label[cell]] += 1
        frontier = []
        for cell, counter in votes.items():
            label[cell] = counter.most_common(1)[0][0]
            frontier.append(cell)

    return [shown[index] or label[index] or UNASSIGNED_CLASS[0] for index in range(count)]


# DRAWING
class Canvas:
    """A KLayout layout used as a drawing surface in DEF units, rendered headless."""

    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.units = units
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, name, colour, pattern=0, frame=None, width=1, transparent=False):
        index = self.layout.layer(len(self.styles) + 1, 0, name)
        self.styles.append((len(self.styles) + 1, colour, pattern, frame or colour, width, transparent))
        return self.top.shapes(index)

    def text(self, shapes, string, x, y, height, align="left", rotate=False):
        """Text as polygons, so that it scales with the picture; height in microns."""
        magnification = height / (self.font.height() * self.font.dbu())
        lines = string.split("\n")
        offset = 0
        extent = db.Box()
        for line in lines:
            region = self.font.text(line, self.layout.dbu, magnification)
            box = region.bbox()
            if align == "centre":
                shift = -box.width() // 2
            elif align == "right":
                shift = -box.width()
            else:
                shift = 0
            region.move(shift, -offset)
            if rotate:
                region.transform(db.Trans(db.Trans.R90))
            region.move(x, y)
            shapes.insert(region)
            extent += region.bbox()
            offset += round(height * 1.25 * self.units)
        return extent

    def text_width(self, string, height):
        magnification = height / (self.font.height() * self.font.dbu())
        return self.font.text(string, self.layout.dbu, magnification).bbox().width()

    def render(self, path, area, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, colour, pattern, frame, line_width, transparent in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = int(colour[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.dither_pattern = pattern
            properties.width = line_width
            properties.transparent = transparent
            view.insert_layer(view.end_layers(), properties)
        box = db.DBox(area.left / self.units, area.bottom / self.units, area.right / self.units, area.top / self.units)
        height = round(width * box.height() / box.width())
        view.zoom_box(box)
        view.save_image_with_options(path, width, height, 1, 1, 0, box, False)


def micron(canvas, value):
    return round(value * canvas.units)


def draw_die(canvas, design):
    shapes = canvas.layer("die", "#000000", pattern=1, width=2)
    shapes.insert(db.Box(*design.die))


def draw_macros(canvas, design, sizes, lef_classes, fill=None):
    """Macro outlines with the instance path, one level a line, fitted to the macro. Fill is an
    optional colour and pattern; the names get a white ground to stay legible over wires."""
    if fill:
        area = canvas.layer("macro area", fill[0], pattern=fill[1], transparent=True)
    outline = canvas.layer("macro outline", "#202020", pattern=1, width=2)
    ground = canvas.layer("macro name ground", "#ffffff")
    names = canvas.layer("macro names", "#000000")
    count = 0
    for component in design.components:
        name, master = component[0], component[1]
        if not lef_classes.get(master, "").startswith("BLOCK"):
            continue
        count += 1
        box = component_box(component, sizes, canvas.units)
        if fill:
            area.insert(box)
        outline.insert(box)
        # A tall, narrow macro gets its name along its height, on as many lines as give the
        # largest text.
        upright = box.height() > 1.5 * box.width()
        length, across = (box.height(), box.width()) if upright else (box.width(), box.height())
        parts = [part for part in name.split(".") if part != "u_macro"]
        height = 0
        for splits in range(len(parts)):
            for cuts in itertools.combinations(range(1, len(parts)), splits):
                bounds = (0,) + cuts + (len(parts),)
                candidate = [".".join(parts[start:end]) for start, end in zip(bounds, bounds[1:])] + [master]
                widest = max(canvas.text_width(line, 1.0) for line in candidate)
                size = min(2.4, 0.85 * length / widest, 0.8 * across / (1.25 * len(candidate) + 0.6) / canvas.units)
                if size > height:
                    height, lines = size, candidate
        block = round(1.25 * height * canvas.units * (len(lines) - 1) / 2)
        if upright:
            extent = canvas.text(names, "\n".join(lines), box.center().x - block + round(0.4 * height * canvas.units),
                                 box.center().y, height, align="centre", rotate=True)
        else:
            extent = canvas.text(names, "\n".join(lines), box.center().x,
                                 box.center().y + block - round(0.4 * height * canvas.units), height, align="centre")
        margin = round(0.3 * height * canvas.units)
        ground.insert(extent.enlarged(margin, margin))
    return count


def draw_title(canvas, area, title, height=4.5):
    shapes = canvas.layer("title", "#000000")
    canvas.text(shapes, title, area.left + micron(canvas, 2), area.top - micron(canvas, height * 1.3), height)


def draw_legend(canvas, entries, left, top, width, height=3.2):
    """Swatches and labels in as many columns as fit the width; entries are (label, colour, pattern, frame)."""
    text = canvas.layer("legend text", "#000000")
    column_width = max(canvas.text_width(entry[0], height) for entry in entries) + micron(canvas, height * 4)
    columns = max(1, min(len(entries), int(width // column_width)))
    rows = math.ceil(len(entries) / columns)
    swatches = {}
    for index, (label, colour, pattern, frame) in enumerate(entries):
        column, row = divmod(index, rows)
        x = left + column * column_width
        y = top - micron(canvas, row * height * 1.6)
        key = (colour, pattern, frame)
        if key not in swatches:
            swatches[key] = canvas.layer(f"swatch {label}", colour, pattern=pattern, frame=frame, width=2)
        swatches[key].insert(db.Box(x, y - micron(canvas, height), x + micron(canvas, height * 1.6), y))
        canvas.text(text, label, x + micron(canvas, height * 2.2), y - micron(canvas, height * 0.9), height)
    return top - micron(canvas, rows * height * 1.6)


def canvas_area(design, canvas, margin_x, margin_top, margin_bottom):
    x0, y0, x1, y1 = design.die
    return db.Box(x0 - micron(canvas, margin_x), y0 - micron(canvas, margin_bottom),
                  x1 + micron(canvas, margin_x), y1 + micron(canvas, margin_top))


# PINS
def pin_edge(box, die):
    x0, y0, x1, y1 = die
    centre = box.center()
    distances = {"west": centre.x - x0, "east": x1 - centre.x, "south": centre.y - y0, "north": y1 - centre.y}
    return min(distances, key=distances.get)


def spread(anchors, gap, low, high):
    """One-dimensional label placement: keeps the order, pushes neighbours at least gap apart."""
    positions = list(anchors)
    for _ in range(200):
        moved = False
        for index in range(1, len(positions)):
            overlap = gap - (positions[index] - positions[index - 1])
            if overlap > 1:
                positions[index - 1] -= overlap / 2
                positions[index] += overlap / 2
                moved = True
        if positions:
            if positions[0] < low:
                shift = low - positions[0]
                positions = [position + shift for position in positions]
            if positions[-1] > high:
                shift = positions[-1] - high
                positions = [position - shift for position in positions]
        if not moved:
            break
    return positions


def draw_pins(canvas, design, text_height=2.2):
    """Signal pins as ticks outside the die, coloured by direction, and one label per bus and edge."""
    ticks = {
        "INPUT": canvas.layer("input pins", "#1f5fbf"),
        "OUTPUT": canvas.layer("output pins", "#d62728"),
        "INOUT": canvas.layer("inout pins", "#2ca02c"),
    }
    leaders = canvas.layer("pin leaders", "#555555", pattern=1, width=1)
    labels = canvas.layer("pin labels", "#000000")
    x0, y0, x1, y1 = design.die
    tick = micron(canvas, 3.0)
    half = micron(canvas, 0.25)
    groups = collections.OrderedDict()
    signal_pins = 0
    for pin in design.pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        edge = pin_edge(pin["box"], design.die)
        centre = pin["box"].center()
        along = centre.y if edge in ("west", "east") else centre.x
        if edge == "west":
            box = db.Box(x0 - tick, along - half, x0, along + half)
        elif edge == "east":
            box = db.Box(x1, along - half, x1 + tick, along + half)
        elif edge == "south":
            box = db.Box(along - half, y0 - tick, along + half, y0)
        else:
            box = db.Box(along - half, y1, along + half, y1 + tick)
        ticks.get(pin["direction"], ticks["INOUT"]).insert(box)
        bus = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
        base = bus.group(1) if bus else pin["name"]
        group = groups.setdefault((edge, base), {"positions": [], "bits": []})
        group["positions"].append(along)
        if bus:
            group["bits"].append(int(bus.group(2)))

    gap = micron(canvas, text_height * 1.35)
    for edge in ("west", "east", "south", "north"):
        entries = []
        for (group_edge, base), group in groups.items():
            if group_edge != edge:
                continue
            name = f"{base}[{max(group['bits'])}:{min(group['bits'])}]" if group["bits"] else base
            low, high = min(group["positions"]), max(group["positions"])
            entries.append(((low + high) / 2, low, high, name))
        entries.sort()
        if edge in ("west", "east"):
            limits = (y0 + gap, y1 - gap)
        else:
            limits = (x0 + gap, x1 - gap)
        positions = spread([entry[0] for entry in entries], gap, *limits)
        for (anchor, low, high, name), position in zip(entries, positions):
            position = round(position)
            start = tick + micron(canvas, 0.6)
            bend = tick + micron(canvas, 3.0)
            end = tick + micron(canvas, 5.0)
            if edge in ("west", "east"):
                sign = -1 if edge == "west" else 1
                edge_x = x0 if edge == "west" else x1
                path = [db.Point(edge_x + sign * start, low), db.Point(edge_x + sign * start, high)]
                leaders.insert(db.Path(path, micron(canvas, 0.35)))
                path = [db.Point(edge_x + sign * start, round(anchor)), db.Point(edge_x + sign * bend, position),
                        db.Point(edge_x + sign * end, position)]
                leaders.insert(db.Path(path, micron(canvas, 0.2)))
                label_x = edge_x + sign * (end + micron(canvas, 0.8))
                canvas.text(labels, name, label_x, position - micron(canvas, text_height * 0.45), text_height,
                            align="right" if edge == "west" else "left")
            else:
                sign = -1 if edge == "south" else 1
                edge_y = y0 if edge == "south" else y1
                path = [db.Point(low, edge_y + sign * start), db.Point(high, edge_y + sign * start)]
                leaders.insert(db.Path(path, micron(canvas, 0.35)))
                path = [db.Point(round(anchor), edge_y + sign * start), db.Point(position, edge_y + sign * bend),
                        db.Point(position, edge_y + sign * end)]
                leaders.insert(db.Path(path, micron(canvas, 0.2)))
                label_y = edge_y + sign * (end + micron(canvas, 0.8))
                width = canvas.text_width(name, text_height)
                base_y = label_y - width if edge == "south" else label_y
                canvas.text(labels, name, position + micron(canvas, text_height * 0.45), base_y, text_height,
                            rotate=True)
    return signal_pins


# PICTURES
def placed_picture(arguments):
    started = time.time()
    sizes, lef_classes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file, nets=True, strap_layers=("M5", "M6", "M7"))
    classes = cell_classes(design, lef_classes)
    canvas = Canvas(design.units)
    area = canvas_area(design, canvas, 34, 44, 80)

    # Cells by class, physical cells first so that logic stays on top
    order = [PHYSICAL_CLASS, UNASSIGNED_CLASS] + [(module, module, colour) for _, module, colour in UNITS] \
        + [TOP_CLASS, HOLD_CLASS, CLOCK_CLASS]
    layers = {}
    for key, _, colour in order:
        layers[key] = canvas.layer(key, colour)
    counts = collections.Counter()
    for component, key in zip(design.components, classes):
        if key == "macro":
            continue
        counts[key] += 1
        layers[key].insert(component_box(component, sizes, design.units))

    # Supply straps drawn light and hatched, so that the cells below stay visible
    strap_counts = collections.Counter()
    strap_layers = {name: canvas.layer(f"{name} straps", colour, pattern=9, transparent=True)
                    for name, colour in STRAP_COLOURS.items()}
    for net, layer, width, xa, ya, xb, yb in design.straps:
        if net not in ("VDD", "VSS"):
            continue
        half = width // 2
        strap_layers[layer].insert(db.Box(min(xa, xb) - (half if ya != yb else 0), min(ya, yb) - (half if xa != xb else 0),
                                          max(xa, xb) + (half if ya != yb else 0), max(ya, yb) + (half if xa != xb else 0)))
        strap_counts[layer] += 1
    if not strap_counts:
        raise InputError(f"{design.path}: no VDD or VSS straps on M5, M6 or M7")

    draw_die(canvas, design)
    macros = draw_macros(canvas, design, sizes, lef_classes)
    pins = draw_pins(canvas, design)
    draw_title(canvas, area, f"{arguments.run}: {design.name} placed layout, {design.path}")

    entries = []
    for key, label, colour in order[2:] + [UNASSIGNED_CLASS, PHYSICAL_CLASS]:
        if counts[key]:
            entries.append((f"{label} {counts[key]:,}", colour, 0, colour))
    for name in ("M5", "M6", "M7"):
        if strap_counts[name]:
            entries.append((f"VDD/VSS {name} straps", STRAP_COLOURS[name], 9, "#909090"))
    entries.append((f"SRAM macro ({macros})", "#ffffff", 1, "#202020"))
    entries.append(("input pin", "#1f5fbf", 0, "#1f5fbf"))
    entries.append(("output pin", "#d62728", 0, "#d62728"))
    legend_top = design.die[1] - micron(canvas, 36)
    bottom = draw_legend(canvas, entries, design.die[0], legend_top, design.die[2] - design.die[0])
    note = canvas.layer("note", "#000000")
    canvas.text(note, "Cells without a unit in their instance name (synthesis and repair) take the unit of their "
                "nearest named cells over nets of up to "
                f"{PROPAGATION_FANOUT} cells.", design.die[0], bottom - micron(canvas, 3), 2.6)
    canvas.render(arguments.output, area, arguments.width)
    print(f"placed: {len(design.components):,} components ({design.unplaced} unplaced left out), {macros} macros, {pins} signal pins, "
          f"{sum(strap_counts.values()):,} strap segments, {time.time() - started:.0f} s -> {arguments.output}")


def routed_picture(arguments):
    started = time.time()
    sizes, lef_classes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    canvas = Canvas(design.units)

    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.dbu = 1.0 / design.units
    for flag in ("produce_cell_outlines", "produce_placement_blockages", "produce_regions", "produce_pins",
                 "produce_obstructions", "produce_special_routing", "produce_lef_pins", "produce_blockages",
                 "produce_labels", "produce_lef_labels", "produce_pin_names", "produce_net_names",
                 "produce_inst_names"):
        setattr(config, flag, False)
    config.produce_routing = True
    config.produce_via_geometry = False
    wires = db.Layout()
    try:
        wires.read(design.path, options)
    except RuntimeError as error:
        raise InputError(f"{design.path}: KLayout could not read it ({error})")
    if wires.top_cell() is None:
        raise InputError(f"{design.path}: KLayout found no design in it")

    # Wires by layer, lower layers first
    counts = {}
    for name in ROUTING_COLOURS:
        source = [index for index in wires.layer_indexes() if wires.get_info(index).name == name]
        shapes = sum(wires.top_cell().shapes(index).size() for index in source)
        if not shapes:
            continue
        counts[name] = shapes
        target = canvas.layer(name, ROUTING_COLOURS[name])
        for index in source:
            target.insert(wires.top_cell().shapes(index))
    if not counts:
        raise InputError(f"{design.path}: no routed wires on {', '.join(ROUTING_COLOURS)}")

    area = canvas_area(design, canvas, 6, 14, 34)
    draw_die(canvas, design)
    macros = draw_macros(canvas, design, sizes, lef_classes)
    draw_title(canvas, area, f"{arguments.run}: {design.name} routed layout, {design.path}")
    entries = [(f"{name} {count:,} wire segments", ROUTING_COLOURS[name], 0, ROUTING_COLOURS[name])
               for name, count in counts.items()]
    entries.append((f"SRAM macro ({macros})", "#ffffff", 1, "#202020"))
    draw_legend(canvas, entries, design.die[0], design.die[1] - micron(canvas, 6), design.die[2] - design.die[0])
    canvas.render(arguments.output, area, arguments.width)
    print(f"routed: {sum(counts.values()):,} wire shapes on {len(counts)} layers, {macros} macros, "
          f"{time.time() - started:.0f} s -> {arguments.output}")


def read_grid(path):
    require_file(path, "gcell grid")
    header = {}
    capacity = collections.defaultdict(dict)
    usage = collections.defaultdict(dict)
    directions = {}
    with open(path) as grid:
        for line in grid:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("capacity", "usage"):
                if len(fields) != 5:
                    raise InputError(f"{path}: unreadable line {line[:60]!r}")
                table = capacity if fields[0] == "capacity" else usage
                table[fields[1]][int(fields[3])] = [int(value) for value in fields[4].split()]
                directions[fields[1]] = fields[2]
            elif len(fields) == 2:
                header[fields[0]] = [int(value) for value in fields[1].split()]
    for key in ("units", "die", "grid_x", "grid_y"):
        if key not in header:
            raise InputError(f"{path}: no {key} line")
    layers = [name for name in capacity if any(any(row) for row in capacity[name].values())]
    if not layers:
        raise InputError(f"{path}: no layer has gcell capacity")
    rows = len(header["grid_y"])
    columns = len(header["grid_x"])
    for name in layers:
        if sorted(capacity[name]) != list(range(rows)) or sorted(usage[name]) != list(range(rows)) \
                or any(len(row) != columns for row in list(capacity[name].values()) + list(usage[name].values())):
            raise InputError(f"{path}: layer {name} does not cover the {columns} x {rows} grid")
    return header, layers, directions, capacity, usage


def read_congestion_report(path):
    """Overflowing edges that the router listed: bounding box, layer, capacity and usage."""
    # An empty report is a route without overflow.
    if not path or not os.path.isfile(path):
        raise InputError(f"congestion report {path!r} not found")
    edges = []
    comment = None
    with open(path) as report:
        for line in report:
            found = re.search(r"capacity:(\d+)\s+usage:(\d+)", line)
            if found:
                comment = (int(found.group(1)), int(found.group(2)))
                continue
            found = re.search(r"bbox = \(([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(([-\d.]+),\s*([-\d.]+)\)\s*on Layer\s*(\S*)", line)
            if found:
                edges.append(([float(value) for value in found.group(1, 2, 3, 4)], found.group(5), comment))
                comment = None
            elif line.strip() and not re.match(r"\s*(violation type|srcs|comment):", line):
                raise InputError(f"{path}: unreadable line {line.strip()[:60]!r}")
    return edges


HEAT_STEPS = [
    (0.0, (255, 255, 255)), (0.3, (198, 219, 239)), (0.5, (107, 174, 214)), (0.7, (255, 237, 111)),
    (0.85, (253, 141, 60)), (0.95, (227, 26, 28)), (1.0, (128, 0, 38)),
]


def heat_colour(value):
    if value > 1.0:
        return "#000000"
    for (low, low_colour), (high, high_colour) in zip(HEAT_STEPS, HEAT_STEPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return "#" + "".join(f"{round(a + (b - a) * share):02x}" for a, b in zip(low_colour, high_colour))
    return "#%02x%02x%02x" % HEAT_STEPS[-1][1]


def congestion_picture(arguments):
    started = time.time()
    sizes, lef_classes = read_lef_sizes(arguments.lef)
    design = read_def(arguments.def_file)
    header, layers, directions, capacity, usage = read_grid(arguments.grid)
    report_edges = read_congestion_report(arguments.report)
    canvas = Canvas(header["units"][0])
    if tuple(header["die"]) != design.die:
        raise InputError(f"the die of {arguments.grid} {header['die']} differs from {design.path} {design.die}")
    grid_x = header["grid_x"] + [design.die[2]]
    grid_y = header["grid_y"] + [design.die[3]]

    # Usage over capacity per gcell, summed over the routing layers or the worst of them
    steps = 40
    bins = [db.Region() for _ in range(steps + 2)]
    overflows = []
    values = []
    for y in range(len(header["grid_y"])):
        for x in range(len(header["grid_x"])):
            ratios = []
            used = available = 0
            for name in layers:
                cap = capacity[name][y][x]
                use = usage[name][y][x]
                used += use
                available += cap
                if cap:
                    ratios.append(use / cap)
                if use > cap:
                    overflows.append((name, x, y, use, cap))
            if arguments.metric == "worst":
                value = max(ratios) if ratios else 0.0
            else:
                value = used / available if available else 0.0
            values.append(value)
            step = steps + 1 if value > 1.0 else min(steps, int(value * steps))
            bins[step].insert(db.Box(grid_x[x], grid_y[y], grid_x[x + 1], grid_y[y + 1]))
    for step, region in enumerate(bins):
        value = 1.01 if step > steps else (step + 0.5) / steps
        shapes = canvas.layer(f"heat {step}", heat_colour(value))
        shapes.insert(region.merged())

    area = canvas_area(design, canvas, 6, 14, 40)
    draw_die(canvas, design)
    macros = draw_macros(canvas, design, sizes, lef_classes, fill=("#404040", 13))

    # Overflowing gcell edges from the database, and the edges that the router's report lists
    marks = canvas.layer("overflow", "#00a000", pattern=1, width=3)
    report_marks = canvas.layer("reported overflow", "#ff00ff", pattern=1, width=3)
    labels = canvas.layer("overflow labels", "#006000")
    ring = micron(canvas, 2.5)
    for name, x, y, use, cap in overflows:
        if directions[name] == "HORIZONTAL":
            edge = db.Box(grid_x[x + 1] - micron(canvas, 0.15), grid_y[y], grid_x[x + 1] + micron(canvas, 0.15), grid_y[y + 1])
        else:
            edge = db.Box(grid_x[x], grid_y[y + 1] - micron(canvas, 0.15), grid_x[x + 1], grid_y[y + 1] + micron(canvas, 0.15))
        marks.insert(edge)
        marks.insert(edge.enlarged(ring, ring))
        canvas.text(labels, f"{name} {use} of {cap} tracks", edge.right + ring + micron(canvas, 0.8), edge.center().y, 2.4)
    for (left, bottom, right, top), layer, comment in report_edges:
        box = db.Box(micron(canvas, left), micron(canvas, bottom), micron(canvas, right), micron(canvas, top))
        report_marks.insert(box.enlarged(ring * 2, ring * 2))

    metric = "sum of usage over sum of capacity, M2 to M7" if arguments.metric == "sum" \
        else "worst layer's usage over capacity, M2 to M7"
    draw_title(canvas, area, f"{arguments.run}: {design.name} global-route congestion, {arguments.database}")
    draw_scale(canvas, design, metric, steps)
    legend_top = design.die[1] - micron(canvas, 24)
    entries = [
        (f"overflowing gcell edge in the database ({len(overflows)})", "#ffffff", 1, "#00a000"),
        (f"overflowing edge in the congestion report ({len(report_edges)})", "#ffffff", 1, "#ff00ff"),
        (f"SRAM macro, M1 to M4 blocked ({macros})", "#404040", 13, "#202020"),
    ]
    draw_legend(canvas, entries, design.die[0], legend_top, design.die[2] - design.die[0], height=2.8)
    canvas.render(arguments.output, area, arguments.width)
    values.sort()
    print(f"congestion: {len(values):,} gcells, {arguments.metric} median {values[len(values) // 2]:.2f} "
          f"max {values[-1]:.2f}, {len(overflows)} overflowing edges in the database, {len(report_edges)} in the "
          f"report, {time.time() - started:.0f} s -> {arguments.output}")


def draw_scale(canvas, design, metric, steps):
    x0, y0, x1, _ = design.die
    top = y0 - micron(canvas, 5)
    height = micron(canvas, 4)
    width = (x1 - x0) * 0.6
    text = canvas.layer("scale text", "#000000")
    for step in range(steps + 2):
        value = 1.01 if step > steps else (step + 0.5) / steps
        left = x0 + round(width * step / (steps + 2))
        right = x0 + round(width * (step + 1) / (steps + 2))
        canvas.layer(f"scale {step}", heat_colour(value)).insert(db.Box(left, top - height, right, top))
    canvas.layer("scale frame", "#000000", pattern=1).insert(db.Box(x0, top - height, x0 + round(width), top))
    for tick in (0, 0.25, 0.5, 0.75, 1.0):
        x = x0 + round(width * tick * steps / (steps + 2))
        canvas.text(text, f"{tick:.0%}", x, top - height - micron(canvas, 3.4), 2.6, align="centre")
    canvas.text(text, "over", x0 + round(width * (steps + 1.5) / (steps + 2)), top + micron(canvas, 0.8), 2.6,
                align="centre")
    canvas.text(text, metric + "\nusage counts blocked and reserved tracks", x0 + round(width) + micron(canvas, 4),
                top - micron(canvas, 1.6), 2.6)


def main():
    parser = argparse.ArgumentParser(description="Layout pictures from DEF and the global-route grid")
    parser.add_argument("picture", choices=("placed", "routed", "congestion"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--run", required=True, help="run name for the title line")
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--grid", help="gcell capacity and usage dump of the global-route database")
    parser.add_argument("--report", help="the global route's congestion report")
    parser.add_argument("--database", help="global-route database named in the title")
    parser.add_argument("--metric", choices=("sum", "worst"), default="sum")
    arguments = parser.parse_args()
    if arguments.picture == "congestion" and not (arguments.grid and arguments.report and arguments.database):
        parser.error("the congestion picture needs --grid, --report and --database")
    try:
        {"placed": placed_picture, "routed": routed_picture, "congestion": congestion_picture}[arguments.picture](arguments)
    except InputError as error:
        print(f"layout_pictures.py {arguments.picture}: {error}", file=sys.stderr)
        sys.exit(1)
    if not os.path.isfile(arguments.output) or os.path.getsize(arguments.output) == 0:
        print(f"layout_pictures.py {arguments.picture}: no picture written to {arguments.output}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
