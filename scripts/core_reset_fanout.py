#!/usr/bin/env python3
import argparse
import re
import sys
from collections import deque

RESULT = "core_reset_fanout"
INPUT_FAULT = "core_reset_input"

DATA = "data"
CLOCK = "clock"
ASYNCHRONOUS = "asynchronous"
SCAN_DATA = "scan data"
SCAN_ENABLE = "scan enable"


class Unreadable(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r"""
    (?P<skip>\s+|\\[ \t]*\r?\n|/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<symbol>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
  | (?P<bad>.)
""", re.S | re.X)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, *kinds):
        return [group for group in self.groups if group.kind in kinds]


def liberty_tokens(path):
    with open(path) as channel:
        text = channel.read()
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise Unreadable(f"{path}:{line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "string":
            value = value[1:-1]
        tokens.append((kind, value, match.start()))
    return text, tokens


def read_liberty(path):
    text, tokens = liberty_tokens(path)

    def fault(position, message):
        offset = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        return Unreadable(f"{path}:{text.count(chr(10), 0, offset) + 1}: {message}")

    def value_at(position):
        return tokens[position][1] if position < len(tokens) else None

    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        kind, value, _ = tokens[position]
        if kind == "symbol" and value == "}":
            stack.pop()
            if not stack:
                raise fault(position, "unbalanced '}'")
            position += 1
            continue
        if kind == "symbol" and value == ";":
            position += 1
            continue
        if kind not in ("word", "string"):
            raise fault(position, f"unexpected {value!r}")

        # simple attribute
        if value_at(position + 1) == ":":
            if position + 2 >= len(tokens) or tokens[position + 2][0] not in ("word", "string"):
                raise fault(position, f"attribute {value} has no value")
            stack[-1].attributes[value] = tokens[position + 2][1]
            position += 3
            if value_at(position) == ";":
                position += 1
            continue

        # group or complex attribute
        if value_at(position + 1) != "(":
            raise fault(position, f"expected ':' or '(' after {value}")
        arguments = []
        position += 2
        while value_at(position) != ")":
            if position >= len(tokens):
                raise fault(position, f"{value} has no ')'")
            argument_kind, argument, _ = tokens[position]
            if argument_kind in ("word", "string"):
                arguments.append(argument)
            elif argument != ",":
                raise fault(position, f"unexpected {argument!r} in the arguments of {value}")
            position += 1
        position += 1
        if value_at(position) == "{":
            group = Group(value, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            position += 1
        else:
            stack[-1].attributes[value] = arguments
            if value_at(position) == ";":
                position += 1
    if len(stack) != 1:
        raise fault(len(tokens) - 1, "a group is not closed")
    return root


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.problem = None
        self.directions = {}
        self.roles = {}

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def expression_pins(expression, pins):
    if isinstance(expression, list):
        expression = " ".join(expression)
    return {name for name in re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", expression) if name in pins}


def cell_model(group):
    cell = Cell(group.names[0] if group.names else "")
    pin_groups = {}
    for pin in group.find("pin", "bus", "bundle"):
        for name in pin.names:
            pin_groups[name] = pin
            cell.directions[name] = pin.attributes.get("direction", "")
    inputs = {pin for pin, direction in cell.directions.items() if direction == "input"}
    storage = group.find("ff", "latch", "ff_bank", "latch_bank")
    clock_gate = "clock_gating_integrated_cell" in group.attributes

    if not cell.directions:
        cell.kind = "physical"
        return cell

    if storage or clock_gate or group.find("statetable"):
        cell.kind = "sequential"

        # Scan pins appear in next_state too, so their own roles are set after it.
        for element in storage:
            for attribute in ("next_state", "data_in"):
                for pin in expression_pins(element.attributes.get(attribute, ""), inputs):
                    cell.roles[pin] = DATA
        signal_types = {}
        for holder in [group] + group.find("test_cell"):
            for pin in holder.find("pin"):
                for name in pin.names:
                    if "signal_type" in pin.attributes:
                        signal_types[name] = pin.attributes["signal_type"]
        for pin, signal_type in signal_types.items():
            if pin not in inputs:
                continue
            if signal_type.startswith("test_scan_in"):
                cell.roles[pin] = SCAN_DATA
            elif signal_type.startswith("test_scan_enable"):
                cell.roles[pin] = SCAN_ENABLE
            elif signal_type.startswith("test_scan_clock"):
                cell.roles[pin] = CLOCK
        for pin in inputs:
            attributes = pin_groups[pin].attributes
            if attributes.get("clock_gate_enable_pin") == "true":
                cell.roles[pin] = DATA
            if attributes.get("clock_gate_test_pin") == "true":
                cell.roles[pin] = SCAN_ENABLE
        for element in storage:
            for attribute in ("clear", "preset"):
                for pin in expression_pins(element.attributes.get(attribute, ""), inputs):
                    cell.roles[pin] = ASYNCHRONOUS
            for attribute in ("clocked_on", "clocked_on_also", "enable", "enable_also"):
                for pin in expression_pins(element.attributes.get(attribute, ""), inputs):
                    cell.roles[pin] = CLOCK
        for pin in inputs:
            if pin_groups[pin].attributes.get("clock_gate_clock_pin") == "true":
                cell.roles[pin] = CLOCK
        return cell

    if any(direction not in ("input", "output") for direction in cell.directions.values()):
        cell.kind = "unknown"
        cell.problem = "has a pin that is neither input nor output"
        return cell
    outputs = cell.outputs()
    if not outputs:
        cell.kind = "load"
        return cell
    for pin in outputs:
        attributes = pin_groups[pin].attributes
        if "function" not in attributes and "three_state" not in attributes:
            cell.kind = "unknown"
            cell.problem = f"output {pin} has no function"
            return cell
    cell.kind = "combinational"
    return cell


def read_cells(paths):
    cells = {}
    for path in paths:
        root = read_liberty(path)
        libraries = root.find("library")
        if not libraries:
            raise Unreadable(f"{path}: no library group")
        for library in libraries:
            for group in library.find("cell"):
                cell = cell_model(group)
                cells.setdefault(cell.name, cell)
    return cells


# NETLIST
VERILOG_TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>(?:\d+\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=#])
  | (?P<bad>.)
""", re.S | re.X)

SKIPPED_DIRECTIVES = ("`timescale", "`default_nettype", "`celldefine", "`endcelldefine")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Tokens:
    def __init__(self, path):
        self.path = path
        with open(path) as channel:
            self.text = channel.read()
        self.stream = VERILOG_TOKEN.finditer(self.text)
        self.advance()

    def advance(self):
        for match in self.stream:
            kind = match.lastgroup
            if kind == "skip":
                continue
            if kind == "directive":
                if match.group().split()[0] in SKIPPED_DIRECTIVES:
                    continue
                raise self.fault(f"unsupported directive {match.group().split()[0]}", match.start())
            if kind == "bad":
                raise self.fault(f"unexpected character {match.group()!r}", match.start())
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            self.kind, self.value, self.offset = kind, value, match.start()
            return
        self.kind, self.value, self.offset = None, None, len(self.text)

    def take(self):
        token = (self.kind, self.value, self.offset)
        self.advance()
        return token

    def expect(self, value):
        if self.kind != "symbol" or self.value != value:
            raise self.fault(f"expected '{value}', found {self.value!r}")
        self.advance()

    def name(self):
        if self.kind != "name":
            raise self.fault(f"expected a name, found {self.value!r}")
        return self.take()[1]

    def number(self):
        if self.kind != "number" or "'" in self.value:
            raise self.fault(f"expected a decimal number, found {self.value!r}")
        return int(self.take()[1])

    def at(self, value):
        return self.kind == "symbol" and self.value == value

    def fault(self, message, offset=None):
        offset = self.offset if offset is None else offset
        return Unreadable(f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}: {message}")


class Instance:
    def __init__(self, cell, name, offset):
        self.cell = cell
        self.name = name
        self.offset = offset
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        first, last = span
        step = -1 if first > last else 1
        return [(name, index) for index in range(first, last + step, step)]


def constant_width(value):
    if "'" not in value:
        return None
    size = value.split("'")[0].strip()
    return int(size) if size else None


def read_range(tokens):
    tokens.expect("[")
    first = tokens.number()
    last = first
    if tokens.at(":"):
        tokens.advance()
        last = tokens.number()
    tokens.expect("]")
    return first, last


def read_expression(tokens, module):
    if tokens.at("{"):
        tokens.advance()
        if tokens.kind == "number" and "'" not in tokens.value:
            count = tokens.number()
            if tokens.at("{"):
                inner = read_expression(tokens, module)
                tokens.expect("}")
                return inner * count
            raise tokens.fault("a bare number inside a concatenation")
        bits = []
        while True:
            part = read_expression(tokens, module)
            if part is None:
                raise tokens.fault("an unsized constant inside a concatenation")
            bits.extend(part)
            if tokens.at(","):
                tokens.advance()
                continue
            tokens.expect("}")
            return bits
    if tokens.kind == "number":
        width = constant_width(tokens.take()[1])
        return None if width is None else [None] * width
    name = tokens.name()
    if not tokens.at("["):
        return module.bits(name)
    offset = tokens.offset
    first, last = read_range(tokens)
    span = module.ranges.get(name)
    if span is None:
        raise tokens.fault(f"{name} is not a declared vector", offset)
    low, high = sorted(span)
    if not (low <= first <= high and low <= last <= high):
        raise tokens.fault(f"{name}[{first}:{last}] is outside its declared range", offset)
    step = -1 if first > last else 1
    return [(name, index) for index in range(first, last + step, step)]


def read_declaration(tokens, module, keyword):
    while tokens.kind == "name" and tokens.value in ("wire", "reg", "signed", "tri"):
        tokens.advance()
    span = read_range(tokens) if tokens.at("[") else None
    while True:
        offset = tokens.offset
        name = tokens.name()
        if span is not None and module.ranges.get(name) not in (None, span):
            raise tokens.fault(f"{name} is declared with two ranges", offset)
        if span is not None or name not in module.ranges:
            module.ranges[name] = span
        if keyword in ("input", "output", "inout"):
            module.directions[name] = keyword
        if tokens.at("="):
            tokens.advance()
            module.aliases.append((module.bits(name), read_expression(tokens, module), offset))
        if not tokens.at(","):
            return
        tokens.advance()
        if tokens.kind == "name" and tokens.value in DECLARATIONS:
            return


def read_instance(tokens, module, cell):
    while True:
        offset = tokens.offset
        instance = Instance(cell, tokens.name(), offset)
        if tokens.at("["):
            raise tokens.fault(f"instance array {instance.name}")
        tokens.expect("(")
        while not tokens.at(")"):
            if not tokens.at("."):
                raise tokens.fault(f"{instance.name} has a connection by position")
            tokens.advance()
            pin = tokens.name()
            tokens.expect("(")
            bits = [] if tokens.at(")") else read_expression(tokens, module)
            tokens.expect(")")
            if pin in instance.pins:
                raise tokens.fault(f"{instance.name} connects pin {pin} twice")
            instance.pins[pin] = bits or []
            if tokens.at(","):
                tokens.advance()
        tokens.advance()
        module.instances.append(instance)
        if tokens.at(";"):
            tokens.advance()
            return
        tokens.expect(",")


def read_module(tokens):
    module = Module(tokens.name())
    if tokens.at("#"):
        raise tokens.fault(f"module {module.name} has parameters")
    if tokens.at("("):
        tokens.advance()
        while not tokens.at(")"):
            if tokens.kind == "name" and tokens.value in ("input", "output", "inout"):
                keyword = tokens.take()[1]
                read_declaration(tokens, module, keyword)
                continue
            name = tokens.name()
            module.ranges.setdefault(name, None)
            if tokens.at(","):
                tokens.advance()
        tokens.advance()
    tokens.expect(";")

    while True:
        if tokens.kind is None:
            raise tokens.fault(f"module {module.name} has no endmodule")
        offset = tokens.offset
        keyword = tokens.name()
        if keyword == "endmodule":
            return module
        if keyword in DECLARATIONS:
            read_declaration(tokens, module, keyword)
            tokens.expect(";")
        elif keyword == "assign":
            while True:
                target = read_expression(tokens, module)
                tokens.expect("=")
                source = read_expression(tokens, module)
                module.aliases.append((target, source, offset))
                if not tokens.at(","):
                    break
                tokens.advance()
            tokens.expect(";")
        elif keyword in ("module", "parameter", "localparam", "defparam", "always", "initial", "generate",
                         "specify", "function", "task", "reg", "integer"):
            raise tokens.fault(f"unsupported statement '{keyword}' in module {module.name}", offset)
        else:
            read_instance(tokens, module, keyword)


def read_netlist(path):
    tokens = Tokens(path)
    modules = {}
    while tokens.kind is not None:
        if tokens.name() != "module":
            raise tokens.fault("expected 'module'")
        module = read_module(tokens)
        if module.name in modules:
            raise tokens.fault(f"module {module.name} is defined twice")
        modules[module.name] = module
    if not modules:
        raise Unreadable(f"{path}: no module")
    return tokens, modules


# CONNECTIVITY
def check_alias(tokens, target, source, offset):
    if target is None or any(bit is None for bit in target):
        raise tokens.fault("an assign to a constant", offset)
    if source is None:
        return []
    if len(target) != len(source):
        raise tokens.fault(f"an assign of {len(source)} bits to {len(target)}", offset)
    return [(driver, load) for driver, load in zip(source, target) if driver is not None]


def pin_labels(pin, bits):
    if len(bits) == 1:
        return [pin]
    return [f"{pin}[{len(bits) - 1 - position}]" for position in range(len(bits))]


def check_instance(tokens, instance, cells, modules):
    if instance.cell in modules:
        raise tokens.fault(f"{instance.name} is an instance of module {instance.cell}, so the netlist is not flat",
                           instance.offset)
    if instance.cell not in cells:
        raise tokens.fault(f"{instance.name} is of cell {instance.cell}, which no Liberty file holds", instance.offset)
    cell = cells[instance.cell]
    if cell.kind == "unknown":
        raise tokens.fault(f"{instance.name}: cell {instance.cell} {cell.problem}", instance.offset)
    for pin, bits in instance.pins.items():
        if pin not in cell.directions:
            raise tokens.fault(f"{instance.name}: cell {instance.cell} has no pin {pin}", instance.offset)
        if len(bits) > 1:
            raise tokens.fault(f"{instance.name}: {len(bits)} bits on pin {pin}", instance.offset)


# A macro has no Liberty view here. Its pins on a net of the copy are taken as
# loads, because the copy's own driver already drives that net.
def build_graph(tokens, module, cells, macros, modules):
    connections = {}
    for number, instance in enumerate(module.instances):
        if instance.cell not in macros:
            check_instance(tokens, instance, cells, modules)
        for pin, bits in instance.pins.items():
            for label, bit in zip(pin_labels(pin, bits), bits):
                if bit is not None:
                    connections.setdefault(bit, []).append((number, pin, label))
    aliases = {}
    for target, source, offset in module.aliases:
        for driver, load in check_alias(tokens, target, source, offset):
            aliases.setdefault(driver, []).append(load)
    return connections, aliases


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# TRACE
class Trace:
    def __init__(self):
        self.endpoints = {}
        self.ports = []
        self.passive = []
        self.cells_passed = set()
        self.nets = 0
        self.assigns = 0
        self.start_pins = []


def trace(module, cells, macros, connections, aliases, start):
    trace_result = Trace()
    instances = module.instances
    start_cell = cells.get(instances[start].cell)
    if start_cell is None or start_cell.kind != "sequential":
        raise Unreadable(f"the start instance {instances[start].name} is of {instances[start].cell}, not a register")
    trace_result.start_pins = [pin for pin in start_cell.outputs() if instances[start].pins.get(pin)]
    if not trace_result.start_pins:
        raise Unreadable(f"the start instance {instances[start].name} drives no net")

    queue = deque()
    came_from = {}
    drivers = {}
    for pin in trace_result.start_pins:
        for bit in instances[start].pins[pin]:
            if bit is not None and bit not in came_from:
                came_from[bit] = None
                drivers[bit] = start
                queue.append(bit)

    def follow(bit, previous, step):
        if bit not in came_from:
            came_from[bit] = (previous, step)
            drivers[bit] = step
            queue.append(bit)

    while queue:
        bit = queue.popleft()
        trace_result.nets += 1
        if module.directions.get(bit[0]) in ("output", "inout"):
            trace_result.ports.append((bit_name(bit), path_to(came_from, bit)))
        for load in aliases.get(bit, []):
            trace_result.assigns += 1
            follow(load, bit, "assign")
        for number, pin, label in connections.get(bit, []):
            instance = instances[number]
            if instance.cell in macros:
                trace_result.endpoints.setdefault(number, {})[label] = ("macro", path_to(came_from, bit))
                continue
            cell = cells[instance.cell]
            direction = cell.directions[pin]
            if direction == "output":
                if drivers[bit] == number:
                    continue
                raise Unreadable(f"net {bit_name(bit)} of the copy has a second driver, {instance.name} pin {pin}")
            if direction != "input":
                raise Unreadable(f"the copy reaches pin {pin} of {instance.name} ({instance.cell}), "
                                 f"whose direction is '{direction}'")
            if cell.kind == "combinational":
                trace_result.cells_passed.add(number)
                for output in cell.outputs():
                    for next_bit in instance.pins.get(output, []):
                        if next_bit is not None:
                            follow(next_bit, bit, number)
            elif cell.kind == "sequential":
                role = cell.roles.get(pin)
                if role is None:
                    raise Unreadable(f"the copy reaches pin {pin} of {instance.name} ({instance.cell}), "
                                     f"whose role the Liberty file does not give")
                trace_result.endpoints.setdefault(number, {})[pin] = (role, path_to(came_from, bit))
            elif cell.kind == "load":
                trace_result.passive.append((instance.name, instance.cell, pin))
            else:
                raise Unreadable(f"the copy reaches {instance.name} ({instance.cell}), a {cell.kind} cell")
    return trace_result


def path_to(came_from, bit):
    steps = []
    while came_from.get(bit) is not None:
        bit, step = came_from[bit]
        steps.append(step)
    return list(reversed(steps))


# VERDICT
def describe_path(module, steps):
    if not steps:
        return "directly"
    words = []
    for step in steps:
        if step == "assign":
            words.append("assign")
        else:
            instance = module.instances[step]
            words.append(f"{instance.name} ({instance.cell})")
    return "through " + ", ".join(words)


def group_endpoints(module, trace_result):
    groups = {key: [] for key in ("data", "clock", "asynchronous", "scan enable", "macro", "scan data only")}
    for number, pins in trace_result.endpoints.items():
        roles = {role for role, _ in pins.values()}
        if roles == {SCAN_DATA}:
            groups["scan data only"].append(number)
        for role in roles - {SCAN_DATA}:
            groups[role].append(number)
    for key in groups:
        groups[key].sort(key=lambda number: natural_order(module.instances[number].name))
    return groups


def natural_order(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def report(netlist, module, trace_result, groups, start, scan_prefix):
    instances = module.instances
    print(f"core reset copy in {netlist}")
    print(f"start: {instances[start].name} ({instances[start].cell}), traced from {', '.join(trace_result.start_pins)}")
    print(f"traced {trace_result.nets} nets through {len(trace_result.cells_passed)} combinational cells "
          f"and {trace_result.assigns} assign bits")
    for key, numbers in groups.items():
        print()
        print(f"{key}: {len(numbers)}")
        for number in numbers:
            instance = instances[number]
            for label, (role, steps) in sorted(trace_result.endpoints[number].items()):
                print(f"  {instance.name} {label} ({instance.cell}, {role}) {describe_path(module, steps)}")
    print()
    print(f"output ports: {len(trace_result.ports)}")
    for port, steps in trace_result.ports:
        allowed = " (scan output, allowed)" if port.startswith(scan_prefix) else ""
        print(f"  {port}{allowed} {describe_path(module, steps)}")
    print(f"antenna and other passive loads: {len(trace_result.passive)}")
    for name, cell, pin in trace_result.passive:
        print(f"  {name} {pin} ({cell})")
    print()


def summary(module, trace_result, groups, scan_prefix):
    names = {key: [module.instances[number].name for number in numbers] for key, numbers in groups.items()}

    # The last flop of a chain reaches its scan output through the output
    # gate. That is the chain, not a second decision on the copy.
    ports = [port for port, _ in trace_result.ports if not port.startswith(scan_prefix)]
    scan_outputs = [port for port, _ in trace_result.ports if port.startswith(scan_prefix)]
    passed = (len(names["data"]) == 1 and not names["clock"] and not names["asynchronous"]
              and not names["scan enable"] and not names["macro"] and not ports)

    def part(items, label, single=None):
        word = single if single and len(items) == 1 else label
        return f"{len(items)} {word}" + (f" ({', '.join(items)})" if items else "")

    parts = [
        part(names["data"], "registers take the copy at their data inputs",
             "register takes the copy at its data input"),
        part(names["clock"], "at clock pins"),
        part(names["asynchronous"], "at asynchronous clear or set pins"),
        part(names["scan enable"], "at scan enables"),
        part(names["macro"], "macros", "macro"),
        part(ports, "output ports", "output port"),
        part(names["scan data only"], "by scan data only"),
        part(scan_outputs, "scan outputs", "scan output"),
    ]
    verdict = "PASS" if passed else "FAIL"
    return passed, f"{verdict} {RESULT}: " + ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+", action="extend")
    parser.add_argument("--start", default="u_core_reset_bus_sync.second_stage")
    parser.add_argument("--macro", nargs="+", action="extend", default=[])
    parser.add_argument("--top")
    parser.add_argument("--scan-port", default="scan_out")
    arguments = parser.parse_args()

    try:
        cells = read_cells(arguments.liberty)
        tokens, modules = read_netlist(arguments.netlist)
        if arguments.top:
            if arguments.top not in modules:
                raise Unreadable(f"{arguments.netlist}: no module {arguments.top}")
            module = modules[arguments.top]
        else:
            used = {instance.cell for candidate in modules.values() for instance in candidate.instances}
            tops = [candidate for name, candidate in modules.items() if name not in used]
            if len(tops) != 1:
                raise Unreadable(f"{arguments.netlist}: {len(tops)} top modules, name one with --top")
            module = tops[0]
        macros = set(arguments.macro)
        connections, aliases = build_graph(tokens, module, cells, macros, modules)

        starts = [number for number, instance in enumerate(module.instances) if arguments.start in instance.name]
        if len(starts) != 1:
            found = ", ".join(module.instances[number].name for number in starts[:5])
            raise Unreadable(f"{len(starts)} instances of {module.name} match '{arguments.start}'"
                             + (f" ({found})" if found else ""))
        trace_result = trace(module, cells, macros, connections, aliases, starts[0])
    except (OSError, UnicodeDecodeError, Unreadable) as problem:
        print(f"FAIL {INPUT_FAULT}: {problem}")
        return 2

    groups = group_endpoints(module, trace_result)
    report(arguments.netlist, module, trace_result, groups, starts[0], arguments.scan_port)
    passed, line = summary(module, trace_result, groups, arguments.scan_port)
    print(line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
