#!/usr/bin/env python3
import argparse
import collections
import heapq
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import eco_test_points as points  # noqa: E402
from eco_netlist import Netlist as NetlistText, strip_name  # noqa: E402

GROUPS = 8
ENTRIES = 8
SNOOP = 1
TAG_BITS = 16
LANES = 2048
MASK = (1 << LANES) - 1
COMPARE_WIDTH = 16
FLOP_CLASSES = ("sdff_rise", "sdff_fall", "dff_asr", "latch_low")
# BIST engine, its macro, and the bits of its read word
ENGINES = {"tbl0": 64, "tbl1": 64, "tbl2": 64, "smp0": 256, "smp1": 256, "dat0": 256, "dat1": 256, "hdr": 64}


class Failure(Exception):
    pass


# SIGNATURES
# Every net gets a random-simulation signature over LANES patterns from random register, macro
# and port values. A net whose signature equals that of a wanted function (or its complement)
# is taken as that function's net; the equivalence proof of the finished netlist decides.
class Signatures:
    def __init__(self, design, seed, bias=None):
        self.design = design
        self.random = random.Random(seed)
        self.state = {}
        self.value = [None] * len(design.names)
        self.value[0] = 0
        self.value[1] = MASK
        for number, (name, cell, nets) in enumerate(design.instances):
            if cell.cls in FLOP_CLASSES:
                self.state[register(name)] = self.random.getrandbits(LANES)
        if bias:
            bias(self)
        for number, (name, cell, nets) in enumerate(design.instances):
            for (pin, direction), net in zip(cell.pins, nets):
                if direction != "out" or net is None:
                    continue
                if cell.cls in FLOP_CLASSES:
                    q = self.state[register(name)]
                    self.value[net] = MASK ^ q if pin in ("QN", "QB") else q
                elif cell.cls in ("macro", "icg"):
                    self.value[net] = self.random.getrandbits(LANES)
        for net, driver in enumerate(design.driver):
            if self.value[net] is None and (driver is None or driver[0] == "port"):
                self.value[net] = self.random.getrandbits(LANES)
        self.evaluate()
        self.by_value = collections.defaultdict(list)
        for net, value in enumerate(self.value):
            if value is not None:
                self.by_value[value].append(net)

    def evaluate(self):
        design = self.design
        done = set()
        order = []
        stack = []
        for number, (_, cell, _) in enumerate(design.instances):
            if cell.cls in ("comb", "tie") and number not in done:
                stack.append((number, False))
                while stack:
                    current, expanded = stack.pop()
                    if expanded:
                        order.append(current)
                        continue
                    if current in done:
                        continue
                    done.add(current)
                    stack.append((current, True))
                    _, current_cell, current_nets = design.instances[current]
                    for (pin, direction), net in zip(current_cell.pins, current_nets):
                        if direction == "in" and net is not None:
                            driver = design.driver[net]
                            if driver is not None and driver[0] != "port" and driver[0] not in done \
                                    and design.instances[driver[0]][1].cls in ("comb", "tie"):
                                stack.append((driver[0], False))
        for number in order:
            _, cell, nets = design.instances[number]
            values = {pin: (self.value[net] if net is not None and self.value[net] is not None else 0)
                      for (pin, direction), net in zip(cell.pins, nets) if direction == "in"}
            for (pin, direction), net in zip(cell.pins, nets):
                if direction == "out" and net is not None:
                    self.value[net] = evaluate(cell.functions[pin].tree, values)

    def register(self, name):
        if name not in self.state:
            raise Failure(f"the register {name} is not in the netlist")
        return self.state[name]

    def find(self, wanted):
        """Nets of the function and of its complement, each list with the fewest fan-in levels first."""
        level = self.design.level
        return (sorted(self.by_value.get(wanted, []), key=lambda net: (level(net), net)),
                sorted(self.by_value.get(MASK ^ wanted, []), key=lambda net: (level(net), net)))

    def tap(self, wanted):
        """The earliest net of the function or of its complement, with its polarity, or None."""
        direct, inverted = self.find(wanted)
        found = [(self.design.level(nets[0]), polarity, nets[0])
                 for polarity, nets in ((0, direct), (1, inverted)) if nets]
        if not found:
            return None
        _, polarity, net = min(found)
        return self.design.names[net], polarity


def register(name):
    return re.sub(r"\$_.*", "", name)


# FAN-IN LEVELS
# The cells between a net and the nearest register, macro or port stand for its arrival, so
# that the trees take late taps near the flop.
def fan_in_levels(design):
    levels = {}

    def level(start):
        stack = [start]
        open_nets = set()
        while stack:
            net = stack[-1]
            if net in levels:
                stack.pop()
                continue
            driver = design.driver[net]
            if net < 2 or driver is None or driver[0] == "port" or design.instances[driver[0]][1].cls != "comb":
                levels[net] = 0
                stack.pop()
                continue
            _, cell, nets = design.instances[driver[0]]
            inputs = [nets[p] for p, (_, direction) in enumerate(cell.pins) if direction == "in" and nets[p] is not None]
            waiting = [other for other in inputs if other not in levels]
            if waiting:
                if net in open_nets:
                    raise Failure(f"a combinational loop passes the net {design.names[net]}")
                open_nets.add(net)
                stack += waiting
                continue
            levels[net] = 1 + max((levels[other] for other in inputs), default=0)
            stack.pop()
        return levels[start]
    return level


# A buffer or a hold cell ahead of a tap only delays it, so the tap moves to the buffer's input.
def source_net(design, net):
    while True:
        driver = design.driver[net]
        if driver is None or driver[0] == "port":
            return net
        _, cell, nets = design.instances[driver[0]]
        if cell.unary is None or cell.unary[1]:
            return net
        net = design.pin_net(driver[0], cell.unary[0])


def evaluate(node, values):
    kind = node[0]
    if kind == "name":
        return values[node[1]]
    if kind == "constant":
        return MASK if node[1] else 0
    if kind == "not":
        return MASK ^ evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# SNOOP MATCH
# The snoop port reaches only the two snoop answer flops, through one OR over all 64 entries.
# Each group's eight snoop match bits are observed through an XOR tree.
def tag(group, entry, bit):
    return f"u_match.g_group[{group}].u_group.g_tag[{entry}].stored[{bit}]"


def probe(group, bit):
    return f"u_match.g_group[{group}].u_group.probe_addr[{SNOOP * TAG_BITS + bit}]"


def snoop_bias(signatures):
    # In about half of the lanes each entry's tag equals the group's snoop address, so that the
    # match functions are far from constant.
    draw = signatures.random.getrandbits
    for group in range(GROUPS):
        for entry in range(ENTRIES):
            same = draw(LANES)
            for bit in range(TAG_BITS):
                address = signatures.register(probe(group, bit))
                stored = signatures.register(tag(group, entry, bit))
                signatures.state[tag(group, entry, bit)] = (address & same) | (stored & ~same & MASK)


def snoop_taps(design, seed):
    signatures = Signatures(design, seed, snoop_bias)
    groups = []
    for group in range(GROUPS):
        taps = []
        parity = 0
        for entry in range(ENTRIES):
            equal = MASK
            for bit in range(TAG_BITS):
                equal &= MASK ^ (signatures.register(tag(group, entry, bit)) ^ signatures.register(probe(group, bit)))
            match = equal & signatures.register(f"u_match.g_group[{group}].u_group.probe_valid[{SNOOP}]") \
                & signatures.register(f"u_demote.valid[{ENTRIES * group + entry}]")
            found = signatures.tap(match)
            if found is None:
                raise Failure(f"no net carries the snoop match of group {group} entry {entry}")
            taps.append(found)
            parity ^= match
        stem = f"u_match.g_group[{group}].u_group.snoop_observe"
        check_parity(signatures, design, stem, taps, parity)
        clock_flop = flop_named(design, f"u_match.g_group[{group}].u_group.probe_addr[{SNOOP * TAG_BITS}]")
        groups.append((stem, taps, clock_flop))
    return groups


# BIST COMPARE
# A group miss is the OR of sixteen bits of read data against the expected word, so a fault at
# one bit shows only while the other fifteen match, which the bypass (read data equal to write
# data) rarely gives. The sixteen compare bits of a group are observed through an XOR tree.
def bist_taps(design, seed):
    signatures = Signatures(design, seed)
    groups = []
    for engine, bits in ENGINES.items():
        check = f"u_mbist.u_{engine}.u_check"
        value = signatures.register(f"{check}.data_value")
        alternate = signatures.register(f"{check}.data_alt")
        for group in range(bits // COMPARE_WIDTH):
            taps = []
            missing = collections.Counter()
            parity = 0
            for bit in range(group * COMPARE_WIDTH, (group + 1) * COMPARE_WIDTH):
                read = read_net(design, engine, bit)
                expected = (value ^ (MASK if bit % 2 == 0 else 0)) & alternate | value & ~alternate & MASK
                parity ^= signatures.value[read] ^ expected
                found = signatures.tap(signatures.value[read] ^ expected)
                if found is None:
                    found = design.names[source_net(design, read)], 0
                    missing["even" if bit % 2 == 0 else "odd"] += 1
                taps.append(found)
            # Synthesis merges about half of the compare bits into larger gates, so those bits
            # are tapped at their read data. The expected bits that they leave out are the
            # value on an odd bit and the value XOR the alternation on an even one, so the
            # tree takes the value once if an odd number of bits is missing, and the
            # alternation once if an odd number of them are even.
            if sum(missing.values()) % 2:
                taps.append(register_tap(signatures, design, f"{check}.data_value"))
            if missing["even"] % 2:
                taps.append(register_tap(signatures, design, f"{check}.data_alt"))
            stem = f"{check}.compare_observe[{group}]"
            check_parity(signatures, design, stem, taps, parity)
            miss = flop_named(design, f"{check}.group_miss[{group}]")
            groups.append((stem, taps, miss))
    return groups


def register_tap(signatures, design, name):
    found = signatures.tap(signatures.register(name))
    if found is None:
        raise Failure(f"no net carries the register {name}")
    return found


# The XOR of the taps, each inverted where it was found as the complement, must give the
# RTL's parity in every lane.
def check_parity(signatures, design, stem, taps, wanted):
    value = 0
    for net, polarity in taps:
        value ^= signatures.value[design.index[net]] ^ (MASK if polarity else 0)
    if value != wanted:
        raise Failure(f"the taps of {stem} do not give its parity")


# MACRO ADDRESS AND CONTROL PINS
# The logic in front of a macro's address and enable pins, the BIST multiplexers included, is
# seen only through a read of that macro. The pins of each port go to one observation flop.
CONTROL_PINS = {
    "fakeram7_64x256": (("addr_in", "we_in", "ce_in"),),
    "fakeregfile_128x64": (("raddr_in", "ren_in"), ("waddr_in", "wen_in")),
    "fakeregfile_64x64": (("raddr_in", "ren_in"), ("waddr_in", "wen_in")),
}


def macro_taps(design):
    groups = []
    for engine in ENGINES:
        macro = f"u_sram_{engine}.u_macro"
        number = design.number.get(macro)
        if number is None:
            raise Failure(f"the macro {macro} is not in the netlist")
        _, cell, nets = design.instances[number]
        pin_net = dict(zip((pin for pin, _ in cell.pins), nets))
        clock_flop = flop_named(design, f"u_mbist.u_{engine}.addr[0]")
        ports = CONTROL_PINS[cell.name]
        for side, buses in enumerate(ports):
            leaves = []
            for bit in (bit for bus in buses for bit in cell.buses.get(bus, [bus])):
                if pin_net.get(bit) is None:
                    raise Failure(f"{macro}/{bit} is not connected")
                leaves.append((design.names[source_net(design, pin_net[bit])], 0))
            # a single-port macro has one control flop, a scalar in the RTL
            stem = f"u_sram_{engine}.control_observe" + (f"[{side}]" if len(ports) > 1 else "")
            groups.append((stem, leaves, clock_flop))
    return groups


def read_net(design, engine, bit):
    name = f"eco_tp_u_sram_{engine}_bypass_{bit}"
    number = design.number.get(name)
    if number is None:
        raise Failure(f"the bypass cell {name} is not in the netlist")
    _, cell, nets = design.instances[number]
    return next(net for (pin, direction), net in zip(cell.pins, nets) if direction == "out")


def flop_named(design, base):
    for number, (name, cell, _) in enumerate(design.instances):
        if cell.cls in FLOP_CLASSES and register(name) == base:
            return name
    raise Failure(f"no flop {base} in the netlist")


# REGISTER NAMES
# Sign-off matches the layout's registers to the synthesized ones by name, so the new flops
# take the names that synthesis of the patched RTL gave them. Generate blocks may add their
# own names to a path, so both sides are compared without them too.
def plain_register(name):
    return re.sub(r"\.g_\w+\.", ".", name)


def register_names(path, stems):
    if path is None:
        return {stem: f"{stem}$_DFF_P_" for stem in stems}, "default names"
    if not os.path.exists(path):
        raise Failure(f"the synthesis netlist {path} is missing")
    text = open(path, errors="replace").read()
    flops = {}
    for match in re.finditer(r"^\s*((?:DFF|SDF)\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        name = strip_name(match.group(2))
        flops.setdefault(name.split("$")[0], name)
        flops.setdefault(plain_register(name.split("$")[0]), name)
    names = {}
    missing = []
    for stem in stems:
        found = flops.get(stem) or flops.get(plain_register(stem))
        if found is None:
            missing.append(stem)
        else:
            names[stem] = found
    if missing:
        raise Failure(f"{path} has no flop for {len(missing)} observation points, {missing[0]} first")
    if len(set(names.values())) != len(names):
        raise Failure(f"{path}: two observation points map to one flop")
    return names, f"names from {path}"


# NETLIST EDIT
# Each flop's D is the XOR of its taps. A tap found as the complement of its function counts
# one inversion, and so does a tap tied to 1, so an odd count gets an inverter on the earliest
# tap and the flop loads exactly the parity that the RTL gives it. The tree joins the two
# earliest nets first, so the latest taps pass the fewest levels.
def add_groups(editor, design, groups, piece, names, enables):
    new_flops = []
    for stem_name, taps, clock_flop in groups:
        stem = "eco_ob_" + re.sub(r"\W+", "_", stem_name).strip("_")
        inversions = sum(polarity for _, polarity in taps) + sum(net == "1'b1" for net, _ in taps)
        queue = [(design.level(design.index[net]), order, raw_name(editor, net))
                 for order, (net, _) in enumerate(taps) if net not in ("1'b0", "1'b1")]
        if not queue:
            raise Failure(f"every tap of {stem_name} is a constant")
        heapq.heapify(queue)
        order = len(queue)
        if inversions % 2:
            level, _, net = heapq.heappop(queue)
            inverted = editor.net(f"{stem}_n")
            editor.add(piece, "inv", f"{stem}_inv", {"A": net, "Y": inverted})
            heapq.heappush(queue, (level + 1, order, inverted))
            order += 1
        step = 0
        while len(queue) > 1:
            level_a, _, a = heapq.heappop(queue)
            level_b, _, b = heapq.heappop(queue)
            out = editor.net(f"{stem}_x{step}")
            editor.add(piece, "xor", f"{stem}_xor{step}", {"A": a, "B": b, "Y": out})
            heapq.heappush(queue, (max(level_a, level_b) + 1, order, out))
            order += 1
            step += 1
        qn = editor.net(f"{stem}_qn")
        clock = points.raw_net(editor, clock_flop, "CLK")
        name = names[stem_name]
        editor.add(piece, "flop", name, {"CLK": clock, "D": queue[0][2], "SE": enables.get(stem_name, "scan_en"),
                                         "SI": "", "QN": qn})
        new_flops.append((name, qn, piece))
    return new_flops


# INPUT REGISTERS
# A flop whose taps reach a functional input, the bypassed macro reads counted as wires, is an
# input register and takes the capture scan enable of release 1.3, as that release's own
# observation flops do.
def capture_enables(design, editor, groups):
    ports = points.functional_ports(design)
    _, ports_of = points.input_registers(design, ports, points.bypassed_reads(design))
    enables = {}
    registers = []
    for _, stem_name, taps, _ in groups:
        reached = ports_of([design.index[net] for net, _ in taps])
        if reached:
            if "eco_tp_capture_scan_en" not in editor.text_nets:
                raise Failure(f"{stem_name} is an input register, and the netlist has no capture scan enable")
            enables[stem_name] = editor.text_nets["eco_tp_capture_scan_en"]
            registers.append((stem_name, reached))
    return enables, registers


def raw_name(editor, plain):
    # nets keep the netlist's own spelling
    return editor.text_nets.get(plain, plain)


def main():
    parser = argparse.ArgumentParser(description="Add observation points to a flat scan netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ragwort_dbp")
    parser.add_argument("--synthesis", help="patched synthesis netlist, for the new flops' names")
    parser.add_argument("--points", default="snoop,bist,macro")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    parser.add_argument("--chains-in", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--summary")
    arguments = parser.parse_args()
    kinds = arguments.points.split(",")
    try:
        design = points.load_model(arguments.netlist, arguments.top)
        design.level = fan_in_levels(design)
        text = NetlistText(arguments.netlist)
        editor = points.Editor(text)
        editor.text_nets = {}
        for name in text.order:
            for _, nets, _ in text.instances[name][1]:
                for net in nets:
                    editor.text_nets.setdefault(strip_name(net), net)
        groups = []
        if "snoop" in kinds:
            groups += [("snoop",) + group for group in snoop_taps(design, arguments.seed)]
        if "macro" in kinds:
            groups += [("macro",) + group for group in macro_taps(design)]
        if "bist" in kinds:
            groups += [("bist",) + group for group in bist_taps(design, arguments.seed)]
        names, source = register_names(arguments.synthesis, [group[1] for group in groups])
        enables, registers = capture_enables(design, editor, groups)
        new_flops = []
        for piece in dict.fromkeys(group[0] for group in groups):
            new_flops += add_groups(editor, design, [group[1:] for group in groups if group[0] == piece], piece,
                                    names, enables)
        arguments.scan_in_low = False
        lengths = points.stitch(arguments, design, editor, new_flops)
        points.check_drivers(editor, design, arguments.output)
        editor.write(arguments.output)
    except (Failure, points.Failure, points.model.Failure, KeyError, ValueError, OSError) as error:
        print(f"eco observe: FAIL ({error})")
        return 1

    print(f"eco observe: {', '.join(kinds)} into {arguments.output} ({source})")
    lines = ["piece\trole\tcell\tcount"]
    for (piece, role, master), count in sorted(editor.added.items()):
        lines.append(f"{piece}\t{role}\t{master}\t{count}")
        print(f"  {piece:8} {role:8} {master:22} {count}")
    taps = sum(len(group[2]) for group in groups)
    inverted = sum(polarity for group in groups for _, polarity in group[2])
    print(f"eco observe: {len(new_flops)} flops, {sum(editor.added.values())} cells, {taps} taps "
          f"({inverted} found as the complement)")
    lines.append(f"# input registers: {len(registers)}")
    for stem_name, reached in registers:
        lines.append(f"# input register {stem_name}: {points.model.compress([bit for bit, _ in reached])}")
    print(f"  input registers among the new flops: {len(registers)}")
    print(f"  chains: {min(lengths.values())} to {max(lengths.values())} flops")
    if arguments.summary:
        with open(arguments.summary, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
