#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "atpg"))
import model  # noqa: E402
import liberty  # noqa: E402
import scenes  # noqa: E402
from eco_netlist import Netlist as NetlistText, strip_name  # noqa: E402

CONTROL_CLOCK_FROM = "u_rst_sync.held$_DFF_P_"
NOT_FUNCTIONAL = {"clk", "reg_clk", "tck", "rst_n", "reg_rst_n", "trst_n", "tms", "tdi", "test_mode", "scan_en"}
PORT_GROUPS = ("ev_", "chk_", "dl_", "mesh_", "reg_")
STOP_CLASSES = ("sdff_rise", "sdff_fall", "dff_asr", "latch_low", "icg", "macro")
FLOP_CLASSES = ("sdff_rise", "sdff_fall", "dff_asr")

# Bypass order is the bit order of bypass[7:0].
BYPASS = ("u_sram_tbl0", "u_sram_tbl1", "u_sram_tbl2", "u_sram_smp0", "u_sram_smp1", "u_sram_dat0",
          "u_sram_dat1", "u_sram_hdr")
# master: read data, write data, write-side buses in observation order, clock pin
MACRO_PINS = {
    "fakeram7_64x256": ("rd_out", "wd_in", ("wd_in",), "clk"),
    "fakeregfile_128x64": ("rdata_out", "wdata_in", ("wdata_in", "wmask_in"), "wclk"),
    "fakeregfile_64x64": ("rdata_out", "wdata_in", ("wdata_in", "wmask_in"), "wclk"),
}
OBSERVE = {"u_sram_smp0": 32, "u_sram_smp1": 32, "u_sram_tbl0": 16, "u_sram_tbl1": 16, "u_sram_tbl2": 16}

CELLS = {
    "flop": ("SDFHx1_ASAP7_75t_R", {"CLK": "in", "D": "in", "SE": "in", "SI": "in", "QN": "out"}),
    "nor": ("NOR2x1_ASAP7_75t_R", {"A": "in", "B": "in", "Y": "out"}),
    "inv": ("INVx1_ASAP7_75t_R", {"A": "in", "Y": "out"}),
    "or": ("OR2x2_ASAP7_75t_R", {"A": "in", "B": "in", "Y": "out"}),
    "mux": ("AO22x1_ASAP7_75t_R", {"A1": "in", "A2": "in", "B1": "in", "B2": "in", "Y": "out"}),
    "xor": ("XOR2x2_ASAP7_75t_R", {"A": "in", "B": "in", "Y": "out"}),
    "tie": ("TIELOx1_ASAP7_75t_R", {"L": "out"}),
}
DONT_USE = re.compile(r"xp\d|x1p\d")


class Failure(Exception):
    pass


def bracket_escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# CELL CHECKS
def check_cells():
    masters = {master for master, _ in CELLS.values()}
    for master in masters:
        if DONT_USE.search(master):
            raise Failure(f"{master} is a dont-use cell")
    library = liberty.Library(scenes.liberty_files("TT", []), wanted=masters)
    for role, (master, expected) in CELLS.items():
        if master not in library.cells:
            raise Failure(f"{master} is in none of the kit's TT Liberty files")
        found = {name: ("in" if pin.attributes.get("direction") == "input" else "out")
                 for name, pin in liberty.pins(library.cells[master]).items()
                 if pin.attributes.get("direction") in ("input", "output")}
        if found != expected:
            raise Failure(f"{master} has the pins {sorted(found.items())}, expected {sorted(expected.items())}")


# ANALYSIS MODEL
def load_model(path, top):
    netlist = model.Netlist(path, top)
    masters = {master for _, master, _ in netlist.instances if not model.physical_kind(master)}
    library = liberty.Library(scenes.liberty_files("TT", []), wanted=masters)
    missing = masters - set(library.cells)
    types = {}
    for name in sorted(missing):
        macro_path = os.path.join(scenes.PLATFORM, "lib", "NLDM", f"{name}.lib")
        if not os.path.exists(macro_path):
            raise Failure(f"cell type {name} is in no Liberty file")
        widths = model.bus_widths(macro_path)
        for cell_name, cell in liberty.Library([macro_path], wanted={name}).cells.items():
            types[cell_name] = model.classify(cell_name, cell, widths)
    for name, cell in library.cells.items():
        types[name] = model.classify(name, cell, {})
    design = model.Model(netlist, types)
    design.trace_clocks()
    design.trace_chains(design.constants({"test_mode": 1, "scan_en": 1}))
    if design.problems:
        raise Failure(f"{path}: {design.problems[0]}")
    design.number = {name: number for number, (name, _, _) in enumerate(design.instances)}
    return design


def functional_ports(design):
    ports = {}
    for bit, direction in design.port_bits:
        base = bit.split("[")[0]
        if direction != "in" or base in NOT_FUNCTIONAL or base == "scan_in":
            continue
        group = next((prefix for prefix in PORT_GROUPS if bit.startswith(prefix)), None)
        if group is None:
            raise Failure(f"the functional input {bit} is in none of the groups {', '.join(PORT_GROUPS)}")
        ports[design.index[bit]] = (bit, group)
    return ports


# INPUT REGISTERS
# The cone of a D pin stops at flops, latches, clock gates and macros. Reached port bits are
# kept as one integer bit set per net.
def input_registers(design, ports, passthrough):
    order = {net: position for position, net in enumerate(sorted(ports))}
    reached = {}

    # A net met again while its own cone is open closes a loop, which the bypass check
    # reports, so it adds nothing here.
    def cone(start):
        stack = [(start, False)]
        open_nets = set()
        while stack:
            net, expanded = stack.pop()
            if net in reached or (net in open_nets and not expanded):
                continue
            end = design.driver[net]
            if end is None or net < 2:
                reached[net] = 0
                continue
            if end[0] == "port":
                reached[net] = 1 << order[net] if net in ports else 0
                continue
            _, cell, nets = design.instances[end[0]]
            if net in passthrough:
                inputs = [passthrough[net]]
            elif cell.cls in STOP_CLASSES or cell.cls == "tie":
                reached[net] = 0
                continue
            else:
                inputs = [nets[position] for position, (_, direction) in enumerate(cell.pins)
                          if direction == "in" and nets[position] is not None]
            if expanded:
                value = 0
                for other in inputs:
                    value |= reached.get(other, 0)
                reached[net] = value
                open_nets.discard(net)
                continue
            open_nets.add(net)
            stack.append((net, True))
            stack += [(other, False) for other in inputs if other not in reached]
        return reached[start]

    def ports_of(nets):
        bits = 0
        for net in nets:
            bits |= cone(net)
        return [ports[net] for net in sorted(ports) if bits >> order[net] & 1]

    found = []
    for number, (name, cell, nets) in enumerate(design.instances):
        if cell.cls not in FLOP_CLASSES:
            continue
        data = design.pin_net(number, "D")
        if data is None:
            raise Failure(f"the flop {name} has no D connection")
        reached_ports = ports_of([data])
        if reached_ports:
            found.append((name, cell.cls, reached_ports))
    return found, ports_of


# With the bypass on, a macro's read data follow its write data through the AO22.
def bypassed_reads(design):
    passthrough = {}
    for unit in BYPASS:
        number = design.number.get(f"{unit}.u_macro")
        if number is None:
            raise Failure(f"the macro {unit}.u_macro is not in the netlist")
        _, cell, _ = design.instances[number]
        if cell.name not in MACRO_PINS:
            raise Failure(f"{unit}.u_macro is a {cell.name}, which has no pin table")
        read_pin, write_pin, _, _ = MACRO_PINS[cell.name]
        for read, write in zip(cell.buses[read_pin], cell.buses[write_pin]):
            if read.split("[")[1] != write.split("[")[1]:
                raise Failure(f"{unit}.u_macro: {read} pairs with {write}")
            read_net, write_net = design.pin_net(number, read), design.pin_net(number, write)
            if read_net is not None and write_net is not None:
                passthrough[read_net] = write_net
    return passthrough


# NEW REGISTER NAMES
def register_names(path, pieces):
    wanted = []
    if "hold" in pieces:
        wanted.append(("hold", None, "u_test_points.input_hold"))
    if "bypass" in pieces:
        wanted += [("bypass", k, f"u_test_points.bypass[{k}]") for k in range(len(BYPASS))]
    if "observe" in pieces:
        wanted += [("observe", (unit, i), f"{unit}.observe[{i}]") for unit, count in OBSERVE.items()
                   for i in range(count)]
    if path is None:
        return {key: f"{base}$_DFF_P_" for _, key, base in wanted}, "default names"
    if not os.path.exists(path):
        raise Failure(f"the synthesis netlist {path} is missing")
    text = open(path, errors="replace").read()
    flops = {}
    for match in re.finditer(r"^\s*((?:DFF|SDF)\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        name = strip_name(match.group(2))
        # a generate block adds its own name ahead of the register's
        flops[re.sub(r"\.g_\w+\.", ".", name.split("$")[0])] = name
    names = {}
    missing = []
    for _, key, base in wanted:
        if base in flops:
            names[key] = flops[base]
        else:
            missing.append(base)
    if missing:
        raise Failure(f"{path} has no flop for {len(missing)} new registers, {missing[0]} first")
    extra = [base for base in flops if re.match(r"u_test_points\.|u_sram_\w+\.observe\[", base)
             and base not in {item[2] for item in wanted}]
    if extra and len(pieces) == 3:
        raise Failure(f"{path} has test-point flops that the editor does not place: {', '.join(extra[:5])}")
    return names, f"names from {path}"


# EDITING
class Editor:
    def __init__(self, text):
        self.text = text
        self.raw = {strip_name(name): name for name in text.order}
        self.new_nets = []
        self.added = collections.Counter()         # (piece, role, master)
        self.new_instances = []

    def instance(self, plain):
        if plain not in self.raw:
            raise Failure(f"instance {plain} is not in the netlist")
        return self.raw[plain]

    def pin(self, plain, pin):
        entry = self.text.pin(self.instance(plain), pin)
        if entry is None:
            raise Failure(f"pin {plain}/{pin} is not in the netlist")
        return entry

    def net(self, name):
        self.new_nets.append(name)
        return name

    def add(self, piece, role, name, pins):
        master = CELLS[role][0]
        if set(pins) != set(CELLS[role][1]):
            raise Failure(f"{name}: pins {sorted(pins)} do not match {master}")
        raw = escaped(name).rstrip()
        if strip_name(raw) in self.raw:
            raise Failure(f"the new instance {name} is already in the netlist")
        self.raw[strip_name(raw)] = raw
        self.new_instances.append(raw)
        self.text.instances[raw] = [master, [[pin, [net], False] for pin, net in pins.items()]]
        self.added[(piece, role, master)] += 1
        return raw

    def write(self, path):
        with open(path, "w") as out:
            out.write(self.text.header + "\n")
            for statement in self.text.declarations:
                out.write(f" {statement} ;\n")
            for net in self.new_nets:
                out.write(f" wire {escaped(net)};\n")
            for name in self.text.order + self.new_instances:
                master, pins = self.text.instances[name]
                parts = []
                for pin, nets, bus in pins:
                    value = ", ".join(f"{net} " if net.startswith("\\") else net for net in nets)
                    parts.append(f".{pin}({{{value}}})" if bus else f".{pin}({value})")
                label = f"{name} " if name.startswith("\\") else name
                out.write(f" {master} {label} ({', '.join(parts)});\n")
            out.write("endmodule\n")


def raw_net(editor, plain, pin):
    entry = editor.pin(plain, pin)
    if len(entry[1]) != 1:
        raise Failure(f"{plain}/{pin} has {len(entry[1])} nets")
    return entry[1][0]


def bus_entry(editor, design, macro, pin):
    number = design.number.get(macro)
    if number is None:
        raise Failure(f"the macro {macro} is not in the netlist")
    _, cell, _ = design.instances[number]
    if pin not in cell.buses:
        raise Failure(f"the macro {macro} ({cell.name}) has no bus {pin}")
    entry = editor.pin(macro, pin)
    bits = cell.buses[pin]
    if len(entry[1]) != len(bits) or not entry[2]:
        raise Failure(f"{macro}/{pin} has {len(entry[1])} nets for {len(bits)} bits")
    for position, net in enumerate(entry[1]):
        if strip_name(net) != design.names[design.pin_net(number, bits[position])]:
            raise Failure(f"{macro}/{bits[position]}: the netlists disagree on the net")
    width = len(bits)
    return entry, width, (lambda bit: bits.index(f"{pin}[{bit}]"))


def build(arguments, design, text, pieces, names):
    editor = Editor(text)
    report = {}

    # CONTROL FLOPS
    control_clock = raw_net(editor, CONTROL_CLOCK_FROM, "CLK")
    tie = None
    if "hold" in pieces or "bypass" in pieces:
        editor.net("eco_tp_test_mode_n")
        editor.add("control", "inv", "eco_tp_test_mode_inv", {"A": "test_mode", "Y": "eco_tp_test_mode_n"})

    def scan_in_low():
        nonlocal tie
        if tie is None:
            tie = editor.net("eco_tp_scan_in_low")
            editor.add("control", "tie", "eco_tp_scan_in_tie", {"L": tie})
        return tie

    new_flops = []                                 # (plain name, QN net, piece)

    def control_flop(piece, name, stem):
        qn = editor.net(f"eco_tp_{stem}_qn")
        select = editor.net(f"eco_tp_{stem}_select")
        editor.add(piece, "flop", name, {"CLK": control_clock, "D": select, "SE": "scan_en", "SI": "", "QN": qn})
        editor.add(piece, "nor", f"eco_tp_{stem}_nor", {"A": qn, "B": "eco_tp_test_mode_n", "Y": select})
        new_flops.append((name, qn, piece))
        return select

    # INPUT HOLD
    if "hold" in pieces:
        hold = control_flop("hold", names[None], "input_hold")
        capture_scan_en = editor.net("eco_tp_capture_scan_en")
        editor.add("hold", "or", "eco_tp_capture_scan_en_or", {"A": "scan_en", "B": hold, "Y": capture_scan_en})
        ports = functional_ports(design)
        registers, ports_of = input_registers(design, ports, bypassed_reads(design) if "bypass" in pieces else {})
        for name, cls, _ in registers:
            if cls == "dff_asr":
                raise Failure(f"the input register {name} has no SE pin (a flop with set and reset)")
            entry = editor.pin(name, "SE")
            entry[1] = [capture_scan_en]
        report["registers"] = registers

    # BYPASS
    if "bypass" in pieces:
        read_nets = {}
        for k, unit in enumerate(BYPASS):
            macro = f"{unit}.u_macro"
            number = design.number.get(macro)
            if number is None:
                raise Failure(f"the macro {macro} is not in the netlist")
            master = design.instances[number][1].name
            if master not in MACRO_PINS:
                raise Failure(f"{macro} is a {master}, which has no pin table")
            read_pin, write_pin, _, _ = MACRO_PINS[master]
            select = control_flop("bypass", names[k], f"bypass_{k}")
            select_n = editor.net(f"eco_tp_bypass_{k}_select_n")
            editor.add("bypass", "inv", f"eco_tp_bypass_{k}_inv", {"A": select, "Y": select_n})
            read, width, position = bus_entry(editor, design, macro, read_pin)
            write, write_width, write_position = bus_entry(editor, design, macro, write_pin)
            if width != write_width:
                raise Failure(f"{macro}: {read_pin} has {width} bits, {write_pin} {write_width}")
            for bit in range(width):
                old = read[1][position(bit)]
                loads = design.loads[design.index[strip_name(old)]]
                if not loads:
                    raise Failure(f"{macro}/{read_pin}[{bit}] ({strip_name(old)}) has no load")
                read_nets[design.index[strip_name(old)]] = f"{macro}/{read_pin}[{bit}]"
                fresh = editor.net(f"eco_tp_{unit}_rd_{bit}")
                read[1][position(bit)] = fresh
                editor.add("bypass", "mux", f"eco_tp_{unit}_bypass_{bit}",
                           {"A1": select, "A2": write[1][write_position(bit)], "B1": select_n, "B2": fresh, "Y": old})
        loops = combinational_loops(design, read_nets)
        if loops:
            raise Failure(f"{len(loops)} bypass paths close a combinational loop, {loops[0]} first")

    # OBSERVATION
    if "observe" in pieces:
        for unit, count in OBSERVE.items():
            macro = f"{unit}.u_macro"
            number = design.number.get(macro)
            if number is None:
                raise Failure(f"the macro {macro} is not in the netlist")
            _, cell, _ = design.instances[number]
            _, _, write_side, clock_pin = MACRO_PINS[cell.name]
            leaves = []
            for pin in write_side:
                entry, width, position = bus_entry(editor, design, macro, pin)
                leaves += [entry[1][position(bit)] for bit in range(width)]
            if len(leaves) != 8 * count:
                raise Failure(f"{macro}: {len(leaves)} write-side bits for {count} observation flops")
            clock = raw_net(editor, macro, clock_pin)
            for i in range(count):
                stem = f"eco_tp_{unit}_observe_{i}"
                level = leaves[8 * i:8 * i + 8]
                step = 0
                while len(level) > 1:
                    following = []
                    for a, b in zip(level[0::2], level[1::2]):
                        out = editor.net(f"{stem}_x{step}" if len(level) > 2 else f"{stem}_d")
                        editor.add("observe", "xor", f"{stem}_xor{step}", {"A": a, "B": b, "Y": out})
                        following.append(out)
                        step += 1
                    level = following
                qn = editor.net(f"{stem}_qn")
                name = names[(unit, i)]
                enable = "scan_en"
                # An observation flop whose write-side bits come from a functional input
                # is an input register too.
                if "hold" in pieces:
                    from_ports = ports_of([design.index[strip_name(net)] for net in leaves[8 * i:8 * i + 8]])
                    if from_ports:
                        enable = capture_scan_en
                        report["registers"].append((name, "sdff_rise", from_ports))
                editor.add("observe", "flop", name, {"CLK": clock, "D": level[0], "SE": enable, "SI": "", "QN": qn})
                new_flops.append((name, qn, "observe"))

    if "hold" in pieces:
        editor.added[("hold", "SE pins rewired", "-")] = len(report["registers"])

    # SCAN PINS
    lengths = None
    if arguments.scan_in_low:
        low = scan_in_low()
        for name, _, _ in new_flops:
            editor.pin(name, "SI")[1] = [low]
    else:
        lengths = stitch(arguments, design, editor, new_flops)
    report["flops"] = new_flops
    return editor, report, lengths


def combinational_loops(design, read_nets):
    # A write-data cone that reaches the macro's own read data would loop through the AO22.
    loops = []
    for number, (name, cell, nets) in enumerate(design.instances):
        if cell.cls != "macro":
            continue
        for pin, direction in cell.pins:
            if direction != "in" or not re.match(r"(wd_in|wdata_in)\[", pin):
                continue
            start = design.pin_net(number, pin)
            seen = set()
            stack = [start]
            while stack:
                net = stack.pop()
                if net is None or net in seen:
                    continue
                seen.add(net)
                if net in read_nets:
                    loops.append(f"{name}/{pin} from {read_nets[net]}")
                    break
                end = design.driver[net]
                if end is None or end[0] == "port":
                    continue
                _, driver_cell, driver_nets = design.instances[end[0]]
                if driver_cell.cls == "comb":
                    stack += [driver_nets[p] for p, (_, d) in enumerate(driver_cell.pins) if d == "in"]
    return loops


# CHAIN ORDER
# New flops go one at a time to the chain that is shortest at that moment, after its last cell,
# so the lengths stay within one flop. A chain whose last cell is not a clk rising-edge flop is
# skipped to avoid a clock crossing.
def stitch(arguments, design, editor, new_flops):
    lengths = {chain: sum(kind == "flop" for _, kind, _, _ in cells) for chain, cells in design.chains.items()}
    usable = [chain for chain, cells in sorted(design.chains.items())
              if cells and cells[-1][1] == "flop" and design.domains.get(cells[-1][0]) == ("clk", "rise")]
    if not usable:
        raise Failure("no chain ends in a clk rising-edge flop")
    appended = collections.defaultdict(list)
    for name, qn, _ in new_flops:
        chain = min(usable, key=lambda c: (lengths[c], c))
        appended[chain].append((name, qn, lengths[chain]))
        lengths[chain] += 1

    for chain, flops in sorted(appended.items()):
        end = design.driver[design.index[f"scan_out[{chain}]"]]
        if end is None or end[0] == "port":
            raise Failure(f"scan_out[{chain}] is not driven by a cell")
        name, cell, _ = design.instances[end[0]]
        if cell.unary is None:
            raise Failure(f"scan_out[{chain}] is driven by {name} ({cell.name}), not a buffer or an inverter")
        entry = editor.pin(name, cell.unary[0])
        previous = entry[1][0]
        for flop, qn, _ in flops:
            editor.pin(flop, "SI")[1] = [previous]
            previous = qn
        entry[1] = [previous]

    if arguments.chains_out:
        problems = model.compare_chains(design, model.read_chain_file(arguments.chains_in))
        if problems:
            raise Failure(f"{arguments.chains_in} does not match the netlist: {problems[0]}")
        rows = collections.defaultdict(list)
        with open(arguments.chains_in, newline="") as file:
            reader = csv.DictReader(file, delimiter="\t")
            fields = reader.fieldnames
            for row in reader:
                rows[int(row["chain"])].append(row)
        for chain, flops in appended.items():
            for name, _, position in flops:
                rows[chain].append({**{key: "" for key in fields}, "chain": str(chain), "position": str(position),
                                    "instance": bracket_escaped(name), "kind": "flop", "domain": "clk rise"})
        with open(arguments.chains_out, "w") as out:
            out.write("\t".join(fields) + "\n")
            for chain in sorted(rows):
                for row in rows[chain]:
                    out.write("\t".join(row[key] or "" for key in fields) + "\n")
    return lengths


# OUTPUT
def check_drivers(editor, design, path):
    outputs = {}
    for _, cell, _ in design.instances:
        outputs[cell.name] = {pin for pin, direction in cell.pins if direction == "out"}
        for bus, bits in cell.buses.items():
            if any(design_direction == "out" for pin, design_direction in cell.pins if pin in bits):
                outputs[cell.name].add(bus)
    for role, (master, pins) in CELLS.items():
        outputs[master] = {pin for pin, direction in pins.items() if direction == "out"}
    drivers = {}
    for name in editor.text.order + editor.new_instances:
        master, pins = editor.text.instances[name]
        if model.physical_kind(master):
            continue
        for pin, nets, _ in pins:
            if pin not in outputs.get(master, ()):
                continue
            for net in nets:
                if net in drivers:
                    raise Failure(f"{path}: net {strip_name(net)} has two drivers, {strip_name(drivers[net])} "
                                  f"and {strip_name(name)}/{pin}")
                drivers[net] = f"{name}/{pin}"


def main():
    parser = argparse.ArgumentParser(description="Add the coverage test points to a flat scan netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ragwort_dbp")
    parser.add_argument("--patched", "--synthesis", dest="synthesis",
                        help="patched synthesis netlist, for the new registers' names")
    parser.add_argument("--input-hold", action="store_true")
    parser.add_argument("--bypass", action="store_true")
    parser.add_argument("--observe", action="store_true")
    parser.add_argument("--output", required=True)
    parser.add_argument("--input-registers")
    parser.add_argument("--summary")
    parser.add_argument("--chains-in")
    parser.add_argument("--chains-out", help="the chain order file extended with the new flops")
    parser.add_argument("--scan-in-low", action="store_true",
                        help="tie the new flops' SI low instead of stitching them after the chain ends")
    arguments = parser.parse_args()
    pieces = {piece for piece, on in (("hold", arguments.input_hold), ("bypass", arguments.bypass),
                                      ("observe", arguments.observe)) if on}
    if not pieces:
        parser.error("choose at least one of --input-hold, --bypass and --observe")
    if bool(arguments.chains_in) != bool(arguments.chains_out):
        parser.error("--chains-in and --chains-out go together")
    if arguments.scan_in_low and arguments.chains_out:
        parser.error("--scan-in-low leaves the chains as they are, so there is no chain order to write")

    try:
        check_cells()
        names, source = register_names(arguments.synthesis, pieces)
        design = load_model(arguments.netlist, arguments.top)
        text = NetlistText(arguments.netlist)
        if set(map(strip_name, text.order)) != {name for name, _, _ in design.netlist.instances}:
            raise Failure("the two readers of the netlist disagree on its instances")
        editor, report, lengths = build(arguments, design, text, pieces, names)
        check_drivers(editor, design, arguments.output)
        editor.write(arguments.output)
    except (Failure, model.Failure, KeyError, ValueError, OSError) as error:
        print(f"eco test points: FAIL ({error})")
        return 1

    print(f"eco test points: {', '.join(sorted(pieces))} into {arguments.output} ({source})")
    lines = ["piece\trole\tcell\tcount"]
    for (piece, role, master), count in sorted(editor.added.items()):
        lines.append(f"{piece}\t{role}\t{master}\t{count}")
        print(f"  {piece:8} {role:16} {master:22} {count}")
    cells = sum(count for (_, role, _), count in editor.added.items() if role != "SE pins rewired")
    print(f"  cells added: {cells}, new flops: {len(report['flops'])}, new nets: {len(editor.new_nets)}")
    if "registers" in report:
        registers = report["registers"]
        groups = collections.Counter(group for _, _, reached in registers for group in {g for _, g in reached})
        line = ", ".join(f"{group} {groups[group]}" for group in PORT_GROUPS)
        print(f"  input registers: {len(registers)} ({line}; a register reached from two groups counts in both)")
        lines.append(f"# input registers: {len(registers)} ({line})")
        if arguments.input_registers:
            with open(arguments.input_registers, "w") as out:
                out.write("# instance\tport groups\tfunctional input bits in the D cone\n")
                for name, _, reached in registers:
                    reached_groups = sorted({group for _, group in reached}, key=PORT_GROUPS.index)
                    out.write(f"{name}\t{' '.join(reached_groups)}\t{model.compress([bit for bit, _ in reached])}\n")
    if lengths:
        print(f"  chains: {min(lengths.values())} to {max(lengths.values())} flops "
              f"({' '.join(str(lengths[c]) for c in sorted(lengths))})")
    if arguments.summary:
        with open(arguments.summary, "w") as out:
            out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
