#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "checks"))
import liberty  # noqa: E402

CLOCK_PORTS = ("clk", "reg_clk", "tck")
CHAINS = 16
PHYSICAL = (("FILLER", "fill"), ("TAPCELL", "tap"), ("DECAP", "decap"))
MACRO_CLOCK_PINS = ("clk", "rclk", "wclk")
SEQUENTIAL = ("sdff_rise", "sdff_fall", "dff_asr", "latch_low")


class Failure(Exception):
    pass


# NETLIST
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
                   re.DOTALL)


class Netlist:
    def __init__(self, path, top):
        with open(path, errors="replace") as file:
            text = file.read()
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.ports = []            # (name, direction, range)
        self.ranges = {}
        self.declared = []
        self.escaped = set()
        self.instances = []        # (name, master, {pin: [net, ...]})
        self.assigns = []
        self.read(top)
        del self.tokens

    def fail(self, position, message):
        context = " ".join(self.tokens[max(0, position - 4):position + 4])
        raise Failure(f"netlist: {message} near '{context}'")

    def read(self, top):
        tokens = self.tokens
        count = len(tokens)
        position = 0
        while position < count and not (tokens[position] == "module" and position + 1 < count
                                         and self.plain(tokens[position + 1]) == top):
            position += 1
        if position >= count:
            raise Failure(f"netlist: no module {top}")
        while tokens[position] != ";":
            position += 1
        position += 1
        port_names = set()
        while True:
            if position >= count:
                raise Failure("netlist: no endmodule")
            word = tokens[position]
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                position = self.declaration(position, word, port_names)
            elif word == "assign":
                targets, position = self.expression(position + 1)
                if tokens[position] != "=":
                    self.fail(position, "expected = in assign")
                sources, position = self.expression(position + 1)
                if tokens[position] != ";" or len(targets) != len(sources):
                    self.fail(position, "cannot read the assign")
                position += 1
                self.assigns += list(zip(targets, sources))
            elif word in ("supply0", "supply1", "tri", "reg", "parameter", "localparam", "defparam"):
                self.fail(position, f"'{word}' statements are not supported")
            else:
                position = self.instance(position)

    def declaration(self, position, word, port_names):
        tokens = self.tokens
        position += 1
        span = None
        if tokens[position] == "[":
            if tokens[position + 2] != ":" or tokens[position + 4] != "]":
                self.fail(position, "cannot read a range")
            try:
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
            except ValueError:
                self.fail(position, "cannot read a range")
            position += 5
        while True:
            name = self.plain(tokens[position])
            if span is not None:
                self.ranges[name] = span
            if word == "wire":
                if name not in port_names:
                    self.declared += self.bits(name)
            elif word == "inout":
                self.fail(position, f"inout port {name} is not supported")
            else:
                self.ports.append((name, "in" if word == "input" else "out", span))
                port_names.add(name)
            position += 1
            if tokens[position] == ";":
                return position + 1
            if tokens[position] != ",":
                self.fail(position, "expected , or ;")
            position += 1

    def instance(self, position):
        tokens = self.tokens
        master = self.plain(tokens[position])
        position += 1
        if tokens[position] == "#":
            self.fail(position, f"parameters on {master} are not read")
        name = self.plain(tokens[position])
        position += 1
        if tokens[position] != "(":
            self.fail(position, f"cannot read the instance {name}")
        position += 1
        pins = {}
        while tokens[position] != ")":
            if tokens[position] != ".":
                self.fail(position, f"instance {name}: only named connections are read")
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                self.fail(position, f"instance {name}: cannot read pin {pin}")
            position += 3
            if tokens[position] == ")":
                nets = []
            else:
                nets, position = self.expression(position)
                if tokens[position] != ")":
                    self.fail(position, f"instance {name}: cannot read pin {pin}")
            position += 1
            if pin in pins:
                self.fail(position, f"instance {name}: pin {pin} is connected twice")
            pins[pin] = nets
            if tokens[position] == ",":
                position += 1
        if tokens[position + 1] != ";":
            self.fail(position, f"instance {name}: expected ;")
        self.instances.append((name, master, pins))
        return position + 2

    def plain(self, token):
        if token.startswith("\\"):
            name = token[1:]
            self.escaped.add(name)
            return name
        return token

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, position):
        tokens = self.tokens
        token = tokens[position]
        if token == "{":
            nets = []
            position += 1
            while True:
                more, position = self.expression(position)
                nets += more
                if tokens[position] == "}":
                    return nets, position + 1
                if tokens[position] != ",":
                    self.fail(position, "cannot read a concatenation")
                position += 1
        if token[0].isdigit() or token[0] == "'":
            return self.constant(position), position + 1
        if not (token[0] == "\\" or token[0].isalpha() or token[0] == "_"):
            self.fail(position, f"cannot read a connection at {token!r}")
        name = self.plain(token)
        if tokens[position + 1] == "[":
            if tokens[position + 3] == "]":
                return [f"{name}[{tokens[position + 2]}]"], position + 4
            if tokens[position + 3] == ":" and tokens[position + 5] == "]":
                high, low = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 6
            self.fail(position, "cannot read a bit select")
        return self.bits(name), position + 1

    def constant(self, position):
        token = self.tokens[position]
        if "'" not in token:
            self.fail(position, f"cannot read the constant {token}")
        width, _, value = token.partition("'")
        value = value.lstrip("sS")
        base, digits = value[0].lower(), value[1:].replace("_", "").lower()
        if base == "b":
            bits = list(digits)
        elif base == "h":
            bits = list("".join(format(int(digit, 16), "04b") if digit not in "xz" else digit * 4
                                for digit in digits))
        else:
            self.fail(position, f"cannot read the constant {token}")
        if width:
            bits = (["0"] * int(width) + bits)[-int(width):]
        if any(bit not in "01" for bit in bits):
            self.fail(position, f"constant {token} has x or z bits")
        return [f"1'b{bit}" for bit in bits]


# CELL TYPES
def sexpr(node):
    kind = node[0]
    if kind == "name":
        return node[1]
    if kind == "constant":
        return str(node[1])
    if kind == "not":
        inner = node[1]
        if inner[0] == "not":
            return sexpr(inner[1])
        if inner[0] == "constant":
            return str(1 - inner[1])
        return f"(not {sexpr(inner)})"
    if kind == "xor":
        return f"(xor {sexpr(node[1])} {sexpr(node[2])})"
    operands = []

    def gather(part):
        if part[0] == kind:
            gather(part[1])
            gather(part[2])
        else:
            operands.append(sexpr(part))
    gather(node)
    return f"({kind} {' '.join(operands)})"


def evaluate_tree(node, values):
    kind = node[0]
    if kind == "name":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return 1 - evaluate_tree(node[1], values)
    left = evaluate_tree(node[1], values)
    right = evaluate_tree(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def same_function(tree, names, reference):
    for number in range(1 << len(names)):
        values = {name: (number >> index) & 1 for index, name in enumerate(names)}
        if evaluate_tree(tree, values) != reference(values):
            return False
    return True


class CellType:
    def __init__(self, name, cls, pins, functions=None, buses=None, clocks=()):
        self.name = name
        self.cls = cls
        self.pins = pins                      # (pin, in|out), buses bit by bit
        self.functions = functions or {}
        self.buses = buses or {}              # bus -> bit pins, MSB first
        self.clocks = clocks
        self.direction = dict(pins)
        self.inputs = [pin for pin, direction in pins if direction == "in"]
        self.outputs = [pin for pin, direction in pins if direction == "out"]
        self.unary = None                     # (input, inverts) of a buffer or an inverter
        if cls == "comb" and len(self.inputs) == 1 and len(self.outputs) == 1:
            pin = self.inputs[0]
            tree = self.functions[self.outputs[0]].tree
            if same_function(tree, [pin], lambda values: values[pin]):
                self.unary = (pin, 0)
            elif same_function(tree, [pin], lambda values: 1 - values[pin]):
                self.unary = (pin, 1)


def bus_widths(path):
    text = liberty.read_text(path)
    found = {}
    for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        start = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
        end = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
        if start and end:
            found[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    return found


def pin_direction(cell_name, pin_name, group):
    value = group.attributes.get("direction")
    if value == "input":
        return "in"
    if value == "output":
        return "out"
    if value == "internal":
        return None
    raise Failure(f"cell {cell_name}: pin {pin_name} has direction {value!r}")


def classify_macro(name, cell, widths):
    pins = []
    buses = {}
    clocks = []
    for group in cell.groups:
        if group.kind == "pin":
            direction = pin_direction(name, group.args, group)
            if direction:
                pins.append((group.args, direction))
                if group.args in MACRO_CLOCK_PINS or group.attributes.get("clock") == "true":
                    clocks.append(group.args)
        elif group.kind == "bus":
            direction = pin_direction(name, group.args, group)
            kind = group.attributes.get("bus_type")
            if kind not in widths:
                raise Failure(f"macro {name}: bus {group.args} has no width (bus_type {kind})")
            high, low = widths[kind]
            step = -1 if high >= low else 1
            bits = [f"{group.args}[{index}]" for index in range(high, low + step, step)]
            buses[group.args] = bits
            pins += [(bit, direction) for bit in reversed(bits)]
    if not clocks:
        raise Failure(f"macro {name}: no clock pin")
    return CellType(name, "macro", pins, buses=buses, clocks=tuple(clocks))


def classify(name, cell, widths):
    if any(group.kind in ("memory", "bus") for group in cell.groups):
        return classify_macro(name, cell, widths)
    liberty_pins = liberty.pins(cell)
    pins = []
    for pin_name, group in liberty_pins.items():
        direction = pin_direction(name, pin_name, group)
        if direction:
            pins.append((pin_name, direction))
    directions = dict(pins)
    inputs = {pin for pin, direction in pins if direction == "in"}
    outputs = [pin for pin, direction in pins if direction == "out"]

    def need(condition, what):
        if not condition:
            raise Failure(f"cell {name} cannot be classified: {what}")

    # clock gate
    if "clock_gating_integrated_cell" in cell.attributes:
        need(directions == {"CLK": "in", "ENA": "in", "SE": "in", "GCLK": "out"},
             "a clock gate without exactly the pins CLK, ENA, SE and GCLK")
        need(cell.attributes["clock_gating_integrated_cell"] == "latch_posedge_precontrol",
             "a clock gate that is not latch_posedge_precontrol")
        need(liberty_pins["CLK"].attributes.get("clock_gate_clock_pin") == "true"
             and liberty_pins["ENA"].attributes.get("clock_gate_enable_pin") == "true"
             and liberty_pins["SE"].attributes.get("clock_gate_test_pin") == "true", "clock gate pin roles")
        return CellType(name, "icg", pins, clocks=("CLK",))

    # flops and latches
    storage = [group for group in cell.groups if group.kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank")]
    if storage:
        need(len(storage) == 1 and len(outputs) == 1, "more than one storage group or output")
        group = storage[0]
        output = outputs[0]
        variables = [part.strip() for part in group.args.replace('"', "").split(",")]
        output_function = liberty_pins[output].attributes.get("function", "").strip().strip('"')
        need(output_function == variables[0], f"output {output} is not the stored variable")
        if group.kind == "ff":
            next_state = group.attributes.get("next_state")
            clocked_on = group.attributes.get("clocked_on", "").replace(" ", "")
            need(next_state, "flop without next_state")
            tree = liberty.function(next_state).tree
            # The kit's flops store IQN, the inverse of the captured value, and show it on QN.
            if inputs == {"CLK", "D", "SE", "SI"} and output == "QN":
                need("clear" not in group.attributes and "preset" not in group.attributes, "scan flop with clear")
                need(same_function(tree, ["D", "SE", "SI"],
                                   lambda values: 1 - (values["SI"] if values["SE"] else values["D"])),
                     "next state is not !(SE ? SI : D)")
                need(clocked_on in ("CLK", "!CLK"), f"clocked_on {clocked_on}")
                return CellType(name, "sdff_rise" if clocked_on == "CLK" else "sdff_fall", pins, clocks=("CLK",))
            if inputs == {"CLK", "D", "RESETN", "SETN"} and output == "QN":
                need(same_function(tree, ["D"], lambda values: 1 - values["D"]), "next state is not !D")
                need(clocked_on == "CLK", f"clocked_on {clocked_on}")
                clear = group.attributes.get("clear", "").replace(" ", "")
                preset = group.attributes.get("preset", "").replace(" ", "")
                need(clear == "!SETN" and preset == "!RESETN", f"clear {clear} and preset {preset}")
                return CellType(name, "dff_asr", pins, clocks=("CLK",))
            need(False, f"flop with the pins {sorted(directions)}")
        if group.kind == "latch":
            need(inputs == {"CLK", "D"} and output == "Q", f"latch with the pins {sorted(directions)}")
            need(group.attributes.get("data_in", "").strip() == "D", "latch data_in is not D")
            need(group.attributes.get("enable", "").replace(" ", "") == "!CLK", "latch not transparent low")
            return CellType(name, "latch_low", pins, clocks=("CLK",))
        need(False, f"storage group {group.kind}")

    # combinational and tie cells
    need(outputs, "no output pin")
    functions = {}
    for output in outputs:
        text = liberty_pins[output].attributes.get("function")
        need(text, f"output {output} has no function")
        function = liberty.function(text)
        unknown = [pin for pin in function.inputs if pin not in inputs]
        need(not unknown, f"the function of {output} uses {unknown}, which are not input pins")
        functions[output] = function
    if not inputs:
        need(all(function.tree[0] == "constant" for function in functions.values()), "no inputs and not constant")
        return CellType(name, "tie", pins, functions=functions)
    return CellType(name, "comb", pins, functions=functions)


def physical_kind(master):
    for prefix, kind in PHYSICAL:
        if master.startswith(prefix):
            return kind
    return None


# MODEL
class Model:
    def __init__(self, netlist, types):
        self.netlist = netlist
        self.types = types
        self.problems = []
        self.notes = []
        self.unused_wires = 0
        self.build_nets()
        self.build_instances()
        self.build_connectivity()
        self.class_counts = collections.Counter(cell.cls for _, cell, _ in self.instances)

    def build_nets(self):
        netlist = self.netlist
        alias = {}

        def find(name):
            while name in alias:
                name = alias[name]
            return name
        port_bits = []
        for name, direction, span in netlist.ports:
            bits = netlist.bits(name)
            port_bits += [(bit, direction) for bit in (reversed(bits) if span else bits)]
        port_set = {bit for bit, _ in port_bits}

        # An assign joins two names of one net, and the port bit keeps its name.
        for target, source in netlist.assigns:
            first, second = find(target), find(source)
            if first == second:
                continue
            if first.startswith("1'b") or (first in port_set and not second.startswith("1'b")):
                first, second = second, first
            if first in port_set and second in port_set:
                raise Failure(f"an assign joins the ports {first} and {second}")
            alias[first] = second
        self.find = find

        for name in netlist.escaped:
            base = name.split("[")[0]
            if "[" in name and base in netlist.ranges:
                raise Failure(f"the escaped name {name} collides with a bit of the vector {base}")
        self.port_bits = port_bits
        self.names = ["1'b0", "1'b1"]
        self.index = {"1'b0": 0, "1'b1": 1}
        for bit, _ in port_bits:
            self.index[bit] = len(self.names)
            self.names.append(bit)

    def net(self, name):
        name = self.find(name)
        index = self.index.get(name)
        if index is None:
            index = self.index[name] = len(self.names)
            self.names.append(name)
        return index

    def build_instances(self):
        self.instances = []                   # (name, cell type, net per type pin or None)
        self.physical = collections.Counter()
        seen = set()
        for name, master, pins in self.netlist.instances:
            if name in seen:
                raise Failure(f"instance {name} appears twice")
            seen.add(name)
            kind = physical_kind(master)
            if kind:
                if any(pins.values()):
                    raise Failure(f"the physical cell {name} ({master}) has connected pins")
                self.physical[kind] += 1
                continue
            cell = self.types.get(master)
            if cell is None:
                raise Failure(f"instance {name}: the cell type {master} is in no Liberty file")
            connection = {}
            for pin, nets in pins.items():
                if pin in cell.buses:
                    bits = cell.buses[pin]
                    if nets and len(nets) != len(bits):
                        raise Failure(f"instance {name}: bus {pin} has {len(nets)} nets for {len(bits)} bits")
                    connection.update(zip(bits, nets))
                    continue
                if pin not in cell.direction:
                    raise Failure(f"instance {name} ({master}): {pin} is not a pin of the cell")
                if len(nets) > 1:
                    raise Failure(f"instance {name}: pin {pin} has {len(nets)} nets")
                if nets:
                    connection[pin] = nets[0]
            self.instances.append((name, cell, [self.net(connection[pin]) if pin in connection else None
                                               for pin, _ in cell.pins]))
        self.unused_wires = sum(1 for name in self.netlist.declared if self.find(name) not in self.index)

    def build_connectivity(self):
        count = len(self.names)
        self.driver = [None] * count          # (instance number, pin position) or ("port", bit)
        self.loads = [[] for _ in range(count)]
        for bit, direction in self.port_bits:
            if direction == "in":
                self.driver[self.index[bit]] = ("port", bit)
            else:
                self.loads[self.index[bit]].append(("port", bit))
        for number, (name, cell, nets) in enumerate(self.instances):
            for position, net in enumerate(nets):
                if net is None:
                    continue
                if cell.pins[position][1] == "in":
                    self.loads[net].append((number, position))
                    continue
                if net < 2:
                    raise Failure(f"the output {name}/{cell.pins[position][0]} drives a constant")
                if self.driver[net] is not None:
                    raise Failure(f"net {self.names[net]} has two drivers: {self.describe(self.driver[net])} "
                                  f"and {name}/{cell.pins[position][0]}")
                self.driver[net] = (number, position)

    def describe(self, end):
        if end[0] == "port":
            return f"port {end[1]}"
        name, cell, _ = self.instances[end[0]]
        return f"{name}/{cell.pins[end[1]][0]}"

    def pin_net(self, number, pin):
        _, cell, nets = self.instances[number]
        return nets[[name for name, _ in cell.pins].index(pin)]

    # CONSTANTS
    def constants(self, held):
        # Three-valued, stopped by flops, latches and clock gates.
        values = [None] * len(self.names)
        values[0], values[1] = 0, 1
        queue = collections.deque([0, 1])
        for bit, value in held.items():
            values[self.index[bit]] = value
            queue.append(self.index[bit])
        for name, cell, nets in self.instances:
            if cell.cls == "tie":
                for position, net in enumerate(nets):
                    if net is not None:
                        values[net] = cell.functions[cell.pins[position][0]].tree[1]
                        queue.append(net)
        while queue:
            net = queue.popleft()
            for number, _ in self.loads[net]:
                if number == "port":
                    continue
                _, cell, nets = self.instances[number]
                if cell.cls != "comb":
                    continue
                inputs = {pin: values[nets[position]] for position, (pin, direction) in enumerate(cell.pins)
                          if direction == "in" and nets[position] is not None}
                for position, (pin, direction) in enumerate(cell.pins):
                    output = nets[position]
                    if direction != "out" or output is None or values[output] is not None:
                        continue
                    value = cell.functions[pin].evaluate(inputs)
                    if value is not None:
                        values[output] = value
                        queue.append(output)
        return values

    # CLOCKS
    def clock_root(self, net, start, memo):
        path = []                             # (net, inversions from the start net)
        inverts = 0
        while net not in memo:
            path.append((net, inverts))
            if len(path) > 1000:
                raise Failure(f"the clock path from {start} does not end")
            end = self.driver[net]
            if end is None:
                raise Failure(f"the clock path from {start} reaches the undriven net {self.names[net]}")
            if end[0] == "port":
                if end[1] not in CLOCK_PORTS:
                    raise Failure(f"the clock path from {start} reaches the port {end[1]}")
                memo[net] = (end[1], 0)
                break
            name, cell, _ = self.instances[end[0]]
            if cell.cls == "icg" and cell.pins[end[1]][0] == "GCLK":
                net = self.pin_net(end[0], "CLK")
            elif cell.cls == "comb" and cell.unary is not None:
                pin, flips = cell.unary
                inverts ^= flips
                net = self.pin_net(end[0], pin)
            else:
                raise Failure(f"the clock path from {start} passes {name} ({cell.name}), "
                              f"which is neither a buffer, an inverter nor a clock gate")
            if net is None:
                raise Failure(f"the clock path from {start} reaches an unconnected pin of {name}")
        port, rest = memo[net]
        total = inverts ^ rest
        for path_net, before in path:
            memo[path_net] = (port, total ^ before)
            self.clocknets.add(path_net)
        return port, total

    def trace_clocks(self, spares=()):
        # A listed spare flop whose clock pin is a constant of the tie cells never changes state
        # in a pattern, so it needs no domain and no chain.
        memo = {}
        self.clocknets = set()
        self.domains = {}
        self.gates = 0
        self.constant_clocked = []
        tied = self.constants({}) if spares else None
        for number, (name, cell, _) in enumerate(self.instances):
            if cell.cls in ("comb", "tie"):
                continue
            if name in spares and cell.cls in SEQUENTIAL:
                nets = [self.pin_net(number, pin) for pin in cell.clocks]
                if any(net is None or tied[net] is None for net in nets):
                    raise Failure(f"the spare flop {name} has a clock that is not tied")
                self.constant_clocked.append(name)
                continue
            found = set()
            for pin in cell.clocks:
                net = self.pin_net(number, pin)
                if net is None:
                    raise Failure(f"the clock pin {name}/{pin} is not connected")
                found.add(self.clock_root(net, f"{name}/{pin}", memo))
            if len(found) != 1:
                raise Failure(f"the clock pins of {name} come from different clocks or edges: {sorted(found)}")
            port, inverts = found.pop()
            if cell.cls == "icg":
                self.gates += 1
                continue
            falling = 1 if cell.cls == "sdff_fall" else 0
            self.domains[name] = (port, "fall" if falling ^ inverts else "rise")

        # clock network loads other than clock pins
        self.clock_pin_kinds = collections.Counter()
        for net in self.clocknets:
            for end in self.loads[net]:
                if end[0] == "port":
                    self.problems.append(f"the clock net {self.names[net]} drives the output port {end[1]}")
                    continue
                name, cell, nets = self.instances[end[0]]
                pin = cell.pins[end[1]][0]
                if cell.cls == "comb" and cell.unary is not None:
                    if self.pin_net(end[0], cell.outputs[0]) not in self.clocknets:
                        self.notes.append(f"the clock net {self.names[net]} feeds {name} ({cell.name}), "
                                          f"whose output reaches no clock pin")
                    self.clock_pin_kinds["buffer or inverter"] += 1
                elif pin in cell.clocks:
                    self.clock_pin_kinds[f"{cell.cls} {pin}"] += 1
                else:
                    self.problems.append(f"the clock net {self.names[net]} drives the data pin {name}/{pin}")

    # TEST POINTS
    def cone_value(self, net, held, depth=6):
        if net in held:
            return held[net]
        if net < 2:
            return net
        end = self.driver[net]
        if depth == 0 or end is None or end[0] == "port":
            return None
        _, cell, nets = self.instances[end[0]]
        if cell.cls != "comb":
            return None
        inputs = {pin: self.cone_value(nets[position], held, depth - 1)
                  for position, (pin, direction) in enumerate(cell.pins)
                  if direction == "in" and nets[position] is not None}
        return cell.functions[cell.pins[end[1]][0]].evaluate(inputs)

    def follow_unary(self, start, owner, family):
        stack = [start]
        while stack:
            net = stack.pop()
            if net in family:
                continue
            family[net] = owner
            for number, _ in self.loads[net]:
                if number == "port":
                    continue
                _, cell, nets = self.instances[number]
                if cell.cls == "comb" and cell.unary is not None:
                    output = self.pin_net(number, cell.outputs[0])
                    if output is not None:
                        stack.append(output)

    def find_test_points(self):
        # A control flop takes test_mode & q, so it keeps the value loaded by the chains through
        # every capture pulse. Its D net is the select, which either joins scan_en in the scan
        # enable of the input registers (the hold) or steers one macro's read data (a bypass).
        self.controls = {}
        self.held_registers = 0
        if "test_mode" not in self.index:
            return
        test_mode = self.index["test_mode"]
        family = {}
        for number, (name, cell, nets) in enumerate(self.instances):
            if cell.cls not in ("sdff_rise", "sdff_fall"):
                continue
            data, state = self.pin_net(number, "D"), self.pin_net(number, "QN")
            if data is None or state is None:
                continue
            table = [self.cone_value(data, {state: value, test_mode: mode}) for mode in (0, 1) for value in (0, 1)]
            if table == [0, 0, 1, 0]:
                self.follow_unary(data, name, family)
        if not family:
            return
        owners = sorted(set(family.values()))

        macros = collections.defaultdict(set)
        for name, cell, nets in self.instances:
            if cell.cls != "macro":
                continue
            for (pin, direction), net in zip(cell.pins, nets):
                if direction != "out" or net is None:
                    continue
                for number, _ in self.loads[net]:
                    if number == "port":
                        continue
                    _, load_cell, load_nets = self.instances[number]
                    for (load_pin, load_direction), load_net in zip(load_cell.pins, load_nets):
                        if load_direction == "in" and load_net in family:
                            macros[family[load_net]].add(name)

        enables = collections.Counter()
        for number, (name, cell, nets) in enumerate(self.instances):
            if cell.cls not in ("sdff_rise", "sdff_fall"):
                continue
            net = self.pin_net(number, "SE")
            while net is not None and net not in family:
                end = self.driver[net]
                if end is None or end[0] == "port":
                    break
                _, driver_cell, driver_nets = self.instances[end[0]]
                if driver_cell.cls != "comb":
                    break
                if driver_cell.unary is not None:
                    net = self.pin_net(end[0], driver_cell.unary[0])
                    continue
                found = {family[input_net] for (pin, direction), input_net in zip(driver_cell.pins, driver_nets)
                         if direction == "in" and input_net in family}
                for owner in found:
                    enables[owner] += 1
                break

        for owner in owners:
            if macros[owner] and enables[owner]:
                self.problems.append(f"the control flop {owner} steers both a macro's read data and scan enables")
            elif len(macros[owner]) > 1:
                self.problems.append(f"the control flop {owner} steers the read data of {', '.join(sorted(macros[owner]))}")
            elif macros[owner]:
                self.controls[owner] = ("bypass", macros[owner].pop())
            elif enables[owner]:
                self.controls[owner] = ("hold", None)
                self.held_registers += enables[owner]
            else:
                self.problems.append(f"the control flop {owner} steers neither read data nor scan enables")

    # CHAINS
    def trace_chains(self, shift):
        # Backwards from scan_out, so that every step has exactly one driver to follow.
        self.chains = {}
        self.inversion = {}
        self.scan_path_cells = collections.Counter()
        for chain in range(CHAINS):
            scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
            if scan_in not in self.index or scan_out not in self.index:
                raise Failure(f"no port {scan_in} or {scan_out}")
            stages = []                       # (name, kind, inv_out), from scan_out back
            parity = 0
            net = self.index[scan_out]
            while True:
                end = self.driver[net]
                if end is None:
                    raise Failure(f"chain {chain}: the net {self.names[net]} has no driver")
                if end[0] == "port":
                    if end[1] != scan_in:
                        raise Failure(f"chain {chain}: {scan_out} traces back to the input {end[1]}, not {scan_in}")
                    break
                number = end[0]
                name, cell, _ = self.instances[number]
                if cell.cls == "comb":
                    found = self.follow(number, shift)
                    if found is None:
                        raise Failure(f"chain {chain}: {name} ({cell.name}) on the scan path does not follow "
                                      f"one input alone with test_mode and scan_en at 1")
                    pin, flips = found
                    self.scan_path_cells[cell.name] += 1
                    parity ^= flips
                    net = self.pin_net(number, pin)
                elif cell.cls in ("sdff_rise", "sdff_fall"):
                    enable = self.pin_net(number, "SE")
                    if enable is None or shift[enable] != 1:
                        raise Failure(f"chain {chain}: SE of {name} is not 1 with scan_en at 1")
                    parity ^= 1
                    stages.append((name, "flop", parity))
                    net = self.pin_net(number, "SI")
                elif cell.cls == "dff_asr":
                    for pin in ("RESETN", "SETN"):
                        control = self.pin_net(number, pin)
                        if control is None or shift[control] != 1:
                            raise Failure(f"chain {chain}: {pin} of {name} is not held at 1 in shift")
                    parity ^= 1
                    stages.append((name, "flop", parity))
                    net = self.pin_net(number, "D")
                elif cell.cls == "latch_low":
                    stages.append((name, "lockup", parity))
                    net = self.pin_net(number, "D")
                else:
                    raise Failure(f"chain {chain}: the scan path reaches {name} ({cell.name}, {cell.cls})")
                if net is None:
                    raise Failure(f"chain {chain}: an input on the scan path of {name} is unconnected")
            stages.reverse()
            self.chains[chain] = [(name, kind, parity ^ inv_out, inv_out) for name, kind, inv_out in stages]
            self.inversion[chain] = parity

    def follow(self, number, shift):
        _, cell, nets = self.instances[number]
        if len(cell.outputs) != 1:
            return None
        values = {pin: shift[nets[position]] for position, (pin, direction) in enumerate(cell.pins)
                  if direction == "in" and nets[position] is not None}
        return cell.functions[cell.outputs[0]].follows(values)


# SPARE LIST
def read_spares(path):
    spares = {}
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        needed = {"instance", "cell", "x", "y"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise Failure(f"{path}: the header lacks {', '.join(sorted(needed))}")
        for line, row in enumerate(reader, start=2):
            name = (row["instance"] or "").replace("\\", "")
            try:
                float(row["x"])
                float(row["y"])
            except (TypeError, ValueError):
                raise Failure(f"{path} line {line}: cannot read {row}")
            if not name or not row["cell"]:
                raise Failure(f"{path} line {line}: cannot read {row}")
            if name in spares:
                raise Failure(f"{path} line {line}: {name} is listed twice")
            spares[name] = row["cell"]
    return spares


# A spare's faults count as unused only while it drives nothing but other spares.
def compare_spares(model, spares):
    problems = []
    listed = {}
    for number, (name, cell, nets) in enumerate(model.instances):
        if name in spares:
            listed[name] = number
            if cell.name != spares[name]:
                problems.append(f"the spare list gives {name} as {spares[name]}, the netlist as {cell.name}")
    master = {name: master for name, master, _ in model.netlist.instances}
    for name in spares:
        if name not in listed:
            problems.append(f"the spare list names {name}, which the netlist lacks"
                            + (f" ({master[name]} is a physical cell)" if name in master else ""))
    for name, number in listed.items():
        _, cell, nets = model.instances[number]
        for (pin, direction), net in zip(cell.pins, nets):
            if direction != "out" or net is None:
                continue
            for end in model.loads[net]:
                if end[0] == "port" or model.instances[end[0]][0] not in spares:
                    problems.append(f"the spare {name} drives {model.describe(end)}, which is not a listed spare")
                elif cell.cls in SEQUENTIAL:
                    problems.append(f"the spare flop {name} drives {model.describe(end)}")
    return problems


# CHAIN ORDER FILE
def read_chain_file(path):
    rows = collections.defaultdict(list)
    with open(path, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        needed = {"chain", "position", "instance", "kind", "domain"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise Failure(f"{path}: the header lacks {', '.join(sorted(needed))}")
        for line, row in enumerate(reader, start=2):
            try:
                chain, position = int(row["chain"]), int(row["position"])
            except (TypeError, ValueError):
                raise Failure(f"{path} line {line}: cannot read {row}")
            if row["kind"] not in ("flop", "lockup"):
                raise Failure(f"{path} line {line}: kind {row['kind']!r}")
            rows[chain].append((position, row["instance"].replace("\\", ""), row["kind"],
                                (row["domain"] or "").strip(), line))
    return rows


def compare_chains(model, rows):
    problems = []
    if sorted(rows) != list(range(CHAINS)):
        problems.append(f"the chain order file lists the chains {sorted(rows)}")
    for chain in range(CHAINS):
        traced = model.chains[chain]
        listed = rows.get(chain, [])
        if len(traced) != len(listed):
            problems.append(f"chain {chain}: the chain order file lists {len(listed)} cells, "
                            f"the netlist has {len(traced)}")
        position = 0
        for index, ((name, kind, _, _), row) in enumerate(zip(traced, listed)):
            row_position, row_name, row_kind, row_domain, line = row
            if row_name != name or row_kind != kind or row_position != position:
                problems.append(f"chain {chain} cell {index}: the chain order file (line {line}) has "
                                f"{row_kind} {row_name} at position {row_position}, the netlist has "
                                f"{kind} {name} at position {position}")
                break
            if name not in model.domains:
                problems.append(f"chain {chain} position {row_position}: {name} has no clock domain")
                break
            port, edge = model.domains[name]
            # A lockup row carries the domain of the flop before it, so only its clock is compared.
            if kind == "flop" and row_domain != f"{port} {edge}":
                problems.append(f"chain {chain} position {row_position}: {name} is in '{port} {edge}' "
                                f"in the netlist and in '{row_domain}' in the chain order file")
            elif kind == "lockup" and row_domain.split()[:1] != [port]:
                problems.append(f"chain {chain} position {row_position}: the lockup {name} is clocked by "
                                f"{port}, the chain order file gives '{row_domain}'")
            if kind == "flop":
                position += 1
    return problems


# MODEL FILE
# A driven input holds one value from the last shift pulse to the end of the capture, which the
# generator chooses for each pattern as it does the resets. Only an input that would otherwise be
# free can be driven.
def port_role(bit, direction, driven=()):
    base = bit.split("[")[0]
    if direction == "out":
        return f"scan_out:{bit[len('scan_out['):-1]}" if base == "scan_out" else "masked"
    if bit in driven:
        return "driven"
    if bit in CLOCK_PORTS:
        return f"clock:{bit}"
    if bit in ("test_mode", "scan_en"):
        return bit
    if base == "scan_in":
        return f"scan_in:{bit[len('scan_in['):-1]}"
    if bit in ("rst_n", "reg_rst_n"):
        return f"reset:{bit}"
    if bit == "trst_n":
        return "trst"
    return "free"


def write_model(model, path, top, driven=(), spares=()):
    temporary = f"{path}.tmp{os.getpid()}"
    with open(temporary, "w") as out:
        write = out.write
        write(f"design {top}\n")
        for kind in ("fill", "tap", "decap"):
            write(f"count {kind} {model.physical.get(kind, 0)}\n")
        write(f"count cells {len(model.instances) - model.class_counts.get('macro', 0)}\n")
        write(f"count instances {len(model.instances)}\n")
        for cls, number in sorted(model.class_counts.items()):
            write(f"count {cls} {number}\n")
        write(f"count nets {len(model.names)}\n")
        for bit, direction in model.port_bits:
            write(f"port {bit} {direction} {port_role(bit, direction, driven)}\n")
        for number, name in enumerate(model.names):
            write(f"net {number} {name}\n")
        used = sorted({cell.name: cell for _, cell, _ in model.instances}.values(), key=lambda cell: cell.name)
        for cell in used:
            write(f"type {cell.name} {cell.cls} {' '.join(f'{pin}:{direction}' for pin, direction in cell.pins)}\n")
            if cell.cls in ("comb", "tie"):
                for output in cell.outputs:
                    write(f"func {cell.name} {output} {sexpr(cell.functions[output].tree)}\n")
        for number, (name, cell, nets) in enumerate(model.instances):
            pins = " ".join(f"{pin}={'-' if net is None else net}" for (pin, _), net in zip(cell.pins, nets))
            write(f"inst {number} {name} {cell.name} {pins}\n")
        for net in sorted(model.clocknets):
            write(f"clocknet {net}\n")
        for name, _, _ in model.instances:
            if name in model.domains:
                write(f"domain {name} {' '.join(model.domains[name])}\n")
        for name, (role, macro) in sorted(model.controls.items()):
            write(f"control {name} {role}{'' if macro is None else ' ' + macro}\n")
        for name, _, _ in model.instances:
            if name in spares:
                write(f"spare {name}\n")
        for chain in range(CHAINS):
            cells = model.chains[chain]
            write(f"chain {chain} {sum(kind == 'flop' for _, kind, _, _ in cells)} scan_in[{chain}] scan_out[{chain}]\n")
            position = 0
            for name, kind, inv_in, inv_out in cells:
                write(f"scancell {chain} {position} {name} {kind} {inv_in} {inv_out}\n")
                position += kind == "flop"
        write("end\n")
    os.replace(temporary, path)


class ModelFile:
    def __init__(self, path):
        self.ports = []                       # (bit, direction, role)
        self.counts = {}
        self.nets = []
        self.types = {}                       # name -> (class, [(pin, direction)])
        self.functions = {}
        self.instances = []                   # (name, type, [(pin, net or None)])
        self.clocknets = set()
        self.domains = {}
        self.chains = {}                      # chain -> (length, scan_in, scan_out)
        self.controls = {}                    # control flop -> (hold or bypass, macro or None)
        self.scancells = collections.defaultdict(list)
        self.spares = set()
        with open(path) as file:
            for line_number, line in enumerate(file, start=1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                try:
                    self.read_line(fields)
                except (IndexError, ValueError) as error:
                    raise Failure(f"{path} line {line_number}: cannot read it ({error}): {line.strip()[:120]}")

    def read_line(self, fields):
        key = fields[0]
        if key == "port":
            self.ports.append((fields[1], fields[2], fields[3]))
        elif key == "net":
            if int(fields[1]) != len(self.nets):
                raise ValueError("net index out of order")
            self.nets.append(fields[2])
        elif key == "inst":
            pins = []
            for item in fields[4:]:
                pin, _, net = item.rpartition("=")
                pins.append((pin, None if net == "-" else int(net)))
            self.instances.append((fields[2], fields[3], pins))
        elif key == "type":
            self.types[fields[1]] = (fields[2], [tuple(item.rsplit(":", 1)) for item in fields[3:]])
        elif key == "func":
            self.functions[(fields[1], fields[2])] = " ".join(fields[3:])
        elif key == "clocknet":
            self.clocknets.add(int(fields[1]))
        elif key == "domain":
            self.domains[fields[1]] = (fields[2], fields[3])
        elif key == "control":
            if fields[2] not in ("hold", "bypass") or len(fields) != (4 if fields[2] == "bypass" else 3):
                raise ValueError(f"control record {' '.join(fields[1:])}")
            self.controls[fields[1]] = (fields[2], fields[3] if fields[2] == "bypass" else None)
        elif key == "chain":
            self.chains[int(fields[1])] = (int(fields[2]), fields[3], fields[4])
        elif key == "scancell":
            self.scancells[int(fields[1])].append((int(fields[2]), fields[3], fields[4], int(fields[5]),
                                                   int(fields[6])))
        elif key == "spare":
            if len(fields) != 2:
                raise ValueError(f"spare record {' '.join(fields[1:])}")
            self.spares.add(fields[1])
        elif key == "count":
            self.counts[fields[1]] = int(fields[2])
        elif key not in ("design", "end"):
            raise ValueError(f"unknown record {key}")

    def flops(self, chain):
        return [(position, name, inv_in, inv_out) for position, name, kind, inv_in, inv_out
                in self.scancells[chain] if kind == "flop"]


# SUMMARY
def compress(bits):
    groups = collections.OrderedDict()
    for bit in bits:
        match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups.setdefault(bit, [])
    parts = []
    for name, indices in groups.items():
        if not indices:
            parts.append(name)
            continue
        indices.sort()
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            parts.append(f"{name}[{start}]" if start == previous else f"{name}[{start}:{previous}]")
            if index is not None:
                start = previous = index
    return ", ".join(parts)


def summary(model, shift, capture):
    counts = model.class_counts
    names = model.names
    inputs = sum(1 for _, direction in model.port_bits if direction == "in")
    print(f"ports: {inputs} input bits, {len(model.port_bits) - inputs} output bits; nets: {len(names)}")
    print(f"physical cells: fill {model.physical.get('fill', 0)}, tap {model.physical.get('tap', 0)}, "
          f"decap {model.physical.get('decap', 0)}")
    print(f"instances: {len(model.instances)} ({len(model.instances) - counts['macro']} standard cells and "
          f"{counts['macro']} macros) of {len({cell.name for _, cell, _ in model.instances})} cell types")
    print("cells by class: " + ", ".join(f"{cls} {counts[cls]}" for cls in
                                         ("comb", "tie", "sdff_rise", "sdff_fall", "dff_asr", "latch_low", "icg",
                                          "macro")))

    standard = [(cell, nets) for _, cell, nets in model.instances if cell.cls != "macro"]
    pins = sum(len(cell.pins) for cell, _ in standard)
    connected = sum(sum(net is not None for net in nets) for _, nets in standard)
    print(f"faultable pins (standard cells): {pins}, {connected} connected; "
          f"faults: {2 * pins} stuck-at, {2 * pins} transition")
    unconnected = collections.Counter()
    for _, cell, nets in model.instances:
        for (pin, direction), net in zip(cell.pins, nets):
            if net is None:
                unconnected[f"{cell.name} {pin}"] += 1
    print("unconnected pins: " + (", ".join(f"{key} ({value})" for key, value in sorted(unconnected.items()))
                                  or "none"))

    undriven = [net for net in range(2, len(names)) if model.driver[net] is None and model.loads[net]]
    unloaded = [net for net in range(2, len(names)) if model.driver[net] is not None and not model.loads[net]]
    unused_inputs = [net for net in unloaded if model.driver[net][0] == "port"]
    unloaded = [net for net in unloaded if model.driver[net][0] != "port"]
    print(f"input port bits with no load: {len(unused_inputs)}"
          + (f" ({compress([names[net] for net in unused_inputs])})" if unused_inputs else ""))
    print(f"undriven nets with loads: {len(undriven)}"
          + (f" ({', '.join(names[net] for net in undriven[:5])})" if undriven else ""))
    print(f"driven nets with no load: {len(unloaded)}"
          + (f" ({', '.join(model.describe(model.driver[net]) for net in unloaded[:4])}"
             f"{' and more' if len(unloaded) > 4 else ''})" if unloaded else ""))
    if model.unused_wires:
        print(f"declared wires that connect nothing: {model.unused_wires}")

    ties = collections.Counter(cell.name for _, cell, _ in model.instances if cell.cls == "tie")
    print(f"tie cells: {', '.join(f'{key} {value}' for key, value in sorted(ties.items())) or 'none'}")
    print(f"constant nets with test_mode at 1: {sum(value is not None for value in capture[2:])}, "
          f"with scan_en at 1 too: {sum(value is not None for value in shift[2:])}")

    print(f"clock network: {len(model.clocknets)} nets, {model.gates} clock gates; loads: "
          + ", ".join(f"{key} {value}" for key, value in sorted(model.clock_pin_kinds.items())))
    domains = collections.Counter(" ".join(domain) for domain in model.domains.values())
    print("domains: " + ", ".join(f"{key} {value}" for key, value in sorted(domains.items())))
    for note in model.notes[:10]:
        print(f"note: {note}")

    if model.controls:
        holds = [name for name, (role, _) in model.controls.items() if role == "hold"]
        bypass = sorted(macro for role, macro in model.controls.values() if role == "bypass")
        print(f"control flops: {len(holds)} hold ({model.held_registers} scan enables behind it), "
              f"{len(bypass)} bypass ({', '.join(bypass) or 'none'})")
    else:
        print("control flops: none")
    print("chain  flops  lockups  inverts")
    lengths = []
    for chain in range(CHAINS):
        cells = model.chains[chain]
        flops = sum(kind == "flop" for _, kind, _, _ in cells)
        lengths.append(flops)
        print(f"{chain:5}  {flops:5}  {len(cells) - flops:7}  {'yes' if model.inversion[chain] else 'no':>7}")
    lockups = sum(len(cells) for cells in model.chains.values()) - sum(lengths)
    print(f"chains: {CHAINS} of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} flops, {lockups} lockups, "
          f"{sum(model.inversion.values())} inverting")
    print("scan path cells besides flops and lockups: "
          + ", ".join(f"{key} {value}" for key, value in sorted(model.scan_path_cells.items())))


def main():
    parser = argparse.ArgumentParser(description="Write the ATPG model of a scan netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain order file")
    parser.add_argument("--out", required=True, help="model file to write")
    parser.add_argument("--top", default="ragwort_dbp")
    parser.add_argument("--liberty", nargs="+", help="standard-cell Liberty (default: the TT files of checks/scenes.py)")
    parser.add_argument("--macro-liberty", nargs="+", help="macro Liberty (default: the platform's <macro>.lib)")
    parser.add_argument("--driven", default="", help="comma-separated inputs the tester drives through the capture (tms)")
    parser.add_argument("--spares", help="spare cell list (instance, cell, x, y): flops with tied clocks, faults unused")
    arguments = parser.parse_args()
    driven = [bit for bit in arguments.driven.split(",") if bit]
    start = time.time()
    try:
        for path in (arguments.netlist, arguments.chains) + ((arguments.spares,) if arguments.spares else ()):
            if not os.path.exists(path):
                raise Failure(f"{path} is missing")
        spares = read_spares(arguments.spares) if arguments.spares else {}
        netlist = Netlist(arguments.netlist, arguments.top)
        inputs = {name for name, direction, span in netlist.ports if direction == "in" and span is None}
        for bit in driven:
            if bit not in inputs or port_role(bit, "in") != "free":
                raise Failure(f"--driven {bit}: not a single-bit free input of {arguments.top}")

        # cell types
        import scenes
        masters = {master for _, master, _ in netlist.instances if not physical_kind(master)}
        library = liberty.Library(arguments.liberty or scenes.liberty_files("TT", []), wanted=masters)
        missing = masters - set(library.cells)
        macro_files = arguments.macro_liberty
        if macro_files is None:
            macro_files = [os.path.join(scenes.PLATFORM, "lib", "NLDM", f"{name}.lib") for name in sorted(missing)]
            macro_files = [path for path in macro_files if os.path.exists(path)]
        types = {}
        for path in macro_files:
            widths = bus_widths(path)
            for name, cell in liberty.Library([path], wanted=missing).cells.items():
                types[name] = classify(name, cell, widths)
        for name, cell in library.cells.items():
            types[name] = classify(name, cell, {})
        unknown = masters - set(types)
        if unknown:
            raise Failure(f"cell types in no Liberty file: {', '.join(sorted(unknown))}")

        # trace
        model = Model(netlist, types)
        model.trace_clocks(spares)
        shift = model.constants({"test_mode": 1, "scan_en": 1})
        capture = model.constants({"test_mode": 1})
        model.trace_chains(shift)
        model.find_test_points()

        # checks
        problems = compare_chains(model, read_chain_file(arguments.chains))
        if arguments.spares:
            problems += compare_spares(model, spares)
        on_chain = {name for cells in model.chains.values() for name, _, _, _ in cells}
        for number, (name, cell, _) in enumerate(model.instances):
            if name in spares and name in on_chain:
                problems.append(f"the spare flop {name} is on a chain")
            elif cell.cls in SEQUENTIAL and name not in on_chain and name not in model.constant_clocked:
                problems.append(f"the {cell.cls} {name} is on no chain")
            if cell.cls == "icg":
                enable = model.pin_net(number, "SE")
                if enable is None or capture[enable] != 1:
                    problems.append(f"the clock gate {name} has SE at {capture[enable] if enable else '-'} "
                                    f"with test_mode at 1")
        problems += model.problems
        if problems:
            for problem in problems[1:20]:
                print(f"model: {problem}")
            raise Failure(problems[0] + (f" ({len(problems) - 1} more above)" if len(problems) > 1 else ""))
        write_model(model, arguments.out, arguments.top, driven, spares)
    except (Failure, KeyError, ValueError, OSError) as error:
        print(f"model: FAIL ({error})")
        return 1

    summary(model, shift, capture)
    if driven:
        print(f"driven inputs, one value a pattern: {', '.join(driven)}")
    if arguments.spares:
        print(f"spares: {len(spares)} cells listed, {len(model.constant_clocked)} of them flops with tied clocks; "
              f"every fault on them counts as UD unused")
    print(f"model: PASS ({arguments.out} written in {time.time() - start:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
