#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty
from scan_chains import Cells, Design, Failure, Netlist, plain, read_report

TEST_PORTS = {"clk", "reg_clk", "tck", "rst_n", "reg_rst_n", "trst_n", "tms", "tdi", "test_mode", "scan_en"}
CAPTURE_CLOCKS = ("clk", "reg_clk")
MACROS = ["tbl0", "tbl1", "tbl2", "smp0", "smp1", "dat0", "dat1", "hdr"]
MACRO_PINS = {"fakeram7_64x256": ("wd_in", "rd_out"), "fakeregfile_128x64": ("wdata_in", "rdata_out"),
              "fakeregfile_64x64": ("wdata_in", "rdata_out")}
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
HOLD = re.compile(r"^u_test_points\.input_hold\$")
BYPASS = re.compile(r"^u_test_points\.bypass\[([0-7])\]\$")

# Scenarios: whether clk and reg_clk pulse once, test_mode at that pulse, input_hold and the
# bypass bits. Scenarios 3 and 4 load the same bits but for the controls, and must unload alike.
SCENARIOS = [
    ("shift only", False, 1, None, None),
    ("hold, bypass 55", True, 1, 1, 0x55),
    ("hold, bypass aa", True, 1, 1, 0xAA),
    ("test_mode 0, controls set", True, 0, 1, 0xFF),
    ("test_mode 0, controls clear", True, 0, 0, 0x00),
]


def escaped(name):
    return f"\\{name} "


# NETLIST
def design_of(arguments, held):
    if not os.path.exists(arguments.netlist):
        raise Failure(f"netlist {arguments.netlist} is missing")
    netlist = Netlist(arguments.netlist, arguments.top)
    masters = {master for master, _ in netlist.instances.values()}
    cells = Cells(liberty.Library(arguments.liberty, wanted=masters))
    return netlist, Design(netlist, cells, held)


def trace_chain(design, chain):
    """Stages from scan_in to scan_out. A stage's value is the bit on its data pin at the edge,
    which is the register's value in the RTL. step is the inversion from the value of the stage
    before (or scan_in) to the stage's data pin, and the second value the inversion from the
    last stage's value to scan_out."""
    scan_in, net, parts = f"scan_in[{chain}]", f"scan_out[{chain}]", []
    for _ in range(100000):
        kind, pin = design.driver(net)
        if kind == "port":
            if pin != scan_in:
                raise Failure(f"scan_out[{chain}] traces back to {pin}, not {scan_in}")
            break
        if kind == "assign":
            net = pin
            continue
        master, _ = design.netlist.instances[kind]
        if design.cells.view(master)["storage"] is not None:
            stage = design.storage_stage(kind, pin)
            parts.append(("stage", stage))
            net = stage["shift_from"]
        else:
            net, flips = design.follow_combinational(kind, pin)
            parts.append(("logic", flips))
    else:
        raise Failure(f"scan_out[{chain}] does not reach a port")
    stages, polarity = [], False
    for part in reversed(parts):
        if part[0] == "logic":
            polarity ^= part[1]
        else:
            stage = part[1]
            stages.append(dict(stage, step=polarity))
            polarity = stage["inverts"]
    return stages, polarity


def registers_fed(design, start):
    """Flops whose D pin is reached from the start nets through logic alone."""
    netlist = design.netlist
    seen, queue, found = set(start), collections.deque(start), set()
    assigned = collections.defaultdict(list)
    for target, source in netlist.assigns:
        assigned[source].append(target)
    while queue:
        net = queue.popleft()
        for target in assigned.get(net, []):
            if target not in seen:
                seen.add(target)
                queue.append(target)
        for name in set(design.loads.get(net, [])):
            if name is None:
                continue
            master, pins = netlist.instances[name]
            view = design.cells.view(master)
            if view["storage"] is not None:
                if view["storage"].kind == "ff" and net in pins.get("D", []):
                    found.add(name)
                continue
            if view["gate"] is not None:
                continue
            for pin in view["outputs"]:
                for out in pins.get(pin, []):
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
    return found


def input_registers(design):
    """Flops whose D pin is reached from a functional input."""
    netlist = design.netlist
    return registers_fed(design, [net for port, direction in netlist.ports.items() if direction == "input"
                                  and port not in TEST_PORTS and not port.startswith("scan_in") for net in netlist.bits(port)])


def macro_fed(design):
    """Flops whose D pin is reached from the read pins of a macro."""
    start = [net for master, pins in design.netlist.instances.values() if master in MACRO_PINS
             for net in pins.get(MACRO_PINS[master][1], [])]
    return registers_fed(design, start)


def controls(netlist):
    found = {}
    for name in netlist.instances:
        if HOLD.match(name):
            found["hold"] = name
        elif match := BYPASS.match(name):
            found[int(match[1])] = name
    missing = [key for key in ["hold", *range(8)] if key not in found]
    if missing:
        raise Failure(f"the netlist lacks the test point flops {missing}")
    return found


def bypass_muxes(design, flops, problems):
    """{macro: [(bit, mux instance, macro instance, write pin, read pin)]}, checked against the
    structure of the change."""
    netlist = design.netlist
    muxes = {}
    for k, macro in enumerate(MACROS):
        found = [name for name, (master, _) in netlist.instances.items()
                 if name.startswith(f"u_sram_{macro}.") and master in MACRO_PINS]
        if len(found) != 1:
            raise Failure(f"{len(found)} macros under u_sram_{macro}")
        instance = found[0]
        master, pins = netlist.instances[instance]
        write_pin, read_pin = MACRO_PINS[master]
        writes, reads = pins[write_pin][::-1], pins[read_pin][::-1]
        select, inverted = through_buffers(design, pins_of(netlist, flops[k])["D"][0])
        if inverted:
            problems.append(f"the D pin of bypass[{k}] is the inverse of its select")
        muxes[macro] = []
        for bit, net in enumerate(reads):
            loads = [name for name in set(design.loads.get(net, [])) if name is not None]
            if len(loads) != 1 or not loads[0].startswith("eco_tp_") or not netlist.instances[loads[0]][0].startswith("AO22"):
                problems.append(f"{macro} {read_pin}[{bit}] drives {loads[:3]}, not one eco_tp_ AO22")
                continue
            mux = loads[0]
            mux_pins = pins_of(netlist, mux)
            # Buffers that the layout adds on the selects and write pins are followed.
            found = {pin: through_buffers(design, mux_pins[pin][0]) for pin in ("A1", "A2", "B1")}
            if mux_pins["B2"] != [net] or found["A2"] != through_buffers(design, writes[bit]) \
                    or found["A1"] != (select, False) or found["B1"] != (select, True):
                problems.append(f"{mux}: A1, A2, B1 and B2 come from {found['A1']}, {found['A2']}, {found['B1']} and "
                                f"{mux_pins['B2']}; expected the select of bypass[{k}] ({select}), {write_pin}[{bit}], "
                                f"the inverse of the select and {read_pin}[{bit}] of {instance}")
            muxes[macro].append((bit, mux, instance, write_pin, read_pin))
    return muxes


def pins_of(netlist, name):
    return netlist.instances[name][1]


def through_buffers(design, net):
    """The net before any buffers that drive it, and whether an odd number of inverters lies between."""
    inverts = False
    for _ in range(100):
        name = design.drivers.get(net, ("port", ""))[0]
        if name in ("port", "assign"):
            break
        master, pins = design.netlist.instances[name]
        view = design.cells.view(master)
        if view["storage"] is not None or view["gate"] is not None or len(view["inputs"]) != 1:
            break
        function = next(iter(view["outputs"].values())).replace(" ", "").strip("()")
        if function not in (view["inputs"][0], "!" + view["inputs"][0]):
            break
        inverts ^= function.startswith("!")
        net = pins[view["inputs"][0]][0]
    return net, inverts


# SHIFT MODEL
# Every clock port pulses high together from a low rest in shift, and clk and reg_clk alone
# in the capture pulse. A value is None where it is not known.
def pulse(stages, state, source, clocks, loads):
    def settle(high):
        value = source
        for index, stage in enumerate(stages):
            level = high and stage["clock"] in clocks
            if stage["kind"] == ("open_high" if level else "open_low"):
                state[index] = flip(value, stage["step"])
            value = state[index]

    def capture(edge):
        before = [source] + state[:-1]
        for index, stage in enumerate(stages):
            if stage["kind"] == edge and stage["clock"] in clocks:
                state[index] = loads(index, flip(before[index], stage["step"]), state[index])

    settle(False)
    capture("rise")
    settle(True)
    capture("fall")
    settle(False)


def flip(value, inverts):
    if value is None:
        return None
    if isinstance(value, tuple):
        return (value[0], value[1] ^ inverts)
    return value ^ inverts


def load_plan(stages, length, wanted, rng):
    """scan_in bits, shifted in at pulses 0 to length-1, that leave wanted in each flop, and
    the state of every stage after them."""
    tokens = [None] * len(stages)
    for cycle in range(length):
        pulse(stages, tokens, (cycle, False), ("clk", "reg_clk", "tck"), lambda index, value, old: value)
    bits = [None] * length
    for index, stage in enumerate(stages):
        if stage["kind"] in ("rise", "fall") and wanted[index] is not None:
            if tokens[index] is None:
                raise Failure(f"{stage['name']} loads no bit in {length} shift cycles")
            cycle, inverts = tokens[index]
            bit = wanted[index] ^ inverts
            if bits[cycle] not in (None, bit):
                raise Failure(f"two flops load from shift cycle {cycle}")
            bits[cycle] = bit
    bits = [rng.randint(0, 1) if bit is None else bit for bit in bits]
    state = [None if token is None else bits[token[0]] ^ token[1] for token in tokens]
    return bits, state


def unload_plan(stages, length, out_inverts):
    """(stage, inversion) seen on scan_out before each of length pulses."""
    state = [(index, False) for index in range(len(stages))]
    seen = []
    for _ in range(length):
        last = state[-1]
        seen.append((last[0], last[1] ^ out_inverts) if last else None)
        pulse(stages, state, None, ("clk", "reg_clk", "tck"), lambda index, value, old: value)
    return seen


# PREPARE
def prepare(arguments):
    problems = []
    netlist, design = design_of(arguments, {"test_mode": 1, "scan_en": 1})
    if design.unmodelled - set(MACRO_PINS):
        print(f"note: no Liberty for {', '.join(sorted(design.unmodelled - set(MACRO_PINS)))}")
    flops = controls(netlist)
    held = input_registers(design)
    muxes = bypass_muxes(design, flops, problems)

    # Chain order is taken from the chain file, and the inversions from the netlist trace.
    report = read_report(arguments.chains)
    if sorted(report) != list(range(arguments.chains_count)):
        raise Failure(f"{arguments.chains} lists chains {sorted(report)}")
    traced, chains = {}, {}
    for chain in range(arguments.chains_count):
        stages, out_inverts = trace_chain(design, chain)
        traced.update({stage["name"]: stage for stage in stages})
        rows = report[chain]
        names = [plain(row["instance"]) for row in rows]
        netlist_names = [stage["name"] for stage in stages]
        if names != netlist_names:
            place = next((i for i, pair in enumerate(zip(names, netlist_names)) if pair[0] != pair[1]),
                         min(len(names), len(netlist_names)))
            problems.append(f"chain {chain} position {place}: the chain file has "
                            f"{names[place] if place < len(names) else 'no cell'}, the netlist "
                            f"{netlist_names[place] if place < len(netlist_names) else 'no cell'}")
        chains[chain] = (names, out_inverts)
    for name in {name for names, _ in chains.values() for name in names} - set(traced):
        raise Failure(f"{name} of the chain file is on no traced chain")

    # An input register that follows a synchronizer's first stage in its chain keeps the
    # plain scan enable, so that the first stage feeds no second flop in capture.
    first_stage = re.compile(r"(^|[./])meta(\$|_reg|\[|$)")
    after_first_stage = set()
    for names, _ in chains.values():
        for before, name in zip(names, names[1:]):
            if name in held and first_stage.search(before):
                after_first_stage.add(name)
    held = [name for name in held if name not in after_first_stage] if isinstance(held, list) else held - after_first_stage
    print(f"test points: {len(after_first_stage)} input registers after a synchronizer first stage keep the plain scan enable")

    # Every input register takes its scan enable from one net, through buffers alone, that
    # no other flop takes it from and that shift holds at 1.
    sources = {}
    for name, (master, pins) in netlist.instances.items():
        if pins.get("SE"):
            sources[name] = through_buffers(design, pins["SE"][0])
    enables = collections.Counter(sources.get(name, ("none", False)) for name in held)
    if len(enables) != 1:
        problems.append(f"the input registers take their scan enable from {len(enables)} nets: {list(enables)[:3]}")
    capture_net, inverted = enables.most_common(1)[0][0] if enables else (None, False)
    others = sorted(name for name, source in sources.items() if name not in held and source[0] == capture_net)
    if others:
        problems.append(f"{len(others)} flops that are no input registers share their scan enable, {others[0]} among them")
    if inverted or capture_net in netlist.bits("scan_en") or design.values.get(capture_net) != 1:
        problems.append(f"the input registers' scan enable {capture_net} is not a net of its own that shift holds at 1")

    stages_of = {chain: [traced[name] for name in names] for chain, (names, _) in chains.items()}
    length = max(len(stages) for stages in stages_of.values()) + 2
    rng = random.Random(arguments.seed)
    common = {name: rng.randint(0, 1) for name in traced}
    inputs = {port: rng.getrandbits(len(netlist.bits(port))) for port, direction in sorted(netlist.ports.items())
              if direction == "input" and port not in TEST_PORTS and not port.startswith("scan_in")}
    role = {flops["hold"]: "hold", **{flops[k]: k for k in range(8)}}

    scenarios, changed = [], 0
    for number, (title, capture, test_mode, hold, bypass) in enumerate(SCENARIOS):
        values = {name: rng.randint(0, 1) for name in traced} if number < 3 else dict(common)
        for name, what in role.items():
            if what == "hold" and hold is not None:
                values[name] = hold
            elif what != "hold" and bypass is not None:
                values[name] = (bypass >> what) & 1
        loads, unloads = [], []
        for chain, (names, out_inverts) in chains.items():
            stages = stages_of[chain]
            wanted = [values[name] if stage["kind"] in ("rise", "fall") else None
                      for name, stage in zip(names, stages)]
            bits, state = load_plan(stages, length, wanted, rng)
            loads.append("".join(str(bit) for bit in bits))
            before = list(state)
            if capture:
                def capture_load(index, value, old, names=names):
                    if names[index] in role:
                        return old if test_mode else 0
                    if names[index] in held and test_mode and hold:
                        return value
                    return None
                pulse(stages, state, None, CAPTURE_CLOCKS, capture_load)
                if test_mode and hold:
                    changed += sum(names[i] in held and state[i] is not None and state[i] != before[i]
                                   for i in range(len(stages)))
            expected = []
            for entry in unload_plan(stages, length, out_inverts):
                if entry is None or state[entry[0]] is None or stages[entry[0]]["kind"] not in ("rise", "fall"):
                    expected.append("x")
                elif number >= 3 and names[entry[0]] not in role:
                    expected.append("x")
                else:
                    expected.append(str(state[entry[0]] ^ entry[1]))
            unloads.append("".join(expected))
        selects = sum(values[flops[k]] << k for k in range(8)) if test_mode else 0
        scenarios.append((title, capture, test_mode, selects, loads, unloads))

    # The test_mode 0 scenarios are compared bit for bit but for flops that load macro read
    # data: the macros keep what earlier scenarios wrote, so they read differently. The bypass
    # muxes before those flops are checked against the macro read pins instead.
    fed = macro_fed(design)
    inert_masks = []
    for chain, (names, out_inverts) in chains.items():
        plan = unload_plan(stages_of[chain], length, out_inverts)
        inert_masks.append("".join("1" if entry and stages_of[chain][entry[0]]["kind"] in ("rise", "fall")
                                   and names[entry[0]] not in fed else "0" for entry in plan))

    # names seen on scan_out, for the messages
    seen_names = []
    for chain, (names, out_inverts) in chains.items():
        plan = unload_plan(stages_of[chain], length, out_inverts)
        seen_names.append([names[entry[0]] if entry else "" for entry in plan])

    write_bench(arguments.out, f"{arguments.netlist} and {arguments.chains}", netlist, length, scenarios, seen_names,
                inert_masks, muxes, inputs)
    held_names = sorted(held)
    with open(os.path.join(arguments.out, "input_registers.txt"), "w") as file:
        file.write("".join(name + "\n" for name in held_names))
    domains = collections.Counter(traced[name]["clock"] for name in held if name in traced)
    print(f"test points: {len(held)} input registers ({', '.join(f'{n} on {c}' for c, n in sorted(domains.items()))}), "
          f"{sum(len(m) for m in muxes.values())} bypass muxes, {length} shift cycles, {len(fed)} flops after macros; "
          f"the held captures change {changed} input register bits")
    for problem in problems[:10]:
        print(f"structure: {problem}")
    with open(os.path.join(arguments.out, "structure.txt"), "w") as file:
        file.write("".join(problem + "\n" for problem in problems))
    return 0


def write_bench(folder, source, netlist, length, scenarios, seen_names, inert_masks, muxes, inputs):
    os.makedirs(folder, exist_ok=True)
    lines = [f"// Generated by checks/test_points.py from {source}; do not edit.",
             f"localparam int CHAINS = 16;", f"localparam int SHIFT = {length};",
             f"localparam int SCENARIOS = {len(scenarios)};", ""]
    for port, direction in sorted(netlist.ports.items()):
        width = len(netlist.bits(port))
        span = f"[{width - 1}:0] " if netlist.ranges.get(port) else ""
        if direction == "input" and port in inputs:
            lines.append(f"logic {span}{port} = {width}'h{inputs[port]:x};")
        elif direction == "output" and port != "scan_out":
            lines.append(f"wire {span}{port};")
    lines.append("")
    lines.append("string scenario_titles [SCENARIOS] = '{" + ", ".join(f'"{s[0]}"' for s in scenarios) + "};")
    lines.append("bit scenario_capture [SCENARIOS] = '{" + ", ".join(str(int(s[1])) for s in scenarios) + "};")
    lines.append("bit scenario_test_mode [SCENARIOS] = '{" + ", ".join(str(s[2]) for s in scenarios) + "};")
    lines.append("bit [7:0] scenario_selects [SCENARIOS] = '{" + ", ".join(f"8'h{s[3]:02x}" for s in scenarios) + "};")
    for key, index in (("load_bits", 4), ("unload_bits", 5)):
        rows = ",\n  ".join("'{" + ", ".join(f'"{text}"' for text in s[index]) + "}" for s in scenarios)
        lines.append(f"string {key} [SCENARIOS][CHAINS] = '{{\n  {rows}}};")
    lines.append("string inert_masks [CHAINS] = '{\n  " + ",\n  ".join(f'"{mask}"' for mask in inert_masks) + "};")
    lines.append("string unload_names [CHAINS][SHIFT] = '{\n  " + ",\n  ".join(
        "'{" + ", ".join(f'"{name}"' for name in names) + "}" for names in seen_names) + "};")
    lines.append("")
    lines.append("ragwort_dbp dut (")
    lines.append(",\n".join(f"  .{port}({port})" for port in sorted(netlist.ports)))
    lines.append(");")
    lines.append("")
    lines.append("// Each mux shows its macro's write pin while its select is on, and its read pin otherwise.")
    lines.append("task automatic check_bypass(input bit [7:0] selects);")
    for k, macro in enumerate(MACROS):
        for bit, mux, instance, write_pin, read_pin in muxes[macro]:
            out = f"dut.{escaped(mux)}.Y"
            write = f"dut.{escaped(instance)}.{write_pin}[{bit}]"
            read = f"dut.{escaped(instance)}.{read_pin}[{bit}]"
            lines.append(f"  bypass_bit(\"{macro}\", {bit}, selects[{k}], {out}, {write}, {read});")
    lines.append("endtask")
    with open(os.path.join(folder, "test_points.svh"), "w") as file:
        file.write("\n".join(lines) + "\n")


# BAD INPUTS
def tie_select(arguments):
    """A copy of the netlist with the select of one bypass tied to 1 at every load."""
    with open(arguments.netlist, errors="replace") as file:
        text = file.read()
    flop = re.search(r"\\u_test_points\.bypass\[%d\]\S*\s*\((.*?)\);" % arguments.bypass, text, re.S)
    if not flop:
        raise Failure(f"no flop u_test_points.bypass[{arguments.bypass}] in {arguments.netlist}")
    data = re.search(r"\.D\s*\(\s*(\\\S+\s|[\w$\[\]]+)\s*\)", flop[1])
    if not data:
        raise Failure(f"no D pin on u_test_points.bypass[{arguments.bypass}]")
    net = data[1].strip()
    pattern = re.compile(r"\.(\w+)\s*\(\s*" + re.escape(net) + (r"\s" if net.startswith("\\") else r"(?![\w$\[])") + r"\s*\)")
    count = 0

    def tie(match):
        nonlocal count
        if match[1] in OUTPUT_PINS:
            return match[0]
        count += 1
        return f".{match[1]}(1'b1)"

    text = pattern.sub(tie, text)
    if count < 2:
        raise Failure(f"the select {net} of bypass[{arguments.bypass}] has {count} loads")
    with open(arguments.out, "w") as file:
        file.write(text)
    print(f"tie-select: {count} loads of {net} (bypass[{arguments.bypass}]) tied to 1 in {arguments.out}")
    return 0


def swap(arguments):
    """A copy of the chain file with two input registers of one chain swapped."""
    _, design = design_of(arguments, {"test_mode": 1, "scan_en": 1})
    held = input_registers(design)
    with open(arguments.chains, newline="") as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    fields = list(rows[0].keys())
    by_chain = collections.defaultdict(list)
    for index, row in enumerate(rows):
        if plain(row["instance"]) in held and row["kind"] == "flop":
            by_chain[row["chain"]].append(index)
    chain = next((chain for chain, found in sorted(by_chain.items()) if len(found) >= 2), None)
    if chain is None:
        raise Failure("no chain holds two input registers")
    first, second = by_chain[chain][0], by_chain[chain][-1]
    rows[first]["instance"], rows[second]["instance"] = rows[second]["instance"], rows[first]["instance"]
    with open(arguments.out, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"swapped: {plain(rows[first]['instance'])} {plain(rows[second]['instance'])} (chain {chain})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("prepare", "swap"):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--top", default="ragwort_dbp")
        command.add_argument("--chains", required=True, help="chain, position, instance, kind, domain")
        command.add_argument("--liberty", nargs="+", required=True)
        command.add_argument("--out", required=True)
    commands.choices["prepare"].add_argument("--chains-count", type=int, default=16)
    commands.choices["prepare"].add_argument("--seed", type=int, default=1)
    command = commands.add_parser("tie-select")
    command.add_argument("--netlist", required=True)
    command.add_argument("--bypass", type=int, required=True)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        return {"prepare": prepare, "swap": swap, "tie-select": tie_select}[arguments.command](arguments)
    except (Failure, KeyError, ValueError, OSError) as error:
        print(f"test-points {arguments.command}: FAIL ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
