# =============================================================================
# netlist.py
# Structural Verilog reader for gate-level netlists
# =============================================================================
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.VERBOSE)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")


class NetlistError(Exception):
    pass


# -----------------------------------------------------------------------------
# Tokens
# -----------------------------------------------------------------------------
def strip_text(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return text


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind != "space":
            value = match.group()
            # An escaped name keeps its backslash unless it is a plain name,
            # so that a scalar \bus[3] stays apart from bit 3 of a vector bus.
            if kind == "escaped" and PLAIN_NAME.match(value[1:]):
                value = value[1:]
                kind = "name"
            tokens.append((kind, value))
        position = match.end()
    return tokens


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [str((value >> bit) & 1) for bit in reversed(range(32))]
    width_text, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if base == 10:
        value = format(int(digits), "b")
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += ("x" if digit == "x" else "z") * step
            else:
                value += format(int(digit, base), "b").zfill(step)
    width = int(width_text) if width_text else max(len(value), 32)
    fill = value[0] if value and value[0] in "xz" else "0"
    value = value[-width:].rjust(width, fill)
    return list(value)


# -----------------------------------------------------------------------------
# Modules
# -----------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits_of(self, name):
        if name not in self.ranges:
            raise NetlistError(f"{self.name}: '{name}' is not declared")
        bounds = self.ranges[name]
        if bounds is None:
            return [net_key(name, None)]
        high, low = bounds
        step = -1 if high >= low else 1
        return [net_key(name, index) for index in range(high, low + step, step)]

    def port_bits(self, name):
        return self.bits_of(name)


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


def net_key(name, index):
    return name if index is None else f"{name}[{index}]"


def constant_key(bit):
    return f"'{bit}"


def is_constant(key):
    return key.startswith("'")


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        if token[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        self.index += 1
        return token

    def expect(self, value):
        kind, text = self.take()
        if text != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{text}' (token {self.index})")

    def identifier(self):
        kind, text = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: expected a name, found '{text}'")
        return text

    def number(self):
        kind, text = self.take()
        if kind != "number" or "'" in text:
            raise NetlistError(f"{self.path}: expected a number, found '{text}'")
        return int(text)

    def range_if_any(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        high = self.number()
        self.expect(":")
        low = self.number()
        self.expect("]")
        return (high, low)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, text = self.take()
            if text != "module":
                raise NetlistError(f"{self.path}: expected 'module', found '{text}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                if self.peek()[1] in ("input", "output", "inout"):
                    raise NetlistError(f"{self.path}: module {module.name} has ANSI ports")
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take()
            self.take()
        self.expect(";")

        while True:
            kind, text = self.peek()
            if text == "endmodule":
                self.take()
                break
            if text in ("input", "output", "inout"):
                self.take()
                self.declaration(module, text)
            elif text in ("wire", "tri", "reg", "wand", "wor"):
                self.take()
                self.declaration(module, None)
            elif text in ("supply0", "supply1"):
                self.take()
                names = self.declaration(module, None)
                for name in names:
                    for bit in module.bits_of(name):
                        module.assigns.append(([bit], [constant_key(text[-1])]))
            elif text == "assign":
                self.take()
                self.assignment(module)
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: module {module.name}: unexpected '{text}'")

        for port in module.ports:
            if port not in module.direction:
                raise NetlistError(f"{self.path}: port {port} of {module.name} has no direction")
        return module

    def declaration(self, module, direction):
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        if self.peek()[1] == "signed":
            self.take()
        bounds = self.range_if_any()
        names = []
        while True:
            name = self.identifier()
            names.append(name)
            if direction is not None:
                module.direction[name] = direction
                module.ranges[name] = bounds
            elif name not in module.ranges:
                module.ranges[name] = bounds
            if self.peek()[1] == "=":
                self.take()
                module.assigns.append((module.bits_of(name), self.expression(module)))
            kind, text = self.take()
            if text == ";":
                return names
            if text != ",":
                raise NetlistError(f"{self.path}: bad declaration near '{text}'")

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.expect("=")
            right = self.expression(module)
            module.assigns.append((left, right))
            kind, text = self.take()
            if text == ";":
                return
            if text != ",":
                raise NetlistError(f"{self.path}: bad assign near '{text}'")

    def expression(self, module):
        kind, text = self.take()
        if text == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                self.expect("{")
                inner = self.expression(module)
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                kind, text = self.take()
                if text == "}":
                    return bits
                if text != ",":
                    raise NetlistError(f"{self.path}: bad concatenation near '{text}'")
        if kind == "number":
            return [constant_key(bit) for bit in constant_bits(text)]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: bad expression near '{text}'")
        if self.peek()[1] != "[":
            return module.bits_of(text)
        self.take()
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take()
            low = self.number()
        self.expect("]")
        step = -1 if high >= low else 1
        if module.ranges.get(text) is None:
            raise NetlistError(f"{self.path}: {module.name}: '{text}' is not a vector")
        return [net_key(text, index) for index in range(high, low + step, step)]

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            self.take()
            self.skip_group()
        name = self.identifier().lstrip("\\")
        instance = Instance(name, cell)
        self.expect("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}: {name}: connections must be named")
            self.take()
            pin = self.identifier()
            self.expect("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.expect(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take()
        self.expect(";")
        if name in module.instances:
            raise NetlistError(f"{self.path}: {module.name}: instance {name} appears twice")
        module.instances[name] = instance

    def skip_group(self):
        self.expect("(")
        depth = 1
        while depth:
            kind, text = self.take()
            depth += {"(": 1, ")": -1}.get(text, 0)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(strip_text(text), path), path).modules()


# -----------------------------------------------------------------------------
# Instances named like a net
# -----------------------------------------------------------------------------
MODULE_TEXT = re.compile(r"^\s*module\b.*?^\s*endmodule\b", re.S | re.M)
NET_DECLARATION = re.compile(r"^\s*(?:input|output|inout|wire|tri)\b([^;]*);", re.M)
INSTANCE_HEAD = re.compile(r"^(\s*)(\\\S+|[A-Za-z_][\w$]*)(\s+)(\\\S+\s|[A-Za-z_][\w$]*)(\s*\()", re.M)
NOT_CELLS = {"module", "input", "output", "inout", "wire", "tri", "reg", "assign", "supply0", "supply1"}


def plain(name):
    return name.strip().lstrip("\\")


# A clock buffer that a flow script makes through odb can carry the name of
# its output net, and OpenROAD writes both. Verilog keeps nets and instances
# in one scope, so Icarus and Verilator reject the netlist. The instance is
# renamed in a copy, because the net appears on every pin it reaches.
def rename_shared_names(source, target):
    with open(source) as handle:
        text = handle.read()
    renamed = []

    def fix_module(match):
        body = match.group()
        nets = set()
        for declaration in NET_DECLARATION.finditer(body):
            for item in re.sub(r"\[[^\]]*\]", " ", declaration.group(1)).split(","):
                words = item.split("=")[0].split()
                if words:
                    nets.add(plain(words[-1]))
        heads = [head for head in INSTANCE_HEAD.finditer(body) if head.group(2).strip() not in NOT_CELLS]
        instances = {plain(head.group(4)) for head in heads}
        shared = nets & instances
        if not shared:
            return body
        taken = nets | instances

        def fix_head(head):
            name = plain(head.group(4))
            if head.group(2).strip() in NOT_CELLS or name not in shared:
                return head.group()
            new_name = f"{name}_cell"
            while new_name in taken:
                new_name += "_"
            taken.add(new_name)
            renamed.append((name, new_name))
            escaped = head.group(4).startswith("\\")
            written = f"\\{new_name} " if escaped else new_name
            return head.group(1) + head.group(2) + head.group(3) + written + head.group(5)

        return INSTANCE_HEAD.sub(fix_head, body)

    fixed = MODULE_TEXT.sub(fix_module, text)
    if renamed:
        with open(target, "w") as handle:
            handle.write(fixed)
    return renamed


# -----------------------------------------------------------------------------
# Cell pin directions from the simulation models
# -----------------------------------------------------------------------------
MODEL_MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
MODEL_OUTPUT = re.compile(r"\boutput\b(?:\s+(?:reg|wire|logic))?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*(?=[;)]|,\s*(?:input|output|inout)\b)")


def read_model_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = strip_text(handle.read())
        for match in MODEL_MODULE.finditer(text):
            names = set()
            for declaration in MODEL_OUTPUT.finditer(match.group(2)):
                names.update(part.strip() for part in declaration.group(1).split(",") if part.strip())
            outputs[match.group(1)] = names
    return outputs


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------
# Pairs of a child port bit and the parent net bit on it
def pin_bits(instance, child, port):
    bits = instance.pins.get(port)
    if bits is None:
        return []
    ports = child.port_bits(port)
    if len(bits) != len(ports):
        raise NetlistError(f"{instance.name}: pin {port} has {len(bits)} bits, {child.name} has {len(ports)}")
    return list(zip(ports, bits))


# Nets of one module after its assigns, with the driver of each
class Connectivity:
    def __init__(self, module, modules, model_outputs):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                right = right[-len(left):] if len(right) > len(left) else [constant_key("0")] * (len(left) - len(right)) + right
            for target, source in zip(left, right):
                self.union(target, source)

        self.driver = {}
        self.conflicts = []
        self.unknown_cells = set()
        for port in module.ports:
            if module.direction[port] == "input":
                for bit in module.port_bits(port):
                    self.set_driver(bit, ("port", bit))
        for instance in module.instances.values():
            if instance.cell in modules:
                child = modules[instance.cell]
                for port in child.ports:
                    if child.direction[port] == "output":
                        for child_bit, bit in pin_bits(instance, child, port):
                            self.set_driver(bit, ("pin", instance.name, child_bit))
            elif instance.cell in model_outputs:
                for pin in model_outputs[instance.cell]:
                    bits = instance.pins.get(pin, [])
                    for offset, bit in enumerate(bits):
                        key = pin if len(bits) == 1 else net_key(pin, len(bits) - 1 - offset)
                        self.set_driver(bit, ("pin", instance.name, key))
            else:
                self.unknown_cells.add(instance.cell)

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if is_constant(first):
            first, second = second, first
        self.parent[first] = second

    def set_driver(self, bit, driver):
        if is_constant(bit):
            return
        root = self.find(bit)
        if is_constant(root):
            self.conflicts.append((bit, driver, ("constant", root)))
            return
        if root in self.driver:
            self.conflicts.append((bit, driver, self.driver[root]))
            return
        self.driver[root] = driver

    def driver_of(self, bit):
        root = self.find(bit)
        if is_constant(root):
            return ("constant", root[1:])
        return self.driver.get(root, ("undriven", bit))
