"""Reader for the flow's structural Verilog netlists, for the gate-level checks."""

import re

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:\#=])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")

# Cells by role, A to Y for the buffers and inverters
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"SDF[HL]x\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_")


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError("unexpected text near %r" % text[position:position + 40])
        position = match.end()
        if match.lastgroup != "skip":
            yield match.group()
    if position != len(text):
        raise ValueError("unexpected text near %r" % text[position:position + 40])


def bit_name(name, index):
    return name if index is None else "%s[%d]" % (name, index)


def constant_bits(token):
    """Bits of a sized constant, most significant first, as '1'b0' and '1'b1'."""
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])(.*)", token)
    if not match:
        width, value = 32, int(token)
    else:
        width = int(match[1] or 32)
        digits = match[3].replace("_", "")
        if re.search(r"[xXzZ?]", digits):
            raise ValueError("constant %s with x or z bits" % token)
        value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[match[2].lower()])
    return ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}        # name -> (direction, msb, lsb) with msb None for a scalar
        self.vectors = {}      # name -> (msb, lsb), ports and wires
        self.instances = {}    # name -> (cell, {pin: [bits, most significant first]})
        self.aliases = []      # (left bits, right bits) of assign statements

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [bit_name(name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for name in self.port_order:
            if direction is None or self.ports[name][0] == direction:
                result += self.bits(name)
        return result


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self, offset=0):
        index = self.at + offset
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError("expected %r, found %r" % (expected, token))
        self.at += 1
        return token

    def number(self):
        return int(self.take())

    def range_(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        result = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                result[module.name] = module
        return result

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise ValueError("%s: parameterized modules are not read" % module.name)
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token in DIRECTIONS:
                self.declaration(module, token, ansi=True)
                continue
            if token != ",":
                module.port_order.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in DIRECTIONS or token in ("wire", "reg", "logic", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module, token)

    def declaration(self, module, kind, ansi=False):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        size = self.range_() if self.peek() == "[" else None
        while True:
            name = self.take()
            if size:
                module.vectors[name] = size
            if kind in DIRECTIONS:
                module.ports[name] = (kind, *(size or (None, None)))
                if ansi:
                    module.port_order.append(name)
            if ansi:
                if self.peek() == "," and self.peek(1) not in DIRECTIONS:
                    self.take(",")
                    continue
                if self.peek() == ",":
                    self.take(",")
                return
            if self.take() == ";":
                return

    def expression(self, module):
        """Bits of a connection, most significant first."""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token[0].isdigit():
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [bit_name(token, index) for index in range(msb, lsb + step, step)]
        return module.bits(token)

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        module.aliases.append((left, right))

    def instance(self, module, cell):
        if self.peek() == "#":
            raise ValueError("%s: parameterized instance of %s" % (module.name, cell))
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def instance_statement(text, instance):
    """Offset of an instance's statement in netlist text."""
    match = re.search(r"^[ \t]*\S+[ \t]+%s\s*\(" % re.escape(instance), text, re.M)
    if not match:
        raise ValueError("no instance %s in the netlist" % instance)
    return match.start()


def net_text(net):
    """A net as the netlist writes it: an escaped name ends at white space."""
    return net + " " if net.startswith("\\") else net


def model_name(cell):
    """The kit's Verilog models are RVT only; the LVT and SLVT cells behave alike."""
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as file:
            modules.update(Parser(file.read()).modules())
    return modules


def read_cell_pins(paths):
    """Pin directions and widths of the cell and macro models: {cell: {pin: (direction, width)}}."""
    cells = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            pins = {}
            for declaration in re.finditer(
                    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+?)(?=[;)]|,\s*(?:input|output|inout)\b)",
                    (header or "") + ";" + body):
                direction, msb, lsb, names = declaration.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin and pin not in ("wire", "reg", "logic"):
                        pins[pin] = (direction, width)
            cells.setdefault(name, pins)
    return cells


class Design:
    """Connectivity of one module, with the pins of its cells and sub-modules."""

    def __init__(self, module, modules, cells):
        self.module = module
        self.drivers = {}     # net -> (instance, pin bit)
        self.loads = {}       # net -> [(instance, pin bit)]
        self.pins = {}        # instance -> {pin bit: net}
        self.masters = {}     # instance -> cell or module name
        self.ports = {}       # net -> [port bits]
        self.aliases = {}     # bit -> the bit that an assign statement joins it to
        for left, right in module.aliases:
            if len(left) != len(right):
                raise ValueError("%s: assign of %d bits to %d" % (module.name, len(right), len(left)))
            for left_bit, right_bit in zip(left, right):
                if self.net(left_bit) != self.net(right_bit):
                    self.aliases[self.net(left_bit)] = self.net(right_bit)
        for bit in module.port_bits():
            self.ports.setdefault(self.net(bit), []).append(bit)
        for name, (cell, connections) in module.instances.items():
            self.masters[name] = cell
            pin_table = self.pin_table(cell, modules, cells)
            mapping = self.pins.setdefault(name, {})
            for pin, bits in connections.items():
                if pin not in pin_table:
                    raise ValueError("%s (%s) has no pin %s" % (name, cell, pin))
                direction, names = pin_table[pin]
                if bits and len(bits) != len(names):
                    raise ValueError("%s.%s: %d bits for a %d-bit pin" % (name, pin, len(bits), len(names)))
                for pin_bit, net in zip(names, bits):
                    net = self.net(net)
                    mapping[pin_bit] = net
                    if direction == "output":
                        if net in self.drivers:
                            raise ValueError("net %s has two drivers" % net)
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))

    def net(self, bit):
        """The net of a bit, after the assign statements that join it to others."""
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit

    @staticmethod
    def pin_table(cell, modules, cells):
        if cell in modules:
            sub = modules[cell]
            return {name: (sub.ports[name][0], sub.bits(name)) for name in sub.port_order}
        if model_name(cell) not in cells:
            raise ValueError("no model of cell %s" % cell)
        cell = model_name(cell)
        return {pin: (direction, [pin] if width == 1 else ["%s[%d]" % (pin, index) for index in range(width - 1, -1, -1)])
                for pin, (direction, width) in cells[cell].items()}
