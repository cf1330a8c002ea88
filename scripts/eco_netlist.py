"""Gate-level netlists and cell functions for the ECO patch generator."""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from atpg_cells import describe  # noqa: E402
from scan_cell_models import attribute, groups, parse, tokens  # noqa: E402


class NetlistError(Exception):
    pass


CONSTANTS = ("1'b0", "1'b1")


# Names as the database holds them: a bracket inside an escaped identifier or
# below the top level is escaped, and a bus bit of a top-level vector is not.
def escape_brackets(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


# Cells

class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = []
        self.outputs = []
        self.roles = {}
        self.functions = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.data_pins = set()
        self.state = {}
        self.power = set()

    def endpoint_kind(self, pin):
        if self.roles.get(pin):
            return "scan"
        if pin in self.clock_pins:
            return "clock"
        if pin in self.async_pins:
            return "async"
        return "data"


def expression_pins(text):
    return set(re.findall(r"\b(?!1'b)[A-Za-z_][A-Za-z0-9_]*\b", text.replace("1'b0", "").replace("1'b1", "")))


def python_expression(text):
    return text.replace("1'b1", "ONE").replace("1'b0", "ZERO")


def bus_ranges(library_body):
    ranges = {}
    for arguments, body in groups(library_body, "type"):
        high = attribute(body, "bit_from")
        low = attribute(body, "bit_to")
        if high is not None and low is not None:
            ranges[arguments[0]] = (int(high), int(low))
    return ranges


def bus_bits(name, span):
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_cell(name, body, ranges):
    lines = describe(name, body)
    kind = lines[0].split()[2]
    cell = Cell(name, kind)
    cell.power = {arguments[0] for arguments, _ in groups(body, "pg_pin")}
    cell.buses = {}
    if kind == "macro":
        for group in ("pin", "bus"):
            for arguments, pin in groups(body, group):
                direction = attribute(pin, "direction")
                if direction not in ("input", "output", "inout"):
                    continue
                if group == "bus":
                    span = ranges.get(attribute(pin, "bus_type"))
                    if span is None:
                        raise NetlistError(f"{name}: bus {arguments[0]} has no known bus_type")
                    bits = bus_bits(arguments[0], span)
                    cell.buses[arguments[0]] = bits
                else:
                    bits = [arguments[0]]
                if direction == "inout":
                    raise NetlistError(f"{name}: inout pin {arguments[0]} is not supported")
                (cell.inputs if direction == "input" else cell.outputs).extend(bits)
        return cell

    for line in lines[1:]:
        words = line.split()
        key = words[0]
        if key == "pin":
            (cell.inputs if words[2] == "input" else cell.outputs).append(words[1])
            if len(words) > 3:
                cell.roles[words[1]] = words[3]
        elif key == "function":
            cell.functions[words[1]] = " ".join(words[2:])
        elif key == "clock":
            cell.clock_pins |= expression_pins(" ".join(words[1:]))
        elif key == "enable" and kind == "latch":
            cell.clock_pins |= expression_pins(" ".join(words[1:]))
        elif key in ("clear", "preset"):
            cell.async_pins |= expression_pins(" ".join(words[1:]))
        elif key == "state":
            cell.state[words[1]] = words[2] == "true"
    if kind == "gate":
        cell.clock_pins = {pin for pin in cell.inputs if pin in cell.clock_pins}
    cell.data_pins = {pin for pin in cell.inputs
                      if pin not in cell.clock_pins and pin not in cell.async_pins and not cell.roles.get(pin)}
    if kind in ("comb", "tie"):
        cell.compiled = {}
        for pin, text in cell.functions.items():
            used = sorted(expression_pins(text))
            unknown = [name for name in used if name not in cell.inputs]
            if unknown:
                raise NetlistError(f"{name}: function of {pin} reads {unknown}")
            source = f"lambda ONE, ZERO, {', '.join(used)}: {python_expression(text)}" if used else \
                f"lambda ONE, ZERO: {python_expression(text)}"
            cell.compiled[pin] = (eval(source), used)  # noqa: S307
    return cell


def read_library(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            scope, _ = parse(tokens(handle.read()))
        library = scope[0][3]
        ranges = bus_ranges(library)
        for arguments, body in groups(library, "cell"):
            cells[arguments[0]] = read_cell(arguments[0], body, ranges)
    return cells


# Verilog

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<other>\S)
""", re.X)


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    items = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = escape_brackets(value[1:])
            kind = "name"
        elif kind == "constant":
            value = re.sub(r"\s", "", value)
        items.append((kind, value, line))
    return items


def constant_bits(text, line):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        raise NetlistError(f"line {line}: cannot read constant {text}")
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise NetlistError(f"line {line}: cannot read constant {text}")
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit * size
            else:
                bits += bin(int(digit, 16))[2:].zfill(size)
    bits = bits[-width:].rjust(width, "0")
    return [f"1'b{bit}" if bit in "01" else "1'bx" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            return bus_bits(name, self.ranges[name])
        return [name]


class Parser:
    def __init__(self, items, path):
        self.items = items
        self.position = 0
        self.path = path

    def fail(self, message):
        line = self.items[min(self.position, len(self.items) - 1)][2] if self.items else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            self.fail("unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def name(self):
        if self.position >= len(self.items) or self.items[self.position][0] != "name":
            self.fail(f"expected a name, found '{self.peek()}'")
        return self.take()

    def number(self):
        if self.items[self.position][0] != "number":
            self.fail(f"expected a number, found '{self.peek()}'")
        return int(self.take())

    def span(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.position < len(self.items):
            if self.peek() != "module":
                self.fail(f"unparsed construct '{self.peek()}' outside a module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "#":
            self.fail("module parameters are not supported")
        self.take("(")
        while self.peek() != ")":
            if self.peek() in ("input", "output", "inout"):
                self.fail("ANSI port declarations are not supported")
            module.ports.append(self.name())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.assign(module)
            elif word is not None and self.items[self.position][0] == "name" and word not in (
                    "always", "initial", "reg", "generate", "function", "task", "parameter", "localparam",
                    "supply0", "supply1", "tri", "integer", "specify", "defparam"):
                self.instance(module)
            else:
                self.fail(f"unparsed construct '{word}'")
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        if kind == "inout":
            self.fail("inout ports are not supported")
        if self.peek() == "wire":
            self.take()
        span = self.span() if self.peek() == "[" else None
        while True:
            name = self.name()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output"):
                module.directions[name] = kind
            if self.peek() == ",":
                self.take()
                continue
            break
        self.take(";")

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take()
            if self.items[self.position][0] == "number" and self.peek(1) == "{":
                count = self.number()
                self.take("{")
                inner = self.expression_list(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression_list(module)
            self.take("}")
            return bits
        kind = self.items[self.position][0]
        if kind == "constant":
            return constant_bits(self.take(), self.items[self.position - 1][2])
        if kind == "number":
            return constant_bits(f"32'd{self.take()}", self.items[self.position - 1][2])
        name = self.name()
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                return bus_bits(name, (high, low))
            self.take("]")
            if name not in module.ranges:
                self.fail(f"bit select of {name}, which is not a vector")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def expression_list(self, module):
        bits = []
        while True:
            bits.extend(self.expression(module))
            if self.peek() != ",":
                return bits
            self.take()

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
        module.assigns.extend(zip(left, right))

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            self.fail(f"parameters on instance of {master} are not supported")
        name = self.name()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"{name}: connections by position are not supported")
            self.take(".")
            pin = unescape(self.name())
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))


def read_verilog(path):
    with open(path) as handle:
        items = verilog_tokens(handle.read())
    for kind, value, line in items:
        if kind == "other":
            raise NetlistError(f"{path}:{line}: unparsed character '{value}'")
    return Parser(items, path).modules()


# Flat netlists

class Flat:
    def __init__(self):
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.port_nets = {}


class Names:
    def __init__(self):
        self.parent = {}

    def find(self, name):
        parent = self.parent
        root = name
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(name, name) != root:
            parent[name], name = root, parent[name]
        return root

    # The first argument's root stays the name of the joined net.
    def join(self, keep, other):
        keep_root = self.find(keep)
        other_root = self.find(other)
        if keep_root == other_root:
            return
        if other_root in CONSTANTS and keep_root in CONSTANTS:
            raise NetlistError(f"constants {keep_root} and {other_root} are joined")
        if other_root in CONSTANTS or other_root == "1'bx":
            keep_root, other_root = other_root, keep_root
        self.parent[other_root] = keep_root


def pin_bits(cell, pin, count):
    bits = cell.buses.get(pin)
    if bits is None and count > 1:
        indices = []
        for name in cell.inputs + cell.outputs:
            match = re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name)
            if match:
                indices.append(int(match.group(1)))
        if indices:
            bits = [f"{pin}[{index}]" for index in sorted(indices, reverse=True)]
    if bits is not None:
        if len(bits) != count:
            raise NetlistError(f"{cell.name}: bus {pin} has {len(bits)} bits, connected to {count}")
        return bits
    if count != 1:
        raise NetlistError(f"{cell.name}: pin {pin} is connected to {count} bits")
    return [pin]


def flatten(modules, library, top=None):
    if top is None:
        used = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"cannot tell the top module among {sorted(tops)[:5]}")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"no module {top}")
    flat = Flat()
    names = Names()
    pending = []

    def local(prefix, bit):
        if bit in CONSTANTS or bit == "1'bx":
            return bit
        return prefix + escape_brackets(bit) if prefix else bit

    def walk(module, prefix, depth):
        if depth > 64:
            raise NetlistError(f"module {module.name} instantiates itself")
        for left, right in module.assigns:
            names.join(local(prefix, right), local(prefix, left))
        for master, name, connections in module.instances:
            path = local(prefix, name)
            if master in library:
                cell = library[master]
                pins = {}
                for pin, bits in connections.items():
                    if pin in cell.power:
                        continue
                    if not bits:
                        continue
                    for pin_bit, bit in zip(pin_bits(cell, pin, len(bits)), bits):
                        if pin_bit not in cell.inputs and pin_bit not in cell.outputs:
                            raise NetlistError(f"{path}: {master} has no pin {pin_bit}")
                        pins[pin_bit] = local(prefix, bit)
                if path in flat.cells:
                    raise NetlistError(f"instance {path} is defined twice")
                flat.cells[path] = (master, pins)
            elif master in modules:
                child = modules[master]
                child_prefix = path + "/"
                for pin, bits in connections.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{path}: module {master} has no port {pin}")
                    child_bits = child.bits(pin)
                    if len(bits) != len(child_bits):
                        raise NetlistError(f"{path}: port {pin} has {len(child_bits)} bits, connected to {len(bits)}")
                    for child_bit, bit in zip(child_bits, bits):
                        pending.append((local(prefix, bit), child_prefix + escape_brackets(child_bit)))
                walk(child, child_prefix, depth + 1)
            else:
                raise NetlistError(f"{path}: unknown cell or module {master}")

    walk(modules[top], "", 0)
    for outer, inner in pending:
        names.join(outer, inner)
    module = modules[top]
    for port in module.ports:
        direction = module.directions.get(port)
        if direction is None:
            raise NetlistError(f"port {port} of {top} has no direction")
        for bit in module.bits(port):
            (flat.inputs if direction == "input" else flat.outputs).append(bit)
            flat.port_nets[bit] = names.find(bit)
    flat.cells = {name: (master, {pin: names.find(net) for pin, net in pins.items()})
                  for name, (master, pins) in flat.cells.items()}
    flat.top = top
    return flat


def read_flat(path, library, top=None):
    return flatten(read_verilog(path), library, top)

