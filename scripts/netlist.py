"""Flat gate-level netlist reader for the project's own structural checks"""

import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (\s+|//[^\n]*|/\*.*?\*/)
  | \\(\S+)
  | (\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | ([A-Za-z_][A-Za-z0-9_$]*)
  | (\d+)
  | ([()\[\]{},.;:#=])
  | (.)
""", re.X | re.S)

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastindex
        if kind == 1:
            continue
        if kind == 7:
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"line {line}: unexpected character {match.group(7)!r}")
        yield kind, match.group(kind)


def read_lef_pins(paths):
    """Pin directions and uses of every macro, bus pins bit by bit"""
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {})
                elif words[0] == "PIN" and master is not None:
                    pin = words[1]
                    master[pin] = {"direction": "input", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    master[pin]["direction"] = DIRECTIONS[words[1].rstrip(";")]
                elif words[0] == "USE" and pin is not None:
                    master[pin]["use"] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def literal_bits(text):
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base == "d":
        value = bin(int(digits))[2:]
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        value = "".join(c * width if c.lower() in "xz?" else format(int(c, 16), f"0{width}b") for c in digits)
    width = int(size) if size else len(value)
    value = value.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower().replace("?", "z") for bit in value]


def bus_widths(pins):
    """Bus name to (msb, lsb) for the bit-blasted pins of one master"""
    buses = {}
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            name, index = match.group(1), int(match.group(2))
            low, high = buses.get(name, (index, index))
            buses[name] = (min(low, index), max(high, index))
    return {name: (high, low) for name, (low, high) in buses.items()}


class Netlist:
    def __init__(self, path, masters):
        self.masters = masters
        self.buses = {name: bus_widths(pins) for name, pins in masters.items()}
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.module = None
        with open(path) as source:
            self._parse(list(tokens(source.read())))
        self._connect()

    # Parsing
    def _parse(self, items):
        self.items = items
        self.position = 0
        while self.position < len(items):
            if self._peek() == "module":
                if self.module is not None:
                    raise NetlistError("more than one module: the checks read flat netlists only")
                self._module()
            else:
                raise NetlistError(f"unexpected {self._peek()!r} outside a module")

    def _peek(self, offset=0):
        index = self.position + offset
        return self.items[index][1] if index < len(self.items) else None

    def _take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("netlist ends early")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.position}")
        self.position += 1
        return value

    def _module(self):
        self._take("module")
        self.module = self._take()
        if self._peek() == "(":
            self._take("(")
            while self._peek() != ")":
                self._take()
            self._take(")")
        self._take(";")
        while self._peek() != "endmodule":
            word = self._peek()
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self._declaration()
            elif word == "assign":
                self._assign()
            else:
                self._instance()
        self._take("endmodule")

    def _range(self):
        self._take("[")
        high = int(self._take())
        self._take(":")
        low = int(self._take())
        self._take("]")
        return high, low

    def _declaration(self):
        kind = self._take()
        if self._peek() in ("wire", "logic"):
            self._take()
        span = self._range() if self._peek() == "[" else None
        while True:
            name = self._take()
            if span:
                self.ranges[name] = span
            if kind in ("input", "output", "inout"):
                for bit in self._expand(name):
                    self.ports[bit] = kind
            if kind in ("supply0", "supply1"):
                self.aliases[name] = "1'b0" if kind == "supply0" else "1'b1"
            if self._peek() == ",":
                self._take(",")
                continue
            self._take(";")
            break

    def _expand(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    def _expression(self):
        word = self._peek()
        if word == "{":
            self._take("{")
            bits = []
            while True:
                bits += self._expression()
                if self._peek() == ",":
                    self._take(",")
                    continue
                self._take("}")
                return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == 3:
            return literal_bits(value)
        if kind not in (2, 4):
            raise NetlistError(f"unexpected {value!r} in a connection")
        if self._peek() == "[":
            self._take("[")
            high = int(self._take())
            if self._peek() == ":":
                self._take(":")
                low = int(self._take())
                self._take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self._take("]")
            return [f"{value}[{high}]"]
        return self._expand(value)

    def _assign(self):
        self._take("assign")
        left = self._expression()
        self._take("=")
        right = self._expression()
        self._take(";")
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def _instance(self):
        master = self._take()
        if master not in self.masters:
            raise NetlistError(f"no LEF view of {master}")
        if self._peek() == "#":
            raise NetlistError(f"parameters on instance of {master}")
        name = self._take()
        self._take("(")
        pins = {}
        while self._peek() != ")":
            self._take(".")
            pin = self._take()
            self._take("(")
            bits = self._expression() if self._peek() != ")" else []
            self._take(")")
            if bits:
                bus = self.buses[master].get(pin)
                if bus:
                    high, low = bus
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{i}]" for i in range(high, low + step, step)]
                else:
                    names = [pin]
                if len(names) != len(bits):
                    raise NetlistError(f"{name}: pin {pin} has {len(names)} bits, connection {len(bits)}")
                pins.update(zip(names, bits))
            if self._peek() == ",":
                self._take(",")
        self._take(")")
        self._take(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} twice")
        self.instances[name] = (master, pins)

    # Connectivity
    def resolve(self, net):
        seen = 0
        while net in self.aliases:
            net = self.aliases[net]
            seen += 1
            if seen > 1000:
                raise NetlistError(f"assign loop at {net}")
        return net

    def _connect(self):
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            net = self.resolve(port)
            if direction == "input":
                self.drivers[net].append(("port", port))
            else:
                self.loads[net].append(("port", port))
        for name, (master, pins) in self.instances.items():
            views = self.masters[master]
            resolved = {}
            for pin, net in pins.items():
                net = self.resolve(net)
                resolved[pin] = net
                view = views.get(pin)
                if view is None:
                    raise NetlistError(f"{name}: {master} has no pin {pin}")
                if view["use"] in ("POWER", "GROUND"):
                    continue
                if view["direction"] == "output":
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
            self.instances[name] = (master, resolved)

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) > 1:
            raise NetlistError(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None


def load(path, lef_paths):
    try:
        return Netlist(path, read_lef_pins(lef_paths))
    except (NetlistError, OSError) as error:
        sys.exit(f"FAIL netlist {path}: {error}")
