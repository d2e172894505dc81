import argparse
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
MACRO_MODELS = ROOT / "tb" / "macros"

MODULE = re.compile(r"^module\s+(\w+)_R\b.*?^endmodule\b", re.M | re.S)
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)")
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s+\(", re.M)
SCAN_IN = re.compile(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", re.M)
CHAIN = re.compile(
    r"^chain (?P<index>\d+) domain (?P<domain>\S+) length (?P<length>\d+) "
    r"first (?P<first>\S+) last (?P<last>\S+)$"
)
SWITCH = re.compile(r"^u_clock_reset\.u_(core|rx)_switch\.")


def fail(message):
    sys.exit(f"prepare: {message}")


def existing(path, what):
    if not path.is_file():
        fail(f"{what} {path} does not exist")
    return path


# CELL MODELS
# The kit ships behavioural models for RVT only. The three flavours share their functions, so
# the LVT and SLVT models are the RVT modules under the other suffix. Taps, fillers and decaps
# of a routed netlist have no function and become empty modules.
def write_cell_models(model_dir, cells, folder):
    rvt_files = sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    modules = {}
    for path in rvt_files:
        for match in MODULE.finditer(path.read_text()):
            modules[match.group(1)] = match.group(0)
    if not modules:
        fail(f"no cell models under {model_dir}")

    used = {cell for cell in cells if re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL)", cell)}
    missing = sorted(cell for cell in used if cell.rsplit("_", 1)[0] not in modules)
    physical = [cell for cell in missing if PHYSICAL_ONLY.fullmatch(cell)]
    missing = [cell for cell in missing if cell not in physical]
    if missing:
        fail("no model for " + " ".join(missing))

    lines = ["`timescale 1ns/10ps"]
    for flavour in ("L", "SL"):
        for stem, text in sorted(modules.items()):
            lines += ["`celldefine", text.replace(f"{stem}_R", f"{stem}_{flavour}"), "`endcelldefine"]
    lines += [f"module {cell};\nendmodule" for cell in physical]
    flavours = folder / "cells_lvt_slvt.v"
    flavours.write_text("\n".join(lines) + "\n")
    return rvt_files + [flavours]


# CHAIN LENGTHS
# Every line of the report must parse, every scan_in bit of the netlist must have exactly one
# chain, and both ends of each chain must be scan flops of the netlist, so that a report of
# another layout is refused.
def write_chains(report, netlist_text, instances, folder):
    chains = {}
    for number, line in enumerate(report.read_text().splitlines(), 1):
        match = CHAIN.match(line)
        if not match:
            fail(f"{report}:{number}: line not understood: {line!r}")
        index = int(match["index"])
        if index in chains:
            fail(f"{report}:{number}: chain {index} given twice")
        chains[index] = {
            "length": int(match["length"]),
            "first": match["first"].replace("\\[", "[").replace("\\]", "]"),
            "last": match["last"].replace("\\[", "[").replace("\\]", "]"),
        }

    width = SCAN_IN.search(netlist_text)
    if not width:
        fail("the netlist has no scan_in bus")
    count = int(width.group(1)) + 1
    if sorted(chains) != list(range(count)):
        fail(f"{report} lists chains {sorted(chains)}, the netlist has {count} scan inputs")

    for index, chain in sorted(chains.items()):
        if chain["length"] < 1:
            fail(f"chain {index} has length {chain['length']}")
        for end in ("first", "last"):
            cell = instances.get(chain[end])
            if cell is None or not cell.startswith("SDFH"):
                fail(f"chain {index}: {end} flop {chain[end]} is not a scan flop of the netlist")

    lengths = ", ".join(str(chains[index]["length"]) for index in range(count))
    (folder / "scan_chains.svh").write_text(
        f"localparam int CHAIN_COUNT = {count};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
    )
    total = sum(chain["length"] for chain in chains.values())
    print(f"prepare: {count} chains of {total} flops in {report}")


# SWITCH START
# The switches' enable chains, hold window and acknowledge have no reset, and a four-state run
# can't resolve them from an unknown start. Each of these flops takes a drawn value at three
# edges of its own clock and is then released. The value is forced on the data node inside the
# kit's cell model (int_fwire_d, the inverse of the stored value), not on the D pin, because a
# force on the pin acts on the whole net outside it. That net can be the enable of the switch's
# own output gate, and the switched clock would then never start.
def write_switch_start(instances, folder):
    flops = []
    for name, cell in instances.items():
        if not SWITCH.match(name):
            continue
        if cell.startswith("DFFL"):
            flops.append((name, "negedge"))
        elif cell.startswith(("DFFH", "SDFH")):
            flops.append((name, "posedge"))
        elif cell.startswith(("DFF", "SDF", "DH", "DL", "ICG")):
            fail(f"no start rule for {cell} {name}")
    for domain in ("core", "rx"):
        if not any(name.startswith(f"u_clock_reset.u_{domain}_switch.") for name, _ in flops):
            fail(f"no flops of the {domain} switch in the netlist")

    lines = [
        f"localparam int SWITCH_FLOP_COUNT = {len(flops)};",
        "logic switch_start [SWITCH_FLOP_COUNT];",
        "",
        "task automatic start_switches();",
        "  fork",
    ]
    for index, (name, edge) in enumerate(flops):
        flop = f"dut.\\{name} "
        lines += [
            "    begin",
            f"      force {flop}.int_fwire_d = ~switch_start[{index}];",
            f"      repeat (3) @({edge} {flop}.CLK);",
            f"      release {flop}.int_fwire_d;",
            "    end",
        ]
    lines += ["  join", "endtask", ""]
    (folder / "switch_start.svh").write_text("\n".join(lines))
    print(f"prepare: {len(flops)} flops of the clock switches")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--folder", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, help="stitch report, for the scan shift")
    parser.add_argument("--switches", action="store_true", help="start of the clock switches")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    model_dir = pathlib.Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    netlist = existing(args.netlist, "netlist").resolve()
    if args.chains:
        existing(args.chains, "chain report")
    macro_models = sorted(MACRO_MODELS.glob("*.sv"))
    if not macro_models:
        fail(f"no macro models in {MACRO_MODELS}")

    # A run starts in an empty folder
    args.folder.mkdir(parents=True, exist_ok=True)
    for old in args.folder.iterdir():
        if old.is_file():
            old.unlink()

    netlist_text = netlist.read_text()
    instances = {name: cell for cell, name in INSTANCE.findall(netlist_text)}
    cell_models = write_cell_models(model_dir, instances.values(), args.folder)
    if args.chains:
        write_chains(args.chains, netlist_text, instances, args.folder)
    if args.switches:
        write_switch_start(instances, args.folder)

    files = [str(path.resolve()) for path in cell_models + macro_models] + [str(netlist)]
    (args.folder / "design.f").write_text("\n".join(files) + "\n")
    print(f"prepare: {netlist} with {len(instances)} instances")


if __name__ == "__main__":
    main()
