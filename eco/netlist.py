"""Flat gate-level netlists and cell pin directions, for the ECO planner."""

import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|=|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+|\d+|[(),;.\[\]:{}]")


def read_pin_directions(lef_paths):
    """Cell name -> {pin: direction} from LEF macros."""
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def plain(name):
    """Escaped identifier without its backslash."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: ports, cells and the pins on each net."""

    def __init__(self, path, directions):
        self.directions = directions
        self.ports = {}                      # bit name -> input or output
        self.cells = {}                      # name -> (master, {pin: net})
        self.driver = {}                     # net -> (cell, pin) or ("PORT", name)
        self.loads = defaultdict(list)       # net -> [(cell, pin)] or [("PORT", name)]
        self._read(path)

    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.index("endmodule")]
        for statement in body.split(";"):
            words = TOKEN.findall(statement)
            if not words:
                continue
            kind = words[0]
            if kind in ("input", "output"):
                self._declare(kind, words[1:])
            elif kind == "wire":
                continue
            elif kind == "assign":
                self._assign(words[1:])
            else:
                self._cell(words)

    def _declare(self, kind, words):
        if words[0] == "[":
            high, low = int(words[1]), int(words[3])
            names = [word for word in words[5:] if word != ","]
            for name in names:
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports["%s[%d]" % (plain(name), bit)] = kind
        else:
            for name in words:
                if name != ",":
                    self.ports[plain(name)] = kind
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("PORT", name)

    def _assign(self, words):
        """An assignment becomes a cell of its own that passes one net to another."""
        equals = words.index("=") if "=" in words else None
        if equals is None:
            raise ValueError("unexpected assignment: " + " ".join(words))
        left = "".join(words[:equals])
        right = "".join(words[equals + 1:])
        self.directions.setdefault("ASSIGN", {"A": "input", "Y": "output"})
        self._cell(["ASSIGN", "assign:" + plain(left), ".", "Y", "(", plain(left), ")", ".", "A", "(", plain(right), ")"])

    def _cell(self, words):
        master, name = words[0], plain(words[1])
        pins = {}
        index = 2
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                net_words = []
                depth = 0
                index += 2
                while True:
                    word = words[index]
                    if word == "(":
                        depth += 1
                        if depth == 1:
                            index += 1
                            continue
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    net_words.append(word)
                    index += 1
                if net_words:
                    net = plain(net_words[0])
                    if len(net_words) == 4 and net_words[1] == "[":
                        net = "%s[%s]" % (net, net_words[2])
                    pins[pin] = net
            index += 1
        self.cells[name] = (master, pins)
        pin_directions = self.directions.get(master, {})
        for pin, net in pins.items():
            if pin_directions.get(pin) == "output":
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def finish_ports(self):
        for name, direction in self.ports.items():
            if direction == "output":
                self.loads[name].append(("PORT", name))
        return self

    def is_register(self, cell):
        master = self.cells[cell][0]
        return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC"))

    def is_macro(self, cell):
        return self.cells[cell][0].startswith("fake")

    def output_pins(self, cell):
        master, pins = self.cells[cell]
        return [pin for pin in pins if self.directions.get(master, {}).get(pin) == "output"]

    def input_pins(self, cell):
        master, pins = self.cells[cell]
        return [pin for pin in pins if self.directions.get(master, {}).get(pin) != "output"]
