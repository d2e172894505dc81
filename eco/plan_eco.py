#!/usr/bin/env python3
"""Plans a functional ECO: the netlist edits that give a routed database the logic of a new synthesis."""

import argparse
import sys
from collections import defaultdict

from netlist import Netlist, read_pin_directions

PREFIX = "eco1_"


def is_buffer(master):
    return master.startswith(("BUFx", "HB1x", "HB2x", "HB3x", "HB4x"))


def is_tie(master):
    return master.startswith("TIE")


class Anchors:
    """Names the registers, ports and constants that each net's logic reads."""

    def __init__(self, design):
        self.design = design
        self.memo = {}

    def of(self, net):
        result = self.memo.get(net)
        if result is not None:
            return result
        stack = [net]
        order = []
        while stack:
            current = stack.pop()
            if current in self.memo:
                continue
            driver = self.design.driver.get(current)
            if driver is None or driver[0] == "PORT":
                self.memo[current] = frozenset([driver[1] if driver else "undriven"])
                continue
            cell, pin = driver
            master = self.design.cells[cell][0]
            if self.design.is_register(cell) or self.design.is_macro(cell):
                self.memo[current] = frozenset(["%s/%s" % (cell, pin)])
                continue
            if is_tie(master):
                self.memo[current] = frozenset([master[:6]])
                continue
            inputs = [self.design.cells[cell][1][name] for name in self.design.input_pins(cell)]
            missing = [name for name in inputs if name not in self.memo]
            if missing:
                stack.append(current)
                stack.extend(missing)
                order.append(current)
            else:
                union = frozenset().union(*[self.memo[name] for name in inputs]) if inputs else frozenset()
                self.memo[current] = union
        return self.memo[net]


def register_inputs(design, cell):
    """Data pins of a register, leaving out the scan pins that the layout adds."""
    master, pins = design.cells[cell]
    return {pin: net for pin, net in pins.items()
            if pin not in ("CLK", "SE", "SI") and pin in design.input_pins(cell)}


def changed_targets(synth, layout):
    """New registers, the registers whose logic reads a new register, and the output ports whose
    logic reads other anchors in the new synthesis. Other registers are left alone, because two
    syntheses of the same logic can read different but redundant anchors; the equivalence proof
    of the changed database shows whether that holds."""
    synth_anchors = Anchors(synth)
    layout_anchors = Anchors(layout)
    new_registers = [cell for cell in sorted(synth.cells)
                     if synth.is_register(cell) and not synth.cells[cell][0].startswith("ICG")
                     and cell not in layout.cells]

    changed_registers = []
    for cell in sorted(synth.cells):
        if cell in new_registers or not synth.is_register(cell) or synth.cells[cell][0].startswith("ICG"):
            continue
        for net in register_inputs(synth, cell).values():
            if any(name.split("/")[0] in new_registers for name in synth_anchors.of(net)):
                changed_registers.append(cell)
                break
    changed_ports = []
    for port, direction in sorted(synth.ports.items()):
        if direction != "output" or port.startswith("scan_out"):
            continue
        if synth_anchors.of(port) != layout_anchors.of(port):
            changed_ports.append(port)
    return new_registers, changed_registers, changed_ports


class Plan:
    def __init__(self, synth, layout):
        self.synth = synth
        self.layout = layout
        self.net_map = {}              # synthesis net -> layout net
        self.new_cells = {}            # layout name -> (master, {pin: layout net})
        self.new_nets = []
        self.reconnect = []            # (layout cell, pin, new layout net)
        self.port_drivers = []         # (port, new layout net)
        self.old_nets = set()
        self.dead_seeds = []

    def anchor_net(self, net):
        """The layout's net for an anchor of the synthesis netlist."""
        driver = self.synth.driver.get(net)
        if driver is None:
            raise SystemExit("undriven net in the synthesis netlist: " + net)
        cell, pin = driver
        if cell == "PORT":
            return self.port_input(pin)
        if cell in self.layout.cells:
            return self.layout.cells[cell][1][pin]
        return None

    def port_input(self, port):
        """A port's net, or the output of its input buffer where it has one."""
        loads = self.layout.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "PORT":
            cell = loads[0][0]
            if is_buffer(self.layout.cells[cell][0]):
                return self.layout.cells[cell][1][self.layout.output_pins(cell)[0]]
        return port

    def map_net(self, net):
        if net in self.net_map:
            return self.net_map[net]
        mapped = self.anchor_net(net) if self._is_anchor(net) else None
        if mapped is None:
            driver = self.synth.driver[net]
            cell = driver[0]
            master = self.synth.cells[cell][0]
            if is_buffer(master) and not self.synth.is_register(cell):
                mapped = self.map_net(self.synth.cells[cell][1]["A"])
                self.net_map[net] = mapped
                return mapped
            mapped = PREFIX + net.replace("[", "_").replace("]", "_").replace("$", "_").replace(".", "_")
            self.net_map[net] = mapped
            self.new_nets.append(mapped)
            self._copy_cell(cell)
            return mapped
        self.net_map[net] = mapped
        return mapped

    def _is_anchor(self, net):
        cell = self.synth.driver[net][0]
        if cell == "PORT":
            return True
        return cell in self.layout.cells and (self.synth.is_register(cell) or self.synth.is_macro(cell))

    def _copy_cell(self, cell):
        master, pins = self.synth.cells[cell]
        # The database keeps the brackets of a flat name escaped, as the netlist reader leaves
        # them, and a name without the escapes is read back as a bus bit after extraction.
        name = cell if self.synth.is_register(cell) else PREFIX + cell
        name = name.replace("[", "\\[").replace("]", "\\]")
        if name in self.new_cells:
            return
        connections = {}
        self.new_cells[name] = (master, connections)
        for pin, net in pins.items():
            if pin in self.synth.output_pins(cell):
                connections[pin] = self.net_map[net] if net in self.net_map else self._own_net(net)
        for pin in self.synth.input_pins(cell):
            net = pins[pin]
            if pin == "CLK":
                connections[pin] = self.clock_net(cell)
            else:
                connections[pin] = self.map_net(net)

    def _own_net(self, net):
        mapped = PREFIX + net.replace("[", "_").replace("]", "_").replace("$", "_").replace(".", "_")
        self.net_map[net] = mapped
        self.new_nets.append(mapped)
        return mapped

    def clock_net(self, cell):
        """The leaf clock net of a layout register on the same clock, preferring one that the
        register's own logic reads, so that the new register sits on that register's leaf."""
        net = self.synth.cells[cell][1]["CLK"]
        partners = [other for other, _ in self.synth.loads[net]
                    if other in self.layout.cells and self.layout.is_register(other)]
        if not partners:
            raise SystemExit("no layout register shares the clock of " + cell)
        anchors = Anchors(self.synth)
        read = set()
        for data in register_inputs(self.synth, cell).values():
            read |= {name.split("/")[0] for name in anchors.of(data)}
        preferred = sorted(other for other in partners if other in read)
        chosen = preferred[0] if preferred else sorted(partners)[0]
        return self.layout.cells[chosen][1]["CLK"]

    def add_register(self, cell):
        self._copy_cell(cell)

    def rewire_register(self, cell):
        for pin, net in register_inputs(self.synth, cell).items():
            self.old_nets.add(self.layout.cells[cell][1][pin])
            self.reconnect.append((cell, pin, self.map_net(net)))

    def rewire_port(self, port):
        """An output buffer of the layout stays and takes the new logic. Without one, the new
        logic drives the port and the old driver goes."""
        cell = self.layout.driver[port][0]
        if cell != "PORT" and is_buffer(self.layout.cells[cell][0]):
            old = self.layout.cells[cell][1]["A"]
            self.old_nets.add(old)
            self.reconnect.append((cell, "A", self.port_logic(port)))
        else:
            self.dead_seeds.append(cell)
            self.port_drivers.append((port, self.port_logic(port)))

    def port_logic(self, port):
        """The port's logic in the synthesis, copied with its driver even where that is a buffer."""
        cell = self.synth.driver[port][0]
        if cell == "PORT" or self.synth.is_register(cell):
            raise SystemExit("port %s is not driven by logic in the synthesis" % port)
        self.net_map.pop(port, None)
        mapped = self._own_net(port)
        self._copy_cell(cell)
        return mapped

    def dead_cells(self):
        """Old cells whose every output would drive nothing once the targets are rewired."""
        removed_loads = defaultdict(int)
        for cell, pin, _ in self.reconnect:
            removed_loads[self.layout.cells[cell][1][pin]] += 1
        dead = set()
        stack = list(self.old_nets)
        for cell in self.dead_seeds:
            dead.add(cell)
            stack.extend(self.layout.cells[cell][1][pin] for pin in self.layout.input_pins(cell))
        while stack:
            net = stack.pop()
            loads = [load for load in self.layout.loads.get(net, []) if load[0] not in dead]
            remaining = len(loads) - removed_loads.get(net, 0)
            if remaining > 0 or net in self.layout.ports:
                continue
            driver = self.layout.driver.get(net)
            if driver is None or driver[0] == "PORT":
                continue
            cell = driver[0]
            if cell in dead or self.layout.is_register(cell) or self.layout.is_macro(cell):
                continue
            outputs = [self.layout.cells[cell][1][pin] for pin in self.layout.output_pins(cell)]
            if any(self._live(output, dead, removed_loads) for output in outputs if output != net):
                continue
            dead.add(cell)
            for pin in self.layout.input_pins(cell):
                stack.append(self.layout.cells[cell][1][pin])
        return sorted(dead)

    def _live(self, net, dead, removed_loads):
        loads = [load for load in self.layout.loads.get(net, []) if load[0] not in dead]
        return len(loads) - removed_loads.get(net, 0) > 0 or net in self.layout.ports


def tcl_name(name):
    return "{" + name + "}"


def write_tcl(plan, dead, path):
    with open(path, "w") as out:
        out.write("# Generated by eco/plan_eco.py from the new synthesis and the layout's netlist\n")
        out.write("set block [ord::get_db_block]\n")
        out.write("set db [ord::get_db]\n\n")
        out.write("# NEW NETS\n")
        for net in plan.new_nets:
            out.write("odb::dbNet_create $block %s\n" % tcl_name(net))
        out.write("\n# NEW CELLS\n")
        for name, (master, connections) in sorted(plan.new_cells.items()):
            out.write("eco_add_cell %s %s\n" % (tcl_name(name), master))
            for pin, net in sorted(connections.items()):
                out.write("eco_connect %s %s %s\n" % (tcl_name(name), pin, tcl_name(net)))
        out.write("\n# REWIRED PINS\n")
        for cell, pin, net in plan.reconnect:
            out.write("eco_reconnect %s %s %s\n" % (tcl_name(cell), pin, tcl_name(net)))
        for port, net in plan.port_drivers:
            out.write("eco_drive_port %s %s\n" % (tcl_name(port), tcl_name(net)))
        out.write("\n# DEAD CELLS\n")
        for cell in dead:
            out.write("eco_remove_cell %s\n" % tcl_name(cell))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--synth", required=True, help="netlist of the new synthesis")
    parser.add_argument("--layout", required=True, help="netlist of the database before the ECO")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--expect-registers", type=int, required=True, help="changed and new registers the patch gives")
    parser.add_argument("--expect-ports", type=int, required=True, help="changed output ports the patch gives")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions = read_pin_directions(arguments.lef)
    synth = Netlist(arguments.synth, directions).finish_ports()
    layout = Netlist(arguments.layout, directions).finish_ports()

    new_registers, changed_registers, changed_ports = changed_targets(synth, layout)
    print("new registers: %d" % len(new_registers))
    for cell in new_registers:
        print("  " + cell)
    print("changed registers: %d" % len(changed_registers))
    for cell in changed_registers:
        print("  " + cell)
    print("changed output ports: %d" % len(changed_ports))
    for port in changed_ports:
        print("  " + port)

    # A patch that moves other logic than it intends would be copied blindly, so the counts
    # that the patch gives are checked first.
    count = len(new_registers) + len(changed_registers)
    if count != arguments.expect_registers or len(changed_ports) != arguments.expect_ports:
        print("FAIL: expected %d registers and %d ports" % (arguments.expect_registers, arguments.expect_ports))
        return 1

    plan = Plan(synth, layout)
    for cell in new_registers:
        plan.add_register(cell)
    for cell in changed_registers:
        plan.rewire_register(cell)
    for port in changed_ports:
        plan.rewire_port(port)
    dead = plan.dead_cells()
    print("cells added: %d, nets added: %d, pins rewired: %d, cells removed: %d"
          % (len(plan.new_cells), len(plan.new_nets), len(plan.reconnect) + len(plan.port_drivers), len(dead)))
    write_tcl(plan, dead, arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
