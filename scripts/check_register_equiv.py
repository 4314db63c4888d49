#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import random
import re
import signal
import subprocess
import sys
import threading
import time

MACRO_PATTERN = "fakeram*"
SCAN_ENABLE_PIN = "SE"
SCAN_DATA_PIN = "SI"
DATA_PIN = "D"
SIMULATION_WIDTH = 1024


class CheckError(Exception):
    pass


class MissingRegister(CheckError):
    pass


# liberty

LIBERTY_TOKEN = re.compile(
    r'(?<![\w.])(?P<group>[A-Za-z_]\w*)\s*\(\s*(?P<args>[^(){};]*?)\s*\)\s*\{'
    r'|(?P<close>\})'
    r'|(?<![\w.])(?P<name>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}"\n]*)\s*;?')

KEPT_GROUPS = {"library", "cell", "pin", "bus", "ff", "ff_bank", "latch", "latch_bank", "statetable", "type",
               "test_cell", "memory"}


class Frame:
    def __init__(self, kind, args, kept):
        self.kind = kind
        self.args = args
        self.kept = kept
        self.attributes = {}
        self.children = []


class LibertyPin:
    def __init__(self, name, direction, function, bits):
        self.name = name
        self.direction = direction
        self.function = function
        self.bits = bits


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.flop = None
        self.other_state = False
        self.macro = fnmatch.fnmatch(name, MACRO_PATTERN)
        self.flop_inverted = None
        self.flop_problem = None
        self.truth_tables = {}


def unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        value = value[1:-1]
    return value.strip()


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def read_liberty(path, cells):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    # table values are most of the text and never needed
    text = re.sub(r"(?<![\w.])(?:values|index_\d)\s*\([^()]*\)\s*;?", " ", text)

    root = Frame("root", "", True)
    stack = [root]
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group("group"):
            kind = match.group("group")
            kept = stack[-1].kept and kind in KEPT_GROUPS
            stack.append(Frame(kind, match.group("args"), kept))
        elif match.group("close"):
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced braces")
            frame = stack.pop()
            if frame.kept:
                stack[-1].children.append(frame)
        elif stack[-1].kept:
            stack[-1].attributes[match.group("name")] = unquote(match.group("value"))
    if len(stack) != 1:
        raise CheckError(f"{path}: unterminated group {stack[-1].kind}")

    libraries = [frame for frame in root.children if frame.kind == "library"]
    if not libraries:
        raise CheckError(f"{path}: no library group")
    count = 0
    for library in libraries:
        types = {}
        for frame in library.children:
            if frame.kind == "type":
                types[unquote(frame.args)] = frame.attributes
        for frame in library.children:
            if frame.kind != "cell":
                continue
            name = unquote(frame.args)
            if name in cells:
                continue
            cells[name] = liberty_cell(name, frame, types, path)
            count += 1
    return count


def bus_bits(name, attributes, types, path):
    bus_type = types.get(attributes.get("bus_type", ""))
    if bus_type is None:
        raise CheckError(f"{path}: bus {name} has no known bus_type")
    first = int(bus_type.get("bit_from", "0"))
    last = int(bus_type.get("bit_to", "0"))
    step = -1 if first > last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def liberty_cell(name, frame, types, path):
    cell = LibertyCell(name)
    for child in frame.children:
        if child.kind == "pin":
            for pin_name in unquote(child.args).split(","):
                pin_name = pin_name.strip().strip('"')
                cell.pins[pin_name] = LibertyPin(pin_name, child.attributes.get("direction"),
                                                 child.attributes.get("function"), [pin_name])
        elif child.kind == "bus":
            bus_name = unquote(child.args)
            cell.pins[bus_name] = LibertyPin(bus_name, child.attributes.get("direction"),
                                             child.attributes.get("function"),
                                             bus_bits(bus_name, child.attributes, types, path))
        elif child.kind == "ff":
            variables = [item.strip().strip('"') for item in child.args.split(",")]
            cell.flop = (variables, child.attributes)
        elif child.kind in ("ff_bank", "latch", "latch_bank", "statetable"):
            cell.other_state = True
    if cell.flop is not None:
        classify_flop(cell)
    return cell


# liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\].]*)|(?P<const>[01])|(?P<op>[!'^*&+|()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise CheckError(f"cannot parse function '{text}'")
        position = match.end()
        if match.group("name"):
            tokens.append(("name", match.group("name")))
        elif match.group("const"):
            tokens.append(("const", int(match.group("const"))))
        else:
            tokens.append(("op", match.group("op")))
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        token = tokens[index]
        index += 1
        return token

    # precedence from loosest: + |, then * & and juxtaposition, then ^, then ! and '
    def parse_or():
        node = parse_and()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            node = ("or", node, parse_and())
        return node

    def starts_term(token):
        return token[0] in ("name", "const") or token in (("op", "("), ("op", "!"))

    def parse_and():
        node = parse_xor()
        while True:
            if peek() in (("op", "*"), ("op", "&")):
                take()
                node = ("and", node, parse_xor())
            elif starts_term(peek()):
                node = ("and", node, parse_xor())
            else:
                return node

    def parse_xor():
        node = parse_unary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def parse_primary():
        kind, value = take()
        if kind == "name":
            return ("var", value)
        if kind == "const":
            return ("const", value)
        if (kind, value) == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced parentheses in '{text}'")
            return node
        raise CheckError(f"unexpected '{value}' in '{text}'")

    tree = parse_or()
    if peek()[0] != "end":
        raise CheckError(f"trailing text in '{text}'")
    return tree


def function_support(tree, names=None):
    if names is None:
        names = []
    if tree[0] == "var":
        if tree[1] not in names:
            names.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            function_support(child, names)
    return names


def evaluate_bits(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_bits(tree[1], values)
    left = evaluate_bits(tree[1], values)
    right = evaluate_bits(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(tree, names):
    table = []
    for row in range(1 << len(names)):
        values = {name: (row >> position) & 1 for position, name in enumerate(names)}
        table.append(evaluate_bits(tree, values))
    return table


def depends_on(table, names, target, constants):
    position = names.index(target)
    for row in range(1 << len(names)):
        if (row >> position) & 1:
            continue
        if any(((row >> names.index(name)) & 1) != value for name, value in constants.items()):
            continue
        if table[row] != table[row | (1 << position)]:
            return True
    return False


def classify_flop(cell):
    variables, attributes = cell.flop
    if "next_state" not in attributes:
        cell.flop_problem = "flop without next_state"
        return
    try:
        tree = parse_function(attributes["next_state"])
    except CheckError as error:
        cell.flop_problem = str(error)
        return
    names = function_support(tree)
    if DATA_PIN not in names:
        cell.flop_problem = f"next_state '{attributes['next_state']}' has no {DATA_PIN} pin"
        return
    table = truth_table(tree, names)
    fixed = {SCAN_ENABLE_PIN: 0} if SCAN_ENABLE_PIN in names else {}
    for name in names:
        if name != DATA_PIN and name not in fixed and depends_on(table, names, name, fixed):
            cell.flop_problem = f"next_state '{attributes['next_state']}' depends on {name} in functional mode"
            return
    rows = [row for row in range(1 << len(names))
            if all(((row >> names.index(name)) & 1) == value for name, value in fixed.items())]
    data_position = names.index(DATA_PIN)
    if all(table[row] == (row >> data_position) & 1 for row in rows):
        cell.flop_inverted = 0
    elif all(table[row] != (row >> data_position) & 1 for row in rows):
        cell.flop_inverted = 1
    else:
        cell.flop_problem = f"next_state '{attributes['next_state']}' is not {DATA_PIN} or its inverse"


def cell_function(cell, pin_name, text):
    key = (pin_name, text)
    if key not in cell.truth_tables:
        tree = parse_function(text)
        names = function_support(tree)
        names.sort(key=lambda name: name == SCAN_DATA_PIN)
        cell.truth_tables[key] = (tree, names, truth_table(tree, names) if len(names) <= 12 else None)
    return cell.truth_tables[key]


# and-inverter graph shared by both cones

class Graph:
    def __init__(self):
        self.inputs = []
        self.input_of_key = {}
        self.key_of_variable = {}
        self.gates = []
        self.gate_of_pair = {}
        self.fanins = {}
        self.next_variable = 1

    def cut_point(self, key):
        if key not in self.input_of_key:
            variable = self.next_variable
            self.next_variable += 1
            self.inputs.append(variable)
            self.input_of_key[key] = variable
            self.key_of_variable[variable] = key
        return 2 * self.input_of_key[key]

    def conjunction(self, left, right):
        if left == 0 or right == 0 or left == right ^ 1:
            return 0
        if left == 1:
            return right
        if right == 1 or left == right:
            return left
        pair = (max(left, right), min(left, right))
        if pair not in self.gate_of_pair:
            variable = self.next_variable
            self.next_variable += 1
            self.gates.append(variable)
            self.fanins[variable] = pair
            self.gate_of_pair[pair] = 2 * variable
        return self.gate_of_pair[pair]

    def disjunction(self, left, right):
        return self.conjunction(left ^ 1, right ^ 1) ^ 1

    def exclusive(self, left, right):
        return self.disjunction(self.conjunction(left, right ^ 1), self.conjunction(left ^ 1, right))

    def build(self, tree, literal_of):
        kind = tree[0]
        if kind == "var":
            return literal_of(tree[1])
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], literal_of) ^ 1
        left = self.build(tree[1], literal_of)
        right = self.build(tree[2], literal_of)
        if kind == "and":
            return self.conjunction(left, right)
        if kind == "or":
            return self.disjunction(left, right)
        return self.exclusive(left, right)

    def cone(self, literals):
        seen = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            variable = stack.pop()
            if variable == 0 or variable in seen:
                continue
            seen.add(variable)
            if variable in self.fanins:
                stack.extend(literal >> 1 for literal in self.fanins[variable])
        inputs = [variable for variable in self.inputs if variable in seen]
        gates = [variable for variable in self.gates if variable in seen]
        return inputs, gates

    def simulate(self, values, gates):
        mask = (1 << SIMULATION_WIDTH) - 1
        result = dict(values)
        result[0] = 0

        def literal_value(literal):
            value = result[literal >> 1]
            return value ^ mask if literal & 1 else value

        for variable in gates:
            left, right = self.fanins[variable]
            result[variable] = literal_value(left) & literal_value(right)
        return literal_value

    def write_aiger(self, path, output):
        inputs, gates = self.cone([output])
        number = {0: 0}
        for index, variable in enumerate(inputs + gates, start=1):
            number[variable] = index

        def renumber(literal):
            return 2 * number[literal >> 1] + (literal & 1)

        def encode(value):
            data = bytearray()
            while value & ~0x7F:
                data.append((value & 0x7F) | 0x80)
                value >>= 7
            data.append(value)
            return bytes(data)

        with open(path, "wb") as handle:
            total = len(inputs) + len(gates)
            handle.write(b"aig %d %d 0 1 %d\n%d\n" % (total, len(inputs), len(gates), renumber(output)))
            for variable in gates:
                left, right = (renumber(literal) for literal in self.fanins[variable])
                left, right = max(left, right), min(left, right)
                handle.write(encode(2 * number[variable] - left) + encode(left - right))
            for index, variable in enumerate(inputs):
                handle.write(b"i%d i%d\n" % (index, variable))
            handle.write(b"o0 miter\n")
        return inputs, gates


# structural verilog

VERILOG_TOKEN = re.compile(
    r"\s*(?:(?P<escaped>\\\S+)|(?P<number>\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][\w$]*)|(?P<symbol>[()\[\]{}.,;:=#]))")
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")


def verilog_tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    position = 0
    length = len(text)
    while True:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            rest = text[position:].strip()
            if rest:
                raise CheckError(f"cannot read netlist near '{rest[:40]}'")
            return tokens
        position = match.end()
        if match.group("escaped"):
            name = match.group("escaped")[1:]
            tokens.append(("id", name if SIMPLE_NAME.match(name) else "\\" + name))
        elif match.group("number"):
            tokens.append(("number", re.sub(r"\s", "", match.group("number"))))
        elif match.group("name"):
            tokens.append(("id", match.group("name")))
        else:
            tokens.append(("symbol", match.group("symbol")))
        if position >= length:
            return tokens


def constant_bits(text):
    if "'" not in text:
        raise CheckError(f"unsized constant {text}")
    width, value = text.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(width) if width else 32
    if re.search(r"[xXzZ?]", digits):
        return ["$x"] * width
    number = int(digits, base)
    return ["$1" if (number >> bit) & 1 else "$0" for bit in range(width - 1, -1, -1)]


class Instance:
    def __init__(self, cell_type, name):
        self.cell_type = cell_type
        self.name = name
        self.connections = {}
        self.problem = None


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.aliases = {}
        self.constants = {}


def parse_verilog(path):
    tokens = verilog_tokens(read_text(path))
    modules = {}
    index = 0

    def peek(offset=0):
        return tokens[index + offset] if index + offset < len(tokens) else ("end", None)

    def take():
        nonlocal index
        if index >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        token = tokens[index]
        index += 1
        return token

    def expect(symbol):
        token = take()
        if token != ("symbol", symbol):
            raise CheckError(f"{path}: expected '{symbol}', found '{token[1]}'")

    def skip_statement():
        while take() != ("symbol", ";"):
            pass

    def read_range():
        expect("[")
        first = int(take()[1])
        expect(":")
        last = int(take()[1])
        expect("]")
        return first, last

    def range_bits(name, first, last):
        step = -1 if first > last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def read_expression(module):
        token = take()
        if token == ("symbol", "{"):
            count = 1
            if peek()[0] == "number" and peek(1) == ("symbol", "{"):
                count = int(take()[1])
                take()
            bits = read_expression(module)
            while peek() == ("symbol", ","):
                take()
                bits = bits + read_expression(module)
            expect("}")
            if count != 1:
                expect("}")
            return bits * count
        if token[0] == "number":
            return constant_bits(token[1])
        if token[0] != "id":
            raise CheckError(f"{path}: unexpected '{token[1]}' in a connection")
        name = token[1]
        if peek() == ("symbol", "["):
            take()
            first = int(take()[1])
            if peek() == ("symbol", ":"):
                take()
                last = int(take()[1])
                expect("]")
                return range_bits(name, first, last)
            expect("]")
            return [f"{name}[{first}]"]
        if name in module.ranges:
            return range_bits(name, *module.ranges[name])
        return [name]

    def read_declaration(module, kind):
        if peek() in (("id", "wire"), ("id", "reg")):
            take()
        bounds = read_range() if peek() == ("symbol", "[") else None
        while True:
            name = take()[1]
            if bounds:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            elif kind in ("supply0", "supply1"):
                module.constants[name] = "$1" if kind == "supply1" else "$0"
            token = take()
            if token == ("symbol", ";"):
                return
            if token != ("symbol", ","):
                raise CheckError(f"{path}: expected ',' or ';' after {name}")

    def read_instance(module, cell_type):
        if peek() == ("symbol", "#"):
            take()
            expect("(")
            depth = 1
            while depth:
                token = take()
                depth += {("symbol", "("): 1, ("symbol", ")"): -1}.get(token, 0)
        instance = Instance(cell_type, take()[1].lstrip("\\"))
        expect("(")
        while peek() != ("symbol", ")"):
            if peek() == ("symbol", "."):
                take()
                pin = take()[1]
                expect("(")
                bits = [] if peek() == ("symbol", ")") else read_expression(module)
                expect(")")
                instance.connections[pin] = bits
            else:
                read_expression(module)
                instance.problem = "connections by position"
            if peek() == ("symbol", ","):
                take()
        expect(")")
        expect(";")
        module.instances.append(instance)

    while index < len(tokens):
        token = take()
        if token != ("id", "module"):
            raise CheckError(f"{path}: expected 'module', found '{token[1]}'")
        module = Module(take()[1])
        modules[module.name] = module
        if peek() == ("symbol", "("):
            depth = 0
            while True:
                token = take()
                depth += {("symbol", "("): 1, ("symbol", ")"): -1}.get(token, 0)
                if token[1] in ("input", "output", "inout"):
                    raise CheckError(f"{path}: port declarations in the module header are not read")
                if depth == 0:
                    break
        expect(";")
        while True:
            token = take()
            if token == ("id", "endmodule"):
                break
            keyword = token[1]
            if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri", "reg"):
                read_declaration(module, keyword)
            elif keyword == "assign":
                while True:
                    left = read_expression(module)
                    expect("=")
                    right = read_expression(module)
                    if len(left) != len(right):
                        raise CheckError(f"{path}: assignment of {len(right)} bits to {len(left)} bits")
                    for target, source in zip(left, right):
                        module.aliases[target] = source
                    if take() == ("symbol", ";"):
                        break
            elif keyword in ("parameter", "localparam", "defparam", "specify", "timeunit", "timeprecision"):
                skip_statement()
            elif token[0] == "id":
                read_instance(module, keyword)
            else:
                raise CheckError(f"{path}: unexpected '{keyword}'")

    used = {instance.cell_type for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top module, found {len(tops)}")
    return modules[tops[0]]


# one netlist with its cones

class Netlist:
    def __init__(self, label, path, cells, graph, constants):
        self.label = label
        self.cells = cells
        self.graph = graph
        self.module = parse_verilog(path)
        self.input_bits = set()
        for name, direction in self.module.directions.items():
            if direction == "input":
                bits = [name]
                if name in self.module.ranges:
                    first, last = self.module.ranges[name]
                    step = -1 if first > last else 1
                    bits = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
                self.input_bits.update(bits)
        self.constants = {}
        for name, value in constants.items():
            if name not in self.input_bits:
                raise CheckError(f"{label} netlist has no input {name} to hold at {value}")
            self.constants[name] = value
        for name, value in self.module.constants.items():
            self.constants[name] = 1 if value == "$1" else 0

        self.drivers = {}
        self.unknown_loads = {}
        self.unread = {}
        self.registers = {}
        self.macros = {}
        for instance in self.module.instances:
            cell = cells.get(instance.cell_type)
            if cell is None or instance.problem:
                self.unread.setdefault(instance.name.split("$")[0], instance)
                for bits in instance.connections.values():
                    for net in bits:
                        self.unknown_loads.setdefault(net, instance)
                continue
            if cell.flop is not None:
                self.registers.setdefault(instance.name.split("$")[0], []).append(instance)
            if cell.macro:
                self.macros[instance.name] = instance
            for pin_name, bits in instance.connections.items():
                pin = cell.pins.get(pin_name)
                if pin is None:
                    instance.problem = f"pin {pin_name} is not in the Liberty cell"
                    continue
                if pin.direction not in ("output", "inout"):
                    continue
                if len(bits) != len(pin.bits):
                    instance.problem = f"pin {pin_name} has {len(bits)} bits, Liberty gives {len(pin.bits)}"
                    continue
                for pin_bit, net in zip(pin.bits, bits):
                    if net.startswith("$"):
                        continue
                    if net in self.drivers:
                        self.drivers[net] = None
                    else:
                        self.drivers[net] = (instance, pin_bit)
        self.literals = {}
        self.visiting = set()

    def input_literal(self, key):
        return self.graph.cut_point(key)

    def net_literal(self, net):
        if net in self.literals:
            return self.literals[net]
        if net in self.visiting:
            raise CheckError(f"combinational loop through net {net}")
        self.visiting.add(net)
        try:
            literal = self.resolve(net)
        finally:
            self.visiting.discard(net)
        self.literals[net] = literal
        return literal

    def resolve(self, net):
        if net == "$0":
            return 0
        if net == "$1":
            return 1
        if net == "$x":
            raise CheckError("an x or z constant reaches the cone")
        if net in self.constants:
            return self.constants[net]
        if net in self.module.aliases:
            return self.net_literal(self.module.aliases[net])
        if net in self.input_bits:
            if net in self.drivers:
                raise CheckError(f"input {net} is also driven by a cell")
            return self.input_literal(("port", net))
        if net in self.drivers:
            if self.drivers[net] is None:
                raise CheckError(f"net {net} has more than one driver")
            instance, pin_bit = self.drivers[net]
            return self.output_literal(instance, pin_bit)
        if net in self.unknown_loads:
            instance = self.unknown_loads[net]
            reason = instance.problem or "not in the Liberty files"
            raise CheckError(f"unparsed cell {instance.cell_type} {instance.name} ({reason}) drives {net}")
        raise CheckError(f"net {net} has no driver")

    def pin_literal(self, instance, pin_name):
        bits = instance.connections.get(pin_name, [])
        if len(bits) != 1:
            raise CheckError(f"pin {pin_name} of {instance.name} is unconnected")
        return self.net_literal(bits[0])

    def evaluate(self, instance, cell, pin_name, text):
        tree, names, table = cell_function(cell, pin_name, text)
        values = {}
        constants = {}
        for name in names:
            if constants and table is not None and not depends_on(table, names, name, constants):
                values[name] = 0
                constants[name] = 0
                continue
            literal = self.pin_literal(instance, name)
            values[name] = literal
            if literal in (0, 1):
                constants[name] = literal
        return self.graph.build(tree, lambda name: values[name])

    def output_literal(self, instance, pin_bit):
        cell = self.cells[instance.cell_type]
        if instance.problem:
            raise CheckError(f"unparsed cell {instance.cell_type} {instance.name} ({instance.problem})")
        if cell.flop is not None:
            return self.register_output(instance, cell, pin_bit)
        if cell.macro:
            return self.input_literal(("macro", f"{instance.name} {pin_bit}"))
        if cell.other_state:
            raise CheckError(f"cell {instance.cell_type} {instance.name} (latch, clock gate or flop bank) is in the cone")
        pin = cell.pins[pin_bit.split("[")[0]]
        if not pin.function or pin.bits != [pin.name]:
            raise CheckError(f"unparsed cell {instance.cell_type} {instance.name}: output {pin_bit} has no function")
        return self.evaluate(instance, cell, pin.name, pin.function)

    def register_output(self, instance, cell, pin_bit):
        if cell.flop_problem:
            raise CheckError(f"unparsed cell {instance.cell_type} {instance.name}: {cell.flop_problem}")
        base = instance.name.split("$")[0]
        if len(self.registers[base]) != 1:
            raise CheckError(f"register {base} has {len(self.registers[base])} instances")
        pin = cell.pins[pin_bit]
        if not pin.function:
            raise CheckError(f"unparsed cell {instance.cell_type}: output {pin_bit} has no function")
        tree = parse_function(pin.function)
        variables = cell.flop[0]
        state = self.input_literal(("register", base)) ^ cell.flop_inverted
        states = {variables[0]: state, variables[1]: state ^ 1}
        for name in function_support(tree):
            if name not in states:
                raise CheckError(f"unparsed cell {instance.cell_type}: output {pin_bit} uses {name}")
        return self.graph.build(tree, lambda name: states[name])

    def next_state(self, base):
        instances = self.registers.get(base)
        if not instances and base in self.unread:
            instance = self.unread[base]
            reason = instance.problem or "not in the Liberty files"
            raise CheckError(f"unparsed cell {instance.cell_type} {instance.name} ({reason})")
        if not instances:
            raise MissingRegister(f"register missing in the {self.label} netlist")
        if len(instances) != 1:
            raise CheckError(f"register has {len(instances)} instances in the {self.label} netlist")
        instance = instances[0]
        cell = self.cells[instance.cell_type]
        if cell.flop_problem:
            raise CheckError(f"unparsed cell {instance.cell_type}: {cell.flop_problem}")
        attributes = cell.flop[1]
        if attributes.get("clear") or attributes.get("preset"):
            raise CheckError(f"{instance.cell_type} has an asynchronous set or clear, which is not compared")
        return self.evaluate(instance, cell, "next_state", attributes["next_state"]) ^ cell.flop_inverted

    def has_cut_point(self, key):
        kind, name = key
        if kind == "port":
            return name in self.input_bits
        if kind == "register":
            return len(self.registers.get(name, [])) == 1
        instance_name, pin_bit = name.split(" ")
        instance = self.macros.get(instance_name)
        if instance is None:
            return False
        pin = self.cells[instance.cell_type].pins.get(pin_bit.split("[")[0])
        return pin is not None and pin_bit in pin.bits


# abc

def run_abc(aiger, stem, conflicts, timeout):
    counterexample = stem + ".cex"
    log = stem + ".abc.log"
    script = f"read_aiger {aiger}; strash; print_stats; dsat -v -C {conflicts}; write_cex -n {counterexample}"
    start = time.monotonic()
    process = subprocess.Popen(["yosys-abc", "-c", script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        text, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        text, _ = process.communicate()
        text += f"\nkilled after {timeout} s\n"
        process.returncode = None
    seconds = time.monotonic() - start
    with open(log, "w") as handle:
        handle.write(text)
    result = {"seconds": seconds, "model": None, "conflicts": None}
    if process.returncode is None:
        result["verdict"] = "timeout"
        return result
    if process.returncode != 0:
        result["verdict"] = f"yosys-abc exited with {process.returncode}"
        return result
    verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b", text, flags=re.M)
    result["verdict"] = verdicts[0] if len(verdicts) == 1 else "yosys-abc gave no verdict"
    used = re.findall(r"^conflicts\s*:\s*(\d+)", text, flags=re.M)
    if used:
        result["conflicts"] = int(used[-1])
    if result["verdict"] == "SATISFIABLE" and os.path.exists(counterexample):
        result["model"] = {}
        with open(counterexample) as handle:
            for line in handle:
                match = re.match(r"i(\d+)@0=([01])", line.strip())
                if match:
                    result["model"][int(match.group(1))] = int(match.group(2))
    return result


class Miter:
    def __init__(self, name, stem, output, simulated_difference):
        self.name = name
        self.stem = stem
        self.output = output
        self.simulated_difference = simulated_difference


def build_miter(name, gold, gate, graph, work):
    literals = []
    for netlist in (gold, gate):
        try:
            literals.append(netlist.next_state(name))
        except MissingRegister as error:
            raise CheckError(str(error))
        except CheckError as error:
            raise CheckError(f"{netlist.label} netlist: {error}")
    gold_literal, gate_literal = literals

    inputs, gates = graph.cone(literals)
    for variable in inputs:
        key = graph.key_of_variable[variable]
        for netlist in (gold, gate):
            if not netlist.has_cut_point(key):
                raise CheckError(f"cut point {key[0]} {key[1]} missing in the {netlist.label} netlist")
    print(f"register_equiv: {name} cone of {len(graph.cone([gold_literal])[0])} inputs in gold, "
          f"{len(graph.cone([gate_literal])[0])} in gate, {len(inputs)} cut points in all, {len(gates)} and gates",
          flush=True)

    # random patterns first, so that a proof can be held against them
    generator = random.Random(name)
    patterns = {variable: generator.getrandbits(SIMULATION_WIDTH) for variable in inputs}
    value = graph.simulate(patterns, gates)
    simulated_difference = value(gold_literal) != value(gate_literal)

    stem = os.path.join(work, re.sub(r"[^\w.-]", "_", name))
    for suffix in (".aig", ".cex", ".abc.log", ".inputs"):
        if os.path.exists(stem + suffix):
            os.remove(stem + suffix)
    output = graph.exclusive(gold_literal, gate_literal)
    inputs, _ = graph.write_aiger(stem + ".aig", output)
    with open(stem + ".inputs", "w") as handle:
        for variable in inputs:
            handle.write("i%d %s %s\n" % ((variable,) + graph.key_of_variable[variable]))
    return Miter(name, stem, output, simulated_difference)


def verdict_reason(miter, result, graph, arguments):
    verdict = result["verdict"]
    if verdict == "UNSATISFIABLE":
        if miter.simulated_difference:
            return "abc reports equal, but random simulation shows a difference"
        return None
    if verdict == "SATISFIABLE":
        if result["model"] is not None:
            inputs, gates = graph.cone([miter.output])
            mask = (1 << SIMULATION_WIDTH) - 1
            assignment = {variable: mask if result["model"].get(variable) else 0 for variable in inputs}
            if graph.simulate(assignment, gates)(miter.output) == mask:
                return f"different, counterexample confirmed by simulation in {miter.stem}.cex"
        return f"different according to abc, counterexample not confirmed ({miter.stem}.abc.log)"
    if verdict == "UNDECIDED":
        if miter.simulated_difference:
            return "different by random simulation, abc undecided"
        return f"undecided within {arguments.conflicts} conflicts"
    if verdict == "timeout":
        return f"time-out after {arguments.timeout:g} s"
    return f"{verdict} ({miter.stem}.abc.log)"


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Prove that the next-state function of each named register is the same in two netlists.")
    parser.add_argument("--gold", required=True, help="synthesized netlist")
    parser.add_argument("--gate", required=True, help="final netlist")
    parser.add_argument("--liberty", action="append", required=True, help=".lib or .lib.gz, repeatable")
    parser.add_argument("--register", action="append", required=True, help="register name, repeatable")
    parser.add_argument("--work", required=True, help="folder for the miters and abc logs")
    parser.add_argument("--conflicts", type=int, default=1000000)
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for each abc run")
    parser.add_argument("--jobs", type=int, default=1, help="abc runs at a time")
    parser.add_argument("--constant", action="append", default=None, metavar="PORT=VALUE",
                        help="input held constant in both netlists, repeatable (default scan_en=0)")
    arguments = parser.parse_args()
    if len(set(arguments.register)) != len(arguments.register):
        parser.error("a register is named twice")
    if arguments.conflicts < 1 or arguments.jobs < 1 or arguments.timeout <= 0:
        parser.error("--conflicts, --jobs and --timeout must be positive")
    if re.search(r"[\s;]", arguments.work):
        parser.error("--work must not hold spaces or semicolons, since it goes into the abc command line")

    constants = {}
    for item in arguments.constant or ["scan_en=0"]:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            parser.error(f"--constant {item} must be PORT=0 or PORT=1")
        constants[port] = int(value)
    arguments.constants = constants
    return arguments


def main(arguments):
    constants = arguments.constants
    total = len(arguments.register)
    reasons = {}
    start = time.monotonic()
    try:
        os.makedirs(arguments.work, exist_ok=True)
        cells = {}
        for path in arguments.liberty:
            if read_liberty(path, cells) == 0:
                print(f"register_equiv: {path} adds no cells", flush=True)
        print(f"register_equiv: {len(cells)} Liberty cells read in {time.monotonic() - start:.0f} s", flush=True)
        graph = Graph()
        netlists = []
        for label, path in (("gold", arguments.gold), ("gate", arguments.gate)):
            try:
                netlists.append(Netlist(label, path, cells, graph, constants))
            except (CheckError, OSError) as error:
                raise CheckError(f"{label} netlist not read: {error}")
        print(f"register_equiv: netlists read in {time.monotonic() - start:.0f} s", flush=True)
    except (CheckError, OSError) as error:
        for name in arguments.register:
            print(f"FAIL register_equiv {name} {error}", flush=True)
        print(f"FAIL register_equiv {total} of {total} registers failed", flush=True)
        return 1

    gold, gate = netlists
    miters = {}
    for name in arguments.register:
        try:
            miters[name] = build_miter(name, gold, gate, graph, arguments.work)
        except (CheckError, OSError) as error:
            reasons[name] = str(error)
        except RecursionError:
            reasons[name] = "cone too deep to trace"

    threading.stack_size(0)
    results = {}
    lock = threading.Lock()
    queue = list(miters.values())

    def worker():
        while True:
            with lock:
                if not queue:
                    return
                miter = queue.pop(0)
            try:
                result = run_abc(miter.stem + ".aig", miter.stem, arguments.conflicts, arguments.timeout)
            except OSError as error:
                result = {"verdict": f"yosys-abc not run: {error}", "seconds": 0, "model": None, "conflicts": None}
            with lock:
                results[miter.name] = result

    workers = [threading.Thread(target=worker) for _ in range(min(arguments.jobs, max(len(queue), 1)))]
    for thread in workers:
        thread.start()
    for thread in workers:
        thread.join()

    for name in arguments.register:
        if name in miters:
            result = results.get(name, {"verdict": "yosys-abc not run", "seconds": 0, "conflicts": None})
            used = "" if result["conflicts"] is None else f" after {result['conflicts']} conflicts"
            print(f"register_equiv: {name} abc {result['verdict'].lower()}{used} in {result['seconds']:.1f} s",
                  flush=True)
            reasons[name] = verdict_reason(miters[name], result, graph, arguments)
        if reasons[name] is None:
            print(f"PASS register_equiv {name} proved equal", flush=True)
        else:
            print(f"FAIL register_equiv {name} {reasons[name]}", flush=True)

    failed = sum(reason is not None for reason in reasons.values())
    print(f"register_equiv: {time.monotonic() - start:.0f} s in all", flush=True)
    if failed:
        print(f"FAIL register_equiv {failed} of {total} registers failed", flush=True)
        return 1
    print(f"PASS register_equiv {total} of {total} registers", flush=True)
    return 0


if __name__ == "__main__":
    # deep cones recurse once per cell, so the check runs on a thread with a large stack
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    arguments = parse_arguments()
    status = []
    main_thread = threading.Thread(target=lambda: status.append(main(arguments)))
    main_thread.start()
    main_thread.join()
    if not status:
        print("FAIL register_equiv stopped by an internal error", flush=True)
    sys.exit(status[0] if status else 1)
