#!/usr/bin/env python3
"""Functional patch of a routed netlist from the resynthesised RTL.

Both netlists are simulated on the same random register states, macro outputs
and inputs, 64 bits at a time. Every register's next state, clock gate enable,
macro input and output is compared. Where they differ, we look for a net of the
routed netlist whose replacement by a net of the new one mends the differences
that it feeds and breaks nothing, and repeat until none is left. Each new net's
cone is rebuilt from the new netlist on top of the routed nets that compute the
same functions, and the old net's loads move onto it. Logic left without loads is removed. The result is a Tcl file of
database edits and a report. The simulation only proposes the patch: the
equivalence check of the patched netlist proves it.
"""

import argparse
import gzip
import os
import random
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--old", required=True, help="routed netlist")
parser.add_argument("--new", required=True, help="netlist of the patched RTL")
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--constant", nargs="*", default=[], help="PORT=VALUE held in both")
parser.add_argument("--ignore", nargs="*", default=[], help="outputs added by the layout, such as scan outputs")
parser.add_argument("--words", type=int, default=64, help="64-bit patterns")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--prefix", default="eco1", help="names of new instances and nets")
parser.add_argument("--tcl", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

WIDTH = 64 * args.words
MASK = (1 << WIDTH) - 1


# Liberty: pins, directions and functions of every cell
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"
        self.next_state = None
        self.state = None
        self.buses = {}


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            pin = None
            pin_depth = 0
            group = None
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', text)
                if match and depth == 1:
                    cell = Cell(match.group(1))
                    cells[cell.name] = cell
                elif cell is not None and depth == 2:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
                    if match:
                        pin = [match.group(1), match.group(2), None, None]
                        pin_depth = 3
                    match = re.match(r'(ff|latch|clock_gating_integrated_cell|statetable)\b\s*\(?\s*"?([^",)]*)', text)
                    if match:
                        if match.group(1) == "ff":
                            cell.kind = "register"
                            cell.state = match.group(2)
                        elif match.group(1) == "clock_gating_integrated_cell":
                            cell.kind = "clock_gate"
                        elif cell.kind != "clock_gate":
                            cell.kind = "latch"
                        group = match.group(1)
                if cell is not None and pin is not None and depth == pin_depth:
                    match = re.match(r'direction\s*:\s*"?(\w+)', text)
                    if match:
                        pin[2] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        pin[3] = match.group(1)
                if cell is not None and group == "ff" and depth == 3:
                    match = re.match(r'next_state\s*:\s*"([^"]*)"', text)
                    if match:
                        cell.next_state = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth < pin_depth:
                    kind, name, direction, function = pin
                    if kind == "bus":
                        cell.buses[name] = direction
                    elif direction == "output":
                        cell.outputs[name] = function
                    elif direction == "input":
                        cell.inputs.append(name)
                    pin = None
                if group is not None and depth < 3:
                    group = None
                if depth <= 1:
                    cell = None
    return cells


# Liberty expressions into Python over bit patterns
def compile_function(text, names):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "(":
            value = expression()
            take()
        elif token == "!":
            value = f"(~{primary()} & M)"
        elif token in ("0", "1"):
            value = "M" if token == "1" else "0"
        else:
            names.add(token)
            value = f"v[{token!r}]"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor()})"
        return value

    source = expression()
    return eval(f"lambda v, M: {source}")


# Structural Verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.:;=]")


def db_name(token):
    # Escaped names keep their brackets escaped in the database
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head in ("module", "endmodule", "wire", "supply0", "supply1"):
                continue
            if head in ("input", "output", "inout"):
                self.declare(head, statement[1:])
            elif head == "assign":
                self.assign(statement[1:])
            else:
                self.instance(statement)

    def declare(self, direction, tokens):
        low = high = None
        if tokens and tokens[0] == "[":
            high, low = int(tokens[1]), int(tokens[3])
            tokens = tokens[5:]
        names = [db_name(token) for token in tokens if token != ","]
        for name in names:
            bits = [name] if high is None else [f"{name}[{index}]" for index in range(high, low - 1, -1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)

    def expression(self, tokens, start):
        # Returns the bits, most significant first, and the next position
        token = tokens[start]
        if token == "{":
            bits = []
            position = start + 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(tokens, position)
                bits.extend(part)
            return bits, position + 1
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)], start + 1
        name = db_name(token)
        if start + 1 < len(tokens) and tokens[start + 1] == "[":
            return [f"{name}[{tokens[start + 2]}]"], start + 4
        return [name], start + 1

    def assign(self, tokens):
        left, position = self.expression(tokens, 0)
        right, _ = self.expression(tokens, position + 1)
        for target, source in zip(left, right):
            self.aliases[target] = source

    def instance(self, tokens):
        cell = tokens[0]
        position = 1
        if tokens[position] == "#":
            raise SystemExit(f"parameters on {cell} are not read")
        name = db_name(tokens[position])
        position += 2
        pins = {}
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            pin = tokens[position + 1]
            if tokens[position + 3] == ")":
                bits = []
                position += 4
            else:
                bits, position = self.expression(tokens, position + 3)
                position += 1
            pins[pin] = bits
        self.instances[name] = (cell, pins)


cells = read_liberty(args.liberty)


def cell_of(name):
    cell = cells.get(name)
    if cell is None:
        raise SystemExit(f"cell {name} has no Liberty view among the given files")
    return cell


# A model of one netlist: each net's driver, the loads, and the order of evaluation
class Model:
    def __init__(self, netlist, label):
        self.netlist = netlist
        self.label = label
        self.driver = {}
        self.loads = defaultdict(list)
        self.sources = {}
        self.sinks = {}
        self.gates = {}
        constants = dict(item.split("=") for item in args.constant)
        for port in netlist.inputs:
            self.sources[port] = ("port", port, constants.get(port))
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cell_of(cell_name)
            if cell.kind == "latch":
                raise SystemExit(f"{label}: latch {name} is not modelled")
            for pin, bits in pins.items():
                if pin in cell.buses:
                    direction = cell.buses[pin]
                    for index, bit in enumerate(bits):
                        key = (name, f"{pin}[{len(bits) - 1 - index}]")
                        if direction == "output":
                            self.sources[bit] = ("macro",) + key
                            self.driver[bit] = key
                        else:
                            self.sinks[key] = bit
                            self.loads[bit].append(key)
                    continue
                if len(bits) != 1:
                    continue
                bit = bits[0]
                if pin in cell.outputs:
                    self.driver[bit] = (name, pin)
                    if cell.kind == "register":
                        self.sources[bit] = ("register", name, cell.outputs[pin])
                    elif cell.kind == "clock_gate":
                        self.sources[bit] = ("clock", name, pin)
                    elif cell.outputs[pin] is None:
                        self.sources[bit] = ("macro", name, pin)
                    else:
                        self.gates[bit] = (name, pin)
                else:
                    self.loads[bit].append((name, pin))
            if cell.kind == "register":
                self.sinks[(name, "next")] = None
            elif cell.kind == "clock_gate":
                for pin in cell.inputs:
                    if pin in pins and pin not in ("CLK",):
                        self.sinks[(name, pin)] = pins[pin][0]
            elif cell.outputs and all(function is None for function in cell.outputs.values()):
                for pin in cell.inputs:
                    if pin in pins and len(pins[pin]) == 1:
                        self.sinks[(name, pin)] = pins[pin][0]
        for port in netlist.outputs:
            self.sinks[("port", port)] = netlist.aliases.get(port, port)
            self.loads[netlist.aliases.get(port, port)].append(("port", port))
        for target, source in netlist.aliases.items():
            if target not in netlist.outputs:
                self.gates[target] = ("alias", source)
        self.functions = {}

    def function(self, name, pin):
        cell_name, _ = self.netlist.instances[name]
        key = (cell_name, pin)
        if key not in self.functions:
            cell = cell_of(cell_name)
            names = set()
            text = cell.next_state if pin == "next" else cell.outputs[pin]
            self.functions[key] = (compile_function(text, names), names)
        return self.functions[key]

    def simulate(self, values_of_sources, override=None):
        values = {}
        for net, source in self.sources.items():
            values[net] = values_of_sources(source)
        values["1'b0"] = 0
        values["1'b1"] = MASK
        if override:
            values.update(override)
        for net in self.order():
            if override and net in override:
                continue
            values[net] = self.evaluate(net, values)
        return values

    def evaluate(self, net, values):
        gate = self.gates[net]
        if gate[0] == "alias":
            return values[gate[1]]
        name, pin = gate
        function, names = self.function(name, pin)
        pins = self.netlist.instances[name][1]
        return function({input_pin: values[pins[input_pin][0]] for input_pin in names}, MASK)

    def inputs_of(self, net):
        gate = self.gates.get(net)
        if gate is None:
            return []
        if gate[0] == "alias":
            return [gate[1]]
        name, pin = gate
        _, names = self.function(name, pin)
        pins = self.netlist.instances[name][1]
        return [pins[input_pin][0] for input_pin in names]

    def order(self):
        if hasattr(self, "_order"):
            return self._order
        result = []
        state = {}
        for root in self.gates:
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    result.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise SystemExit(f"{self.label}: combinational loop through {net}")
                state[net] = 1
                stack.append((net, True))
                for source in self.inputs_of(net):
                    if source in self.gates and state.get(source) != 2:
                        if state.get(source) == 1:
                            raise SystemExit(f"{self.label}: combinational loop through {source}")
                        stack.append((source, False))
        self._order = result
        return result

    def sink_values(self, values):
        result = {}
        for key, net in self.sinks.items():
            if key[1] == "next":
                function, names = self.function(*key)
                pins = self.netlist.instances[key[0]][1]
                result[key] = function({pin: values[pins[pin][0]] for pin in names}, MASK)
            else:
                result[key] = values[net]
        return result


old = Model(Netlist(args.old), "routed")
new = Model(Netlist(args.new), "patched")

# Registers and macros are matched by name
old_registers = {key[0] for key in old.sinks if key[1] == "next"}
new_registers = {key[0] for key in new.sinks if key[1] == "next"}
if old_registers != new_registers:
    only_old = sorted(old_registers - new_registers)[:10]
    only_new = sorted(new_registers - old_registers)[:10]
    raise SystemExit(f"registers differ: routed only {only_old}, patched only {only_new}")

generator = random.Random(args.seed)
random_values = {}


def source_value(source):
    kind = source[0]
    if kind == "port" and source[2] is not None:
        return MASK if source[2] == "1" else 0
    key = source[:2] if kind == "register" else source
    if key not in random_values:
        random_values[key] = generator.getrandbits(WIDTH)
    value = random_values[key]
    if kind == "register":
        function = source[2]
        state = cells[old.netlist.instances.get(source[1], new.netlist.instances.get(source[1]))[0]].state
        if function.replace(" ", "") in (f"!{state}", f"{state}'", "IQN"):
            return ~value & MASK
    return value


old_values = old.simulate(source_value)
new_values = new.simulate(source_value)
old_sinks = old.sink_values(old_values)
new_sinks = new.sink_values(new_values)
if set(old_sinks) - set(new_sinks) - {key for key in old_sinks if key[1] == "SE"}:
    missing = sorted(set(old_sinks) - set(new_sinks))[:10]
    raise SystemExit(f"points of the routed netlist that the patched one lacks: {missing}")
for pattern in args.ignore:
    for sinks in (old_sinks, new_sinks):
        for key in [key for key in sinks if key[0] == "port" and re.fullmatch(pattern.replace("*", ".*"), key[1])]:
            del sinks[key]
changed = sorted(key for key in new_sinks if old_sinks.get(key) != new_sinks[key])
report = open(args.report, "w")
report.write(f"patterns {WIDTH}\npoints compared {len(new_sinks)}\npoints changed {len(changed)}\n")
for key in changed:
    report.write(f"  changed {key[0]} {key[1]}\n")
if not changed:
    report.write("nothing to patch\n")
    report.close()
    open(args.tcl, "w").write("# nothing to patch\n")
    sys.exit(0)


# The combinational fan-in of a sink, as nets
def fan_in(model, key):
    if key[1] == "next":
        pins = model.netlist.instances[key[0]][1]
        _, names = model.function(*key)
        start = [pins[pin][0] for pin in names]
    else:
        start = [model.sinks[key]]
    seen = set()
    stack = list(start)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        stack.extend(model.inputs_of(net))
    return seen


def fan_out(model, net):
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for load in model.loads.get(current, []):
            if load[0] == "port":
                continue
            name = load[0]
            cell_name, pins = model.netlist.instances[name]
            cell = cells[cell_name]
            if cell.kind != "logic" or not cell.inputs:
                continue
            for pin in cell.outputs:
                if pin in pins and pins[pin]:
                    stack.append(pins[pin][0])
    for target, source in model.netlist.aliases.items():
        if source in seen:
            seen.add(target)
    return seen


# Routed nets by function, for reuse
def entropy_ok(value):
    count = bin(value).count("1")
    return 16 <= count <= WIDTH - 16


def level_of(model):
    levels = {}
    for net in model.order():
        levels[net] = 1 + max((levels.get(source, 0) for source in model.inputs_of(net)), default=0)
    return levels


old_levels = level_of(old)
by_value = defaultdict(list)
for net, value in old_values.items():
    if net.startswith("1'b"):
        continue
    by_value[value].append(net)
# A port's own net stays as it is, since the layout keeps it for the port's
# buffer: its buffered copy serves instead.
ports = set(old.netlist.inputs) | set(old.netlist.outputs)
for value in by_value:
    by_value[value].sort(key=lambda net: (net in ports, old_levels.get(net, 0), net))

def sinks_in(model, nets):
    result = []
    for key, net in model.sinks.items():
        if key[1] == "next":
            pins = model.netlist.instances[key[0]][1]
            if any(pins[pin][0] in nets for pin in model.function(*key)[1]):
                result.append(key)
        elif net in nets:
            result.append(key)
    return result


def sink_value(model, values, key):
    if key[1] == "next":
        function, names = model.function(*key)
        pins = model.netlist.instances[key[0]][1]
        return function({pin: values[pins[pin][0]] for pin in names}, MASK)
    return values[model.sinks[key]]


def cost(net, avoid):
    # Gates to build for a new net, reusing routed nets of the same function
    built = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in built:
            continue
        value = new_values[current]
        if entropy_ok(value) and any(match not in avoid for match in by_value.get(value, [])):
            continue
        if current not in new.gates:
            if current.startswith("1'b"):
                continue
            return None
        built.add(current)
        stack.extend(new.inputs_of(current))
    return built


def substitute(values, point, value, cone):
    result = dict(values)
    result[point] = value
    for net in old.order():
        if net in cone and net != point:
            result[net] = old.evaluate(net, result)
    return result


# Replacements, one at a time on the model as the earlier ones left it. A
# candidate net feeds changed points only, and the first tried are those that
# feed the most of them.
current_values = dict(old_values)
replacements = []
remaining = set(changed)
new_cones = {key: fan_in(new, key) for key in changed}
while remaining:
    reach = defaultdict(set)
    for key in remaining:
        for net in fan_in(old, key):
            reach[net].add(key)
    best = None
    for point in sorted(reach, key=lambda net: (-len(reach[net]), old_levels.get(net, 0), net)):
        if best is not None and len(reach[point]) < best[6]:
            break
        cone = fan_out(old, point)
        affected = sinks_in(old, cone)
        if not set(affected) <= set(changed):
            continue
        keys = reach[point]
        common = None
        for key in keys:
            common = new_cones[key] if common is None else common & new_cones[key]
        targets = [net for net in common if new_values[net] not in by_value or not entropy_ok(new_values[net])]
        for target in targets:
            for invert in (False, True):
                values = substitute(current_values, point, new_values[target] ^ (MASK if invert else 0), cone)
                mended = True
                for key in affected:
                    value = sink_value(old, values, key)
                    if key in keys:
                        mended = value == new_sinks[key]
                    else:
                        mended = value == sink_value(old, current_values, key)
                    if not mended:
                        break
                if not mended:
                    continue
                built = cost(target, cone)
                if built is None:
                    continue
                size = len(built) + (1 if invert else 0)
                if best is None or size < best[0]:
                    best = (size, point, target, invert, built, cone, len(keys))
    if best is None:
        report.write(f"no net mends the {len(remaining)} points left\n")
        report.close()
        raise SystemExit(f"no net of the routed netlist mends the {len(remaining)} points left")
    size, point, target, invert, built, cone, count = best
    current_values = substitute(current_values, point, new_values[target] ^ (MASK if invert else 0), cone)
    mended_keys = {key for key in remaining if sink_value(old, current_values, key) == new_sinks[key]}
    report.write(f"replaced net {point} by the patched netlist's net {target}{' inverted' if invert else ''}, "
                 f"{size} cells, {len(mended_keys)} points mended\n")
    remaining -= mended_keys
    replacements.append(best[:6])

# Edits: new gates for the built nets, in an order that has their inputs
# first, and the replaced nets' loads moved onto them
counter = [0]
edits = []
cells_added = []
moves = []


def fresh(kind):
    counter[0] += 1
    return f"{args.prefix}_{kind}_{counter[0]}"


for size, point, target, invert, built, cone in replacements:
    names = {}

    def routed_net(net):
        if net in names:
            return names[net]
        if net.startswith("1'b"):
            raise SystemExit(f"constant {net} feeds the patch, and no tie cell is placed for it")
        matches = [match for match in by_value.get(new_values[net], []) if match not in cone]
        return matches[0]

    for net in [net for net in new.order() if net in built]:
        gate = new.gates[net]
        if gate[0] == "alias":
            names[net] = routed_net(gate[1])
            continue
        name, pin = gate
        cell_name, pins = new.netlist.instances[name]
        instance = fresh("cell")
        output = fresh("net")
        names[net] = output
        connections = {}
        for input_pin in cells[cell_name].inputs:
            if input_pin in pins and pins[input_pin]:
                connections[input_pin] = routed_net(pins[input_pin][0])
        connections[pin] = output
        cells_added.append((instance, cell_name, connections, name))
        edits.append(output)
    final_net = names.get(target) if target in built else routed_net(target)
    if invert:
        instance = fresh("cell")
        output = fresh("net")
        edits.append(output)
        cells_added.append((instance, "INVx1_ASAP7_75t_R", {"A": final_net, "Y": output}, "inverter"))
        final_net = output
    if any(load[0] == "port" for load in old.loads[point]):
        raise SystemExit(f"the replaced net {point} drives a port")
    moves.append((point, final_net, [load for load in old.loads[point]]))

# Logic that then drives nothing goes
remaining = defaultdict(int)
for net, loads in old.loads.items():
    remaining[net] = len(loads)
used_by_new = defaultdict(int)
for instance, cell_name, connections, _ in cells_added:
    for pin, net in connections.items():
        if pin in cells[cell_name].inputs:
            used_by_new[net] += 1
dead = set()
stack = []
for point, _, loads in moves:
    remaining[point] = 0
    stack.append(point)
while stack:
    net = stack.pop()
    if remaining[net] + used_by_new[net] > 0 or net not in old.gates or old.gates[net][0] == "alias":
        continue
    name, pin = old.gates[net]
    if name in dead:
        continue
    cell_name, pins = old.netlist.instances[name]
    outputs = [pins[output][0] for output in cells[cell_name].outputs if output in pins and pins[output]]
    if any(remaining[output] + used_by_new[output] > 0 for output in outputs):
        continue
    dead.add(name)
    for input_pin in cells[cell_name].inputs:
        if input_pin in pins and pins[input_pin]:
            source = pins[input_pin][0]
            remaining[source] -= 1
            stack.append(source)

# Tcl
with open(args.tcl, "w") as tcl:
    tcl.write(f"# Generated by scripts/eco_patch.py from {os.path.basename(args.old)} and {os.path.basename(args.new)}\n")
    for size, point, target, invert, built, cone in replacements:
        tcl.write(f"# Net {point} is replaced by the patched netlist's {target}{' inverted' if invert else ''}\n")
    tcl.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
    tcl.write("proc eco_net {name} {\n  set net [[ord::get_db_block] findNet $name]\n"
              "  if {$net eq \"NULL\"} { error \"no net $name\" }\n  return $net\n}\n")
    for name in edits:
        tcl.write(f"odb::dbNet_create $block {{{name}}}\n")
    for instance, cell_name, connections, origin in cells_added:
        tcl.write(f"# {origin}\n")
        tcl.write(f"set inst [odb::dbInst_create $block [$db findMaster {cell_name}] {{{instance}}}]\n")
        for pin, net in connections.items():
            tcl.write(f"[$inst findITerm {pin}] connect [eco_net {{{net}}}]\n")
    for point, final_net, loads in moves:
        for name, pin in loads:
            tcl.write(f"set iterm [[$block findInst {{{name}}}] findITerm {pin}]\n")
            tcl.write(f"$iterm disconnect\n$iterm connect [eco_net {{{final_net}}}]\n")
    for name in sorted(dead):
        tcl.write(f"odb::dbInst_destroy [$block findInst {{{name}}}]\n")
    tcl.write(f"set ::eco_new_cells {{{' '.join(instance for instance, *_ in cells_added)}}}\n")
    tcl.write(f"set ::eco_removed_cells {{{' '.join(sorted(dead))}}}\n")
    tcl.write(f"set ::eco_moved_pins {sum(len(loads) for *_, loads in moves)}\n")

report.write(f"cells added {len(cells_added)}\n")
for instance, cell_name, connections, origin in cells_added:
    report.write(f"  {instance} {cell_name} from {origin}\n")
report.write(f"loads moved {sum(len(loads) for *_, loads in moves)}\n")
for point, final_net, loads in moves:
    for name, pin in loads:
        report.write(f"  {name}/{pin} from {point} to {final_net}\n")
report.write(f"cells removed {len(dead)}\n")
for name in sorted(dead):
    report.write(f"  {name} {old.netlist.instances[name][0]}\n")

# The patch, applied to the model, must give the patched netlist's points
final = old.sink_values(current_values)
misses = [key for key in new_sinks if key in final or key[0] != "port"]
misses = [key for key in misses if final.get(key) != new_sinks[key]]
report.write(f"points that differ after the patch {len(misses)}\n")
report.close()
if misses:
    raise SystemExit(f"{len(misses)} points still differ after the patch")
print(f"patch: {len(cells_added)} cells added, {len(dead)} removed, "
      f"{sum(len(loads) for *_, loads in moves)} loads moved; see {args.report}")
