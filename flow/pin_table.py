import argparse
import re
import sys
import textwrap
from collections import defaultdict

EDGES = ["N", "E", "S", "W"]

# DEF orientations as maps of a shape's offset from the pin's placement
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


# READING
def read_pins_section(path):
    units = None
    die = None
    header = None
    body = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif die is None and stripped.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", stripped)]
                if len(points) != 4:
                    raise DefError(f"DIEAREA is not a rectangle: {stripped}")
                die = (min(points[0], points[2]), min(points[1], points[3]),
                       max(points[0], points[2]), max(points[1], points[3]))
            elif header is None and re.match(r"PINS\s+\d+\s*;", stripped):
                header = int(stripped.split()[1])
            elif header is not None:
                if stripped.startswith("END PINS"):
                    break
                body.append(stripped)
        else:
            if header is None:
                raise DefError("no PINS section")
            raise DefError("the PINS section has no END PINS")
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS line")
    if die is None:
        raise DefError("no DIEAREA")
    return units, die, header, " ".join(body)


def point(tokens, index):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise DefError(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    return int(tokens[index + 1]), int(tokens[index + 2]), index + 4


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"unreadable pin statement '{statement[:80]}'")
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            index += 1
            continue
        if token in ("NET", "DIRECTION", "USE"):
            pin[token.lower() if token != "NET" else "net"] = tokens[index + 1]
            index += 2
        elif token == "SPECIAL":
            pin["special"] = True
            index += 1
        elif token == "PORT" or (port is None and token in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER")):
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            if token == "PORT":
                index += 1
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x1, y1, index = point(tokens, index)
            x2, y2, index = point(tokens, index)
            port["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif token == "POLYGON":
            layer = tokens[index + 1]
            index += 2
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            xs, ys = [], []
            while index < len(tokens) and tokens[index] == "(":
                x, y, index = point(tokens, index)
                xs.append(x)
                ys.append(y)
            port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif token == "VIA":
            index += 2
            while tokens[index] == "MASK":
                index += 2
            _, _, index = point(tokens, index)
        elif token in ("PLACED", "FIXED", "COVER"):
            x, y, index = point(tokens, index + 1)
            orientation = tokens[index]
            if orientation not in ORIENTATIONS:
                raise DefError(f"pin {pin['name']}: unknown orientation {orientation}")
            port["place"] = (x, y, orientation)
            index += 1
        else:
            index += 1
    if not pin["ports"]:
        raise DefError(f"pin {pin['name']} has no shape and no placement")
    for port in pin["ports"]:
        if port["place"] is None:
            raise DefError(f"pin {pin['name']} has no placement")
        if not port["shapes"]:
            raise DefError(f"pin {pin['name']} has no LAYER shape")
    return pin


def absolute_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            shapes.append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return shapes


# SIGNAL PINS
def edge_of(name, shapes, die):
    x1 = min(shape[1] for shape in shapes)
    y1 = min(shape[2] for shape in shapes)
    x2 = max(shape[3] for shape in shapes)
    y2 = max(shape[4] for shape in shapes)
    touched = [edge for edge, on in zip(EDGES, (y2 == die[3], x2 == die[2], y1 == die[1], x1 == die[0])) if on]
    if len(touched) != 1:
        where = "no edge" if not touched else "the corner of " + " and ".join(touched)
        raise DefError(f"pin {name} at ({x1} {y1}) ({x2} {y2}) lies on {where} of the die")
    along = (x1 + x2) / 2 if touched[0] in "NS" else (y1 + y2) / 2
    origin = die[0] if touched[0] in "NS" else die[1]
    return touched[0], along - origin


def bit_ranges(indices):
    ranges = []
    for index in sorted(indices, reverse=True):
        if ranges and ranges[-1][1] == index + 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in ranges)


def bit_order(positions):
    ordered = [position for _, position in sorted(positions)]
    if len(ordered) < 2:
        return ""
    if all(a < b for a, b in zip(ordered, ordered[1:])):
        return "ascending"
    if all(a > b for a, b in zip(ordered, ordered[1:])):
        return "descending"
    return "mixed"


def signal_rows(pins, die, units):
    groups = defaultdict(list)
    for pin in pins:
        shapes = absolute_shapes(pin)
        layers = sorted({shape[0] for shape in shapes})
        edge, along = edge_of(pin["name"], shapes, die)
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        groups[(base, edge, "+".join(layers), pin["direction"])].append((bit, along))
    rows = []
    for (base, edge, layer, direction), members in groups.items():
        bits = [bit for bit, _ in members if bit is not None]
        if bits and len(bits) != len(members):
            raise DefError(f"pin {base} is both a bus and a single pin on edge {edge}")
        name = f"{base}[{bit_ranges(bits)}]" if bits else base
        positions = [along for _, along in members]
        rows.append({
            "name": name,
            "direction": direction.lower(),
            "edge": edge,
            "layer": layer,
            "count": len(members),
            "from": min(positions) / units,
            "to": max(positions) / units,
            "order": bit_order(members) if bits else "",
        })
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["from"], row["name"]))
    return rows


# SUPPLY PINS
def straps(name, shapes):
    vertical = defaultdict(list)
    for shape in shapes:
        vertical[(shape[0], shape[1], shape[3])].append(shape)
    found = []
    rest = []
    for (layer, x1, x2), members in vertical.items():
        low = min(shape[2] for shape in members)
        high = max(shape[4] for shape in members)
        if high - low > x2 - x1:
            found.append((layer, "vertical", x1, x2, low, high))
        else:
            rest.extend(members)
    horizontal = defaultdict(list)
    for shape in rest:
        horizontal[(shape[0], shape[2], shape[4])].append(shape)
    for (layer, y1, y2), members in horizontal.items():
        low = min(shape[1] for shape in members)
        high = max(shape[3] for shape in members)
        if high - low <= y2 - y1:
            raise DefError(f"supply pin {name} has a {layer} shape that is no strap at ({low} {y1}) ({high} {y2})")
        found.append((layer, "horizontal", y1, y2, low, high))
    return found


def spread(values, units):
    if not values:
        return ""
    if len(values) == 1:
        return f"{values[0] / units:.3f}"
    return f"{values[0] / units:.3f} to {values[-1] / units:.3f}"


def supply_rows(pins, die, units):
    rows = []
    for pin in pins:
        by_layer = defaultdict(list)
        for strap in straps(pin["name"], absolute_shapes(pin)):
            by_layer[(strap[0], strap[1])].append(strap)
        for (layer, direction), members in sorted(by_layer.items()):
            origin = die[0] if direction == "vertical" else die[1]
            centres = sorted((strap[2] + strap[3]) / 2 - origin for strap in members)
            widths = sorted({strap[3] - strap[2] for strap in members})
            pitches = sorted({round(b - a) for a, b in zip(centres, centres[1:])})
            low = min(strap[4] for strap in members)
            high = max(strap[5] for strap in members)
            rows.append({
                "net": pin.get("net", pin["name"]),
                "use": pin["use"].lower(),
                "layer": layer,
                "direction": direction,
                "count": len(members),
                "width": spread(widths, units),
                "pitch": spread(pitches, units),
                "first": centres[0] / units,
                "last": centres[-1] / units,
                "runs": f"{low / units:.3f} to {high / units:.3f}",
            })
    return rows


# WRITING
def list_table(headings, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [headings] + rows:
        for index, cell in enumerate(row):
            text = f"``{cell}``" if row is not headings and index == 0 else str(cell)
            lines.append(f"   {'*' if index == 0 else ' '} - {text}".rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="pins of a routed DEF by edge and layer, as reStructuredText")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        units, die, count, text = read_pins_section(arguments.def_path)
        statements = [statement.strip() for statement in text.split(";") if statement.strip()]
        pins = [parse_pin(statement) for statement in statements]
        if len(pins) != count:
            raise DefError(f"the PINS section declares {count} pins and holds {len(pins)}")
        supplies = [pin for pin in pins if pin["special"] or pin["use"] in ("POWER", "GROUND")]
        signals = [pin for pin in pins if pin not in supplies]
        if not signals:
            raise DefError("no signal pins")
        if not supplies:
            raise DefError("no supply pins")
        rows = signal_rows(signals, die, units)
        grid = supply_rows(supplies, die, units)
    except (OSError, DefError) as error:
        sys.exit(f"pin table: {arguments.def_path}: {error}")

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    signal_table = list_table(
        ["Pins", "Dir", "Edge", "Layer", "Count", "From (um)", "To (um)", "Bits along the edge"],
        [28, 8, 7, 8, 8, 12, 12, 17],
        [[row["name"], row["direction"], row["edge"], row["layer"], row["count"],
          f"{row['from']:.3f}", f"{row['to']:.3f}" if row["count"] > 1 else "", row["order"]] for row in rows])
    supply_table = list_table(
        ["Net", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "First (um)", "Last (um)", "Runs (um)"],
        [8, 9, 7, 8, 11, 11, 11, 11, 18],
        [[row["net"], row["use"], f"{row['layer']}, {row['direction']}", row["count"], row["width"], row["pitch"],
          f"{row['first']:.3f}", f"{row['last']:.3f}", row["runs"]] for row in grid])
    output = "\n".join([
        f".. Written by flow/pin_table.py from {arguments.def_path}. Run make pin_table to renew it.",
        "",
        textwrap.fill(
            f"The die is {width:.3f} x {height:.3f} um. Positions are pin centres in um from the die's "
            f"south-west corner, along the edge (x on the north and south edges, y on the east and west "
            f"edges). The DEF holds {len(signals)} signal pins and {len(supplies)} supply pins.", 100),
        "",
        signal_table,
        "",
        "Supply pins, by the centre lines of their straps:",
        "",
        supply_table,
        "",
    ])
    with open(arguments.output, "w") as file:
        file.write(output)
    print(f"pin table: {len(signals)} signal pins in {len(rows)} rows, {len(supplies)} supply pins, written to {arguments.output}")


if __name__ == "__main__":
    main()
