import argparse
import fnmatch
import glob
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="routed database")
parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
parser.add_argument("--liberty", action="append", required=True, help="Liberty file or glob")
parser.add_argument("--edits", help="Tcl edit script to write")
parser.add_argument("--verify", action="store_true",
                    help="prove the database equivalent to the netlist as it is, and write no edits")
parser.add_argument("--top", default="mre_engine")
parser.add_argument("--prefix", default="eco", help="name prefix of new cells and nets")
parser.add_argument("--limit", type=int, default=200, help="most cells that may be added")
parser.add_argument("--ignore-port", action="append", default=["scan_out*"])
parser.add_argument("--allow-removed", action="append", default=[],
                    help="register that the new netlist may lack")
parser.add_argument("--structural-only", action="store_true",
                    help="match by structure alone, without simulation and proof")
parser.add_argument("--rounds", type=int, default=30)
args = parser.parse_args()
if not args.verify and not args.edits:
    parser.error("--edits is needed unless --verify is given")

# The lockup latch of the control chain comes from scan stitching, not synthesis.
FLOW_SEQUENTIAL = ["scan_lockup_*"]
CLOCK_PINS = {"CLK", "clk"}
RANDOM_WIDTH = 2048
MUTANTS = 127


def fail(message):
    print(f"eco_diff: ERROR {message}")
    sys.exit(1)


# Liberty functions

def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def atom():
        token = take()
        if token == "!":
            return ("not", atom())
        if token == "(":
            tree = alternatives()
            if take() != ")":
                raise ValueError(text)
        elif token in ("0", "1"):
            tree = ("const", int(token))
        else:
            tree = ("var", token)
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        tree = atom()
        while peek() == "^":
            take()
            tree = ("xor", tree, atom())
        return tree

    def conjunction():
        tree = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, exclusive())
        return tree

    def alternatives():
        tree = conjunction()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, conjunction())
        return tree

    tree = alternatives()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def python_code(tree, inputs):
    kind = tree[0]
    if kind == "var":
        return f"v[{inputs.index(tree[1])}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_code(tree[1], inputs)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_code(tree[1], inputs)} {operator} {python_code(tree[2], inputs)})"


class CellModel:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.sequential = False
        self.clock_gate = None


def read_liberty(files):
    cells = {}
    cell_line = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_line = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction_line = re.compile(r'^\s*direction\s*:\s*"?(\w+)')
    function_line = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    state_line = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|^\s*clock_gating_integrated_cell\s*:')
    gating_line = re.compile(r'^\s*clock_gating_integrated_cell\s*:\s*"?(\w+)')
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = cell_line.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), CellModel(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_line.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = direction_line.match(line)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif match.group(1) == "output" and pin not in cell.outputs:
                        cell.outputs.append(pin)
                    continue
                match = function_line.match(line)
                if match and pin is not None:
                    cell.functions[pin] = parse_function(match.group(1))
                    continue
                if state_line.match(line):
                    cell.sequential = True
                match = gating_line.match(line)
                if match:
                    cell.clock_gate = match.group(1)
    return cells


# A gate's function is its truth table over the inputs in name order. Inputs that can be swapped
# without changing any output form a class, whose signatures are sorted, so pin swaps match.
class GateModel:
    def __init__(self, model):
        self.inputs = sorted(model.inputs)
        self.trees = {pin: model.functions[pin] for pin in model.outputs}
        self.evaluate = {pin: eval(f"lambda v, M: {python_code(tree, self.inputs)}")
                         for pin, tree in self.trees.items()}
        count = len(self.inputs)
        rows = 1 << count
        mask = (1 << rows) - 1
        patterns = [sum(1 << row for row in range(rows) if row >> index & 1) for index in range(count)]
        self.tables = {pin: function(patterns, mask) for pin, function in self.evaluate.items()}
        self.classes = []
        for index in range(count):
            for group in self.classes:
                swapped = list(patterns)
                swapped[group[0]], swapped[index] = patterns[index], patterns[group[0]]
                if all(function(swapped, mask) == self.tables[pin] for pin, function in self.evaluate.items()):
                    group.append(index)
                    break
            else:
                self.classes.append([index])
        self.kind = {}
        for pin, table in self.tables.items():
            if count == 1 and table == patterns[0]:
                self.kind[pin] = "buffer"
            elif count == 1 and table == ~patterns[0] & mask:
                self.kind[pin] = "inverter"
            else:
                self.kind[pin] = "gate"


class Library:
    def __init__(self, files):
        self.cells = read_liberty(files)
        self.gates = {}

    def kind(self, master):
        model = self.cells.get(master)
        if model is None:
            return "macro"
        if model.sequential:
            return "register"
        if model.outputs and all(pin in model.functions for pin in model.outputs):
            return "gate"
        return "macro"

    def gate(self, master):
        if master not in self.gates:
            self.gates[master] = GateModel(self.cells[master])
        return self.gates[master]


# Netlists
# Both sides use one model: cells by name with their pin connections, each net's driver and
# loads, and the bit-level ports. Cell names lose the escapes of the database.

class Cell:
    def __init__(self, name, master, kind):
        self.name = name
        self.master = master
        self.kind = kind
        self.pins = {}
        self.outputs = set()


class Netlist:
    def __init__(self, tag):
        self.tag = tag
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = {}
        self.outputs = {}
        self.output_nets = defaultdict(list)
        self.odb_names = {}
        self.net_names = set()
        self.masters = set()
        self.aliases = {}

    def add_pin(self, cell, pin, net, output):
        cell.pins[pin] = net
        if output:
            cell.outputs.add(pin)
            self.drivers[net] = (cell.name, pin)
        else:
            self.loads[net].append((cell.name, pin))

    def copy(self):
        twin = Netlist(self.tag)
        for name, cell in self.cells.items():
            copied = Cell(name, cell.master, cell.kind)
            copied.pins = dict(cell.pins)
            copied.outputs = set(cell.outputs)
            twin.cells[name] = copied
        twin.drivers = dict(self.drivers)
        twin.loads = defaultdict(list, {net: list(loads) for net, loads in self.loads.items()})
        twin.inputs = dict(self.inputs)
        twin.outputs = dict(self.outputs)
        twin.output_nets = defaultdict(list, {net: list(ports) for net, ports in self.output_nets.items()})
        twin.odb_names = dict(self.odb_names)
        twin.net_names = set(self.net_names)
        twin.masters = self.masters
        twin.aliases = self.aliases
        return twin


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def read_database(path, library):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    netlist = Netlist("database")
    kinds = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        master_name = master.getName()
        if master_name not in kinds:
            if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP"):
                kinds[master_name] = None
            elif master.isBlock():
                kinds[master_name] = "macro"
            elif master_name in library.cells:
                kinds[master_name] = library.kind(master_name)
            else:
                fail(f"master {master_name} of {inst.getName()} is in no Liberty file")
        kind = kinds[master_name]
        if kind is None:
            continue
        name = plain(inst.getName())
        cell = Cell(name, master_name, kind)
        netlist.cells[name] = cell
        netlist.odb_names[name] = inst.getName()
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None:
                continue
            netlist.add_pin(cell, iterm.getMTerm().getName(), net.getName(), iterm.isOutputSignal())
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getIoType() == "INPUT":
            netlist.inputs[bterm.getName()] = net.getName()
            netlist.drivers[net.getName()] = (None, bterm.getName())
        else:
            netlist.outputs[bterm.getName()] = net.getName()
            netlist.output_nets[net.getName()].append(bterm.getName())
    netlist.masters = {master.getName() for lib in database.getLibs() for master in lib.getMasters()}
    netlist.net_names = {net.getName() for net in block.getNets()}
    return netlist


def read_verilog(path, library, liberty_files, top):
    with tempfile.TemporaryDirectory() as folder:
        json_path = os.path.join(folder, "netlist.json")
        script = os.path.join(folder, "read.ys")
        with open(script, "w") as out:
            for liberty in liberty_files:
                out.write(f"read_liberty -lib {liberty}\n")
            out.write(f"read_verilog {path}\nhierarchy -top {top}\nwrite_json {json_path}\n")
        result = subprocess.run(["yosys", "-q", "-s", script], capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys could not read {path}:\n{result.stdout}{result.stderr}")
        with open(json_path) as text:
            module = json.load(text)["modules"][top]

    def net_of(bit):
        return f"const{bit}" if isinstance(bit, str) else str(bit)

    netlist = Netlist("netlist")
    for const in ("0", "1"):
        netlist.drivers[f"const{const}"] = (None, f"const{const}")
    for name, entry in module["cells"].items():
        cell = Cell(name, entry["type"], library.kind(entry["type"]))
        netlist.cells[name] = cell
        for pin, bits in entry["connections"].items():
            output = entry["port_directions"][pin] == "output"
            for index, bit in enumerate(bits):
                netlist.add_pin(cell, pin if len(bits) == 1 else f"{pin}[{index}]", net_of(bit), output)
    for name, entry in module["ports"].items():
        bits = entry["bits"]
        for index, bit in enumerate(bits):
            port = name if len(bits) == 1 else f"{name}[{index}]"
            if entry["direction"] == "input":
                netlist.inputs[port] = net_of(bit)
                netlist.drivers[net_of(bit)] = (None, port)
            else:
                netlist.outputs[port] = net_of(bit)
                netlist.output_nets[net_of(bit)].append(port)
    return netlist


# Cone walks

def gate_order(netlist):
    state = {}
    order = []

    def feeders(name):
        cell = netlist.cells[name]
        for pin in library.gate(cell.master).inputs:
            driver = netlist.drivers.get(cell.pins.get(pin), (None, None))[0]
            if driver is not None and netlist.cells[driver].kind == "gate" and state.get(driver) != 2:
                yield driver

    for start, cell in netlist.cells.items():
        if cell.kind != "gate" or start in state:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if expanded:
                state[name] = 2
                order.append(name)
                continue
            if state.get(name) == 2:
                continue
            if state.get(name) == 1:
                fail(f"combinational loop through {name} in the {netlist.tag}")
            state[name] = 1
            stack.append((name, True))
            stack.extend((driver, False) for driver in feeders(name))
    return order


def leaf_key(netlist, net):
    cell_name, pin = netlist.drivers.get(net, (None, None))
    if pin is None:
        return ("undriven", netlist.tag, net)
    if cell_name is None:
        return ("const", pin) if pin.startswith("const") else ("port", pin)
    return ("leaf", register_key(netlist.aliases.get(cell_name, cell_name)), pin)


def constant(key):
    if key[0] == "const":
        return 1 if key[1] == "const1" else 0
    return None


def input_nets(netlist, cell):
    return [cell.pins.get(pin, ("open", netlist.tag, cell.name, pin)) for pin in library.gate(cell.master).inputs]


# Signatures
# A net's signature is a number for its logic cone, built from the register, macro and port
# leaves forward. Buffers and delay cells pass their input's number, and an inverter of an
# inverter gives back the number under the pair. Both netlists share one table.

class Signatures:
    def __init__(self):
        self.table = {}
        self.inverted = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def invert(self, value):
        if value in self.inverted:
            return self.inverted[value]
        result = self.number(("not", value))
        self.inverted[result] = value
        return result

    def compute(self, netlist, order):
        signature = {}
        depth = {}

        def of(net):
            if net not in signature:
                key = net if isinstance(net, tuple) else leaf_key(netlist, net)
                if constant(key) is not None:
                    key = ("gate", 0, constant(key), ())
                signature[net] = self.number(key)
            return signature[net]

        for name in order:
            cell = netlist.cells[name]
            model = library.gate(cell.master)
            nets = input_nets(netlist, cell)
            inputs = [of(net) for net in nets]
            for pin, kind in model.kind.items():
                if pin not in cell.pins:
                    continue
                net = cell.pins[pin]
                if kind == "buffer":
                    signature[net] = inputs[0]
                    depth[net] = depth.get(nets[0], 0) + 1
                elif kind == "inverter":
                    pair = inputs[0] in self.inverted
                    signature[net] = self.invert(inputs[0])
                    depth[net] = depth.get(nets[0], 0) + 1 if pair else 0
                else:
                    canonical = tuple(tuple(sorted(inputs[index] for index in group)) for group in model.classes)
                    signature[net] = self.number(("gate", len(inputs), model.tables[pin], canonical))
                    depth[net] = 0
        for net in set(netlist.loads) | set(netlist.output_nets):
            of(net)
        return signature, depth


# Simulation
# Every leaf gets the same random word on both sides, from a hash of its name. Each
# counterexample that a failed proof returned adds a column of its own values and columns in
# which about one leaf in sixteen differs from it, because the conditions that random words miss
# (a wide address compare, say) hold in most of them.

class Patterns:
    def __init__(self):
        self.examples = []
        self.cache = {}

    @property
    def width(self):
        return RANDOM_WIDTH + len(self.examples) * (MUTANTS + 1)

    def value(self, key):
        if key not in self.cache:
            seed = int.from_bytes(hashlib.blake2b(repr(key).encode(), digest_size=8).digest(), "little")
            generator = random.Random(seed)
            word = generator.getrandbits(self.width)
            columns = (1 << (MUTANTS + 1)) - 1
            for index, example in enumerate(self.examples):
                if key not in example:
                    continue
                flips = generator.getrandbits(MUTANTS)
                for _ in range(3):
                    flips &= generator.getrandbits(MUTANTS)
                block = (columns if example[key] else 0) ^ (flips << 1)
                shift = RANDOM_WIDTH + index * (MUTANTS + 1)
                word = (word & ~(columns << shift)) | (block << shift)
            self.cache[key] = word
        return self.cache[key]

    def add(self, example):
        self.examples.append(example)
        self.cache = {}


def simulate(netlist, order, patterns):
    mask = (1 << patterns.width) - 1
    value = {}

    def of(net):
        if net not in value:
            key = net if isinstance(net, tuple) else leaf_key(netlist, net)
            value[net] = mask * constant(key) if constant(key) is not None else patterns.value(key)
        return value[net]

    for name in order:
        cell = netlist.cells[name]
        inputs = [of(net) for net in input_nets(netlist, cell)]
        for pin, function in library.gate(cell.master).evaluate.items():
            if pin in cell.pins:
                value[cell.pins[pin]] = function(inputs, mask)
    for net in set(netlist.loads) | set(netlist.output_nets):
        of(net)
    return value


# Proof
# Both netlists are written as AIGER with the leaves as shared inputs and every register, clock
# gate and macro input and output port as outputs in one order, and ABC compares them.

class Aig:
    def __init__(self):
        self.nodes = [None]
        self.inputs = {}
        self.hashed = {}

    def input(self, key):
        if key not in self.inputs:
            self.inputs[key] = len(self.nodes)
            self.nodes.append(None)
        return 2 * self.inputs[key]

    def conjunction(self, first, second):
        if first == 0 or second == 0 or first == second ^ 1:
            return 0
        if first == 1 or first == second:
            return second
        if second == 1:
            return first
        key = (min(first, second), max(first, second))
        if key not in self.hashed:
            self.hashed[key] = 2 * len(self.nodes)
            self.nodes.append(key)
        return self.hashed[key]

    def build(self, tree, literals):
        kind = tree[0]
        if kind == "var":
            return literals[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], literals) ^ 1
        first = self.build(tree[1], literals)
        second = self.build(tree[2], literals)
        if kind == "and":
            return self.conjunction(first, second)
        if kind == "or":
            return self.conjunction(first ^ 1, second ^ 1) ^ 1
        return self.conjunction(self.conjunction(first, second ^ 1) ^ 1, self.conjunction(first ^ 1, second) ^ 1) ^ 1


def netlist_aig(netlist, order):
    aig = Aig()
    literal = {}

    def of(net):
        if net not in literal:
            key = net if isinstance(net, tuple) else leaf_key(netlist, net)
            literal[net] = constant(key) if constant(key) is not None else aig.input(key)
        return literal[net]

    for name in order:
        cell = netlist.cells[name]
        model = library.gate(cell.master)
        literals = dict(zip(model.inputs, [of(net) for net in input_nets(netlist, cell)]))
        for pin, tree in model.trees.items():
            if pin in cell.pins:
                literal[cell.pins[pin]] = aig.build(tree, literals)
    return aig, of


def write_aiger(path, aig, inputs, outputs):
    def varint(number):
        data = bytearray()
        while number & ~0x7F:
            data.append((number & 0x7F) | 0x80)
            number >>= 7
        data.append(number)
        return bytes(data)

    index = {key: position + 1 for position, key in enumerate(inputs)}
    renumber = [0] * len(aig.nodes)
    for key, variable in aig.inputs.items():
        renumber[variable] = index[key]
    gates = 0
    for variable, node in enumerate(aig.nodes):
        if variable and node is not None:
            gates += 1
            renumber[variable] = len(inputs) + gates

    def mapped(literal):
        return 2 * renumber[literal >> 1] | (literal & 1)

    with open(path, "wb") as out:
        out.write(f"aig {len(inputs) + gates} {len(inputs)} 0 {len(outputs)} {gates}\n".encode())
        for literal in outputs:
            out.write(f"{mapped(literal)}\n".encode())
        for variable, node in enumerate(aig.nodes):
            if variable and node is not None:
                first, second = sorted((mapped(node[0]), mapped(node[1])), reverse=True)
                out.write(varint(2 * renumber[variable] - first) + varint(first - second))
        for position in range(len(inputs)):
            out.write(f"i{position} p{position}\n".encode())
        for position in range(len(outputs)):
            out.write(f"o{position} q{position}\n".encode())
        out.write(b"c\n")


def prove(edited, new, sinks, folder):
    edited_aig, edited_of = netlist_aig(edited, gate_order(edited))
    new_aig, new_of = netlist_aig(new, new_order)
    edited_outputs = [edited_of(edited_net) for edited_net, new_net in sinks]
    new_outputs = [new_of(new_net) for edited_net, new_net in sinks]
    inputs = sorted(set(edited_aig.inputs) | set(new_aig.inputs), key=repr)
    write_aiger(os.path.join(folder, "edited.aig"), edited_aig, inputs, edited_outputs)
    write_aiger(os.path.join(folder, "new.aig"), new_aig, inputs, new_outputs)
    result = subprocess.run(["yosys-abc", "-c", "cec edited.aig new.aig"], cwd=folder,
                            capture_output=True, text=True)
    text = result.stdout + result.stderr
    if "Networks are equivalent" in text:
        return True, None, []
    match = re.search(r"Input pattern:[ \t]*(.*)", text)
    if "NOT EQUIVALENT" not in text or not match:
        fail(f"ABC could not decide the comparison:\n{text[-2000:]}")
    example = {}
    for item in match.group(1).split():
        name, bit = item.split("=")
        example[inputs[int(name[1:])]] = int(bit)
    failed = [int(name[1:]) for name in re.findall(r"\bq\d+\b", text.split("Verification failed")[-1].split("\n")[0])]
    return False, example, failed


# Loading

liberty_files = []
for pattern in args.liberty:
    found = sorted(glob.glob(pattern))
    if not found:
        fail(f"no Liberty file matches {pattern}")
    liberty_files += found
library = Library(liberty_files)
print(f"eco_diff: {len(library.cells)} Liberty cells from {len(liberty_files)} files")
original = read_database(args.db, library)
print(f"eco_diff: database {args.db}, {len(original.cells)} logic cells")
new = read_verilog(args.netlist, library, liberty_files, args.top)
print(f"eco_diff: netlist {args.netlist}, {len(new.cells)} cells")


# Clock gate copies
# The clock tree may copy a clock gate and share its registers among the gate and its copies
# (X_copy_1, X_copy_2 and so on), which synthesis never has. A copy stands for its original: its
# output is read as the original's, its inputs are held to the original's, and it follows every
# edit of them. A name that the new netlist has as a register is never taken for a copy.
COPY_NAME = re.compile(r"^(.+)_copy_\d+$")
new_register_keys = {register_key(name) for name, cell in new.cells.items() if cell.kind != "gate"}
copies = defaultdict(list)
for name, cell in sorted(original.cells.items()):
    match = COPY_NAME.match(name)
    if cell.kind == "gate" or match is None or register_key(name) in new_register_keys:
        continue
    source = original.aliases.get(match.group(1), match.group(1))
    gate = original.cells.get(source)
    if gate is None:
        fail(f"{name} is named as a copy of clock gate {source}, which is not in the database")
    model = library.cells.get(cell.master)
    source_model = library.cells.get(gate.master)
    if model is None or source_model is None or source_model.clock_gate is None \
            or model.clock_gate != source_model.clock_gate \
            or sorted(model.inputs) != sorted(source_model.inputs) \
            or sorted(model.outputs) != sorted(source_model.outputs):
        fail(f"{name} ({cell.master}) is named as a copy of {source} ({gate.master}) but is not the same "
             "clock gate")
    original.aliases[name] = source
    copies[register_key(source)].append(name)

signatures = Signatures()
original_order = gate_order(original)
new_order = gate_order(new)
base_signature, _ = signatures.compute(original, original_order)
new_signature, _ = signatures.compute(new, new_order)


# Register correspondence

def sequential(netlist):
    found = {}
    for cell in netlist.cells.values():
        if cell.kind == "gate":
            continue
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in FLOW_SEQUENTIAL):
            continue
        if cell.name in netlist.aliases:
            continue
        key = register_key(cell.name)
        if key in found:
            fail(f"registers {found[key].name} and {cell.name} share one name")
        found[key] = cell
    return found


base_registers = sequential(original)
new_registers = sequential(new)
missing = sorted(key for key in base_registers if key not in new_registers
                 and not any(fnmatch.fnmatchcase(key, pattern) for pattern in args.allow_removed))
if missing:
    for key in missing:
        print(f"eco_diff: ERROR register {base_registers[key].name} of the database is not in the new netlist")
    fail(f"{len(missing)} registers missing or renamed in {args.netlist}; a renamed register would be "
         "rebuilt as a new one, so the netlist is refused")
added_registers = sorted(key for key in new_registers if key not in base_registers)
for key in added_registers:
    if new_registers[key].kind == "macro":
        fail(f"macro {new_registers[key].name} is new, which an ECO cannot place")
    if new_registers[key].name in original.cells:
        fail(f"new register {new_registers[key].name} has the name of a database cell")
for port in new.inputs:
    if port not in original.inputs:
        fail(f"input port {port} is not in the database")
for port in new.outputs:
    if port not in original.outputs:
        fail(f"output port {port} is not in the database")

# Each input of a copy must be on its original's net or on one of the same logic, which for the
# clock means a net of the same clock tree reached through buffers or pairs of inverters.
for key, names in sorted(copies.items()):
    gate = base_registers[key]
    for name in names:
        cell = original.cells[name]
        for pin in sorted(library.cells[cell.master].inputs):
            net = cell.pins.get(pin)
            source_net = gate.pins.get(pin)
            if net == source_net or (net is not None and source_net is not None
                                     and base_signature.get(net) == base_signature.get(source_net)):
                continue
            if pin in CLOCK_PINS:
                fail(f"clock gate copy {name} is clocked from {net}, which is not the clock of {gate.name} "
                     f"({source_net})")
            fail(f"clock gate copy {name} has {pin} on {net}, which differs from {pin} of {gate.name} "
                 f"({source_net})")
        print(f"eco_diff: {name} ({cell.master}) is a copy of clock gate {gate.name}")


def ignored_port(port):
    return any(fnmatch.fnmatchcase(port, pattern) for pattern in args.ignore_port)


# sinks, as (register key or None for a port, pin or port)
sinks = []
for key, new_cell in sorted(new_registers.items()):
    for pin in sorted(new_cell.pins):
        if pin not in new_cell.outputs:
            sinks.append((key, pin))
sinks += [(None, port) for port in sorted(new.outputs) if not ignored_port(port)]

# inputs of clock gate copies, as (copy, register key of its original, pin), after the sinks
copy_sinks = [(name, key, pin) for key, pin in sinks if key in copies for name in copies[key]]


def sink_label(index, compared):
    if index >= len(sinks):
        name, key, pin = compared[index - len(sinks)]
        return key, f"{name}/{pin}"
    key, pin = sinks[index]
    if key is None:
        return pin, pin
    return key, f"{new_registers[key].name}/{pin}"


# A copy input on its original's net, or on one of the same structure, is proved with the original.
# Only the others are compared, so that the proof and its counterexamples stay those of the same
# database without copies.
def copy_pairs(netlist, signature):
    pairs = []
    compared = []
    for name, key, pin in copy_sinks:
        net = netlist.cells[name].pins.get(pin, ("open", "database", name, pin))
        source_net = netlist.cells[base_registers[key].name].pins.get(pin)
        if net == source_net or (signature.get(net) is not None and signature.get(net) == signature.get(source_net)):
            continue
        pairs.append((net, new_registers[key].pins[pin]))
        compared.append((name, key, pin))
    return pairs, compared


def originals(items):
    return {(original.aliases.get(name, name), pin) for name, pin in items}


# check of a finished database
if args.verify:
    if added_registers:
        fail(f"{len(added_registers)} registers of the netlist are not in the database, "
             f"{new_registers[added_registers[0]].name} first")
    pairs = []
    for key, pin in sinks:
        if key is None:
            pairs.append((original.outputs[pin], new.outputs[pin]))
        else:
            cell = original.cells[base_registers[key].name]
            pairs.append((cell.pins.get(pin, ("open", "database", cell.name, pin)), new_registers[key].pins[pin]))
    equivalent, example, failed = prove(original, new, pairs, tempfile.mkdtemp(prefix="eco_diff_"))
    if not equivalent:
        for index in failed:
            key, pin = sinks[index]
            place = f"{new_registers[key].name}/{pin}" if key is not None else f"output {pin}"
            print(f"eco_diff: ERROR {place} differs")
        fail(f"{args.db} is not equivalent to {args.netlist}")
    print(f"eco_diff: {args.db} proved equivalent to {args.netlist} at {len(sinks)} register, "
          "clock gate and macro inputs and output ports")
    sys.exit(0)

restructured = []
for key, pin in sinks:
    if key is None:
        if base_signature.get(original.outputs[pin]) != new_signature[new.outputs[pin]]:
            restructured.append((key, pin))
    elif key in base_registers:
        base_net = base_registers[key].pins.get(pin)
        if base_net is None or base_signature[base_net] != new_signature[new_registers[key].pins[pin]]:
            restructured.append((key, pin))
units = Counter(unit_of(new_registers[key].name) if key else "(port)" for key, pin in restructured)
print(f"eco_diff: {len(restructured)} register inputs and ports differ in structure, by unit: "
      + ", ".join(f"{unit} {number}" for unit, number in sorted(units.items())))


def scan_twin(master):
    match = re.match(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master


inverter_master = Counter(cell.master for cell in new.cells.values() if cell.kind == "gate"
                          and library.gate(cell.master).kind.get("Y") == "inverter").most_common(1)[0][0]

# masters by truth table, from cells that synthesis or repair already use
def table(count, function):
    return sum(1 << row for row in range(1 << count) if function(*[row >> index & 1 for index in range(count)]))


two_input = {}
four_input = {}
for master, _ in Counter(cell.master for netlist in (new, original) for cell in netlist.cells.values()
                         if cell.kind == "gate").most_common():
    model = library.gate(master)
    if model.inputs == ["A", "B"] and list(model.tables) == ["Y"]:
        two_input.setdefault(model.tables["Y"], master)
    if model.inputs == ["A1", "A2", "B1", "B2"] and list(model.tables) == ["Y"]:
        four_input.setdefault(model.tables["Y"], master)
OPERATIONS = {"and": table(2, lambda a, b: a & b), "or": table(2, lambda a, b: a | b),
              "xor": table(2, lambda a, b: a ^ b)}
SELECT = table(4, lambda a1, a2, b1, b2: (a1 & a2) | (b1 & b2))
for operation, function in list(OPERATIONS.items()) + [("select", SELECT)]:
    if function not in two_input and function not in four_input:
        fail(f"no {operation} gate in either netlist")

# rectification search bounds
POINT_LEVELS = 12
SIGNAL_LEVELS = 12
CONE_LIMIT = 3000

sys.setrecursionlimit(50000)


# Patch
# The changed logic is built on a copy of the database model, so that each round starts from
# the database again. A changed sink is first mended at a single net of its old cone, whose
# loads are moved to a new function of that net and one signal of the new netlist, where
# simulation shows that this gives every sink behind those loads its new value. What is left
# is built from the new netlist's gates. A new-netlist net is taken from the database where a
# net of the same structure exists, then where one simulates alike (or inverted, behind a new
# inverter), and is built from its gate otherwise.

class Patch:
    def __init__(self, patterns, forced):
        self.patterns = patterns
        self.forced = forced
        self.base = original.copy()
        self.cells = []
        self.removed = []
        self.disconnected = []
        self.owner = {}
        self.created = {}
        self.changed = defaultdict(list)
        self.rectified = []
        self.count = 0
        self.made_by_signature = {}
        self.made_by_value = {}
        self.mask = (1 << patterns.width) - 1
        self.floor = patterns.width // 64
        self.functional = not args.structural_only
        self.new_value = simulate(new, new_order, patterns) if self.functional else {}
        self.refresh()

    def refresh(self):
        self.order = gate_order(self.base)
        self.position = {name: index for index, name in enumerate(self.order)}
        self.signature, self.depth = signatures.compute(self.base, self.order)
        self.value = simulate(self.base, self.order, self.patterns) if self.functional else {}
        self.by_signature = defaultdict(list)
        for net, number in self.signature.items():
            if not isinstance(net, tuple):
                self.by_signature[number].append(net)
        self.by_value = defaultdict(list)
        for net, value in self.value.items():
            if not isinstance(net, tuple) and self.varied(value):
                self.by_value[value].append(net)
        self.plans = {}

    def varied(self, value):
        ones = bin(value).count("1")
        return min(ones, self.patterns.width - ones) >= self.floor

    # edits

    def fresh(self, kind):
        while True:
            self.count += 1
            name = f"{args.prefix}_{kind}_{self.count}"
            if name not in self.base.cells and name not in self.base.net_names:
                return name

    def add_net(self, name):
        self.base.net_names.add(name)

    def connect(self, cell, pin, net):
        self.base.add_pin(cell, pin, net, pin in cell.outputs)

    def disconnect(self, cell, pin):
        net = cell.pins.pop(pin)
        if pin in cell.outputs:
            self.base.drivers.pop(net, None)
        else:
            self.base.loads[net].remove((cell.name, pin))
            self.disconnected.append(net)

    def add_cell(self, name, master, kind, outputs, unit, odb_name=None):
        if master not in self.base.masters:
            fail(f"master {master} for {name} is not in the database's libraries")
        cell = Cell(name, master, kind)
        cell.outputs = set(outputs)
        self.base.cells[name] = cell
        self.base.odb_names[name] = odb_name or name
        self.cells.append(name)
        self.owner[name] = unit
        return cell

    def add_gate(self, master, inputs, unit, output_pin="Y"):
        output = self.fresh("net")
        self.add_net(output)
        gate = self.add_cell(self.fresh("cell"), master, "gate", set(library.gate(master).tables), unit)
        for pin, net in inputs.items():
            self.connect(gate, pin, net)
        self.connect(gate, output_pin, output)
        return output

    # matching

    # Among database nets of one function the root is preferred: the net that is driven by the
    # gate itself, ahead of repair and hold buffers, and not a port's own net.
    def preferred(self, nets, signature):
        return min(nets, key=lambda net: (self.signature.get(net) != signature,
                                          bool(self.base.output_nets.get(net))
                                          or self.base.drivers.get(net, (None,))[0] is None,
                                          self.depth.get(net, 0), net))

    def source(self, net):
        while True:
            cell_name, pin = new.drivers.get(net, (None, None))
            if cell_name is None or new.cells[cell_name].kind != "gate":
                return net
            cell = new.cells[cell_name]
            model = library.gate(cell.master)
            if model.kind[pin] == "buffer":
                net = cell.pins[model.inputs[0]]
                continue
            if model.kind[pin] == "inverter":
                inner = self.source(cell.pins[model.inputs[0]])
                inner_name, inner_pin = new.drivers.get(inner, (None, None))
                if inner_name is not None and new.cells[inner_name].kind == "gate" \
                        and library.gate(new.cells[inner_name].master).kind[inner_pin] == "inverter":
                    net = new.cells[inner_name].pins[library.gate(new.cells[inner_name].master).inputs[0]]
                    continue
            return net

    def match(self, net):
        net = self.source(net)
        signature = new_signature[net]
        if signature in self.made_by_signature:
            return "net", self.made_by_signature[signature], net
        if self.by_signature.get(signature):
            return "net", self.preferred(self.by_signature[signature], signature), net
        value = self.new_value.get(net)
        if value is not None and self.varied(value):
            if value in self.made_by_value:
                return "net", self.made_by_value[value], net
            if self.by_value.get(value):
                return "net", self.preferred(self.by_value[value], signature), net
            if self.by_value.get(self.mask ^ value):
                return "invert", self.preferred(self.by_value[self.mask ^ value], None), net
        cell_name, pin = new.drivers.get(net, (None, None))
        if cell_name is None:
            fail(f"net {net} of the new netlist has no driver that the database holds")
        return ("gate" if new.cells[cell_name].kind == "gate" else "leaf"), None, net

    def realize(self, net, unit):
        kind, found, net = self.match(net)
        if kind == "net":
            return found
        value = self.new_value.get(net)
        if kind == "invert":
            output = self.add_gate(inverter_master, {"A": found}, unit)
            self.made_by_value[value] = output
            return output
        cell_name, pin = new.drivers[net]
        cell = new.cells[cell_name]
        if kind == "leaf":
            key = register_key(cell_name)
            base_cell = self.created.get(key) or self.base.cells[base_registers[key].name]
            if pin in base_cell.pins:
                return base_cell.pins[pin]
            output = self.fresh("net")
            self.add_net(output)
            self.connect(base_cell, pin, output)
            self.made_by_signature[new_signature[net]] = output
            return output
        model = library.gate(cell.master)
        inputs = {input_pin: self.realize(cell.pins[input_pin], unit) for input_pin in model.inputs}
        output = self.add_gate(cell.master, inputs, unit, pin)
        self.made_by_signature[new_signature[net]] = output
        if value is not None and self.varied(value):
            self.made_by_value[value] = output
        return output

    # cells that realize() would add for a net, and the database nets that they would read
    def plan(self, net):
        if net in self.plans:
            return self.plans[net]
        planned = set()
        used = set()
        stack = [net]
        while stack:
            kind, found, current = self.match(stack.pop())
            if kind in ("net", "invert"):
                used.add(found)
            if kind == "invert":
                planned.add(("invert", found))
            elif kind == "gate" and current not in planned:
                planned.add(current)
                cell = new.cells[new.drivers[current][0]]
                stack.extend(cell.pins[pin] for pin in library.gate(cell.master).inputs)
        self.plans[net] = (frozenset(planned), frozenset(used))
        return self.plans[net]

    # rectification

    def sink_net(self, sink):
        name, pin = sink
        if name is None:
            return self.base.outputs[pin]
        return self.base.cells[name].pins.get(pin)

    def fanin(self, pending):
        level = {}
        frontier = []
        for sink in pending:
            net = self.sink_net(sink)
            if net is not None:
                frontier.append(net)
        for depth in range(1, POINT_LEVELS + 2):
            following = []
            for net in frontier:
                driver_name = self.base.drivers.get(net, (None, None))[0]
                if driver_name is None or driver_name in level:
                    continue
                driver = self.base.cells[driver_name]
                if driver.kind != "gate":
                    continue
                level[driver_name] = depth
                following.extend(net for net in input_nets(self.base, driver) if not isinstance(net, tuple))
            frontier = following
        return level

    def fanout(self, loads):
        cells = set()
        reached = set()
        stack = list(loads)
        while stack:
            name, pin = stack.pop()
            cell = self.base.cells[name]
            if cell.kind != "gate":
                reached.add((name, pin))
                continue
            if name in cells:
                continue
            cells.add(name)
            if len(cells) > CONE_LIMIT:
                return None, None
            for output_pin in cell.outputs:
                net = cell.pins.get(output_pin)
                if net is None:
                    continue
                stack.extend(self.base.loads.get(net, []))
                reached.update((None, port) for port in self.base.output_nets.get(net, []))
        return sorted(cells, key=self.position.get), reached

    def forced_sinks(self, loads, cells, reached, value):
        overlay = {}
        moved = set(loads)
        for name in cells:
            cell = self.base.cells[name]
            model = library.gate(cell.master)
            inputs = []
            for pin, net in zip(model.inputs, input_nets(self.base, cell)):
                if (name, pin) in moved:
                    inputs.append(value)
                else:
                    inputs.append(overlay[net] if net in overlay else self.value[net])
            for pin, function in model.evaluate.items():
                if pin in cell.pins:
                    overlay[cell.pins[pin]] = function(inputs, self.mask)
        result = {}
        for sink in reached:
            if sink in moved:
                result[sink] = value
            else:
                net = self.sink_net(sink)
                result[sink] = overlay.get(net, self.value[net])
        return result

    def signals(self, pending):
        found = set()
        frontier = [self.source(net) for net in pending.values()]
        for depth in range(SIGNAL_LEVELS):
            following = []
            for net in frontier:
                if net in found:
                    continue
                found.add(net)
                cell_name = new.drivers.get(net, (None, None))[0]
                if cell_name is None or new.cells[cell_name].kind != "gate":
                    continue
                cell = new.cells[cell_name]
                following.extend(self.source(cell.pins[pin]) for pin in library.gate(cell.master).inputs)
            frontier = following
        for key in added_registers:
            found.update(self.source(net) for pin, net in new_registers[key].pins.items()
                         if pin in new_registers[key].outputs)
        return [(net, self.new_value[net]) for net in sorted(found) if self.varied(self.new_value[net])]

    def rectify(self, pending):
        while pending:
            level = self.fanin(pending)
            points = set()
            for name, depth in level.items():
                if depth <= POINT_LEVELS:
                    points.update(net for net in self.base.cells[name].pins.values())
            signals = self.signals(pending)
            offers = []
            for point in sorted(points):
                if point not in self.value:
                    continue
                offer = self.offer(point, level, pending, signals)
                if offer is not None:
                    offers.append(offer)
            if not offers:
                return

            # Offers are taken together, best first, where neither reads what the other drives and
            # their cones and sinks do not touch.
            taken_cells = set()
            taken_sinks = set()
            taken_reads = set()
            taken_behind = set()
            committed = 0
            for offer in sorted(offers, key=lambda item: item["score"]):
                cone = set(offer["cells"])
                reads = set(offer["reads"]) | {offer["point"]}
                if cone & taken_cells or taken_sinks & set(offer["reached"]) \
                        or offer["behind"] & taken_reads or reads & taken_behind:
                    continue
                self.commit(offer, pending)
                taken_cells |= cone
                taken_sinks |= set(offer["reached"])
                taken_reads |= reads
                taken_behind |= offer["behind"]
                committed += 1
            self.refresh()
            if not committed:
                return

    # the cheapest new function for a point that mends every changed sink behind its loads
    def offer(self, point, level, pending, signals):
        loads = [(name, pin) for name, pin in self.base.loads.get(point, [])
                 if name in level or (name, pin) in pending]
        if not loads:
            return None
        cells, reached = self.fanout(loads)
        if cells is None:
            return None
        fixed = [sink for sink in reached if sink in pending]
        if not fixed:
            return None
        low = self.forced_sinks(loads, cells, reached, 0)
        high = self.forced_sinks(loads, cells, reached, self.mask)
        good_low = self.mask
        good_high = self.mask
        for sink in reached:
            wanted = self.new_value[pending[sink]] if sink in pending else self.value[self.sink_net(sink)]
            good_low &= self.mask ^ (low[sink] ^ wanted)
            good_high &= self.mask ^ (high[sink] ^ wanted)
        if (good_low | good_high) != self.mask:
            return None
        care = good_low ^ good_high
        required = good_high & care
        old = self.value[point]
        fallback = set()
        for sink in fixed:
            fallback |= self.plan(pending[sink])[0]
        best = None

        # A signal that reads a net behind the moved loads would close a loop.
        behind = {self.base.cells[name].pins[pin] for name in cells
                  for pin in self.base.cells[name].outputs if pin in self.base.cells[name].pins}
        signals = [(signal, value) for signal, value in signals if not self.plan(signal)[1] & behind]

        def consider(cost, form, used):
            nonlocal best
            if cost < len(fallback) and (best is None or cost < best[0]):
                best = (cost, form, used)

        # one signal with the point
        inverse = self.mask ^ old
        for signal, value in signals:
            planned = len(self.plan(signal)[0])
            if planned + 1 >= len(fallback) and planned >= len(fallback):
                continue
            negated = self.mask ^ value
            for form, extra, result in (("same", 0, value), ("inverted", 1, negated),
                                        ("and", 1, old & value), ("and_not", 2, old & negated),
                                        ("not_and", 2, inverse & value), ("or", 1, old | value),
                                        ("or_not", 2, old | negated), ("not_or", 2, inverse | value),
                                        ("xor", 1, old ^ value), ("xnor", 2, inverse ^ value)):
                if not (result ^ required) & care:
                    consider(extra + planned, form, (signal,))

        # A select keeps the point where the point is right and takes another signal elsewhere.
        wrong = care & (old ^ required)
        right = care & ~(old ^ required)
        selects = []
        for signal, value in signals:
            for polarity, select in ((0, value), (1, self.mask ^ value)):
                if not select & wrong:
                    selects.append((-bin(select & right).count("1"), signal, polarity, select))
        for _, select_signal, polarity, select in sorted(selects)[:8]:
            region = care & ~select
            for signal, value in signals:
                for negated, candidate in ((0, value), (1, self.mask ^ value)):
                    if not (candidate ^ required) & region:
                        cost = 1 + negated + len(self.plan(select_signal)[0] | self.plan(signal)[0]) + 1
                        consider(cost, ("select", polarity, negated), (select_signal, signal))
        if best is None:
            return None
        cost, form, used = best
        reads = set()
        for signal in used:
            reads |= self.plan(signal)[1]
        return {"score": (cost / len(originals(fixed)), cost, point), "point": point, "loads": loads,
                "fixed": fixed, "reached": reached, "cells": cells, "form": form, "signals": used,
                "behind": behind, "reads": reads}

    def commit(self, offer, pending):
        point = offer["point"]
        form = offer["form"]
        fixed = offer["fixed"]
        unit = unit_of(fixed[0][0] or "(port)")
        if isinstance(form, tuple):
            _, polarity, negated = form
            select_signal, signal = offer["signals"]
            plain_select = self.realize(select_signal, unit)
            inverted_select = self.realize_inverse(select_signal, unit)
            select, other = (plain_select, inverted_select) if polarity == 0 else (inverted_select, plain_select)
            source = self.realize_inverse(signal, unit) if negated else self.realize(signal, unit)
            master = four_input[SELECT]
            output = self.add_gate(master, {"A1": select, "A2": point, "B1": other, "B2": source}, unit)
            description = f"select of {select_signal} between it and {signal}"
        else:
            signal = offer["signals"][0]
            source = self.realize(signal, unit)
            if form == "same":
                output = source
            elif form == "inverted":
                output = self.realize_inverse(signal, unit)
            else:
                operation = form.split("_")
                first = point
                if operation[0] == "not":
                    first = self.add_gate(inverter_master, {"A": point}, unit)
                    operation = operation[1:]
                second = source
                if operation[-1] == "not":
                    second = self.realize_inverse(signal, unit)
                output = self.add_gate(two_input[OPERATIONS[operation[0]]], {"A": first, "B": second}, unit)
                if form == "xnor":
                    output = self.add_gate(inverter_master, {"A": output}, unit)
            description = f"{form} of {signal}"
        for name, pin in offer["loads"]:
            self.disconnect(self.base.cells[name], pin)
            self.connect(self.base.cells[name], pin, output)
        for sink in fixed:
            del pending[sink]
            name = self.base.aliases.get(sink[0], sink[0])
            self.changed[name or sink[1]].append(sink[1] if name else "port")
        self.rectified.append(f"{point} by {description}: {len(offer['loads'])} loads moved, "
                              f"{len(originals(fixed))} sinks mended")

    def realize_inverse(self, net, unit):
        value = self.new_value[self.source(net)]
        inverse = self.mask ^ value
        if inverse in self.made_by_value:
            return self.made_by_value[inverse]
        if self.by_value.get(inverse):
            return self.preferred(self.by_value[inverse], None)
        output = self.add_gate(inverter_master, {"A": self.realize(net, unit)}, unit)
        self.made_by_value[inverse] = output
        return output

    # Sweep
    # Gates whose output has lost its last load are removed, and then the gates that fed only
    # them. Cells that drove nothing before, such as the tree's dummy loads, stay.
    def sweep(self, nets):
        base = self.base
        pending_nets = list(nets)
        while pending_nets:
            net = pending_nets.pop()
            if base.loads.get(net) or base.output_nets.get(net):
                continue
            driver_name, driver_pin = base.drivers.get(net, (None, None))
            if driver_name is None:
                if net not in base.inputs.values():
                    base.net_names.discard(net)
                continue
            driver = base.cells[driver_name]
            if driver.kind != "gate":
                continue
            if any(base.loads.get(other) or base.output_nets.get(other)
                   for other_pin, other in driver.pins.items() if other_pin in driver.outputs):
                continue
            for pin, input_net in driver.pins.items():
                if pin in driver.outputs:
                    base.drivers.pop(input_net, None)
                    base.net_names.discard(input_net)
                else:
                    base.loads[input_net].remove((driver_name, pin))
                    pending_nets.append(input_net)
            del base.cells[driver_name]
            if driver_name in self.cells:
                self.cells.remove(driver_name)
            else:
                self.removed.append(driver_name)

    # A sink is moved at the head of a buffer chain that serves it alone, so that its hold
    # buffers stay in front of it.
    def chain_head(self, cell, pin):
        base = self.base
        net = cell.pins[pin]
        while True:
            driver_name, driver_pin = base.drivers.get(net, (None, None))
            if driver_name is None or len(base.loads[net]) + len(base.output_nets.get(net, [])) != 1:
                return cell, pin
            driver = base.cells[driver_name]
            if driver.kind != "gate" or library.gate(driver.master).kind[driver_pin] != "buffer":
                return cell, pin
            cell, pin = driver, library.gate(driver.master).inputs[0]
            net = cell.pins[pin]

    def differs(self, key, pin):
        if key is None:
            base_net, new_net = self.base.outputs[pin], new.outputs[pin]
        else:
            base_net, new_net = self.base.cells[base_registers[key].name].pins.get(pin), new_registers[key].pins[pin]
            if base_net is None:
                return True
        if self.signature.get(base_net) == new_signature[new_net]:
            return False
        if not self.functional or (key if key is not None else pin) in self.forced:
            return True
        return self.value[base_net] != self.new_value[new_net]

    def build(self):
        base = self.base

        # new registers
        # Flip-flops become the scan twin of their size. Each takes the root of its clock here
        # and shifts into itself, and eco_place.tcl moves it to a clock leaf and into a chain.
        for key in added_registers:
            new_cell = new_registers[key]
            register = self.add_cell(new_cell.name, scan_twin(new_cell.master), "register",
                                     set(library.cells[scan_twin(new_cell.master)].outputs)
                                     if scan_twin(new_cell.master) in library.cells else new_cell.outputs,
                                     unit_of(new_cell.name), escaped(new_cell.name))
            self.created[key] = register
            for pin in sorted(new_cell.outputs):
                net = self.fresh("net")
                self.add_net(net)
                self.connect(register, pin, net)
                self.made_by_signature[new_signature[new_cell.pins[pin]]] = net
        for key in added_registers:
            new_cell = new_registers[key]
            register = self.created[key]
            for pin, net in sorted(new_cell.pins.items()):
                if pin not in new_cell.outputs:
                    self.connect(register, pin, self.realize(net, unit_of(new_cell.name)))
            if register.master.startswith("SDFH"):
                if "scan_en" not in base.inputs:
                    fail("the database has no scan_en port")
                self.connect(register, "SE", base.inputs["scan_en"])
                self.connect(register, "SI", register.pins["QN"])
        if added_registers:
            self.refresh()

        # changed sinks
        pending = {}
        for key, pin in sinks:
            if key is not None and key not in base_registers:
                continue
            if not self.differs(key, pin):
                continue
            if key is not None and pin in CLOCK_PINS:
                fail(f"clock of {new_registers[key].name} changed, which needs a clock tree change")
            if key is None:
                pending[(None, pin)] = new.outputs[pin]
            else:
                pending[(base_registers[key].name, pin)] = new_registers[key].pins[pin]
                for name in copies.get(key, []):
                    pending[(name, pin)] = new_registers[key].pins[pin]
        if self.functional:
            self.rectify(pending)
        for (name, pin), new_net in sorted(pending.items(), key=lambda item: (item[0][0] or "", item[0][1])):
            unit = unit_of(name or "(port)")
            target = self.realize(new_net, unit)
            if name is None:
                net = base.outputs[pin]
                driver_name, driver_pin = base.drivers.get(net, (None, None))
                if driver_name is None or library.gate(base.cells[driver_name].master).kind[driver_pin] != "buffer":
                    fail(f"output port {pin} changed and has no port buffer to move")
                driver = base.cells[driver_name]
                cell, head = self.chain_head(driver, library.gate(driver.master).inputs[0])
                self.changed[pin].append("port")
            else:
                cell = base.cells[name]
                head = pin
                if pin in cell.pins:
                    cell, head = self.chain_head(cell, pin)
                self.changed[base.aliases.get(name, name)].append(pin)
            if head in cell.pins:
                self.disconnect(cell, head)
            self.connect(cell, head, target)

        self.sweep(self.disconnected)

    def sink_pairs(self):
        pairs = []
        for key, pin in sinks:
            if key is None:
                pairs.append((self.base.outputs[pin], new.outputs[pin]))
            else:
                cell = self.created.get(key) or self.base.cells[base_registers[key].name]
                pairs.append((cell.pins.get(pin, ("open", "database", cell.name, pin)), new_registers[key].pins[pin]))
        signature = signatures.compute(self.base, gate_order(self.base))[0] if copy_sinks else {}
        copy, compared = copy_pairs(self.base, signature)
        return pairs + copy, compared


# Rounds
# A round that the proof refutes gives a counterexample, which becomes a pattern of the next
# round, and the sink that it refuted is rebuilt from the new netlist whatever it simulates.
patterns = Patterns()
forced = set()
work = tempfile.mkdtemp(prefix="eco_diff_")
for round_number in range(1, args.rounds + 1):
    patch = Patch(patterns, forced)
    patch.build()
    print(f"eco_diff: round {round_number}, {len(patch.changed)} registers or ports changed, "
          f"{len(patch.cells)} cells added, {len(patch.removed)} removed")
    sys.stdout.flush()
    if args.structural_only:
        break
    pairs, compared = patch.sink_pairs()
    equivalent, example, failed = prove(patch.base, new, pairs, work)
    if equivalent:
        print(f"eco_diff: proved equivalent at {len(pairs)} register, clock gate and macro inputs and output ports")
        break
    names = []
    for index in failed:
        key, label = sink_label(index, compared)
        forced.add(key)
        names.append(label)
    print(f"eco_diff: not equivalent at {' '.join(names) or 'an output'}, counterexample added")
    patterns.add(example)
else:
    fail(f"no equivalent patch within {args.rounds} rounds")


# Edit script
# The edits are the difference between the database and its edited model: new nets and cells,
# pins that change net, removed cells and the nets that they leave empty.
edited = patch.base
edits = []
added_cells = [name for name in edited.cells if name not in original.cells]
removed_cells = [name for name in original.cells if name not in edited.cells]
added_nets = sorted(edited.net_names - original.net_names)
removed_nets = sorted(original.net_names - edited.net_names)
edits += [f"eco_add_net {{{net}}}" for net in added_nets]
edits += [f"eco_add_cell {{{edited.odb_names[name]}}} {edited.cells[name].master}" for name in added_cells]
connections = []
for name, cell in edited.cells.items():
    before = original.cells[name].pins if name in original.cells else {}
    for pin in sorted(set(before) | set(cell.pins)):
        if before.get(pin) == cell.pins.get(pin):
            continue
        if pin in before:
            edits.append(f"eco_disconnect {{{edited.odb_names[name]}}} {pin} {{{before[pin]}}}")
        if pin in cell.pins:
            connections.append(f"eco_connect {{{edited.odb_names[name]}}} {pin} {{{cell.pins[pin]}}}")
edits += [f"eco_remove_cell {{{original.odb_names[name]}}}" for name in removed_cells]
edits += connections
edits += [f"eco_remove_net {{{net}}}" for net in removed_nets]

with open(args.edits, "w") as out:
    out.write(f"""# from {os.path.abspath(args.netlist)}
set ::eco_block [ord::get_db_block]

proc eco_inst {{name}} {{
  set inst [$::eco_block findInst $name]
  if {{$inst eq "NULL"}} {{
    error "eco: no instance $name"
  }}
  return $inst
}}

proc eco_net {{name}} {{
  set net [$::eco_block findNet $name]
  if {{$net eq "NULL"}} {{
    error "eco: no net $name"
  }}
  return $net
}}

proc eco_add_cell {{name master}} {{
  if {{[$::eco_block findInst $name] ne "NULL"}} {{
    error "eco: instance $name exists already"
  }}
  odb::dbInst_create $::eco_block [[ord::get_db] findMaster $master] $name
}}

proc eco_add_net {{name}} {{
  if {{[$::eco_block findNet $name] ne "NULL"}} {{
    error "eco: net $name exists already"
  }}
  odb::dbNet_create $::eco_block $name
}}

proc eco_connect {{inst pin net}} {{
  set iterm [[eco_inst $inst] findITerm $pin]
  if {{[$iterm getNet] ne "NULL"}} {{
    error "eco: $inst/$pin is connected already"
  }}
  $iterm connect [eco_net $net]
}}

# A pin is only disconnected from the net that the diff saw on it.
proc eco_disconnect {{inst pin net}} {{
  set iterm [[eco_inst $inst] findITerm $pin]
  if {{[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net}} {{
    error "eco: $inst/$pin is not on $net"
  }}
  $iterm disconnect
}}

proc eco_remove_cell {{name}} {{
  odb::dbInst_destroy [eco_inst $name]
}}

proc eco_remove_net {{name}} {{
  set net [eco_net $name]
  if {{[llength [$net getITerms]] || [llength [$net getBTerms]]}} {{
    error "eco: net $name still has pins"
  }}
  odb::dbNet_destroy $net
}}

""")
    for line in edits:
        if line.count("{") != line.count("}"):
            fail(f"name with an unbalanced brace: {line}")
        out.write(line + "\n")


# Report
added_gates = [name for name in added_cells if edited.cells[name].kind == "gate"]
print(f"eco_diff: {len(added_cells)} cells added ({len(added_registers)} registers, {len(added_gates)} gates), "
      f"{len(removed_cells)} removed, {len(added_nets)} nets added, {len(removed_nets)} removed")
for line in patch.rectified:
    print(f"eco_diff: mended at {line}")
for unit, number in sorted(Counter(patch.owner[name] for name in added_gates).items()):
    print(f"eco_diff: {number:5d} gates added for {unit}")
for key in added_registers:
    print(f"eco_diff: new register {patch.created[key].name} ({patch.created[key].master})")
for name, pins in sorted(patch.changed.items()):
    print(f"eco_diff: changed {name} at {' '.join(sorted(set(pins)))}")
for name, source in sorted(edited.aliases.items()):
    pins = sorted(pin for pin in set(original.cells[name].pins) | set(edited.cells[name].pins)
                  if original.cells[name].pins.get(pin) != edited.cells[name].pins.get(pin))
    if pins:
        print(f"eco_diff: copy {name} follows {source} at {' '.join(pins)}")
changed_units = sorted({unit_of(name) for name in patch.changed} | {unit_of(new_registers[key].name) for key in added_registers})
print(f"eco_diff: {len(patch.changed)} registers or ports changed, {len(added_registers)} new, "
      f"in {' '.join(changed_units) or 'no unit'}")
print(f"eco_diff: wrote {len(edits)} edits to {args.edits}")
if len(added_cells) > args.limit:
    fail(f"{len(added_cells)} cells added, over the limit of {args.limit}; the units above show where "
         "the unmatched logic lies")
