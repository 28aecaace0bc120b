#!/usr/bin/env python3
import argparse
import collections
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
        """Nets of the function and of its complement, the first with the fewest fan-in levels."""
        return self.by_value.get(wanted, []), self.by_value.get(MASK ^ wanted, [])


def register(name):
    return re.sub(r"\$_.*", "", name)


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
        for entry in range(ENTRIES):
            equal = MASK
            for bit in range(TAG_BITS):
                equal &= MASK ^ (signatures.register(tag(group, entry, bit)) ^ signatures.register(probe(group, bit)))
            match = equal & signatures.register(f"u_match.g_group[{group}].u_group.probe_valid[{SNOOP}]") \
                & signatures.register(f"u_demote.valid[{ENTRIES * group + entry}]")
            direct, inverted = signatures.find(match)
            if direct:
                taps.append((design.names[direct[0]], 0))
            elif inverted:
                taps.append((design.names[inverted[0]], 1))
            else:
                raise Failure(f"no net carries the snoop match of group {group} entry {entry}")
        clock_flop = flop_named(design, f"u_match.g_group[{group}].u_group.probe_addr[{SNOOP * TAG_BITS}]")
        groups.append((f"u_match.g_group[{group}].u_group.snoop_observe", taps, clock_flop))
    return groups


# BIST COMPARE
# A group miss is the OR of sixteen bits of read data against the expected word, so a fault at
# one bit shows only while the other fifteen match, which the bypass (read data equal to write
# data) rarely gives. The sixteen compare bits of a group are observed through an XOR tree.
def bist_taps(design, seed, width):
    signatures = Signatures(design, seed)
    groups = []
    for engine, bits in ENGINES.items():
        check = f"u_mbist.u_{engine}.u_check"
        value = signatures.register(f"{check}.data_value")
        alternate = signatures.register(f"{check}.data_alt")
        for group in range(bits // width):
            taps = []
            for bit in range(group * width, group * width + width):
                read = read_net(design, engine, bit)
                expected = (value ^ (MASK if bit % 2 == 0 else 0)) & alternate | value & ~alternate & MASK
                direct, inverted = signatures.find(signatures.value[read] ^ expected)
                if direct:
                    taps.append((design.names[direct[0]], 0))
                elif inverted:
                    taps.append((design.names[inverted[0]], 1))
                else:
                    # no compare net: the read bit itself, which still sees the read and bypass path
                    taps.append((design.names[read], 0))
            miss = flop_named(design, f"{check}.group_miss[{group * width // 16}]")
            groups.append((f"{check}.compare_observe[{group}]", taps, miss))
    return groups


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
        for side, buses in enumerate(CONTROL_PINS[cell.name]):
            leaves = [design.names[pin_net[bit]] for bus in buses for bit in cell.buses.get(bus, [bus])]
            groups.append((f"u_sram_{engine}.control_observe[{side}]", [(net, 0) for net in leaves], clock_flop))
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


# NETLIST EDIT
def add_groups(editor, groups, piece):
    new_flops = []
    for stem_name, taps, clock_flop in groups:
        stem = "eco_ob_" + re.sub(r"\W+", "_", stem_name).strip("_")
        level = [raw_name(editor, net) for net, _ in taps]
        # the tree's parity follows the taps' polarity, which does not matter to observation
        step = 0
        while len(level) > 1:
            following = []
            for a, b in zip(level[0::2], level[1::2]):
                out = editor.net(f"{stem}_x{step}")
                editor.add(piece, "xor", f"{stem}_xor{step}", {"A": a, "B": b, "Y": out})
                following.append(out)
                step += 1
            if len(level) % 2:
                following.append(level[-1])
            level = following
        qn = editor.net(f"{stem}_qn")
        clock = points.raw_net(editor, clock_flop, "CLK")
        name = f"{stem_name}$_DFF_P_"
        editor.add(piece, "flop", name, {"CLK": clock, "D": level[0], "SE": "scan_en", "SI": "", "QN": qn})
        new_flops.append((name, qn, piece))
    return new_flops


def raw_name(editor, plain):
    # nets keep the netlist's own spelling
    return editor.text_nets.get(plain, plain)


def main():
    parser = argparse.ArgumentParser(description="Add observation points to a flat scan netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ragwort_dbp")
    parser.add_argument("--points", default="snoop,bist,macro")
    parser.add_argument("--bist-width", type=int, default=16, help="compare bits to one observation flop")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    parser.add_argument("--chains-in", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--summary")
    arguments = parser.parse_args()
    kinds = arguments.points.split(",")
    try:
        design = points.load_model(arguments.netlist, arguments.top)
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
            groups += [("bist",) + group for group in bist_taps(design, arguments.seed, arguments.bist_width)]
        new_flops = []
        for piece in dict.fromkeys(group[0] for group in groups):
            new_flops += add_groups(editor, [group[1:] for group in groups if group[0] == piece], piece)
        arguments.scan_in_low = False
        lengths = points.stitch(arguments, design, editor, new_flops)
        points.check_drivers(editor, design, arguments.output)
        editor.write(arguments.output)
    except (Failure, points.Failure, points.model.Failure, KeyError, ValueError, OSError) as error:
        print(f"eco observe: FAIL ({error})")
        return 1

    lines = ["piece\trole\tcell\tcount"]
    for (piece, role, master), count in sorted(editor.added.items()):
        lines.append(f"{piece}\t{role}\t{master}\t{count}")
        print(f"  {piece:8} {role:8} {master:22} {count}")
    fallback = sum(1 for group in groups for net, _ in group[2] if "eco_tp_u_sram" in net)
    print(f"eco observe: {len(new_flops)} flops, {sum(editor.added.values())} cells, "
          f"{sum(len(group[2]) for group in groups)} taps ({fallback} on read data without a compare net)")
    leaves = collections.Counter()
    for group in groups:
        leaves[points.raw_net(editor, group[3], "CLK")] += 1
    for leaf, count in sorted(leaves.items()):
        lines.append(f"# clock leaf {strip_name(leaf)}: {count} new flops")
    print(f"  clock leaves: {len(leaves)}, at most {max(leaves.values())} new flops on one")
    print(f"  chains: {min(lengths.values())} to {max(lengths.values())} flops")
    if arguments.summary:
        with open(arguments.summary, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
