import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# TARGETS
# The specification's floorplan and scan targets, against which the layout and the flow's
# own settings are held.
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
TOP_LAYER = 7
SCAN_CHAINS = 16
SLVT_SHARE = 0.28
TAPPED_ROW = 14.0
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER_AREA = 0.0875
CHANNEL_FILL = 0.5
PIN_SIDES = [
    (r"sym_", "west"),
    (r"(dci_|sleep_|slot_)", "east"),
    (r"(clk_|rst_|ring_)", "north"),
    (r"(test_mode|scan_)", "south"),
]
ROLES = {
    "fakeregfile_128x64": "symbol buffer",
    "fakeram7_128x64": "LLR buffer",
    "fakeram7_64x256": "path-LLR store",
}
CLOCK_THROUGH = {"ICG": "CLK", "BUF": "A", "INV": "A", "CKINV": "A", "HB": "A"}


# SETTINGS OF THE FLOW
def setting(path, name):
    match = re.search(rf"^\s*set\s+{name}\s+(\S+)", open(path).read(), re.M)
    if not match:
        raise SystemExit(f"{path}: no setting {name}")
    return match.group(1)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise SystemExit(f"unknown layer {name}")
    return int(match.group(1))


# LEF AND DEF
def read_lefs(platform):
    sizes = {}
    pin_x = defaultdict(list)
    inputs = defaultdict(int)
    files = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
    files += [f"{platform}/lef/{master}.lef" for master in ROLES]
    for path in files:
        macro = pin = None
        use = direction = ""
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin, use, direction = words[1], "", ""
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if macro in ROLES and use == "SIGNAL" and direction == "INPUT":
                    inputs[macro] += 1
                pin = None
            elif words[0] == "RECT" and pin and macro in ROLES and use not in ("POWER", "GROUND"):
                pin_x[macro].append((float(words[1]) + float(words[3])) / 2)
    pin_edge = {}
    for macro, xs in pin_x.items():
        pin_edge[macro] = "west" if sum(xs) / len(xs) < sizes[macro][0] / 2 else "east"
    return sizes, pin_edge, inputs


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        return []
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / scale, float(y) / scale, int(count_x) * float(step_x) / scale, site))
    components = {}
    for entry in statements(text, "COMPONENTS"):
        words = entry.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", entry)
        location = None
        if place:
            location = (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4), place.group(1))
        components[words[1]] = (words[2], location)
    pins = {}
    for entry in statements(text, "PINS"):
        name = entry.split()[1]
        layer = re.search(r"\+\s*LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(\S+)\s+(\S+)\s*\)", entry)
        net = re.search(r"\+\s*NET\s+(\S+)", entry)
        pins[name] = (
            layer.group(1) if layer else None,
            (float(place.group(2)) / scale, float(place.group(3)) / scale) if place else None,
            net.group(1) if net else name,
        )
    nets = {}
    for entry in statements(text, "NETS"):
        name = entry.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", "\n".join(statements(text, "SPECIALNETS"))))
    wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", "\n".join(statements(text, "NETS"))))
    core = re.search(r"^ROW", text, re.M)
    return {
        "die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
        "special_layers": special_layers, "wire_layers": wire_layers, "has_rows": bool(core),
    }


# GEOMETRY
def box_of(design, sizes, name):
    master, (x, y, orientation, status) = design["components"][name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_box(design):
    rows = design["rows"]
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] for row in rows)
    y1 = max(row[1] for row in rows) + 0.27
    return (x0, y0, x1, y1)


# Boxes that only touch do not overlap, within the 1 nm grid of the layout.
def overlaps(a, b):
    grid = 0.001
    return a[0] < b[2] - grid and b[0] < a[2] - grid and a[1] < b[3] - grid and b[1] < a[3] - grid


# CHECKS
def check_settings(faults, root):
    floorplan = f"{root}/flow/floorplan.tcl"
    if float(setting(floorplan, "core_utilization")) != UTILIZATION:
        faults.append(f"floorplan: core_utilization is not {UTILIZATION}")
    if float(setting(floorplan, "core_aspect")) != ASPECT:
        faults.append(f"floorplan: core_aspect is not {ASPECT}")
    if int(setting(f"{root}/flow/scan.tcl", "scan_chain_count")) < SCAN_CHAINS:
        faults.append(f"scan: fewer than {SCAN_CHAINS} chains")
    pdn = open(f"{root}/flow/pdn.tcl").read()
    for layer in re.findall(r"-layers?\s+\{?([M\d ]+)\}?", pdn) + re.findall(r"-pins\s+(\S+)", pdn):
        for name in layer.split():
            if layer_number(name) > TOP_LAYER:
                faults.append(f"power grid: {name} is above M{TOP_LAYER}")
    for script in ("global_place.tcl", "place_repair.tcl"):
        for low, high in re.findall(r"set_routing_layers.*?-signal\s+M(\d+)-M(\d+)", open(f"{root}/flow/{script}").read()):
            if int(high) > TOP_LAYER:
                faults.append(f"{script}: signal routing reaches M{high}")


def check_utilization(faults, design, sizes, label):
    x0, y0, x1, y1 = core_box(design)
    core_area = (x1 - x0) * (y1 - y0)
    used = 0.0
    for name, (master, location) in design["components"].items():
        if master.startswith("TAPCELL"):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = used / core_area
    aspect = (x1 - x0) / (y1 - y0)
    print(f"{label}: core {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.3f}, utilization {100 * utilization:.1f}%")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"{label}: utilization {100 * utilization:.1f}% is not {100 * UTILIZATION:.0f}%")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        faults.append(f"{label}: aspect {aspect:.3f} is not {ASPECT}")


def check_macros(faults, design, sizes, pin_edge, inputs, halo, legal):
    macros = [name for name, (master, _) in design["components"].items() if master in ROLES]
    core = core_box(design)
    boxes = {name: box_of(design, sizes, name) for name in macros}
    for name in macros:
        master, (x, y, orientation, status) = design["components"][name]
        box = boxes[name]
        if orientation not in ("N", "FN"):
            faults.append(f"{name}: orientation {orientation}, not R0 or MY")
            continue
        if status not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"{name}: not fixed")
        edge = pin_edge[master]
        if orientation == "FN":
            edge = "east" if edge == "west" else "west"
        # Room in front of the pin edge, up to the next macro beside it or the core edge
        front = core[2] - box[2] if edge == "east" else box[0] - core[0]
        for other in macros:
            o = boxes[other]
            if other == name or not (o[1] < box[3] and box[1] < o[3]):
                continue
            if edge == "east" and o[0] >= box[2]:
                front = min(front, o[0] - box[2])
            if edge == "west" and o[2] <= box[0]:
                front = min(front, box[0] - o[2])
        height = box[3] - box[1]
        needed = HOLD_BUFFERS_PER_INPUT * inputs[master] * HOLD_BUFFER_AREA / (height * CHANNEL_FILL) + 2 * halo
        if front < max(needed, TAPPED_ROW + 2 * halo):
            faults.append(f"{name} ({ROLES[master]}): {front:.1f} um in front of its pins on the {edge}, needs {max(needed, TAPPED_ROW + 2 * halo):.1f}")
        for other in macros:
            if other != name and overlaps(box, boxes[other]):
                faults.append(f"{name} overlaps {other}")
    # Keep-outs: no row, and in a legal placement no cell, within the halo of a macro
    for name in macros:
        x0, y0, x1, y1 = boxes[name]
        keep_out = (x0 - halo + 0.001, y0 - halo + 0.001, x1 + halo - 0.001, y1 + halo - 0.001)
        for row_x, row_y, row_width, site in design["rows"]:
            if overlaps(keep_out, (row_x, row_y, row_x + row_width, row_y + 0.27)):
                faults.append(f"{name}: a row at y {row_y:.2f} enters its keep-out")
                break
        if legal:
            for cell, (master, location) in design["components"].items():
                if master in ROLES or location is None:
                    continue
                width, height = sizes[master]
                if overlaps(keep_out, (location[0], location[1], location[0] + width, location[1] + height)):
                    faults.append(f"{name}: cell {cell} inside its keep-out")
                    break
    # Row pieces beside macros long enough for a tap
    for row_x, row_y, row_width, site in design["rows"]:
        if row_width < TAPPED_ROW:
            faults.append(f"row at ({row_x:.2f}, {row_y:.2f}) is {row_width:.1f} um long, too short for a tap")
            break
    print(f"macros: {len(macros)} checked")


def check_pins(faults, design):
    x0, y0, x1, y1 = design["die"]
    for name, (layer, place, net) in sorted(design["pins"].items()):
        if name in ("VDD", "VSS"):
            continue
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if wanted is None:
            faults.append(f"pin {name}: no side planned")
            continue
        if place is None:
            faults.append(f"pin {name}: not placed")
            continue
        x, y = place
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distances, key=distances.get)
        if side != wanted:
            faults.append(f"pin {name}: on the {side} edge, planned {wanted}")
        if layer and layer_number(layer) > TOP_LAYER:
            faults.append(f"pin {name}: on {layer}")


def check_threshold_share(faults, design, limit):
    cells = 0
    fast = 0
    for master, _ in design["components"].values():
        if master in ROLES or re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        cells += 1
        if master.endswith("_ASAP7_75t_SL"):
            fast += 1
    if not cells:
        faults.append("threshold mix: no cells")
        return
    print(f"threshold mix: {fast} of {cells} cells SLVT, {100 * fast / cells:.1f}%")
    if fast / cells > limit:
        faults.append(f"threshold mix: SLVT is {100 * fast / cells:.1f}% of the cells, over {100 * limit:.0f}%")


def check_layers(faults, design):
    for layer in design["special_layers"] | design["wire_layers"]:
        if layer_number(layer) > TOP_LAYER:
            faults.append(f"wiring on {layer}, above M{TOP_LAYER}")


def check_chains(faults, design):
    components = design["components"]
    pin_nets = {}
    loads = defaultdict(list)
    drivers = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_nets[(instance, pin)] = net
            if instance == "PIN":
                drivers.setdefault(net, ("PIN", pin))
                loads[net].append(("PIN", pin))
            elif pin in ("QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L"):
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def domain(instance):
        net = pin_nets.get((instance, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            driver, pin = drivers[net]
            if driver == "PIN":
                return pin
            master = components[driver][0]
            through = next((pin for prefix, pin in CLOCK_THROUGH.items() if master.startswith(prefix)), None)
            if through is None:
                return driver
            net = pin_nets.get((driver, through))
        return None

    # Repair may put buffers or inverter pairs between two links of a chain.
    def reached(net):
        found = []
        seen = set()
        waiting = [net]
        while waiting:
            net = waiting.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                if instance == "PIN" or pin == "SI":
                    found.append((instance, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB)", components[instance][0]):
                    waiting.append(pin_nets.get((instance, "Y")))
        return found

    scan_flops = {name for name, (master, _) in components.items() if master.startswith("SDFH")}
    stitched = set()
    chains = 0
    for name, (layer, place, net) in sorted(design["pins"].items()):
        if not name.startswith("scan_in"):
            continue
        chain = []
        net = pin_nets.get(("PIN", name), net)
        ends = []
        while True:
            following = reached(net)
            ends = [pin for instance, pin in following if instance == "PIN" and pin.startswith("scan_out")]
            flops = [instance for instance, pin in following if pin == "SI"]
            if not flops:
                break
            if len(flops) > 1:
                faults.append(f"chain from {name}: forks at {flops[0]}")
            flop = flops[0]
            if flop in stitched:
                faults.append(f"chain from {name}: loops at {flop}")
                break
            chain.append(flop)
            stitched.add(flop)
            net = pin_nets.get((flop, "QN"))
        if not chain:
            continue
        chains += 1
        if not ends:
            faults.append(f"chain from {name}: does not reach a scan output")
        domains = {domain(flop) for flop in chain}
        if len(domains) != 1 or None in domains:
            faults.append(f"chain from {name}: {len(chain)} flops in domains {sorted(map(str, domains))}")
        if ".stage1" in chain[-1]:
            faults.append(f"chain from {name}: ends on the synchronizer first stage {chain[-1]}")
        print(f"chain {name}: {len(chain)} flops, domain {sorted(map(str, domains))[0]}")
    if chains < SCAN_CHAINS:
        faults.append(f"scan: {chains} chains, fewer than {SCAN_CHAINS}")
    left = scan_flops - stitched
    if left:
        faults.append(f"scan: {len(left)} scan flops on no chain, such as {sorted(left)[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True, help="stitched or placed design")
    parser.add_argument("--floorplan-def", required=True, help="design right after the scan swap")
    parser.add_argument("--legal", action="store_true", help="the design's cells are legally placed")
    parser.add_argument("--root", default=".")
    parser.add_argument("--slvt-share", type=float, default=SLVT_SHARE, help="largest SLVT share of the cells")
    options = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    sizes, pin_edge, inputs = read_lefs(platform)
    faults = []
    check_settings(faults, options.root)
    halo = float(setting(f"{options.root}/flow/floorplan.tcl", "macro_halo"))
    check_utilization(faults, read_def(options.floorplan_def), sizes, "floorplan")
    design = read_def(options.design)
    check_macros(faults, design, sizes, pin_edge, inputs, halo, options.legal)
    check_pins(faults, design)
    check_layers(faults, design)
    check_threshold_share(faults, design, options.slvt_share)
    check_chains(faults, design)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    sys.exit(1 if faults else 0)


main()
