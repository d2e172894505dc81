import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    sys.exit(f"break_netlist: {message}")


def parse(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = {"cell": match.group(1), "pins": pins, "span": match.span()}
    return instances


def chain_flops(instances, chain):
    scan_loads = {}
    buffer_loads = {}
    for name, instance in instances.items():
        pins = instance["pins"]
        if "SI" in pins:
            scan_loads.setdefault(pins["SI"], []).append(name)
        if instance["cell"].startswith(("BUF", "HB")) and "A" in pins:
            buffer_loads.setdefault(pins["A"], []).append(name)

    # The next flop is the one SI pin reached from the net, directly or through buffers.
    def next_flop(net):
        reached = []
        nets = [net]
        for _ in range(8):
            reached += [name for each in nets for name in scan_loads.get(each, [])]
            nets = [instances[name]["pins"]["Y"] for each in nets for name in buffer_loads.get(each, [])]
        if len(reached) > 1:
            fail(f"net {net} of chain {chain} reaches {len(reached)} SI pins")
        return reached[0] if reached else None

    flops = []
    flop = next_flop(f"scan_in[{chain}]")
    while flop is not None:
        flops.append(flop)
        flop = next_flop(instances[flop]["pins"]["QN"])
    if not flops:
        fail(f"chain {chain} has no flops")
    return flops


def pin_edit(text, instance, pin, net):
    start, end = instance["span"]
    block, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        fail(f"pin {pin} not found once")
    return start, end, block


# Edits are made from the end of the file, so that the spans of the others stay valid.
def apply(text, edits):
    for start, end, block in sorted(edits, reverse=True):
        text = text[:start] + block + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(
        formatter_class=argparse.RawDescriptionHelpFormatter,
        description="changes:\n"
        "  open NAME PIN                 leave an output pin of an instance unconnected\n"
        "  tie NAME PIN VALUE            tie an input pin of an instance to 0 or 1\n"
        "  bypass CHAIN POSITION         remove a flop from a scan chain and join its neighbours\n"
        "  rewire CHAIN POSITION FROM AT connect the SI pin of a chain flop to the output of\n"
        "                                the flop at position AT of chain FROM\n"
        "Positions count from 0 at scan_in, and chains are followed through buffers.",
    )
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("change", nargs="+")
    args = parser.parse_args()

    text = args.netlist.read_text()
    instances = parse(text)
    kind, values = args.change[0], args.change[1:]

    if kind == "open" and len(values) == 2:
        name, pin = values
        if name not in instances:
            fail(f"no instance {name}")
        text = apply(text, [pin_edit(text, instances[name], pin, "")])
        print(f"break_netlist: {name} pin {pin} left open")

    elif kind == "tie" and len(values) == 3 and values[2] in ("0", "1"):
        name, pin, value = values
        if name not in instances:
            fail(f"no instance {name}")
        text = apply(text, [pin_edit(text, instances[name], pin, f"1'b{value}")])
        print(f"break_netlist: {name} pin {pin} tied to {value}")

    elif kind == "bypass" and len(values) == 2:
        chain, position = map(int, values)
        flops = chain_flops(instances, chain)
        if position + 1 >= len(flops):
            fail("the last flop of a chain can't be bypassed")
        removed = instances[flops[position]]
        successor = pin_edit(text, instances[flops[position + 1]], "SI", removed["pins"]["SI"])
        text = apply(text, [successor, (*removed["span"], "")])
        print(f"break_netlist: chain {chain} of {len(flops)} flops, flop {position} "
              f"{flops[position]} removed")

    elif kind == "rewire" and len(values) == 4:
        chain, position, source_chain, source_position = map(int, values)
        target = chain_flops(instances, chain)[position]
        source = chain_flops(instances, source_chain)[source_position]
        text = apply(text, [pin_edit(text, instances[target], "SI", instances[source]["pins"]["QN"])])
        print(f"break_netlist: SI of chain {chain} flop {position} {target} now driven by "
              f"chain {source_chain} flop {source_position} {source}")

    else:
        fail(f"change not understood: {' '.join(args.change)}")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)


if __name__ == "__main__":
    main()
