# Gate-level netlist reader

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


# Read the cells of a Liberty file: pin directions, functions, flops and clock gates
def read_liberty(path, cells=None):
    cells = {} if cells is None else cells
    text = open(path).read()
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        body = block(text, match.end())
        cell = {"pins": {}, "flop_clock": None, "latch": False, "clock_gate": False}
        for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
            pin_body = block(body, pin.end())
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            cell["pins"][pin.group(2)] = {
                "direction": direction.group(1) if direction else "internal",
                "function": function.group(1).strip() if function else None,
            }
        flop = re.search(r'\bff\s*\([^)]*\)\s*\{', body)
        if flop:
            clocked = re.search(r'clocked_on\s*:\s*"([^"]*)"', block(body, flop.end()))
            cell["flop_clock"] = clocked.group(1).strip() if clocked else "?"
        cell["latch"] = re.search(r'\blatch\s*\([^)]*\)\s*\{', body) is not None
        cell["clock_gate"] = "clock_gating_integrated_cell" in body
        cells[match.group(1)] = cell
    if not cells:
        raise NetlistError(f"{path}: no cell found")
    return cells


def block(text, start):
    depth = 1
    position = start
    while depth and position < len(text):
        brace = text.find("{", position)
        close = text.find("}", position)
        if close < 0:
            raise NetlistError("unbalanced braces in Liberty")
        if 0 <= brace < close:
            depth += 1
            position = brace + 1
        else:
            depth -= 1
            position = close + 1
    return text[start:position - 1]


# Tell a buffer or an inverter from its single input and output, by function
def buffer_kind(cell):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = (cell["pins"][outputs[0]]["function"] or "").replace(" ", "")
    name = inputs[0]
    if function in (name, f"({name})"):
        return ("buffer", name, outputs[0])
    if function in (f"!{name}", f"{name}'", f"!({name})", f"({name})'"):
        return ("inverter", name, outputs[0])
    return None


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def clean(name):
    return name[1:] if name.startswith("\\") else name


# Read the modules of one or more structural Verilog files
def read_verilog(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"`[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        Parser(tokens, path, modules).run()
    return modules


class Parser:
    def __init__(self, tokens, path, modules):
        self.tokens = tokens
        self.position = 0
        self.path = path
        self.modules = modules

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' near token {self.position}")
        self.position += 1
        return token

    def run(self):
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                self.module()
            else:
                raise NetlistError(f"{self.path}: '{token}' outside a module")

    def module(self):
        module = Module(clean(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(clean(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, clean(token))
        self.modules[module.name] = module

    def declaration(self, module, kind):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        span = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = clean(self.take())
            if span is not None:
                module.range[name] = span
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if self.peek() == "=":
                self.take()
                right = self.expression(module)
                module.assigns.append((module.bits(name), right))
            separator = self.take()
            if separator == ";":
                break
            if separator != ",":
                raise NetlistError(f"{self.path}: bad declaration of {name} in {module.name}")

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = clean(self.take())
        self.take("(")
        pins = {}
        position = 0
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.peek() == ".":
                self.take()
                pin = clean(self.take())
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            else:
                pins[position] = self.expression(module)
                position += 1
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    # An expression as a list of bits, most significant first
    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}: bad concatenation in {module.name}")
        if "'" in token:
            width, value = token.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            width = int(width) if width else 32
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join("xxxx" if c in "xX" else "zzzz" if c in "zZ" else f"{int(c, 16):04b}" for c in digits)
            else:
                binary = f"{int(digits):b}"
            binary = binary.rjust(width, "0")[-width:]
            return [f"'{c.lower()}" for c in binary]
        if token.isdigit():
            return [f"'{c}" for c in f"{int(token):032b}"]
        name = clean(token)
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)


# Flatten the design under a top into leaf instances on global net bits
class Design:
    def __init__(self, modules, top, cells, black_boxes=()):
        if top not in modules:
            raise NetlistError(f"module {top} not found")
        self.modules = modules
        self.cells = dict(cells)
        for name in black_boxes:
            self.cells.setdefault(name, {"pins": {}, "flop_clock": None, "latch": False, "clock_gate": False})
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.elaborate(self.top, "", {})
        self.resolve()

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        # Keep constants as roots so that a tied net reads as its value
        if second.startswith("'"):
            first, second = second, first
        self.parent[second] = first

    def elaborate(self, module, prefix, ports):
        def scope(bit):
            if bit.startswith("'"):
                return bit
            if prefix == "":
                return bit
            if bit in ports:
                return ports[bit]
            return prefix + bit
        for left, right in module.assigns:
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else ["'0"] * (len(left) - len(right)) + right
            for target, source in zip(left, right):
                self.union(scope(target), scope(source))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    if isinstance(pin, int):
                        pin = child.ports[pin]
                    formal = child.bits(pin)
                    actual = [scope(bit) for bit in bits]
                    if len(actual) < len(formal):
                        actual = [None] * (len(formal) - len(actual)) + actual
                    for local, bit in zip(formal, actual[-len(formal):]):
                        if bit is not None:
                            mapping[local] = bit
                for local in [bit for port in child.ports for bit in child.bits(port)]:
                    mapping.setdefault(local, f"{path}.{local}")
                self.elaborate(child, path + ".", mapping)
            else:
                if cell not in self.cells:
                    raise NetlistError(f"cell {cell} of {path} is neither a module nor a Liberty cell")
                connected = {}
                for pin, bits in pins.items():
                    if isinstance(pin, int):
                        raise NetlistError(f"{path}: connection by position to a cell")
                    if len(bits) == 1:
                        connected[pin] = scope(bits[0])
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            connected[f"{pin}[{index}]"] = scope(bit)
                self.leaves.append((path, cell, connected))

    # Index drivers and loads of every net
    def resolve(self):
        self.drivers = {}
        self.loads = {}
        for port in self.top.ports:
            if self.top.direction.get(port) == "input":
                for bit in self.top.bits(port):
                    self.drivers.setdefault(self.find(bit), []).append(("port", bit, None))
        for index, (path, cell, pins) in enumerate(self.leaves):
            library = self.cells[cell]["pins"]
            for pin, bit in pins.items():
                net = self.find(bit)
                base = pin.split("[")[0]
                direction = library.get(pin, library.get(base, {})).get("direction", "input")
                if direction == "output":
                    self.drivers.setdefault(net, []).append(("cell", index, pin))
                else:
                    self.loads.setdefault(net, []).append((index, pin))

    def port_net(self, bit):
        return self.find(bit)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)
