import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \(", re.M)
OTHER_EDGE = {"DFFLQN": "DFFHQN", "DFFHQN": "DFFLQN"}
SWAP_EDGE = {"negedge": "posedge", "posedge": "negedge"}


def fail(message):
    sys.exit(f"retime_enable: {message}")


# The flop keeps its drive, flavour, pins and delays, and only its clock edge changes, so that
# the copy differs from the layout by the edge alone.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--sdf", type=pathlib.Path, required=True)
    parser.add_argument("--flop", required=True, help="start of the flop's instance name")
    parser.add_argument("--output-netlist", type=pathlib.Path, required=True)
    parser.add_argument("--output-sdf", type=pathlib.Path, required=True)
    args = parser.parse_args()
    for path in (args.netlist, args.sdf):
        if not path.is_file():
            fail(f"{path} does not exist")

    # NETLIST
    text = args.netlist.read_text()
    found = [match for match in INSTANCE.finditer(text)
             if match.group(2).strip().lstrip("\\").startswith(args.flop)]
    if len(found) != 1:
        fail(f"{len(found)} instances start with {args.flop}, one is needed")
    match = found[0]
    cell = match.group(1)
    stem = cell[:6]
    if stem not in OTHER_EDGE:
        fail(f"{cell} is not a flop with a QN output on one edge")
    retimed = OTHER_EDGE[stem] + cell[6:]
    name = match.group(2).strip().lstrip("\\")
    text = text[:match.start(1)] + retimed + text[match.end(1):]
    args.output_netlist.parent.mkdir(parents=True, exist_ok=True)
    args.output_netlist.write_text(text)

    # DELAYS
    escaped = re.sub(r"([^\w])", r"\\\1", name)
    sdf_lines = args.sdf.read_text().splitlines(keepends=True)
    target = f"(INSTANCE {escaped})"
    positions = [index for index, line in enumerate(sdf_lines) if line.strip() == target]
    if len(positions) != 1:
        fail(f"{len(positions)} SDF cells of {name}, one is needed")
    start = positions[0]
    if f'"{cell}"' not in sdf_lines[start - 1]:
        fail(f"the SDF cell of {name} is not a {cell}")
    sdf_lines[start - 1] = sdf_lines[start - 1].replace(cell, retimed)
    index = start + 1
    while index < len(sdf_lines) and "(CELLTYPE" not in sdf_lines[index]:
        sdf_lines[index] = re.sub(r"\((negedge|posedge) CLK\)",
                                  lambda edge: f"({SWAP_EDGE[edge.group(1)]} CLK)",
                                  sdf_lines[index])
        index += 1
    args.output_sdf.parent.mkdir(parents=True, exist_ok=True)
    args.output_sdf.write_text("".join(sdf_lines))
    print(f"retime_enable: {name} changed from {cell} to {retimed}")


if __name__ == "__main__":
    main()
