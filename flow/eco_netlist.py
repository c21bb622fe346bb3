#!/usr/bin/env python3
# Functional patch from a new synthesis onto a routed netlist
import argparse
import fnmatch
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="netlist of the routed database")
parser.add_argument("--synth", required=True, help="netlist of the patched RTL")
parser.add_argument("--masters", required=True, help="pin directions of every master: MASTER PIN DIRECTION")
parser.add_argument("--liberty", required=True, help="the cell library, for the functions of its gates")
parser.add_argument("--scan-twin", action="append", default=[], help="FLOP=SCAN_FLOP for new registers")
parser.add_argument("--inserted-port", action="append", default=[], help="output ports that the layout drives, as globs")
parser.add_argument("--vectors", type=int, default=65536)
parser.add_argument("--prefix", default="eco")
parser.add_argument("--out", required=True, help="Tcl edit list")
parser.add_argument("--report", required=True)
parser.add_argument("--inserted-pin", action="append", default=[], help="instance pins that the layout drives, as globs")
parser.add_argument("--work", required=True, help="folder for the proofs")
parser.add_argument("--spares", help="spare inventory: the patch then takes spare cells only")
parser.add_argument("--locations", help="centre of every placed instance: NAME X Y")
parser.add_argument("--examples", help="counterexamples of earlier attempts, added to the simulation")
parser.add_argument("--alias", action="append", default=[],
                    help="SPARE=REGISTER for a spare flop that an earlier fix made a register")
args = parser.parse_args()

ALL = (1 << args.vectors) - 1
# Counterexamples from the proofs, as values of the leaves, simulated above the random vectors
EXAMPLES = []


# An escaped identifier keeps its brackets as part of the name, written with a backslash as the database does
def unescape(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def read_masters(path):
    directions = {}
    with open(path) as stream:
        for line in stream:
            master, pin, direction = line.split()
            directions.setdefault(master, {})[pin] = direction
    return directions


# Combinational functions of the library's gates, as Python expressions over the pin names
def read_functions(path):
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body_start = cell.end()
        next_cell = re.compile(r"\bcell\s*\(").search(text, body_start)
        body = text[body_start:next_cell.start() if next_cell else len(text)]
        if re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*\(", body) or "statetable" in body:
            continue
        outputs = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            chunk = body[pin.end():pin.end() + 4000]
            chunk = chunk[:chunk.find("pin (")] if "pin (" in chunk else chunk
            function = re.search(r"function\s*:\s*\"([^\"]+)\"", chunk)
            if re.search(r"direction\s*:\s*\"?output", chunk) and function:
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|").strip()
                if re.search(r"\bI?QN?\b|int_", expression):
                    continue
                verilog = {"1": "1'b1", "0": "1'b0"}.get(expression, expression)
                expression = "ALL" if expression == "1" else expression
                outputs[pin.group(1)] = (compile(f"({expression}) & ALL", cell.group(1), "eval"), verilog)
        if outputs:
            functions[cell.group(1)] = outputs
    return functions


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"eco-netlist: FAIL, no module in {path}")
    body = module.group(3)
    if re.search(r"\bassign\b", body):
        sys.exit(f"eco-netlist: FAIL, {path} has assign statements, which this patch does not read")
    WIDTHS.clear()
    for width, names in re.findall(r"\b(?:input|output|inout|wire)\s+\[(\d+:\d+)\]\s*([^;]+);", body):
        for name in names.split(","):
            WIDTHS[unescape(name.strip())] = tuple(map(int, width.split(":")))
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = unescape(name.strip())
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for statement in re.split(r";\s*", body):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement.strip(), re.S)
        if not match or match.group(1) in ("input", "output", "inout", "wire"):
            continue
        cell, name, connections = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|(?:\\\S+\s)|[^()]*)\)", connections):
            bits = expand(expression.strip())
            if len(bits) == 1 and not re.search(r"\[\d+:\d+\]", expression) and expression.strip() not in WIDTHS:
                pins[pin] = bits[0]
            else:
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
        instances[unescape(name)] = (cell, pins)
    return ports, instances


# Nets of a connection, most significant first, with the declared widths of whole vectors
WIDTHS = {}


def expand(expression):
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+\s|[^,{}\s]+", expression[1:-1]):
            bits.extend(expand(part.strip()))
        return bits
    if expression.startswith("\\"):
        return [unescape(expression)]
    constant = re.fullmatch(r"(\d+)'b([01]+)", expression)
    if constant:
        return [f"constant_{bit}" for bit in constant.group(2)]
    bus = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", expression)
    if bus:
        high, low = int(bus.group(2)), int(bus.group(3))
        step = -1 if high >= low else 1
        return [f"{bus.group(1)}[{bit}]" for bit in range(high, low + step, step)]
    if expression in WIDTHS:
        high, low = WIDTHS[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [expression]


class Netlist:
    def __init__(self, path, masters, functions):
        self.ports, self.instances = read_netlist(path)
        self.masters = masters
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in list(self.instances.items()):
            if cell not in masters and not pins:
                del self.instances[name]
                continue
            if cell not in masters:
                sys.exit(f"eco-netlist: FAIL, master {cell} of {name} has no pin directions")
            for pin, net in pins.items():
                direction = masters[cell].get(pin)
                if direction is None:
                    sys.exit(f"eco-netlist: FAIL, {cell} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def sequential(self, cell):
        return cell not in self.functions

    # Bit-parallel value of a net over random values of registers, macros and input ports
    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = ALL if current == "constant_1" else 0 if current == "constant_0" else leaf(("port", current))
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            if self.sequential(cell):
                self.values[current] = leaf(("reg", name, pin))
                stack.pop()
                continue
            inputs = [p for p, d in self.masters[cell].items() if d == "input"]
            missing = [p for p in inputs if p not in pins]
            if missing:
                sys.exit(f"eco-netlist: FAIL, {name} has no net on {' '.join(missing)}")
            pending = [pins[p] for p in inputs if pins[p] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            scope = {p: self.values[pins[p]] for p in inputs}
            scope["ALL"] = ALL
            self.values[current] = eval(self.functions[cell][pin][0], {}, scope)
        return self.values[net]


def leaf(key):
    digest = hashlib.sha256(repr(key).encode()).digest()
    words = []
    for index in range((args.vectors + 255) // 256):
        words.append(int.from_bytes(hashlib.sha256(digest + index.to_bytes(4, "little")).digest(), "little"))
    value = 0
    for word in reversed(words):
        value = (value << 256) | word
    value &= (1 << args.vectors) - 1
    for index, example in enumerate(EXAMPLES):
        bit = example.get(key, digest[index % 32] & 1)
        value |= bit << (args.vectors + index)
    return value


def add_example(example):
    global ALL
    EXAMPLES.append(example)
    ALL = (1 << (args.vectors + len(EXAMPLES))) - 1
    for netlist in (start, synth):
        netlist.values = {}


def skipped(name, pin):
    return any(fnmatch.fnmatchcase(f"{name}/{pin}", glob) for glob in args.inserted_pin)


# Register, macro and clock gate inputs and output ports that both netlists have, as (label, start net, synth net)
def endpoints(old, new):
    found = []
    for name, (cell, pins) in sorted(new.instances.items()):
        if not new.sequential(cell) or name not in old.instances:
            continue
        old_pins = old.instances[name][1]
        for pin, net in sorted(pins.items()):
            if masters[cell].get(pin) != "input" or pin == "CLK" or skipped(name, pin):
                continue
            if pin not in old_pins:
                sys.exit(f"eco-netlist: FAIL, {name}/{pin} is not connected in the start netlist")
            found.append((f"{name}/{pin}", old_pins[pin], net))
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and not any(fnmatch.fnmatchcase(port, glob) for glob in args.inserted_port):
            found.append((port, port, port))
    return found


# Prove that each pair computes the same function of the leaves, with a SAT miter in Yosys
def prove(old, new, pairs, label):
    leaves = {}
    lines = []
    emitted = set()

    def net_name(netlist, tag, net):
        stack = [net]
        while stack:
            current = stack.pop()
            if (tag, current) in emitted:
                continue
            emitted.add((tag, current))
            driver = netlist.driver.get(current)
            cell = netlist.instances[driver[0]][0] if driver else None
            if driver is None and current in ("constant_0", "constant_1"):
                lines.append(f"  assign {tag}_{ids(tag, current)} = 1'b{current[-1]};")
                continue
            if driver is None or netlist.sequential(cell):
                key = ("port", current) if driver is None else ("reg", driver[0], driver[1])
                leaves.setdefault(key, f"leaf_{len(leaves)}")
                lines.append(f"  assign {tag}_{ids(tag, current)} = {leaves[key]};")
                continue
            name, pin = driver
            pins = netlist.instances[name][1]
            expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: f"{tag}_{ids(tag, pins[m.group(1)])}", functions[cell][pin][1])
            lines.append(f"  assign {tag}_{ids(tag, current)} = {expression};")
            stack.extend(pins[p] for p, d in masters[cell].items() if d == "input")
        return f"{tag}_{ids(tag, net)}"

    numbers = {}

    def ids(tag, net):
        return numbers.setdefault((tag, net), len(numbers))

    differences = []
    for index, (label_pair, old_net, new_net) in enumerate(pairs):
        differences.append(f"({net_name(old, 'a', old_net)} ^ {net_name(new, 'b', new_net)})")
    # Join the differences in a tree, since one long expression overflows the parser
    level = 0
    while len(differences) > 1:
        joined = []
        for index in range(0, len(differences), 16):
            name = f"any_{level}_{index // 16}"
            lines.append(f"  wire {name};")
            lines.append(f"  assign {name} = {' | '.join(differences[index:index + 16])};")
            joined.append(name)
        differences = joined
        level += 1
    wires = [f"  wire {tag}_{number};" for (tag, _), number in numbers.items()]
    inputs = sorted(leaves.values(), key=lambda name: int(name.split("_")[1]))
    path = os.path.join(args.work, f"{label}.v")
    with open(path, "w") as stream:
        stream.write(f"module miter ({', '.join(inputs)}, trigger);\n")
        stream.write("".join(f"  input {name};\n" for name in inputs))
        stream.write("  output trigger;\n")
        stream.write("\n".join(wires + lines) + "\n")
        stream.write(f"  assign trigger = {' | '.join(differences) if differences else chr(48)};\nendmodule\n")
    result = subprocess.run(["yosys", "-p", f"read_verilog {path}; sat -prove trigger 0 -show-inputs -timeout 600"],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(os.path.join(args.work, f"{label}.log"), "w") as stream:
        stream.write(output)
    if "SUCCESS!" in output and result.returncode == 0:
        return None
    if "FAIL!" not in output:
        sys.exit(f"eco-netlist: FAIL, the proof {label} did not finish, see {args.work}/{label}.log")
    names = {name: key for key, name in leaves.items()}
    example = {}
    for name, value in re.findall(r"\\(leaf_\d+)\s+(\d+)\s", output):
        example[names[name]] = int(value) & 1
    if not example:
        sys.exit(f"eco-netlist: FAIL, the proof {label} gave no counterexample, see {args.work}/{label}.log")
    return example


masters = read_masters(args.masters)
functions = read_functions(args.liberty)
print(f"eco-netlist: {len(functions)} combinational cells in the library")
start = Netlist(args.start, masters, functions)
synth = Netlist(args.synth, masters, functions)

# Name the spare flops that an earlier fix made registers as the registers they hold
ALIASES = dict(pair.split("=") for pair in args.alias)
for spare, register in sorted(ALIASES.items()):
    if spare not in start.instances or register in start.instances:
        sys.exit(f"eco-netlist: FAIL, cannot name {spare} {register} in the start netlist")
    start.instances[register] = start.instances.pop(spare)
    for net, (name, pin) in list(start.driver.items()):
        if name == spare:
            start.driver[net] = (register, pin)
    for net, loads in start.loads.items():
        start.loads[net] = [(register if name == spare else name, pin) for name, pin in loads]
ALIAS_REVERSE = {register: spare for spare, register in ALIASES.items()}

# Set the spares and their tie cells aside, since they take part in no function. A spare that an earlier fix
# used drives a net in the inventory and stays in the netlist as a cell of the design.
SPARES = {}
TIE_NETS = {}
if args.spares:
    with open(args.spares) as stream:
        rows = [line.strip().split(",") for line in stream if line.strip() and not line.startswith("#")]
    if not rows or rows[0][:6] != ["instance", "master", "group", "kind", "x_um", "y_um"]:
        sys.exit(f"eco-netlist: FAIL, {args.spares} has no inventory header")
    for row in rows[1:]:
        if len(row) not in (6, 7):
            sys.exit(f"eco-netlist: FAIL, unparsed inventory row {','.join(row)}")
        name, master, group, kind, x, y = row[:6]
        present = ALIASES.get(name, name)
        if present not in start.instances or start.instances[present][0] != master:
            sys.exit(f"eco-netlist: FAIL, spare {name} of the inventory is not a {master} in the start netlist")
        if len(row) == 7 and row[6]:
            continue
        SPARES[name] = (master, kind, float(x), float(y), start.instances.pop(name)[1])
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            for net in SPARES[name][4].values():
                TIE_NETS[net] = (name, 1 if master == "sg13g2_tiehi" else 0)
    start.driver = {net: driver for net, driver in start.driver.items() if driver[0] not in SPARES}
    start.loads = {net: [load for load in loads if load[0] not in SPARES] for net, loads in start.loads.items()}
    print(f"eco-netlist: {len(SPARES)} spare and tie cells set aside")
print(f"eco-netlist: start {len(start.instances)} cells, patched synthesis {len(synth.instances)} cells")
os.makedirs(args.work, exist_ok=True)
if args.examples:
    for example in json.load(open(args.examples)):
        add_example({tuple(key): value for key, value in example})
    print(f"eco-netlist: {len(EXAMPLES)} counterexamples of earlier attempts added to the simulation")

removed_registers = [name for name, (cell, _) in start.instances.items()
                     if start.sequential(cell) and name not in synth.instances and not name.startswith("scan_lockup_")
                     and cell.startswith("sg13g2_") and "CLK" in masters[cell]]
if removed_registers:
    sys.exit(f"eco-netlist: FAIL, registers gone from the patched synthesis: {' '.join(sorted(removed_registers))}")
new_registers = [name for name, (cell, _) in sorted(synth.instances.items())
                 if synth.sequential(cell) and name not in start.instances]

# Find the changed inputs by simulation, and prove the rest unchanged, adding each counterexample to the vectors
pairs = endpoints(start, synth)
for round_index in range(30):
    changed = [pair for pair in pairs if start.value(pair[1]) != synth.value(pair[2])]
    kept = [pair for pair in pairs if pair not in changed]
    print(f"eco-netlist: round {round_index}, {len(changed)} of {len(pairs)} inputs changed in simulation")
    example = prove(start, synth, kept, f"unchanged_{round_index}")
    if example is None:
        print(f"eco-netlist: the other {len(kept)} inputs are proved unchanged")
        break
    add_example(example)
else:
    sys.exit("eco-netlist: FAIL, the unchanged inputs were not proved in 30 rounds")
for label, old_net, new_net in changed:
    if "/" not in label:
        sys.exit(f"eco-netlist: FAIL, output port {label} changed, which this patch does not handle")


# Nets through buffers back to the net that they repeat
def root(netlist, net):
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        cell, pins = netlist.instances[name]
        if not TRANSPARENT.match(cell):
            break
        net = pins["A"]
    return net


TRANSPARENT = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")

# Every net of the start netlist by its value; copies of one net through buffers are alternatives
available = {}
for net in sorted(set(start.driver) | {p for p, d in start.ports.items() if d == "input"}):
    driver = start.driver.get(net)
    if driver and start.instances[driver[0]][0].startswith("sg13g2_tie"):
        continue
    available.setdefault(start.value(net), []).append(net)
for value, nets in available.items():
    nets.sort(key=lambda net: (net in start.ports, net))
    first = root(start, nets[0])
    available[value] = [net for net in nets if root(start, net) == first]

# Build each changed input's cone, taking every net whose value the start netlist already has
operations = []
created = {}
made = {}
# Number the new cells and nets after those of an earlier fix with the same prefix
numbers = [int(match.group(1)) for name in itertools.chain(start.instances, start.driver, start.loads)
           for match in [re.match(rf"{re.escape(args.prefix)}_(\d+)", name)] if match]
FIRST = max(numbers) + 1 if numbers else 0
count = FIRST
inverter = "sg13g2_inv_1"


def new_cell(cell):
    global count
    instance = f"{args.prefix}_{count}"
    count += 1
    operations.append(("cell", instance, cell))
    created[instance] = cell
    return instance


# Leaves (registers, macros and input ports) that a net depends on
SUPPORTS = {}


def support(netlist, net):
    memo = SUPPORTS.setdefault(id(netlist), {})
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if driver is None or netlist.sequential(netlist.instances[driver[0]][0]):
            memo[current] = frozenset([current if driver is None else driver])
            stack.pop()
            continue
        cell, pins = netlist.instances[driver[0]]
        pending = [pins[p] for p, d in masters[cell].items() if d == "input" and pins[p] not in memo]
        if pending:
            stack.extend(pending)
            continue
        stack.pop()
        memo[current] = frozenset().union(*[memo[pins[p]] for p, d in masters[cell].items() if d == "input"])
    return memo[net]


def leaf_keys(netlist, keys):
    return {("port", key) if isinstance(key, str) else ("reg", key[0], key[1]) for key in keys}


# Registers whose inputs change, whose outputs a new function may read back
CHANGED_REGISTERS = set()


# Express a new net as a function of at most four nets that the start netlist has, found by simulation
TABLES = 0


def table_cell(net):
    global TABLES
    value = synth.value(net)
    wanted = leaf_keys(synth, support(synth, net))
    candidates = []
    for name in sorted(set(start.driver) | {p for p, d in start.ports.items() if d == "input"}):
        driver = start.driver.get(name)
        if driver and (driver[0] in SPARES or start.instances[driver[0]][0].startswith("sg13g2_tie")):
            continue
        keys = leaf_keys(start, support(start, name))
        if keys <= wanted:
            candidates.append((len(keys), name, keys))
    candidates.sort(key=lambda entry: (-entry[0], entry[1]))
    chosen = []
    seen = set()
    for size, name, keys in candidates:
        if start.value(name) in seen or start.value(name) ^ ALL in seen:
            continue
        seen.add(start.value(name))
        chosen.append((name, keys))
        if len(chosen) == 16:
            break
    covered = set().union(*[keys for _, keys in chosen]) if chosen else set()
    for size, name, keys in candidates:
        own = any(key[0] == "reg" and key[1] in CHANGED_REGISTERS for key in keys)
        if size == 1 and (own or not keys <= covered) and start.value(name) not in seen:
            seen.add(start.value(name))
            chosen.append((name, keys))
    values = [start.value(name) for name, _ in chosen]
    for size in range(1, 5):
        for combination in itertools.combinations(range(len(chosen)), size):
            table = []
            for minterm in range(1 << size):
                selected = ALL
                for position, index in enumerate(combination):
                    selected &= values[index] if minterm >> position & 1 else values[index] ^ ALL
                ones = selected & value
                if ones and selected & ~value & ALL:
                    break
                table.append(1 if ones else 0)
            else:
                if all(table) or not any(table):
                    continue
                return make_table([chosen[index][0] for index in combination], table)
    return None


def make_table(nets, table):
    global TABLES
    pins = "ABCD"[:len(nets)]
    terms = []
    for minterm, bit in enumerate(table):
        if bit:
            terms.append("(" + " & ".join(pin if minterm >> position & 1 else f"~{pin}" for position, pin in enumerate(pins)) + ")")
    expression = " | ".join(terms)
    cell = f"table_{TABLES}"
    TABLES += 1
    masters[cell] = {pin: "input" for pin in pins}
    masters[cell]["Y"] = "output"
    functions[cell] = {"Y": (compile(f"({expression}) & ALL", cell, "eval"), expression)}
    instance = new_cell(cell)
    output = f"{instance}_Y"
    operations.append(("net", output))
    operations.append(("connect", instance, "Y", [output]))
    for pin, net in zip(pins, nets):
        operations.append(("connect", instance, pin, available.get(start.value(net), [net])))
    print(f"eco-netlist: {output} is a function of {' '.join(nets)}")
    return output


# Express a changed input through its old net, the new registers it reads and one or two other nets
def endpoint_table(old_net, new_net):
    value = synth.value(new_net)
    wanted = leaf_keys(synth, support(synth, new_net))
    old_keys = leaf_keys(start, support(start, old_net))
    fixed = [old_net]
    for key in sorted(wanted - old_keys):
        net = made.get(leaf(key)) or next(iter(available.get(leaf(key), [])), None)
        if net is None:
            return None
        fixed.append(net)
    if len(fixed) > 3:
        return None
    values = {}

    def value_of(net):
        if net not in values:
            values[net] = start.value(net) if net in start.driver or net in start.ports else leaf_value(net)
        return values[net]

    def consistent(nets):
        table = []
        for minterm in range(1 << len(nets)):
            selected = ALL
            for position, net in enumerate(nets):
                selected &= value_of(net) if minterm >> position & 1 else value_of(net) ^ ALL
            ones = selected & value
            if ones and selected & ~value & ALL:
                return None
            table.append(1 if ones else 0)
        return table
    # Rank the other nets by how closely one of their values covers the cases where the input changed
    difference = value ^ value_of(old_net)
    candidates = []
    for name in sorted(start.driver):
        driver = start.driver[name]
        if driver[0] in SPARES or start.instances[driver[0]][0].startswith("sg13g2_tie") or name in fixed:
            continue
        if not leaf_keys(start, support(start, name)) <= wanted:
            continue
        candidate = value_of(name)
        if not difference & ~candidate & ALL:
            candidates.append((bin(candidate).count("1"), name))
        elif not difference & candidate:
            candidates.append((bin(candidate ^ ALL).count("1"), name))
    candidates.sort()
    names = [name for _, name in candidates]
    for extra in ([], *([name] for name in names), *itertools.combinations(names[:60], 2)):
        nets = fixed + list(extra)
        if len(nets) > 4:
            break
        table = consistent(nets)
        if table is not None and any(table) and not all(table):
            return make_table(nets, table)
    return None


def leaf_value(net):
    for value, name in made.items():
        if name == net:
            return value
    sys.exit(f"eco-netlist: FAIL, no value for {net}")


# Change one input pin inside the logic that only this input reads, so that the other paths through it stay as they are
def pin_substitution(label, old_net, new_net):
    value = synth.value(new_net)
    wanted = leaf_keys(synth, support(synth, new_net))
    endpoint = tuple(label.rsplit("/", 1))
    if start.loads.get(old_net, []) != [endpoint] or old_net not in start.driver:
        return None
    own = {}
    queue = [start.driver[old_net][0]]
    while queue and len(own) < 300:
        name = queue.pop(0)
        cell, pins = start.instances[name]
        if name in own or start.sequential(cell) or name in SPARES:
            continue
        outputs = [net for pin, net in pins.items() if masters[cell][pin] == "output"]
        if any(load != endpoint and load[0] not in own for net in outputs for load in start.loads.get(net, [])):
            continue
        own[name] = [(pin, net) for pin, net in sorted(pins.items()) if masters[cell][pin] == "input"]
        queue.extend(start.driver[net][0] for _, net in own[name] if net in start.driver)
    order = []

    def visit(name):
        if name in order:
            return
        for _, net in own[name]:
            if net in start.driver and start.driver[net][0] in own:
                visit(start.driver[net][0])
        order.append(name)
    for name in own:
        visit(name)

    def evaluate(forced_pin, forced_value):
        values = {}
        for name in order:
            cell, pins = start.instances[name]
            scope = {"ALL": ALL}
            for pin, net in own[name]:
                if (name, pin) == forced_pin:
                    scope[pin] = forced_value
                else:
                    scope[pin] = values.get(net, None) if net in values else start.value(net)
            for pin, net in pins.items():
                if masters[cell][pin] == "output":
                    values[net] = eval(functions[cell][pin][0], {}, scope)
        return values[old_net]
    options = []
    for name in order:
        for pin, net in own[name]:
            low = evaluate((name, pin), 0)
            high = evaluate((name, pin), ALL)
            care = low ^ high
            if (value ^ low) & ~care & ALL:
                continue
            target = ~(value ^ high) & care & ALL
            options.append((len(support(start, net)), name, pin, net, care, target))
    options.sort(key=lambda option: (option[0], option[1], option[2]))
    for size, name, pin, net, care, target in options[:40]:
        extra = [made.get(leaf(key)) or next(iter(available.get(leaf(key), [])), None)
                 for key in sorted(wanted - leaf_keys(start, support(start, old_net)))]
        if None in extra or len(extra) > 2:
            continue
        fixed = [net] + extra
        values = {name_: start.value(name_) if name_ in start.driver or name_ in start.ports else leaf_value(name_)
                  for name_ in fixed}
        ranked = []
        for candidate in sorted(start.driver):
            driver = start.driver[candidate]
            if driver[0] in SPARES or driver[0] in own or start.instances[driver[0]][0].startswith("sg13g2_tie"):
                continue
            if candidate in fixed or not leaf_keys(start, support(start, candidate)) <= wanted:
                continue
            other = start.value(candidate)
            changed_cases = care & (target ^ values[net])
            if not changed_cases & ~other & ALL:
                ranked.append((bin(other).count("1"), candidate))
            elif not changed_cases & other:
                ranked.append((bin(other ^ ALL).count("1"), candidate))
        ranked.sort()
        names = [candidate for _, candidate in ranked]
        for more in ([], *([candidate] for candidate in names[:200]), *itertools.combinations(names[:30], 2)):
            nets = fixed + list(more)
            if len(nets) > 4:
                break
            table = []
            for minterm in range(1 << len(nets)):
                selected = care
                for position, name_ in enumerate(nets):
                    other = values[name_] if name_ in values else start.value(name_)
                    selected &= other if minterm >> position & 1 else other ^ ALL
                ones = selected & target
                if ones and selected & ~target & ALL:
                    break
                table.append(1 if ones else 0)
            else:
                if any(table) and not all(table):
                    output = make_table(nets, table)
                    print(f"eco-netlist: {label} changes at {name}/{pin} only")
                    return (name, pin, output)
    return None


def build(net):
    value = synth.value(net)
    if value in available:
        return available[value]
    if value in made:
        return [made[value]]
    name, pin = synth.driver[net]
    cell, pins = synth.instances[name]
    if synth.sequential(cell):
        return [register_output(name, pin)]
    if value ^ ALL in available:
        instance = new_cell(inverter)
        output = f"{instance}_Y"
        operations.append(("net", output))
        operations.append(("connect", instance, "Y", [output]))
        operations.append(("connect", instance, "A", available[value ^ ALL]))
        made[value] = output
        return [output]
    if args.spares:
        output = table_cell(net)
        if output:
            made[value] = output
            return [output]
    inputs = {p: build(n) for p, n in pins.items() if masters[cell][p] == "input"}
    instance = new_cell(cell)
    output = f"{instance}_{pin}"
    operations.append(("net", output))
    operations.append(("connect", instance, pin, [output]))
    for p, choice in sorted(inputs.items()):
        operations.append(("connect", instance, p, choice))
    made[value] = output
    return [output]


def register_output(name, pin):
    value = leaf(("reg", name, pin))
    if value not in made:
        net = f"{name}_{pin}"
        made[value] = net
        operations.append(("net", net))
        operations.append(("connect", name, pin, [net]))
    return made[value]


# Create the new registers as their scan twins, then their inputs, then the changed inputs
twins = dict(pair.split("=") for pair in args.scan_twin)
for name in new_registers:
    cell, pins = synth.instances[name]
    if cell not in twins:
        sys.exit(f"eco-netlist: FAIL, new register {name} is a {cell}, which has no scan twin given")
    operations.append(("register", name, twins[cell]))
    created[name] = twins[cell]
for name in new_registers:
    cell, pins = synth.instances[name]
    for pin in sorted(pins):
        if masters[cell][pin] == "output":
            register_output(name, pin)
for name in new_registers:
    cell, pins = synth.instances[name]
    for pin, net in sorted(pins.items()):
        if masters[cell][pin] == "input":
            operations.append(("clock" if pin == "CLK" else "reconnect", name, pin, build(net)))
CHANGED_REGISTERS.update(label.rsplit("/", 1)[0] for label, _, _ in changed)
for label, old_net, new_net in changed:
    name, pin = label.rsplit("/", 1)

    # Tie a pin that the patch holds constant to a spare tie cell of that level, the nearest with room
    if args.spares and synth.value(new_net) in (0, ALL):
        level = 1 if synth.value(new_net) else 0
        ties = sorted(net for net, (_, tie_level) in TIE_NETS.items() if tie_level == level)
        if not ties:
            sys.exit(f"eco-netlist: FAIL, {label} is tied {level} and no spare tie cell gives {level}")
        operations.append(("reconnect", name, pin, ties))
        print(f"eco-netlist: {label} is tied {level}, to one of {len(ties)} spare tie nets")
        continue
    substitution = pin_substitution(label, old_net, new_net) if args.spares else None
    if substitution:
        operations.append(("reconnect", substitution[0], substitution[1], [substitution[2]]))
        continue
    output = endpoint_table(old_net, new_net) if args.spares else None
    if output:
        made[synth.value(new_net)] = output
    operations.append(("reconnect", name, pin, [output] if output else build(new_net)))

# Map the new logic onto the spare kinds, and give each new cell the nearest unused spare of its kind
GATES = {"$_NOT_": ("inv", {"A": "A", "Y": "Y"}), "$_NAND_": ("nand2", {"A": "A", "B": "B", "Y": "Y"}),
         "$_NOR_": ("nor2", {"A": "A", "B": "B", "Y": "Y"}), "$_AOI3_": ("aoi", {"A": "A1", "B": "A2", "C": "B1", "Y": "Y"}),
         "$_OAI3_": ("oai", {"A": "A1", "B": "A2", "C": "B1", "Y": "Y"}),
         "$_MUX_": ("mux2", {"A": "A0", "B": "A1", "S": "S", "Y": "X"}), "$_XOR_": ("xor2", {"A": "A", "B": "B", "Y": "X"})}
SPARE_USE = {}
SPARE_REACH = 200.0


def map_to_spares():
    global operations
    logic = {name for kind, name, *rest in operations if kind == "cell"}
    kinds = {}
    for name in logic:
        kinds[created[name]] = kinds.get(created[name], 0) + 1
    print(f"eco-netlist: new gates of the synthesis: {' '.join(f'{count} {cell}' for cell, count in sorted(kinds.items()))}")
    outputs = {}
    inputs = {}
    for operation in operations:
        if operation[0] == "connect" and operation[1] in logic:
            cell = created[operation[1]]
            if masters[cell][operation[2]] == "output":
                outputs[operation[1]] = (operation[2], operation[3][0])
            else:
                inputs.setdefault(operation[1], {})[operation[2]] = tuple(operation[3])
    driven = {net: name for name, (pin, net) in outputs.items()}

    # Write the new logic as a module whose inputs are the nets it reads and whose outputs feed old pins
    signals = {}

    def signal(choice):
        if len(choice) == 1 and choice[0] in driven:
            return f"n_{driven[choice[0]]}"
        return signals.setdefault(choice, f"i_{len(signals)}")

    body = []
    for name in sorted(logic):
        cell = created[name]
        pin, net = outputs[name]
        expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: signal(inputs[name][m.group(1)]), functions[cell][pin][1])
        body.append(f"  assign n_{name} = {expression};")
    consumers = []
    for index, operation in enumerate(operations):
        if operation[0] in ("reconnect", "connect", "clock") and operation[1] not in logic:
            for net in operation[3]:
                if net in driven:
                    consumers.append((index, net))
    used_outputs = sorted({net for _, net in consumers})
    ports = list(signals.values()) + [f"o_{driven[net]}" for net in used_outputs]
    lines = [f"module patch ({', '.join(ports)});"]
    lines += [f"  input {name};" for name in signals.values()]
    lines += [f"  output o_{driven[net]};" for net in used_outputs]
    lines += [f"  wire n_{name};" for name in sorted(logic)]
    lines += body
    lines += [f"  assign o_{driven[net]} = n_{driven[net]};" for net in used_outputs]
    lines.append("endmodule")
    source = os.path.join(args.work, "patch.v")
    mapped = os.path.join(args.work, "patch_mapped.json")
    with open(source, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    # Map onto the spare kinds, with fewer kinds when a gate's nearest free spare lies too far
    def attempt(gate_set):
        result = subprocess.run(["yosys", "-q", "-p", f"read_verilog {source}; hierarchy -top patch; proc; opt; techmap; opt; "
                                 f"abc -g {gate_set}; opt_clean; write_json {mapped}"],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(mapped):
            sys.exit(f"eco-netlist: FAIL, the new logic was not mapped onto the spare kinds:\n{result.stderr}")
        module = json.load(open(mapped))["modules"]["patch"]
        bits = {}
        for name, port in module["ports"].items():
            bits[port["bits"][0]] = name
        gates = []
        for name, cell in sorted(module["cells"].items()):
            if cell["type"] not in GATES:
                sys.exit(f"eco-netlist: FAIL, the mapped patch holds a {cell['type']}, which no spare kind covers")
            gates.append((cell["type"], {pin: connection[0] for pin, connection in cell["connections"].items()}))

        # Nets of the mapped patch: inputs keep their candidate nets, every gate output is a new net
        choice_of = {name: choice for choice, name in signals.items()}
        gate_output = {}
        for index, (kind, pins) in enumerate(gates):
            gate_output[pins["Y"]] = f"{args.prefix}_{FIRST + index}"

        def resolve(bit):
            if bit in gate_output:
                return [gate_output[bit]]
            if bit in ("0", "1"):
                sys.exit("eco-netlist: FAIL, the mapped patch drives a constant")
            name = bits.get(bit)
            if name is None or name not in choice_of:
                sys.exit(f"eco-netlist: FAIL, bit {bit} of the mapped patch is neither an input nor a gate output")
            return list(choice_of[name])
        output_choice = {}
        for net in used_outputs:
            bit = module["ports"][f"o_{driven[net]}"]["bits"][0]
            output_choice[net] = resolve(bit)

        # Place the gates by their neighbours, nearest unused spare first
        locations = {}
        with open(args.locations) as stream:
            for line in stream:
                name, x, y = line.split()
                locations[name] = (float(x), float(y))
        free = {}
        for name, (master, kind, x, y, pins) in sorted(SPARES.items()):
            free.setdefault(kind, []).append(name)
        chosen = {}

        def point_of_net(net):
            if net in gate_output.values():
                index = int(net.rsplit("_", 1)[1])
                return [SPARES[chosen[index]][2:4]] if index in chosen else []
            driver = start.driver.get(net)
            if driver and driver[0] in locations:
                return [locations[driver[0]]]
            return [locations[load[0]] for load in start.loads.get(net, []) if load[0] in locations][:1]

        neighbours = {index: [] for index in range(len(gates))}
        for index, (kind, pins) in enumerate(gates):
            for pin, bit in pins.items():
                if pin != "Y":
                    neighbours[index].append(("net", resolve(bit)[0]))
        for index, net in consumers:
            operation = operations[index]
            for gate_index, (kind, pins) in enumerate(gates):
                if output_choice[net] == [gate_output[pins["Y"]]]:
                    neighbours[gate_index].append(("inst", operation[1]))
        for gate_index, (kind, pins) in enumerate(gates):
            for other, (other_kind, other_pins) in enumerate(gates):
                if pins["Y"] in [bit for pin, bit in other_pins.items() if pin != "Y"]:
                    neighbours[gate_index].append(("net", gate_output[other_pins["Y"]]))
        left = set(range(len(gates)))
        worst = 0.0
        report = []
        while left:
            def known(index):
                points = []
                for what, name in neighbours[index]:
                    if what == "inst":
                        if name in locations:
                            points.append(locations[name])
                        elif name in SPARE_ALIAS_REVERSE:
                            points.append(SPARES[SPARE_ALIAS_REVERSE[name]][2:4])
                    else:
                        points.extend(point_of_net(name))
                return points
            index = max(sorted(left), key=lambda i: len(known(i)))
            points = known(index)
            if not points:
                sys.exit("eco-netlist: FAIL, a patch gate has no placed neighbour")
            centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            kind = GATES[gates[index][0]][0]
            if not free.get(kind):
                return {"worst": 1e9, "gates": gates, "report": [f"no unused spare of kind {kind} is left"]}
            spare = min(free[kind], key=lambda s: (abs(SPARES[s][2] - centre[0]) + abs(SPARES[s][3] - centre[1]), s))
            free[kind].remove(spare)
            chosen[index] = spare
            left.discard(index)
            distance = abs(SPARES[spare][2] - centre[0]) + abs(SPARES[spare][3] - centre[1])
            worst = max(worst, distance)
            report.append(f"gate {index} ({kind}) takes {spare}, {distance:.1f} um from its neighbours")
        return {"worst": worst, "gates": gates, "gate_output": gate_output, "resolve": resolve,
                "output_choice": output_choice, "chosen": chosen, "report": report}

    best = None
    for gate_set in ["NAND,NOR,AOI3,OAI3,MUX,XOR", "NAND,NOR,AOI3,OAI3,XOR", "NAND,NOR,XOR"]:
        state = attempt(gate_set)
        print(f"eco-netlist: mapped with {gate_set}, {len(logic)} new gates take {len(state['gates'])} spare gates, "
              f"the farthest {state['worst']:.1f} um from its neighbours")
        if best is None or state["worst"] < best["worst"]:
            best = state
        if state["worst"] <= SPARE_REACH:
            break
    if best["worst"] >= 1e9:
        sys.exit(f"eco-netlist: FAIL, {best['report'][-1]}")
    for line in best["report"]:
        print(f"eco-netlist: {line}")
    gates, gate_output, resolve = best["gates"], best["gate_output"], best["resolve"]
    output_choice, chosen = best["output_choice"], best["chosen"]

    # Rewrite the operations: the spares' pins instead of new cells, the mapped nets instead of the old ones
    kept = []
    for operation in operations:
        if operation[0] in ("cell", "net", "connect") and operation[1] in logic:
            continue
        if operation[0] == "net" and operation[1] in driven:
            continue
        if operation[0] in ("reconnect", "connect", "clock") and operation[1] not in logic:
            choice = operation[3]
            if len(choice) == 1 and choice[0] in driven:
                operation = operation[:3] + (output_choice[choice[0]],)
        kept.append(operation)
    for index, (kind, pins) in enumerate(gates):
        spare = chosen[index]
        master = SPARES[spare][0]
        kept.append(("spare", spare, master))
        kept.append(("net", gate_output[pins["Y"]]))
        mapping = GATES[kind][1]
        kept.append(("connect", spare, mapping["Y"], [gate_output[pins["Y"]]]))
        for pin, bit in sorted(pins.items()):
            if pin != "Y":
                kept.append(("connect", spare, mapping[pin], resolve(bit)))
        SPARE_USE[spare] = gate_output[pins["Y"]]
        for name in [n for n in created if n in logic]:
            created.pop(name, None)
        created[spare] = master
    operations = kept


# New registers take the nearest unused spare flop to their neighbours
SPARE_ALIAS = {}
SPARE_ALIAS_REVERSE = {}


def map_registers():
    global operations
    locations = {}
    with open(args.locations) as stream:
        for line in stream:
            name, x, y = line.split()
            locations[name] = (float(x), float(y))
    flops = sorted(name for name, spare in SPARES.items() if spare[1] == "flop")
    for name in new_registers:
        points = []
        for operation in operations:
            if operation[0] in ("reconnect", "connect") and operation[1] == name and operation[2] != "CLK":
                for net in operation[3][:1]:
                    driver = start.driver.get(net)
                    if driver and driver[0] in locations:
                        points.append(locations[driver[0]])

        # The registers that its next state reads count too, since its new input logic goes near them
        cell, pins = synth.instances[name]
        for key in sorted(support(synth, pins["D"]), key=str):
            if isinstance(key, tuple) and key[0] in locations and key[0] != name:
                points.append(locations[key[0]])
        if not points:
            sys.exit(f"eco-netlist: FAIL, new register {name} has no placed neighbour")
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        if not flops:
            sys.exit("eco-netlist: FAIL, no unused spare flop is left")
        spare = min(flops, key=lambda s: (abs(SPARES[s][2] - centre[0]) + abs(SPARES[s][3] - centre[1]), s))
        flops.remove(spare)
        SPARE_ALIAS[spare] = name
        SPARE_ALIAS_REVERSE[name] = spare
        print(f"eco-netlist: register {name} takes {spare}, "
              f"{abs(SPARES[spare][2] - centre[0]) + abs(SPARES[spare][3] - centre[1]):.1f} um from the drivers of its inputs")
    renamed = []
    for operation in operations:
        if operation[0] == "register":
            spare = SPARE_ALIAS_REVERSE[operation[1]]
            renamed.append(("spare", spare, SPARES[spare][0]))
            created.pop(operation[1], None)
            created[spare] = SPARES[spare][0]
            continue
        if operation[0] in ("connect", "reconnect", "clock") and operation[1] in SPARE_ALIAS_REVERSE:
            operation = (("connect" if operation[0] == "reconnect" else operation[0]), SPARE_ALIAS_REVERSE[operation[1]]) + operation[2:]
        renamed.append(operation)
    operations = renamed


if args.spares:
    if not args.locations:
        sys.exit("eco-netlist: FAIL, --spares needs --locations")
    map_registers()
    map_to_spares()
    for name in SPARE_ALIAS:
        for operation in operations:
            if operation[0] == "connect" and operation[1] == name and operation[2] == "Q":
                SPARE_USE[name] = operation[3][0]

# Apply the patch to a copy of the start netlist, and prove it equal to the patched synthesis at every input
patched = Netlist.__new__(Netlist)
patched.ports = start.ports
patched.masters = masters
patched.functions = functions
patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in start.instances.items()}
for net, (name, level) in TIE_NETS.items():
    patched.instances[name] = (SPARES[name][0], dict(SPARES[name][4]))
for operation in operations:
    name = SPARE_ALIAS.get(operation[1], operation[1])
    if operation[0] in ("cell", "register", "spare"):
        patched.instances[name] = (operation[2], {})
    elif operation[0] in ("connect", "reconnect", "clock"):
        patched.instances[name][1][operation[2]] = operation[3][0]
patched.driver = {}
for name, (cell, pins) in patched.instances.items():
    for pin, net in pins.items():
        if masters[cell].get(pin) == "output":
            patched.driver[net] = (name, pin)
patched.values = {}
example = prove(patched, synth, endpoints(patched, synth), "patched")
if example is not None and args.spares and len(EXAMPLES) < 20:
    # Try again with the counterexample, since a function read from simulation can miss a rare case
    path = os.path.join(args.work, "examples.json")
    with open(path, "w") as stream:
        json.dump([[[list(key), value] for key, value in old.items()] for old in EXAMPLES + [example]], stream)
    print(f"eco-netlist: the patched netlist differs, trying again with {len(EXAMPLES) + 1} counterexamples")
    sys.stdout.flush()
    arguments = sys.argv
    if "--examples" in sys.argv:
        index = sys.argv.index("--examples")
        arguments = sys.argv[:index] + sys.argv[index + 2:]
    os.execv(sys.executable, [sys.executable] + arguments + ["--examples", path])
if example is not None:
    sys.exit(f"eco-netlist: FAIL, the patched netlist differs from the patched synthesis, see {args.work}/patched.log")
print("eco-netlist: the patched netlist is proved equal to the patched synthesis at every register input and output")


def braced(names):
    return "{" + " ".join("{" + name + "}" for name in names) + "}"


with open(args.out, "w") as stream:
    stream.write("# Generated by flow/eco_netlist.py from the patched synthesis; do not edit\n")
    creations = [operation for operation in operations if operation[0] in ("spare", "net")] if args.spares else []
    for operation in creations + [operation for operation in operations if operation not in creations]:
        if operation[1] in ALIAS_REVERSE:
            operation = (operation[0], ALIAS_REVERSE[operation[1]]) + tuple(operation[2:])
        kind = operation[0]
        if kind in ("cell", "register", "spare"):
            stream.write(f"eco_{kind} {{{operation[1]}}} {operation[2]}\n")
        elif kind == "connect" and operation[1] in SPARES:
            stream.write(f"eco_reconnect {{{operation[1]}}} {operation[2]} {braced(operation[3])}\n")
        elif kind == "net":
            stream.write(f"eco_net {{{operation[1]}}}\n")
        elif kind == "clock":
            stream.write(f"eco_clock {{{operation[1]}}} {braced(operation[3])}\n")
        else:
            stream.write(f"eco_{kind} {{{operation[1]}}} {operation[2]} {braced(operation[3])}\n")
with open(args.report, "w") as stream:
    stream.write(f"new registers: {len(new_registers)}\n")
    stream.writelines(f"  {name}\n" for name in new_registers)
    stream.write(f"changed inputs: {len(changed)}\n")
    stream.writelines(f"  {label}\n" for label, _, _ in changed)
    stream.write(f"counterexamples added to the simulation: {len(EXAMPLES)}\n")
    if args.spares:
        stream.write(f"spares used: {len(SPARE_USE)}\n")
        stream.writelines(f"  {name} {SPARES[name][0]} drives {net}\n" for name, net in sorted(SPARE_USE.items()))
        stream.writelines(f"  {name} stands for {register}\n" for name, register in sorted(SPARE_ALIAS.items()))
    else:
        stream.write(f"new cells: {len(created)}\n")
        stream.writelines(f"  {name} {cell}\n" for name, cell in sorted(created.items()))
if args.spares:
    with open(os.path.splitext(args.out)[0] + "_spares.txt", "w") as stream:
        stream.write("# Generated by flow/eco_netlist.py: each used spare and the net it drives\n")
        stream.writelines(f"{name} {net}\n" for name, net in sorted(SPARE_USE.items()))
print(f"eco-netlist: {len(new_registers)} new registers, {len(changed)} changed inputs, "
      f"{len(SPARE_USE) if args.spares else len(created)} {'spares used' if args.spares else 'new cells'}")
print(f"eco-netlist: wrote {args.out} and {args.report}")
