# ----------------------------------------------------------------------------
# netlist_reader.py
# Flat gate-level Verilog and LEF pin directions
# ----------------------------------------------------------------------------

import os
import re

TOKEN = re.compile(r"""
    \\\S+                                  |
    \d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_]+ |
    [A-Za-z_][A-Za-z0-9_$]*                |
    \d+                                    |
    [()\[\]{},;:.=#]
""", re.VERBOSE)

COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.DOTALL)

PLATFORM = "/opt/orfs/flow/platforms/asap7"
CELL_LEFS = [
    PLATFORM + "/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
MACRO_LEFS = [
    PLATFORM + "/lef/fakeram_256x128.lef",
    PLATFORM + "/lef/fakeram7_256x256.lef",
    PLATFORM + "/lef/fakeregfile_64x64.lef",
]


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def port_bits(self, name):
        return expand_name(name, self.ranges)


def strip_escape(token):
    return token[1:] if token.startswith("\\") else token


def expand_name(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


def constant_bits(token):
    size, value = token.split("'", 1)
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").strip()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else "xxxx"
                       for digit in digits)
    elif base == "d":
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    width = int(size) if size else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower() for bit in bits]


# ============================================================================
# Parser
# ============================================================================

class Parser:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def peek(self):
        if self.position >= len(self.tokens):
            return None
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("%s: unexpected end of file" % self.path)
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 3])
            raise NetlistError("%s: expected '%s', found '%s' near: %s"
                               % (self.path, expected, token, context))
        self.position += 1
        return token

    def range_spec(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                token = self.peek()
                if token.isdigit() and self.tokens[self.position + 1] == "{":
                    count = int(self.take())
                    inner = self.expression(module)
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        if "'" in token:
            self.take()
            return constant_bits(token)
        name = strip_escape(self.take())
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return ["%s[%d]" % (name, bit) for bit in range(first, second + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, first)]
        return expand_name(name, module.ranges)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            span = self.range_spec()
        while True:
            name = strip_escape(self.take())
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.ports[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, cell):
        name = strip_escape(self.take())
        instance = Instance(cell, name)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = strip_escape(self.take())
            self.take("(")
            instance.pins[pin] = self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def module(self):
        self.take("module")
        module = Module(strip_escape(self.take()))
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError("%s: assign of %d bits from %d bits"
                                       % (self.path, len(left), len(right)))
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, strip_escape(token))

    def design(self):
        modules = {}
        while self.peek() is not None:
            module = self.module()
            modules[module.name] = module
        return modules


def read_netlist(path, top=None):
    if not os.path.isfile(path):
        raise NetlistError("%s: no such netlist" % path)
    with open(path) as handle:
        modules = Parser(handle.read(), path).design()
    if not modules:
        raise NetlistError("%s: no module" % path)
    if top is None:
        if len(modules) != 1:
            raise NetlistError("%s: %d modules, give the top" % (path, len(modules)))
        return next(iter(modules.values()))
    if top not in modules:
        raise NetlistError("%s: no module %s" % (path, top))
    return modules[top]


# ============================================================================
# Pin directions
# ============================================================================

def read_directions(paths):
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError("%s: no such LEF" % path)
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
                    directions[macro][pin] = words[1]
                    directions[macro].setdefault(pin.split("[")[0], words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


class Connectivity:
    """Drivers and loads of every bit, with assigns folded into one net."""

    def __init__(self, module, directions):
        self.module = module
        alias = {}

        def root(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        for left, right in module.assigns:
            left_root = root(left)
            right_root = root(right)
            if left_root != right_root:
                if left_root.startswith("1'b"):
                    alias[right_root] = left_root
                else:
                    alias[left_root] = right_root
        self.root = root
        self.driver = {}
        self.loads = {}
        unknown = set()
        for instance in module.instances:
            pins = directions.get(instance.cell)
            if pins is None:
                unknown.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise NetlistError("cell %s has no pin %s" % (instance.cell, pin))
                width = len(bits)
                for index, bit in enumerate(bits):
                    net = root(bit)
                    name = pin if width == 1 else "%s[%d]" % (pin, width - 1 - index)
                    if direction == "OUTPUT":
                        self.driver[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
        if unknown:
            raise NetlistError("cells without a LEF: %s" % " ".join(sorted(unknown)))
        for port, kind in module.ports.items():
            for bit in module.port_bits(port):
                net = root(bit)
                if kind == "input":
                    self.driver[net] = (None, bit)
                else:
                    self.loads.setdefault(net, []).append((None, bit))

    def pin_net(self, instance, pin):
        base = pin.split("[")[0]
        bits = instance.pins.get(base)
        if bits is None:
            return None
        if "[" in pin:
            index = int(pin.split("[")[1].rstrip("]"))
            return self.root(bits[len(bits) - 1 - index])
        return self.root(bits[0])
