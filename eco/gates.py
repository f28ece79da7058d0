"""Flat gate-level netlists and the pin directions of their cells."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|^\s*`[^\n]*", " ", text, flags=re.S | re.M)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def constant_bits(literal):
    width, value = literal.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Library:
    """Pin directions and classes of the cells and macros, from their LEF."""

    def __init__(self, paths):
        self.pins = {}
        self.blocks = set()
        for path in paths:
            cell = pin = None
            for line in open(path):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    self.pins[cell] = {}
                elif cell and words[0] == "CLASS" and words[1] == "BLOCK":
                    self.blocks.add(cell)
                elif cell and words[0] == "PIN":
                    pin = words[1]
                elif cell and pin and words[0] == "DIRECTION":
                    self.pins[cell][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, cell):
                    if words[1] == cell:
                        cell = None
                    pin = None

    def is_output(self, cell, pin):
        return self.pins[cell].get(pin) == "OUTPUT"


class Netlist:
    """One flat module: ports, instances with a net (or 1'b0, 1'b1) on each pin bit, and drivers.

    Bus pins are kept bit by bit, as "addr_in[3]"; assigns join two names into one net.
    """

    def __init__(self, path, library):
        self.library = library
        self.alias = {}
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        stream = list(tokens(open(path).read()))
        start = 0
        for position, token in enumerate(stream):
            if token == ";":
                self.statement(stream[start:position])
                start = position + 1
        for left, right in self.assigns:
            self.alias[self.find(left)] = self.find(right)
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if library.is_output(cell, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, (direction, width) in self.ports.items():
            for bit in self.bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.drivers[net] = ("", bit)
                else:
                    self.loads.setdefault(net, []).append(("", bit))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, words):
        """Bits of a connection, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            bits = []
            part = []
            for word in words[1:-1]:
                if word == ",":
                    bits += self.expression(part)
                    part = []
                else:
                    part.append(word)
            return bits + self.expression(part)
        if "'" in words[0]:
            return constant_bits(words[0])
        if len(words) == 1:
            return self.bits(words[0])
        if len(words) == 4 and words[1] == "[":
            return [f"{words[0]}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":":
            high, low = int(words[2]), int(words[4])
            step = -1 if high >= low else 1
            return [f"{words[0]}[{bit}]" for bit in range(high, low + step, step)]
        raise ValueError(f"connection not understood: {' '.join(words)}")

    def statement(self, words):
        if not words:
            return
        head = words[0]
        if head == "endmodule":
            words = words[1:]
            if not words:
                return
            head = words[0]
        if head in ("module", "timescale"):
            return
        if head in ("input", "output", "inout", "wire"):
            width = None
            names = words[1:]
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if width:
                    self.widths[name] = width
                if head != "wire":
                    self.ports[name] = (head, width)
            return
        if head == "assign":
            equal = words.index("=")
            for left, right in zip(self.expression(words[1:equal]), self.expression(words[equal + 1:])):
                self.assigns.append((left, right))
            return
        cell, name = words[0], words[1]
        pins = {}
        index = words.index("(") + 1
        while index < len(words) - 1:
            if words[index] != ".":
                index += 1
                continue
            pin = words[index + 1]
            depth = 0
            end = index + 3
            while words[end] != ")" or depth:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            bits = self.expression(words[index + 3:end])
            if len(bits) == 1 and f"{pin}[0]" not in self.library.pins.get(cell, {}):
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            index = end + 1
        self.instances[name] = (cell, pins)

    def rename(self, old, new):
        cell, pins = self.instances.pop(old)
        self.instances[new] = (cell, pins)
        for pin, net in pins.items():
            if self.drivers.get(net) == (old, pin):
                self.drivers[net] = (new, pin)
            self.loads[net] = [(new if name == old else name, load) for name, load in self.loads.get(net, [])]

    def driver(self, net):
        return self.drivers.get(self.find(net))

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def clock_root(self, net):
        """The input port and the clock gate, if any, that a clock net comes from."""
        gate = None
        for _ in range(100):
            found = self.driver(net)
            if found is None:
                return None, gate
            name, pin = found
            if not name:
                return pin, gate
            cell, pins = self.instances[name]
            if CLOCK_GATE.match(cell):
                gate = gate or name
                net = pins["CLK"]
            elif cell.startswith("AO22"):
                net = pins["A1"]
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = pins["A"]
            else:
                return None, gate
        return None, gate


def placement(path):
    """Places of the components and pins of a DEF, by unescaped name."""
    places = {}
    section = None
    name = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                if section == "PINS":
                    break
                section = None
            elif section and words[0] == "-":
                name = words[1].replace("\\", "")
            if section and name and ("PLACED" in words or "FIXED" in words):
                at = words.index("PLACED" if "PLACED" in words else "FIXED")
                places[name] = (int(words[at + 2]), int(words[at + 3]))
    return places
