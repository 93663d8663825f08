import re
from pathlib import Path

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
    re.S)

OUTPUT_PINS_MACRO = {"rd_out", "rdata_out"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token


def constant_bits(token):
    size, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        text = digits
    else:
        value = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        text = format(value, "b")
    text = text.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in text]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of netlist")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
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
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bus = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bus:
                module.ranges[name] = bus
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, cell):
        name = self.take()
        instance = Instance(name, cell)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise NetlistError(f"instance {name} appears twice in {module.name}")
        module.instances[name] = instance

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return module.bits(token)


def read_modules(path):
    return Parser(Path(path).read_text()).modules()


def cell_directions(paths):
    directions = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)endmodule", re.S | re.M)
    ansi = re.compile(r"\b(input|output|inout)\b\s*(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)")
    plain = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
    for path in paths:
        text = Path(path).read_text()
        for match in header.finditer(text):
            name, port_text, body = match.groups()
            pins = {}
            for kind, pin in ansi.findall(port_text or ""):
                pins[pin] = kind
            for kind, names in plain.findall(body):
                names = re.sub(r"\[[^\]]*\]", "", names)
                for pin in names.split(","):
                    if pin.strip():
                        pins[pin.strip()] = kind
            directions[name] = pins
    return directions


class Design:
    """A flat view of one module: drivers and loads of its nets."""

    def __init__(self, module, directions):
        self.module = module
        self.driver = {}
        self.loads = {}
        for instance in module.instances.values():
            pins = directions.get(instance.cell)
            if pins is None:
                raise NetlistError(f"no model for cell {instance.cell} ({instance.name})")
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise NetlistError(f"{instance.cell} has no pin {pin} ({instance.name})")
                width = len(bits)
                for index, bit in enumerate(bits):
                    key = (instance.name, pin if width == 1 else (pin, width - 1 - index))
                    if pins[pin] == "output":
                        if bit in self.driver:
                            raise NetlistError(f"net {bit} has two drivers")
                        self.driver[bit] = key
                    else:
                        self.loads.setdefault(bit, []).append(key)
        for left, right in module.assigns:
            if left in self.driver:
                raise NetlistError(f"net {left} has two drivers")
            self.driver[left] = ("assign", right)
            self.loads.setdefault(right, []).append(("assign", left))

    def instance(self, name):
        return self.module.instances[name]

    def pin_net(self, instance, pin, bit=None):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if bit is None:
            return bits[0]
        return bits[len(bits) - 1 - bit]


def open_pin(text, instance, pin):
    """Copy of a netlist's text with one pin of one instance left open."""
    start = re.search(r"\s" + re.escape(instance) + r"\s+\(", text)
    if start is None:
        raise NetlistError(f"instance {instance} not found")
    end = text.index(");", start.end())
    body, count = re.subn(r"\." + re.escape(pin) + r"\s*\([^()]*\)", f".{pin}()", text[start.end():end])
    if count != 1:
        raise NetlistError(f"pin {pin} of {instance} found {count} times")
    return text[:start.end()] + body + text[end:]
