import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^ input (?:\[\d+:\d+\] )?(\w+);", re.M)
SDF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s*(\S*)\)")
IOPATH = re.compile(r"\(IOPATH (\S+) (\S+) (\([^()]*\))(?: (\([^()]*\)))?")
INTERCONNECT = re.compile(r"\(INTERCONNECT (\S+) (\S+) (\([^()]*\))(?: (\([^()]*\)))?")
PATH_CELLS = ("BUF", "HB", "INV", "CKINV")
SWITCHES = {"core": "u_clock_reset.u_core_switch.u_gate.u_cell",
            "rx": "u_clock_reset.u_rx_switch.u_gate.u_cell"}
SOURCES = {"a": "A1", "b": "B1"}


def fail(message):
    sys.exit(f"gate_tolerance: {message}")


def parse_netlist(path):
    text = path.read_text()
    ports = set(PORT.findall(text))
    drivers = {}
    cells = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = dict(PIN.findall(match.group(3)))
        cells[name] = (match.group(1), pins)
        if match.group(1).startswith(PATH_CELLS) and "Y" in pins:
            drivers[pins["Y"].strip()] = name
    return ports, drivers, cells


# SOURCE PATHS
# From the gate's source pin back through clock buffers and inverters to the port. Any other
# cell on the way is refused, because its distortion would not be bounded by this sum.
def source_path(ports, drivers, cells, gate, pin):
    if gate not in cells:
        fail(f"no gate {gate} in the netlist")
    stages = [(gate, pin)]
    net = cells[gate][1][pin].strip()
    while net not in ports:
        driver = drivers.get(net)
        if driver is None:
            fail(f"net {net} before {gate}/{pin} has no buffer or inverter driver")
        stages.append((driver, "A"))
        net = cells[driver][1]["A"].strip()
        if len(stages) > 20:
            fail(f"no port within 20 stages of {gate}/{pin}")
    return net, stages[::-1]


def pick(triple, index):
    values = triple.strip("()").split(":")
    if len(values) == 1:
        values = values * 3
    chosen = values[index] or values[2] or values[0]
    return float(chosen)


# SDF ROWS
# Rise and fall of every IOPATH row of the path cells, and of every interconnect into them
def read_sdf(path, wanted_cells, wanted_pins, index):
    iopaths = {name: [] for name in wanted_cells}
    wires = {}
    instance = None
    with open(path) as sdf:
        for line in sdf:
            match = SDF_INSTANCE.match(line)
            if match:
                instance = match.group(1).replace("\\", "")
                continue
            if "INTERCONNECT" in line:
                match = INTERCONNECT.search(line)
                if match:
                    target = match.group(2).replace("\\", "")
                    if target in wanted_pins:
                        rise = pick(match.group(3), index)
                        fall = pick(match.group(4), index) if match.group(4) else rise
                        wires[target] = (rise, fall)
                continue
            if instance in iopaths and "IOPATH" in line:
                match = IOPATH.search(line)
                rise = pick(match.group(3), index)
                fall = pick(match.group(4), index) if match.group(4) else rise
                iopaths[instance].append((match.group(1), match.group(2), rise, fall))
    return iopaths, wires


# A high phase changes by the fall delay less the rise delay of each stage. Rows of several
# conditions can give the rise and the fall, so each stage counts its widest spread.
def stage_distortion(rows, pin):
    rises = [rise for source, _, rise, _ in rows if source == pin]
    falls = [fall for source, _, _, fall in rows if source == pin]
    if not rises:
        return None
    return max(max(falls) - min(rises), max(rises) - min(falls), 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--sdf", type=pathlib.Path, required=True)
    parser.add_argument("--mtm", choices=("min", "typ", "max"), required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()
    for path in (args.netlist, args.sdf):
        if not path.is_file():
            fail(f"{path} does not exist")

    ports, drivers, cells = parse_netlist(args.netlist)
    paths = {}
    for switch, gate in SWITCHES.items():
        for source, pin in SOURCES.items():
            paths[(switch, source)] = source_path(ports, drivers, cells, gate, pin)
    wanted_cells = {name for _, stages in paths.values() for name, _ in stages}
    wanted_pins = {f"{name}/{pin}" for _, stages in paths.values() for name, pin in stages}
    iopaths, wires = read_sdf(args.sdf, wanted_cells, wanted_pins,
                              ("min", "typ", "max").index(args.mtm))

    lines = [f"// Written by tb/switch/gate_tolerance.py from {args.sdf.name} ({args.mtm})"]
    for (switch, source), (port, stages) in sorted(paths.items()):
        total = 0.0
        parts = []
        for name, pin in stages:
            spread = stage_distortion(iopaths[name], pin)
            if spread is None:
                fail(f"no SDF delay from {name}/{pin}")
            rise, fall = wires.get(f"{name}/{pin}", (0.0, 0.0))
            spread += abs(fall - rise)
            total += spread
            parts.append(f"{cells[name][0]} {spread:.1f}")
        constant = f"{switch.upper()}_{source.upper()}_DISTORTION_PS"
        lines.append(f"localparam real {constant} = {total:.1f};  // {port}: {', '.join(parts)}")
        print(f"gate_tolerance: {switch} source {source} from {port}: {total:.1f} ps "
              f"({', '.join(parts)})")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
