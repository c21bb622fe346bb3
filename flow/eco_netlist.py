#!/usr/bin/env python3
# Functional patch from a new synthesis onto a routed netlist
import argparse
import fnmatch
import hashlib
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
                self.values[current] = leaf(("port", current))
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
print(f"eco-netlist: start {len(start.instances)} cells, patched synthesis {len(synth.instances)} cells")
os.makedirs(args.work, exist_ok=True)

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
count = 0
inverter = "sg13g2_inv_1"


def new_cell(cell):
    global count
    instance = f"{args.prefix}_{count}"
    count += 1
    operations.append(("cell", instance, cell))
    created[instance] = cell
    return instance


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
for label, old_net, new_net in changed:
    name, pin = label.rsplit("/", 1)
    operations.append(("reconnect", name, pin, build(new_net)))

# Apply the patch to a copy of the start netlist, and prove it equal to the patched synthesis at every input
patched = Netlist.__new__(Netlist)
patched.ports = start.ports
patched.masters = masters
patched.functions = functions
patched.instances = {name: (cell, dict(pins)) for name, (cell, pins) in start.instances.items()}
for operation in operations:
    if operation[0] in ("cell", "register"):
        patched.instances[operation[1]] = (operation[2], {})
    elif operation[0] in ("connect", "reconnect", "clock"):
        patched.instances[operation[1]][1][operation[2]] = operation[3][0]
patched.driver = {}
for name, (cell, pins) in patched.instances.items():
    for pin, net in pins.items():
        if masters[cell].get(pin) == "output":
            patched.driver[net] = (name, pin)
patched.values = {}
if prove(patched, synth, endpoints(patched, synth), "patched") is not None:
    sys.exit(f"eco-netlist: FAIL, the patched netlist differs from the patched synthesis, see {args.work}/patched.log")
print("eco-netlist: the patched netlist is proved equal to the patched synthesis at every register input and output")


def braced(names):
    return "{" + " ".join("{" + name + "}" for name in names) + "}"


with open(args.out, "w") as stream:
    stream.write("# Generated by flow/eco_netlist.py from the patched synthesis; do not edit\n")
    for operation in operations:
        kind = operation[0]
        if kind in ("cell", "register"):
            stream.write(f"eco_{kind} {{{operation[1]}}} {operation[2]}\n")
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
    stream.write(f"new cells: {len(created)}\n")
    stream.writelines(f"  {name} {cell}\n" for name, cell in sorted(created.items()))
print(f"eco-netlist: {len(new_registers)} new registers, {len(changed)} changed inputs, {len(created)} new cells")
print(f"eco-netlist: wrote {args.out} and {args.report}")
