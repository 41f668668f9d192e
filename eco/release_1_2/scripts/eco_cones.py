#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

PREFIX = "eco1_"


class Failure(Exception):
    pass


# LIBERTY
LIBERTY_STATEMENT = re.compile(r'''\s*(?:
    (?P<close>\})
  | (?P<name>[A-Za-z_][\w.]*)\s*(?:
        \((?P<args>(?:"[^"]*"|[^")])*)\)\s*(?P<end>[{;])?
      | :[ \t]*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}"\n]*?)[ \t]*(?:;|(?=\n)|(?=\}))
    )
)''', re.X | re.S)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.bus_types = {}
        self.sequential = False
        self.macro = False
        self.bus_pins = set()

    def is_buffer(self):
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        return len(inputs) == 1 and len(outputs) == 1 and self.functions.get(outputs[0]) == inputs[0]

    def constant_output(self):
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if inputs or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "")
        return function if function in ("0", "1") else None


def read_liberty(path, cells):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")
    types = {}
    stack = []
    cell = None
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_STATEMENT.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: cannot parse Liberty statement")
        position = match.end()
        if match.group("close"):
            if not stack:
                raise Failure(f"{path}: unbalanced brace")
            group, _ = stack.pop()
            if group == "cell":
                cell = None
            continue
        name = match.group("name")
        if match.group("value") is not None:
            value = match.group("value").strip().strip('"').strip()
            scope = ["", ""] + [group for group, _ in stack]
            if scope[-1:] == ["type"]:
                types[stack[-1][1]][name] = value
            elif cell is None:
                continue
            elif scope[-1] == "cell" and name == "clock_gating_integrated_cell":
                cell.sequential = True
            elif scope[-1] in ("pin", "bus") and scope[-2] == "cell":
                pin = stack[-1][1]
                if name == "direction":
                    cell.directions[pin] = value
                elif name == "clock" and value == "true":
                    cell.clock_pins.add(pin)
                elif name == "function":
                    cell.functions[pin] = value
                elif name == "bus_type":
                    cell.bus_types[pin] = value
            continue
        args = match.group("args").strip().strip('"')
        if match.group("end") != "{":
            continue
        stack.append((name, args))
        if name == "cell":
            cell = Cell(args)
            cells[args] = cell
        elif name == "type":
            types[args] = {}
        elif cell is not None and len(stack) >= 2 and stack[-2][0] == "cell":
            if name in ("ff", "latch", "statetable"):
                cell.sequential = True
            elif name == "memory":
                cell.macro = True
            elif name == "bus":
                cell.bus_pins.add(args)
    if stack:
        raise Failure(f"{path}: unbalanced brace at end of file")

    # Bus ranges come from the library's types, written msb first.
    for cell_record in cells.values():
        for pin, type_name in list(cell_record.bus_types.items()):
            if not isinstance(type_name, str):
                continue
            if type_name not in types:
                raise Failure(f"{path}: cell {cell_record.name} bus {pin} has unknown type {type_name}")
            fields = types[type_name]
            cell_record.bus_types[pin] = (int(fields["bit_from"]), int(fields["bit_to"]))


# BLACK BOXES
def read_blackbox(name, path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b", text)
    if not match:
        raise Failure(f"{path}: no module {name}")
    position = match.end()

    def balanced(start):
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    return index
        raise Failure(f"{path}: unbalanced parentheses in module {name}")

    rest = text[position:]
    parameters = re.match(r"\s*#\s*\(", rest)
    if parameters:
        position = balanced(position + parameters.end() - 1) + 1
    opening = re.match(r"\s*\(", text[position:])
    if not opening:
        raise Failure(f"{path}: module {name} has no port list")
    start = position + opening.end() - 1
    port_list = text[start + 1:balanced(start)]

    cell = Cell(name)
    cell.macro = True
    direction = None
    for piece in port_list.split(","):
        words = piece.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
        if direction is None:
            raise Failure(f"{path}: port without direction in module {name}: {piece.strip()}")
        port = re.search(r"(\w+)\s*$", piece)
        if not port:
            raise Failure(f"{path}: cannot read port of module {name}: {piece.strip()}")
        cell.directions[port.group(1)] = direction
        if "[" in piece:
            cell.bus_pins.add(port.group(1))
    return cell


# VERILOG TOKENS
VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.X | re.S)


def tokenize(path, text):
    tokens = []
    position = 0
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: unexpected character {text[position]!r}")
        kind = match.lastgroup
        if kind != "space":
            value = match.group(kind)
            if kind == "escaped":
                kind, value = "name", value[1:]
            tokens.append((kind, value, position))
        position = match.end()
    tokens.append(("end", "", position))
    return tokens


def constant_bits(path, literal):
    size, _, rest = literal.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").strip().lower()
    if base == "d":
        if not digits.isdigit():
            raise Failure(f"{path}: unsupported constant {literal}")
        bits = bin(int(digits))[2:]
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * width
            else:
                bits += bin(int(digit, 16))[2:].zfill(width)
    if size:
        size = int(size)
        bits = bits[-size:].rjust(size, "0")
    return [f"1'b{bit}" for bit in bits]


def is_constant(net):
    return net.startswith("1'b")


# NETLIST
class Netlist:
    def __init__(self, path, top, cells):
        self.path = path
        self.cells = cells
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        self.scalars = set()
        self.instances = {}
        self.assigns = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.tokens = tokenize(path, Path(path).read_text())
        self.index = 0
        self.parse(top)
        self.resolve()

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        text = Path(self.path).read_text()
        line = text.count("\n", 0, position) + 1
        raise Failure(f"{self.path}:{line}: {message}")

    def peek(self, offset=0):
        return self.tokens[self.index + offset]

    def take(self, value=None, kind=None):
        token = self.tokens[self.index]
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        if kind is not None and token[0] != kind:
            self.fail(f"expected {kind}, found '{token[1]}'")
        self.index += 1
        return token[1]

    def parse(self, top):
        self.take("module")
        name = self.take(kind="name")
        if name != top:
            self.fail(f"module {name}, expected {top}")
        self.take("(")
        while self.peek()[1] != ")":
            self.take(kind="name")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            keyword = self.peek()
            if keyword[0] != "name":
                self.fail(f"unexpected '{keyword[1]}'")
            if keyword[1] in ("input", "output", "inout", "wire", "reg"):
                self.declaration()
            elif keyword[1] == "assign":
                self.assignment()
            else:
                self.instance()
        self.take("endmodule")
        if self.peek()[0] != "end":
            self.fail("more than one module in the netlist")

    def declaration(self):
        keyword = self.take()
        if keyword == "inout":
            self.fail("inout ports are not supported")
        if self.peek()[1] == "signed":
            self.take()
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take(kind="number"))
            self.take(":")
            lsb = int(self.take(kind="number"))
            self.take("]")
        while True:
            name = self.take(kind="name")
            if msb is None:
                self.scalars.add(name)
                bits = [name]
            else:
                self.vectors[name] = (msb, lsb)
                bits = [f"{name}[{i}]" for i in self.span(msb, lsb)]
            if keyword == "input":
                self.inputs.extend(bits)
            elif keyword == "output":
                self.outputs.extend(bits)
            if self.peek()[1] == ";":
                break
            self.take(",")
        self.take(";")

    @staticmethod
    def span(first, last):
        step = -1 if first >= last else 1
        return range(first, last + step, step)

    def expression(self):
        kind, value, _ = self.peek()
        if kind == "constant":
            self.take()
            return constant_bits(self.path, value)
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                self.take("{")
                bits = self.expression()
                self.take("}")
                self.take("}")
                return bits * count
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind != "name":
            self.fail(f"unexpected '{value}' in expression")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take(kind="number"))
            last = first
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take(kind="number"))
            self.take("]")
            return [f"{name}[{i}]" for i in self.span(first, last)]
        if name in self.vectors:
            return [f"{name}[{i}]" for i in self.span(*self.vectors[name])]
        return [name]

    def assignment(self):
        self.take("assign")
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            if len(left) != len(right):
                self.fail("assign of unequal widths")
            self.assigns.extend(zip(left, right))
            if self.peek()[1] == ";":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        master = self.take(kind="name")
        if self.peek()[1] == "#":
            self.fail(f"parameters on instance of {master}")
        name = self.take(kind="name")
        if name in self.instances:
            self.fail(f"instance {name} declared twice")
        cell = self.cells.get(master)
        if cell is None:
            self.fail(f"unknown master {master} of instance {name}")
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(f"positional connection on instance {name}")
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if pin not in cell.directions:
                self.fail(f"{master} has no pin {pin} (instance {name})")
            if pin in cell.bus_types:
                first, last = cell.bus_types[pin]
                indices = list(self.span(first, last))
                if len(indices) != len(bits):
                    self.fail(f"{name}.{pin}: {len(bits)} bits connected to a {len(indices)}-bit bus")
                connections.update((f"{pin}[{i}]", bit) for i, bit in zip(indices, bits))
            elif pin in cell.bus_pins:
                connections.update((f"{pin}[{i}]", bit) for i, bit in zip(range(len(bits) - 1, -1, -1), bits))
            elif len(bits) > 1:
                self.fail(f"{name}.{pin}: {len(bits)} bits on a single-bit pin")
            elif bits:
                connections[pin] = bits[0]
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances[name] = (master, connections)

    def resolve(self):
        vector_bits = {f"{name}[{i}]" for name, (msb, lsb) in self.vectors.items() for i in self.span(msb, lsb)}
        clash = sorted(self.scalars & vector_bits)
        if clash:
            raise Failure(f"{self.path}: net name {clash[0]} is both a scalar and a vector bit")

        # Assigned nets are merged, keeping a constant or port name.
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        ports = set(self.inputs) | set(self.outputs)

        def rank(net):
            return (0 if is_constant(net) else 1 if net in ports else 2, net)

        for left, right in self.assigns:
            left, right = find(left), find(right)
            if left == right:
                continue
            if is_constant(left) and is_constant(right):
                raise Failure(f"{self.path}: assign joins constants {left} and {right}")
            keep, drop = sorted((left, right), key=rank)
            parent[drop] = keep
        self.port_alias = {}
        for port in self.outputs:
            self.port_alias[port] = find(port)
        if parent:
            for master, connections in self.instances.values():
                for pin in connections:
                    connections[pin] = find(connections[pin])

        # Drivers and loads
        for port in self.inputs:
            self.set_driver(find(port), ("port", port))
        for name in sorted(self.instances):
            master, connections = self.instances[name]
            cell = self.cells[master]
            for pin, net in sorted(connections.items()):
                direction = cell.directions[pin.split("[")[0]]
                if direction == "output":
                    if is_constant(net):
                        raise Failure(f"{self.path}: output {name}.{pin} tied to a constant")
                    self.set_driver(net, ("cell", name, pin))
                elif direction == "input":
                    self.loads[net].append((name, pin))
                else:
                    raise Failure(f"{self.path}: pin {master}.{pin} has direction {direction}")
        for port in self.outputs:
            self.loads[self.port_alias[port]].append(("", port))

    def set_driver(self, net, driver):
        if is_constant(net):
            return
        if net in self.driver:
            raise Failure(f"{self.path}: net {net} has two drivers ({self.describe(self.driver[net])}, {self.describe(driver)})")
        self.driver[net] = driver

    @staticmethod
    def describe(driver):
        return driver[1] if driver[0] == "port" else f"{driver[1]}.{driver[2]}"

    def master(self, name):
        return self.cells[self.instances[name][0]]

    def role(self, name):
        cell = self.master(name)
        if cell.macro:
            return "macro"
        if cell.sequential:
            return "register"
        if cell.constant_output() is not None:
            return "constant"
        return "logic"

    def net_source(self, net):
        """Return the leaf kind of a net, or None when a logic cell drives it."""
        if is_constant(net):
            return ("constant", net[-1])
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1])
        role = self.role(driver[1])
        if role == "logic":
            return None
        if role == "constant":
            return ("constant", self.master(driver[1]).constant_output())
        return (role, driver[1], driver[2])


def base_name(instance):
    return instance.split("$", 1)[0]


def drive_family(master):
    return re.sub(r"_\d+$", "", master)


# CONE EVALUATION
def leaf_key(source):
    if source[0] == "register":
        return ("register", base_name(source[1]), source[2])
    return source


def evaluate(netlist, memo, net, evaluator):
    """Fill memo with the evaluator's value of every net in the cone of net."""
    stack = [(net, False)]
    path = set()
    while stack:
        current, expanded = stack.pop()
        if current in memo:
            continue
        source = netlist.net_source(current)
        if source is not None:
            memo[current] = evaluator.leaf(leaf_key(source))
            continue
        _, instance, pin = netlist.driver[current]
        master, connections = netlist.instances[instance]
        cell = netlist.master(instance)
        inputs = [(name, connections[name]) for name in sorted(connections)
                  if cell.directions[name.split("[")[0]] == "input"]
        if expanded:
            memo[current] = evaluator.gate(cell, pin, [(name, memo[net_in]) for name, net_in in inputs])
            path.discard(current)
            continue
        if current in path:
            raise Failure(f"{netlist.path}: combinational loop through net {current} and instance {instance}")
        path.add(current)
        stack.append((current, True))
        for _, net_in in reversed(inputs):
            if net_in not in memo:
                if net_in in path:
                    raise Failure(f"{netlist.path}: combinational loop through net {net_in} and instance {instance}")
                stack.append((net_in, False))


class Structure:
    """Numbers each distinct cone shape. Buffers and drive strengths are ignored."""

    def __init__(self):
        self.table = {}

    def leaf(self, key):
        return self.table.setdefault(key, len(self.table))

    def gate(self, cell, pin, inputs):
        if cell.is_buffer():
            return inputs[0][1]
        key = (drive_family(cell.name), pin, tuple(inputs))
        return self.table.setdefault(key, len(self.table))


class TruthTable:
    """Exhaustive simulation over the leaves of a pair of cones, one variable a leaf."""

    def __init__(self, variables):
        self.width = 1 << len(variables)
        self.mask = (1 << self.width) - 1
        self.patterns = {}
        for index, key in enumerate(variables):
            block = 1 << index
            ones = ((1 << block) - 1) << block
            self.patterns[key] = ones * (self.mask // ((1 << (2 * block)) - 1))

    def leaf(self, key):
        if key[0] == "constant":
            return self.mask if key[1] == "1" else 0
        if key[0] == "register" and key[2] == "Q_N":
            return self.patterns[("register", key[1], "Q")] ^ self.mask
        return self.patterns[key]

    def gate(self, cell, pin, inputs):
        return function_of(cell, pin)(dict(inputs), self.mask) & self.mask


class RandomPatterns(TruthTable):
    """Random leaf values, the same for a leaf in both netlists. A mismatch proves a change."""

    def __init__(self, width):
        self.width = width
        self.mask = (1 << width) - 1

    def leaf(self, key):
        if key[0] == "constant":
            return self.mask if key[1] == "1" else 0
        if key[0] == "register" and key[2] == "Q_N":
            return self.leaf(("register", key[1], "Q")) ^ self.mask
        digest = hashlib.shake_256(repr(key).encode()).digest(self.width // 8)
        return int.from_bytes(digest, "little")


class Clauses:
    """Tseitin clauses of both cones over shared leaf variables, for a SAT miter."""

    def __init__(self):
        self.count = 0
        self.clauses = []
        self.leaves = {}

    def variable(self):
        self.count += 1
        return self.count

    def leaf(self, key):
        if key[0] == "constant":
            true = self.leaf(("constant", "1", "")) if key[1] == "0" else None
            if key[1] == "0":
                return -true
            if key not in self.leaves:
                self.leaves[key] = self.variable()
                self.clauses.append([self.leaves[key]])
            return self.leaves[key]
        if key[0] == "register" and key[2] == "Q_N":
            return -self.leaf(("register", key[1], "Q"))
        if key not in self.leaves:
            self.leaves[key] = self.variable()
        return self.leaves[key]

    def gate(self, cell, pin, inputs):
        if cell.is_buffer():
            return inputs[0][1]
        text = cell.functions.get(pin)
        if text is None:
            raise Failure(f"{cell.name}.{pin} has no Liberty function")
        tokens = re.findall(r"[A-Za-z_]\w*|\S", text)
        literal, rest = self.expression(tokens, dict(inputs), cell)
        if rest:
            raise Failure(f"{cell.name}.{pin}: cannot read function {text}")
        return literal

    # Grammar: sum of products of unary terms, with ^ between products.
    def expression(self, tokens, values, cell):
        literal, tokens = self.product(tokens, values, cell)
        while tokens and tokens[0] in "+^":
            operator = tokens[0]
            right, tokens = self.product(tokens[1:], values, cell)
            literal = self.either(literal, right) if operator == "+" else self.differ(literal, right)
        return literal, tokens

    def product(self, tokens, values, cell):
        literal, tokens = self.unary(tokens, values, cell)
        while tokens and (tokens[0] == "*" or tokens[0] == "(" or tokens[0] == "!" or tokens[0] in values):
            if tokens[0] == "*":
                tokens = tokens[1:]
            right, tokens = self.unary(tokens, values, cell)
            literal = self.both(literal, right)
        return literal, tokens

    def unary(self, tokens, values, cell):
        if not tokens:
            raise Failure(f"{cell.name}: function ends early")
        token = tokens[0]
        if token == "!":
            literal, tokens = self.unary(tokens[1:], values, cell)
            return -literal, tokens
        if token == "(":
            literal, tokens = self.expression(tokens[1:], values, cell)
            if not tokens or tokens[0] != ")":
                raise Failure(f"{cell.name}: unbalanced function")
            tokens = tokens[1:]
        elif token in values:
            literal = values[token]
            tokens = tokens[1:]
        elif token in ("0", "1"):
            literal = self.leaf(("constant", token, ""))
            tokens = tokens[1:]
        else:
            raise Failure(f"{cell.name}: unknown token {token} in a function")
        while tokens and tokens[0] == "'":
            literal = -literal
            tokens = tokens[1:]
        return literal, tokens

    def both(self, a, b):
        out = self.variable()
        self.clauses += [[-out, a], [-out, b], [out, -a, -b]]
        return out

    def either(self, a, b):
        out = self.variable()
        self.clauses += [[out, -a], [out, -b], [-out, a, b]]
        return out

    def differ(self, a, b):
        out = self.variable()
        self.clauses += [[-out, a, b], [-out, -a, -b], [out, -a, b], [out, a, -b]]
        return out


def proven_equal(old, old_net, new, new_net):
    """True when no assignment of the shared leaves tells the two cones apart."""
    from pysat.solvers import Solver

    clauses = Clauses()
    old_literal = {}
    new_literal = {}
    evaluate(old, old_literal, old_net, clauses)
    evaluate(new, new_literal, new_net, clauses)
    miter = clauses.differ(old_literal[old_net], new_literal[new_net])
    with Solver(name="cadical153", bootstrap_with=clauses.clauses) as solver:
        return not solver.solve(assumptions=[miter])


FUNCTIONS = {}


def function_of(cell, pin):
    if (cell.name, pin) in FUNCTIONS:
        return FUNCTIONS[(cell.name, pin)]
    text = cell.functions.get(pin)
    if text is None:
        raise Failure(f"{cell.name}.{pin} has no Liberty function")
    expression = []
    for token in re.findall(r"[A-Za-z_]\w*|\S", text):
        if cell.directions.get(token) == "input":
            expression.append(f"value[{token!r}]")
        elif token in ("0", "1"):
            expression.append("0" if token == "0" else "mask")
        elif token in "!*+^()":
            expression.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        else:
            raise Failure(f"{cell.name}.{pin}: cannot read function {text}")
    function = eval("lambda value, mask: " + " ".join(expression))
    FUNCTIONS[(cell.name, pin)] = function
    return function


def cone_leaves(netlist, net, limit):
    """Leaf keys of the cone of net, Q_N folded onto Q, or None past limit."""
    leaves = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = netlist.net_source(current)
        if source is None:
            instance = netlist.driver[current][1]
            cell = netlist.master(instance)
            stack.extend(net_in for pin, net_in in netlist.instances[instance][1].items()
                         if cell.directions[pin.split("[")[0]] == "input")
            continue
        key = leaf_key(source)
        if key[0] == "constant":
            continue
        if key[0] == "register" and key[2] == "Q_N":
            key = ("register", key[1], "Q")
        leaves.add(key)
        if len(leaves) > limit:
            return None
    return leaves


def cone_cells(netlist, net):
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if netlist.net_source(current) is not None:
            continue
        instance = netlist.driver[current][1]
        cells.add(instance)
        master, connections = netlist.instances[instance]
        cell = netlist.master(instance)
        stack.extend(net_in for pin, net_in in connections.items() if cell.directions[pin.split("[")[0]] == "input")
    return cells


# ENDPOINTS
def endpoints(netlist):
    """Map (owner, pin) to the net at that endpoint, owner being a register base name, macro or port."""
    found = {}
    registers = {}
    for name, (master, connections) in netlist.instances.items():
        role = netlist.role(name)
        cell = netlist.master(name)
        if role == "register":
            base = base_name(name)
            if base in registers:
                raise Failure(f"{netlist.path}: registers {registers[base]} and {name} share the name {base}")
            registers[base] = name
        if role not in ("register", "macro"):
            continue
        owner = base_name(name) if role == "register" else name
        for pin, net in connections.items():
            if cell.directions[pin.split("[")[0]] != "input":
                continue
            if role == "register" and pin in cell.clock_pins:
                continue
            found[(owner, pin)] = net
    for port in netlist.outputs:
        found[(port, "")] = netlist.port_alias[port]
    return found, registers


def sanitize(name):
    return PREFIX + re.sub(r"[^A-Za-z0-9_.\[\]$]", "_", name)


def unique(name, taken):
    candidate = name
    count = 1
    while candidate in taken:
        candidate = f"{name}_{count}"
        count += 1
    taken.add(candidate)
    return candidate


# COMPARISON
def compare(old, new, prove_leaves):
    old_endpoints, old_registers = endpoints(old)
    new_endpoints, new_registers = endpoints(new)

    removed = sorted(set(old_registers) - set(new_registers))
    added = sorted(set(new_registers) - set(old_registers))
    old_macros = {name for name in old.instances if old.role(name) == "macro"}
    new_macros = {name for name in new.instances if new.role(name) == "macro"}
    if old_macros != new_macros:
        raise Failure(f"macro or black-box instances differ: {sorted(old_macros ^ new_macros)[:4]}")
    if sorted(old.inputs) != sorted(new.inputs) or sorted(old.outputs) != sorted(new.outputs):
        raise Failure("the two netlists have different ports")

    master_errors = []
    drive_changes = []
    for base in sorted(set(old_registers) & set(new_registers)):
        old_master = old.instances[old_registers[base]][0]
        new_master = new.instances[new_registers[base]][0]
        if old_master == new_master:
            continue
        if drive_family(old_master) == drive_family(new_master):
            drive_changes.append((base, old_master, new_master))
        else:
            master_errors.append(f"{base}: {old_master} became {new_master}")

    structure = Structure()
    old_memo, new_memo = {}, {}
    changed = []
    checks = {}
    same_function = []
    patterns = RandomPatterns(4096)
    old_random, new_random = {}, {}
    for key in sorted(set(old_endpoints) | set(new_endpoints)):
        owner = key[0]
        if owner in removed or owner in added:
            continue
        old_net = old_endpoints.get(key)
        new_net = new_endpoints.get(key)
        old_signature = new_signature = None
        if old_net is not None:
            evaluate(old, old_memo, old_net, structure)
            old_signature = old_memo[old_net]
        if new_net is not None:
            evaluate(new, new_memo, new_net, structure)
            new_signature = new_memo[new_net]
        if old_signature == new_signature:
            continue
        check = "structure"
        if prove_leaves and old_net is not None and new_net is not None:
            old_leaves = cone_leaves(old, old_net, prove_leaves)
            new_leaves = cone_leaves(new, new_net, prove_leaves)
            if old_leaves is not None and new_leaves is not None and len(old_leaves | new_leaves) <= prove_leaves:
                table = TruthTable(sorted(old_leaves | new_leaves))
                old_values, new_values = {}, {}
                evaluate(old, old_values, old_net, table)
                evaluate(new, new_values, new_net, table)
                if old_values[old_net] == new_values[new_net]:
                    same_function.append(key)
                    continue
                check = "different"
            else:
                # Too many leaves to enumerate: random patterns may show a change, and a SAT miter
                # over the shared leaves decides the rest.
                evaluate(old, old_random, old_net, patterns)
                evaluate(new, new_random, new_net, patterns)
                if old_random[old_net] != new_random[new_net]:
                    check = "different"
                elif proven_equal(old, old_net, new, new_net):
                    same_function.append(key)
                    continue
                else:
                    check = "different"
        changed.append(key)
        checks[key] = check

    # Nets of the remaining endpoints still get a signature, so every loop is seen.
    for net in list(new_endpoints.values()):
        evaluate(new, new_memo, net, structure)
    for net in list(old_endpoints.values()):
        evaluate(old, old_memo, net, structure)

    return {
        "old_endpoints": old_endpoints,
        "new_endpoints": new_endpoints,
        "old_registers": old_registers,
        "new_registers": new_registers,
        "removed": removed,
        "added": added,
        "master_errors": master_errors,
        "drive_changes": drive_changes,
        "changed": changed,
        "same_function": same_function,
        "checks": checks,
        "old_memo": old_memo,
        "new_memo": new_memo,
    }


# PATCH
def build_patch(old, new, result):
    new_endpoints = result["new_endpoints"]
    new_registers = result["new_registers"]

    logic = set()
    for key in result["changed"]:
        if key in new_endpoints:
            logic |= cone_cells(new, new_endpoints[key])
    for base in result["added"]:
        for (owner, pin), net in new_endpoints.items():
            if owner == base:
                logic |= cone_cells(new, net)
    patch_cells = sorted(logic) + [new_registers[base] for base in result["added"]]

    taken_instances = set(old.instances)
    instance_name = {}
    for source in patch_cells:
        instance_name[source] = unique(sanitize(source), taken_instances)

    old_nets = set(old.driver) | set(old.loads)
    taken_nets = set(old_nets)
    net_rows = {}
    net_name = {}
    constant_name = {}

    def old_net_at(instance, pin):
        return old.instances[instance][1].get(pin)

    def patch_net(net):
        if net in net_name:
            return net_name[net]
        source = new.net_source(net)
        if source is None:
            name = unique(sanitize(net), taken_nets)
            driver = new.driver[net]
            row = ("cone", instance_name[driver[1]], driver[2])
        elif source[0] == "constant":
            if source[1] not in constant_name:
                constant_name[source[1]] = unique(f"{PREFIX}constant_{source[1]}", taken_nets)
            name = constant_name[source[1]]
            row = ("constant", "-", source[1])
        elif source[0] == "port":
            name = source[1]
            row = ("port", source[1], "-")
        elif source[0] == "register" and base_name(source[1]) in result["added"]:
            name = unique(sanitize(net), taken_nets)
            row = ("new_register", instance_name[source[1]], source[2])
        elif source[0] in ("register", "macro"):
            instance = source[1]
            if source[0] == "register":
                instance = result["old_registers"][base_name(source[1])]
            name = old_net_at(instance, source[2])
            if name is None:
                raise Failure(f"{instance}.{source[2]} drives a patch net but is unconnected in the old netlist")
            row = (source[0], instance, source[2])
        else:
            raise Failure(f"patch net {net} has no driver in the new netlist")
        net_name[net] = name
        net_rows[name] = (row[0], row[1], row[2])
        return name

    cell_rows = []
    for source in patch_cells:
        master, connections = new.instances[source]
        pins = " ".join(f"{pin}={patch_net(net)}" for pin, net in sorted(connections.items()))
        cell_rows.append((instance_name[source], master, source, pins))

    reconnect_rows = []
    for owner, pin in result["changed"]:
        net = new_endpoints.get((owner, pin))
        name = patch_net(net) if net is not None else "-"
        if pin == "":
            reconnect_rows.append((owner, "-", name))
        else:
            instance = result["old_registers"].get(owner, owner)
            reconnect_rows.append((instance, pin, name))

    return sorted(cell_rows), net_rows, sorted(reconnect_rows), logic


def sweep_estimate(old, result):
    """Count the old logic cells in the changed cones that would load nothing once the endpoints move."""
    old_endpoints = result["old_endpoints"]
    changed = set(result["changed"])
    moved_loads = set()
    candidates = set()
    for key in changed:
        net = old_endpoints.get(key)
        if net is None:
            continue
        candidates |= cone_cells(old, net)
        owner, pin = key
        if pin == "":
            moved_loads.add(("", owner))
        else:
            moved_loads.add((result["old_registers"].get(owner, owner), pin))

    stable = False
    while not stable:
        stable = True
        for instance in sorted(candidates):
            master, connections = old.instances[instance]
            cell = old.master(instance)
            for pin, net in connections.items():
                if cell.directions[pin.split("[")[0]] != "output":
                    continue
                for load in old.loads.get(net, []):
                    if load[0] not in candidates and load not in moved_loads:
                        candidates.discard(instance)
                        stable = False
                        break
                if instance not in candidates:
                    break
    return len(candidates)


# OUTPUT
def write_table(path, header, rows):
    with open(path, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")


def endpoint_rows(result, kinds):
    rows = []
    for kind in kinds:
        if kind == "changed":
            keys = result["changed"]
        else:
            registers = result["added"] if kind == "new" else result["removed"]
            side = result["new_endpoints"] if kind == "new" else result["old_endpoints"]
            keys = sorted(key for key in side if key[0] in registers)
        for owner, pin in keys:
            check = result["checks"].get((owner, pin), "-")
            if pin == "":
                rows.append((kind, owner, "-", "-", "-", check))
                continue
            old_instance = result["old_registers"].get(owner, owner if kind == "changed" else "-")
            new_instance = result["new_registers"].get(owner, owner if kind == "changed" else "-")
            if kind == "new":
                old_instance = "-"
            if kind == "removed":
                new_instance = "-"
            rows.append((kind, owner, old_instance, new_instance, pin, check))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--blackbox", action="append", default=[], metavar="MODULE=FILE")
    parser.add_argument("--top", default="ste_top")
    parser.add_argument("--prove-leaves", type=int, default=0, metavar="COUNT",
                        help="keep endpoints whose cones differ in structure but have equal truth tables over at most COUNT leaves")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        for item in args.blackbox:
            name, _, path = item.partition("=")
            if not path:
                raise Failure(f"--blackbox {item}: expected MODULE=FILE")
            cells[name] = read_blackbox(name, path)

        old = Netlist(args.old, args.top, cells)
        new = Netlist(args.new, args.top, cells)
        result = compare(old, new, args.prove_leaves)

        out_dir = Path(args.out_dir)
        out_dir.mkdir(parents=True, exist_ok=True)
        header = ("kind", "name", "old_instance", "new_instance", "pin", "check")
        if result["removed"]:
            write_table(out_dir / "endpoints.tsv", header, endpoint_rows(result, ["removed"]))
            raise Failure(f"registers removed in the new netlist: {len(result['removed'])}, first {result['removed'][0]}")
        if result["master_errors"]:
            raise Failure(f"register master changed: {result['master_errors'][0]}")

        cell_rows, net_rows, reconnect_rows, logic = build_patch(old, new, result)
        swept = sweep_estimate(old, result)
        old_signatures = set(result["old_memo"].values())
        matching = sum(1 for net, driver in new.driver.items()
                       if driver[0] == "cell" and driver[1] in logic
                       and result["new_memo"].get(net) in old_signatures)

        write_table(out_dir / "endpoints.tsv", header, endpoint_rows(result, ["changed", "new"]))
        write_table(out_dir / "cells.tsv", ("instance", "master", "source", "connections"), cell_rows)
        write_table(out_dir / "nets.tsv", ("net", "kind", "driver_instance", "driver_pin"),
                    [(name,) + row for name, row in sorted(net_rows.items())])
        write_table(out_dir / "reconnect.tsv", ("instance", "pin", "net"), reconnect_rows)

        changed_registers = sorted({owner for owner, pin in result["changed"] if owner in result["old_registers"]})
        by_master = Counter(new.instances[instance][0] for instance in logic)
        lines = [
            f"changed_endpoints {len(result['changed'])}",
            f"changed_registers {len(changed_registers)}",
            f"changed_macro_pins {sum(1 for owner, pin in result['changed'] if pin and owner not in result['old_registers'])}",
            f"changed_output_ports {sum(1 for owner, pin in result['changed'] if pin == '')}",
            f"changed_proven_different {sum(1 for check in result['checks'].values() if check == 'different')}",
            f"changed_unproven {sum(1 for check in result['checks'].values() if check == 'unproven')}",
            f"same_function_endpoints {len(result['same_function'])}",
            f"new_registers {len(result['added'])}",
            f"removed_registers {len(result['removed'])}",
            f"drive_strength_changes {len(result['drive_changes'])}",
            f"cone_cells {len(logic)}",
            f"cone_cells_matching_old_net {matching}",
            f"patch_cells {len(cell_rows)}",
            f"patch_nets {len(net_rows)}",
            f"reconnections {len(reconnect_rows)}",
            f"old_cells_swept_estimate {swept}",
        ]
        lines += [f"cone_cells_by_master.{master} {count}" for master, count in sorted(by_master.items())]
        (out_dir / "summary.txt").write_text("\n".join(lines) + "\n")
    except (Failure, OSError) as error:
        print(f"eco cones: {error}", file=sys.stderr)
        return 1

    print(f"eco cones: {len(result['changed'])} changed endpoints, {len(result['added'])} new registers, "
          f"{len(logic)} cone cells, written to {out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
