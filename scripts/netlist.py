"""Structural Verilog netlists, flattened into leaf pins on merged nets."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<symbol>.)
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def skip_to(self, symbol):
        depth = 0
        while True:
            value = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == symbol and depth == 0:
                return

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
            elif value == "`":
                self.take()
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                value = self.take()
                if value in DIRECTIONS:
                    direction = value
                    if self.peek()[1] in ("wire", "reg", "logic"):
                        self.take()
                    width = self.range() if self.peek()[1] == "[" else None
                    name = self.take()
                    module.directions[name] = direction
                    if width:
                        module.ranges[name] = width
                    module.ports.append(name)
                elif value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            value = self.take()
            if value == "endmodule":
                return module
            if value in DIRECTIONS or value in ("wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            elif value in ("specify", "function", "task", "initial", "always", "parameter", "localparam"):
                raise NetlistError(f"module {module.name} is not structural ('{value}')")
            else:
                self.instance(module, value)

    def declaration(self, module, kind):
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        width = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if kind in DIRECTIONS:
                module.directions[name] = kind
            if width:
                module.ranges[name] = width
            value = self.take()
            if value == ";":
                return
            if value == "=":
                self.skip_to(";")
                return

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, connections))

    # an expression is kept as a list of parts: (name, index or range or None) or ("const", text)
    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            parts = []
            while True:
                parts.extend(self.expression())
                if self.take() == "}":
                    return parts
        if kind == "number":
            return [("const", self.take())]
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            first = self.number()
            if self.peek()[1] == ":":
                self.take()
                second = self.number()
                self.take("]")
                return [(name, (first, second))]
            self.take("]")
            return [(name, first)]
        return [(name, None)]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as file:
            modules.update(Parser(file.read()).modules())
    return modules


def constant_bits(text):
    if "'" not in text:
        return [str((int(text) >> index) & 1) for index in reversed(range(32))]
    size, body = text.split("'")
    base = body[0].lower() if body[0] not in "sS" else body[1].lower()
    digits = body[1:] if body[0] not in "sS" else body[2:]
    digits = digits.replace("_", "")
    width = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if width == 0:
        value = int(digits)
        count = int(size) if size else 32
        return [str((value >> index) & 1) for index in reversed(range(count))]
    bits = []
    for digit in digits:
        if digit.lower() in "xz?":
            bits.extend(["x"] * width)
        else:
            bits.extend(format(int(digit, 16), f"0{width}b"))
    count = int(size) if size else len(bits)
    bits = ["0"] * max(0, count - len(bits)) + bits
    return bits[-count:]


def expand(module, parts):
    bits = []
    for name, select in parts:
        if name == "const":
            bits.extend("const:" + bit for bit in constant_bits(select))
        elif select is None:
            bits.extend(module.bits(name))
        elif isinstance(select, tuple):
            msb, lsb = select
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
        else:
            bits.append(f"{name}[{select}]")
    return bits


class Design:
    """Leaf pins of a hierarchy, on nets merged across ports and assigns.

    A net is named by its highest hierarchical path. Leaf cells are the modules
    that the netlists do not define, and their pin directions come from cells,
    a dict of module definitions (for example yosys blackboxes of the Liberty).
    Instance names may hold a slash themselves, so hierarchy keeps each leaf's
    path as a tuple of instance names.
    """

    def __init__(self, modules, top, cells):
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlists")
        self.modules = modules
        self.cells = cells
        self.parent = {}
        self.pins = {}
        self.leaves = {}
        self.hierarchy = {}
        self.top = modules[top]
        self.walk(self.top, "", ())
        self.loads = {}
        self.drivers = {}
        for (instance, pin), net in self.pins.items():
            root = self.find(net)
            cell = self.leaves[instance]
            direction = self.direction(cell, pin)
            if direction == "output":
                self.drivers.setdefault(root, []).append((instance, pin))
            else:
                self.loads.setdefault(root, []).append((instance, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # constants and the shorter (higher) path win
        if second.startswith("const:") or (not first.startswith("const:") and len(second) < len(first)):
            first, second = second, first
        self.parent[second] = first

    def local(self, path, bit):
        return bit if bit.startswith("const:") else path + bit

    def walk(self, module, path, names):
        for left, right in module.assigns:
            left_bits = expand(module, left)
            right_bits = expand(module, right)
            for target, source in zip(left_bits, right_bits[-len(left_bits):]):
                self.union(self.local(path, target), self.local(path, source))
        for cell, name, connections in module.instances:
            instance = path + name
            child = self.modules.get(cell)
            if child is not None:
                for pin, parts in connections.items():
                    outer = expand(module, parts)
                    inner = child.bits(pin)
                    for inner_bit, outer_bit in zip(inner[-len(outer):], outer):
                        self.union(instance + "/" + inner_bit, self.local(path, outer_bit))
                self.walk(child, instance + "/", names + (name,))
                continue
            if cell not in self.cells:
                raise NetlistError(f"no model of cell {cell} (instance {instance})")
            self.leaves[instance] = cell
            self.hierarchy[instance] = names + (name,)
            for pin, parts in connections.items():
                outer = expand(module, parts)
                inner = self.cells[cell].bits(pin)
                for inner_bit, outer_bit in zip(inner[-len(outer):], outer):
                    self.pins[(instance, inner_bit)] = self.local(path, outer_bit)

    def direction(self, cell, pin):
        base = pin.split("[")[0]
        return self.cells[cell].directions.get(base, "input")

    def net(self, instance, pin):
        net = self.pins.get((instance, pin))
        return None if net is None else self.find(net)

    def port(self, bit):
        return self.find(bit)
