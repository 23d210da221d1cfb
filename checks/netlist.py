import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None:
            raise ValueError("netlist ends early")
        if expected is not None and item != expected:
            raise ValueError(f"expected '{expected}', found '{item}' at token {self.at}")
        self.at += 1
        return item

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            raise ValueError(f"module {module.name} has parameters, which a netlist should not")
        self.take("(")
        while self.peek() != ")":
            item = self.take()
            if item in DECLARATIONS:
                continue
            if item == "[":
                self.range()
                continue
            if item != ",":
                module.ports.append(item)
        self.take(")")
        self.take(";")
        while True:
            item = self.take()
            if item == "endmodule":
                return module
            if item in DECLARATIONS:
                self.declaration(module, item)
            elif item == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, item)

    def range(self):
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind):
        span = None
        while True:
            item = self.take()
            if item == "[":
                span = self.range()
            elif item == ";":
                return
            elif item != ",":
                if span is not None:
                    module.ranges[item] = span
                if kind in ("input", "output", "inout"):
                    module.directions[item] = kind

    def expression(self, module):
        item = self.take()
        if item == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in item:
            width, value = item.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise ValueError(f"constant {item} is not a plain value")
            number = int(digits, base)
            return [f"1'b{(number >> shift) & 1}" for shift in reversed(range(int(width or 32)))]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{item}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{item}[{first}]"]
        return module.bits(item)

    def instance(self, module, master):
        instance = Instance(master, self.take())
        self.take("(")
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_modules(paths):
    found = {}
    for path in paths:
        with open(path) as handle:
            found.update(Parser(handle.read()).modules())
    return found


def cell_library(path):
    """Port directions and kind of every kit cell, from the kit's Verilog models."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, flags=re.S | re.M):
        name, body = match.group(1), match.group(3)
        directions = {}
        for kind, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, flags=re.M):
            for port in names.split(","):
                directions[port.strip()] = kind
        cells[name] = {
            "directions": directions,
            "flop": re.search(r"\bihp_dff", body) is not None,
            "inverting": re.search(r"_inv_\d", name) is not None,
        }
    return cells
