#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from model import Failure, ModelFile  # noqa: E402
import stil  # noqa: E402

MODELS = ("sa0", "sa1", "str", "stf")
GROUPS = {"stuck": ("sa0", "sa1"), "transition": ("str", "stf")}
CLASSES = ("DS", "DI", "PD", "AU", "UD", "ND", "BD")
CAUSES = ("-", "tied", "unused", "blocked", "redundant", "aborted", "not_modelled", "macro_read", "x_input",
          "scan_path", "clock_tree", "port_in", "port_out")
TARGETS = {"stuck": ("atpg_stuck_coverage", 98.0), "transition": ("atpg_transition_coverage", 90.0)}
FIELDS = ("id", "model", "instance", "pin", "celltype", "class", "cause", "pattern", "clock", "observed", "rep")
WORST_TOGGLES = 10


class Fault:
    __slots__ = ("id", "model", "instance", "pin", "celltype", "cls", "cause", "pattern", "clock", "observed", "rep")


# INPUTS
def read_faults(path):
    faults = []
    with open(path) as file:
        header = None
        for number, line in enumerate(file, start=1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = text.split("\t")
            if header is None:
                if tuple(field.strip() for field in fields) != FIELDS:
                    raise Failure(f"{path} line {number}: the header must be {' '.join(FIELDS)}")
                header = fields
                continue
            if len(fields) != len(FIELDS):
                raise Failure(f"{path} line {number}: {len(fields)} fields, expected {len(FIELDS)}: {text[:100]}")
            fault = Fault()
            (fault.id, fault.model, fault.instance, fault.pin, fault.celltype, fault.cls, fault.cause,
             pattern, fault.clock, fault.observed, fault.rep) = [field.strip() for field in fields]
            problem = None
            if fault.model not in MODELS:
                problem = f"model {fault.model!r}"
            elif fault.cls not in CLASSES:
                problem = f"class {fault.cls!r}"
            elif fault.cause not in CAUSES:
                problem = f"cause {fault.cause!r}"
            elif pattern != "-" and not pattern.isdigit():
                problem = f"pattern {pattern!r}"
            elif fault.clock not in ("-", "clk", "reg_clk", "tck"):
                problem = f"clock {fault.clock!r}"
            elif not fault.id or not fault.rep or any(not field for field in fields):
                problem = "an empty field"
            if problem:
                raise Failure(f"{path} line {number}: cannot read {problem}: {text[:100]}")
            fault.pattern = None if pattern == "-" else int(pattern)
            faults.append((number, fault))
    if header is None:
        raise Failure(f"{path}: no header line")
    return faults


def read_pending(path):
    keys = {}
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 1)
            if len(fields) != 2 or not re.fullmatch(r"[A-Za-z0-9_.:*-]+", fields[0]):
                raise Failure(f"{path} line {number}: expected a key and its reason: {text[:100]}")
            keys[fields[0]] = fields[1]
    return keys


def read_masks(path):
    masks = set()
    through = set()
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "through" and len(fields) == 2 and "/" in fields[1]:
                through.add(fields[1].replace("\\", ""))
                continue
            if len(fields) < 2 or fields[1] not in ("clk", "reg_clk", "tck"):
                raise Failure(f"{path} line {number}: expected <instname> <clock> <reason> or through <pin>: "
                              f"{line.strip()[:100]}")
            masks.add((fields[0].replace("\\", ""), fields[1]))
    return masks, through


# CLOCK NETWORK
# Kinds of clock-network sites, as the planted clock faults name them
CLOCK_KINDS = ("flop", "icg_clk", "icg_gclk", "buffer")
CLOCK_TABLE_COLUMNS = ("kind", "edge", "class", "clock", "source", "planted", "failed")


def clock_sites(model):
    """(instance, pin) -> (kind, clock) for every pin on the clock network."""
    types = model.types
    driver = {}
    for number, (name, celltype, pins) in enumerate(model.instances):
        directions = dict(types[celltype][1])
        for pin, net in pins:
            if net is not None and directions[pin] == "out":
                driver[net] = number
    port_nets = {bit: number for number, bit in enumerate(model.nets)}

    def unary(celltype):
        cls, pins = types[celltype]
        inputs = [pin for pin, direction in pins if direction == "in"]
        return cls == "comb" and len(inputs) == 1 and len(pins) == 2

    root = {}
    for port in ("clk", "reg_clk", "tck"):
        if port in port_nets:
            root[port_nets[port]] = port

    def clock_of(net):
        path = []
        while net not in root:
            path.append(net)
            number = driver.get(net)
            if number is None or len(path) > 1000:
                return None
            name, celltype, pins = model.instances[number]
            cls = types[celltype][0]
            wanted = "CLK" if cls == "icg" else None
            inputs = [input_net for pin, input_net in pins
                      if dict(types[celltype][1])[pin] == "in" and (wanted is None or pin == wanted)]
            if not (cls == "icg" or unary(celltype)) or len(inputs) != 1 or inputs[0] is None:
                return None
            net = inputs[0]
        for step in path:
            root[step] = root[net]
        return root[net]

    sites = {}
    for name, celltype, pins in model.instances:
        cls = types[celltype][0]
        for pin, net in pins:
            if net is None or net not in model.clocknets:
                continue
            if cls in ("sdff_rise", "sdff_fall", "dff_asr") and pin == "CLK":
                kind = "flop"
            elif cls == "icg" and pin in ("CLK", "GCLK"):
                kind = "icg_clk" if pin == "CLK" else "icg_gclk"
            elif unary(celltype):
                kind = "buffer"
            else:
                continue
            sites[(name, pin)] = (kind, clock_of(net))
    return sites


def read_clock_table(path):
    """Runs of the planted clock faults: for the sampled runs (kind, edge, clock) -> {class: [failed,
    planted]} and the failures of each sampled site over the classes, every (site, edge) that
    failed in any run, and every (site, edge) that was planted."""
    rates = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0]))
    sites = collections.defaultdict(lambda: collections.defaultdict(int))
    failing = set()
    planted_pairs = set()
    header = None
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if header is None:
                header = fields
                missing = [column for column in CLOCK_TABLE_COLUMNS + ("site",) if column not in header]
                if missing:
                    raise Failure(f"{path} line {number}: the header lacks {', '.join(missing)}")
                continue
            if len(fields) != len(header):
                raise Failure(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            row = dict(zip(header, fields))
            if row["kind"] not in CLOCK_KINDS or row["edge"] not in ("str", "stf") \
                    or row["clock"] not in ("clk", "reg_clk", "tck"):
                raise Failure(f"{path} line {number}: cannot read the kind, edge or clock: {text[:100]}")
            try:
                planted, failed = int(row["planted"]), int(row["failed"])
            except ValueError:
                raise Failure(f"{path} line {number}: planted and failed must be counts: {text[:100]}")
            if planted:
                planted_pairs.add((row["site"].replace("\\", ""), row["edge"]))
            if failed:
                failing.add((row["site"].replace("\\", ""), row["edge"]))
            if row["source"] != "sample":
                continue
            key = (row["kind"], row["edge"], row["clock"])
            entry = rates[key][row["class"]]
            entry[0] += failed
            entry[1] += planted
            sites[key][row["site"]] += failed
    if header is None:
        raise Failure(f"{path}: no header line")
    return rates, sites, failing, planted_pairs


# MACRO SHADOW
# The pins of the logic from the macro outputs forward to the flops and from the macro inputs
# back to the flops, with the flop pins at either end.
def macro_shadow(model):
    types = model.types
    driver = {}
    loads = collections.defaultdict(list)
    for number, (name, celltype, pins) in enumerate(model.instances):
        directions = dict(types[celltype][1])
        for pin, net in pins:
            if net is None:
                continue
            if directions[pin] == "out":
                driver[net] = (number, pin)
            else:
                loads[net].append((number, pin))
    shadow = set()
    # forward
    stack = []
    for number, (name, celltype, pins) in enumerate(model.instances):
        if types[celltype][0] == "macro":
            directions = dict(types[celltype][1])
            for pin, net in pins:
                if net is None:
                    continue
                if directions[pin] == "out":
                    stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for number, pin in loads.get(net, ()):
            name, celltype, pins = model.instances[number]
            cls = types[celltype][0]
            if cls == "macro":
                continue
            shadow.add((name, pin))
            if cls == "comb":
                directions = dict(types[celltype][1])
                for out_pin, out_net in pins:
                    if directions[out_pin] == "out" and out_net is not None:
                        shadow.add((name, out_pin))
                        stack.append(out_net)
    # backward
    stack = []
    for number, (name, celltype, pins) in enumerate(model.instances):
        if types[celltype][0] == "macro":
            directions = dict(types[celltype][1])
            for pin, net in pins:
                if net is not None and directions[pin] == "in" and net not in model.clocknets:
                    stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        number, pin = driver[net]
        name, celltype, pins = model.instances[number]
        cls = types[celltype][0]
        if cls == "macro":
            continue
        shadow.add((name, pin))
        if cls == "comb":
            directions = dict(types[celltype][1])
            for in_pin, in_net in pins:
                if directions[in_pin] == "in" and in_net is not None:
                    shadow.add((name, in_pin))
                    stack.append(in_net)
    return shadow


# CONES
# A fault's cone is the unit in its instance name, with the address match split by group and the
# memory BIST by engine. The clock network goes by site. A cell that the synthesis or the layout
# named outside every unit (top-level gates, hold and repair buffers) takes the unit of the
# nearest named cells that it drives, or else of those that drive it.
MBIST_ENGINE = re.compile(r"u_mbist\.(u_(?:tbl\d+|smp\d+|dat\d+|hdr))\.")
MATCH_GROUP = re.compile(r"u_match\.g_group\[(\d+)\]")
NEIGHBOUR_DEPTH = 8


def unit_of(name):
    if name.startswith("eco_copy."):
        name = name[len("eco_copy."):]
    if name.startswith("eco_tp_") or name.startswith("u_test_points."):
        if "_bypass_" in name:
            return "eco_tp bypass muxes"
        if "_observe_" in name:
            return "eco_tp observation"
        return "eco_tp control (hold, bypass flops, scan enable)"
    head, dot, _ = name.partition(".")
    if not head.startswith("u_") or not dot:
        return None
    if head == "u_match":
        group = MATCH_GROUP.match(name)
        return f"u_match g_group[{group.group(1)}]" if group else "u_match outside the groups"
    if head == "u_mbist":
        engine = MBIST_ENGINE.match(name)
        return f"u_mbist {engine.group(1)}" if engine else "u_mbist outside the engines"
    return head


def cone_order(cone):
    fixed = ["u_match", "u_mbist", "u_sram_", "u_demote", "u_sampler", "u_predictor", "u_tap", "u_regs"]
    for rank, prefix in enumerate(fixed):
        if cone.startswith(prefix):
            number = re.search(r"\[(\d+)\]", cone)
            return (rank, "outside" in cone, int(number.group(1)) if number else 0, cone)
    if cone.startswith("u_"):
        return (len(fixed), False, 0, cone)
    rest = ["eco_tp", "clock network", "other"]
    for rank, prefix in enumerate(rest):
        if cone.startswith(prefix):
            return (len(fixed) + 1 + rank, False, 0, cone)
    return (len(fixed) + 1 + len(rest), False, 0, cone)


def instance_cones(model):
    """instance -> (cone, True when taken from neighbouring cells)"""
    types = model.types
    driver = {}
    loads = collections.defaultdict(list)
    for number, (name, celltype, pins) in enumerate(model.instances):
        directions = dict(types[celltype][1])
        for pin, net in pins:
            if net is None:
                continue
            if directions[pin] == "out":
                driver[net] = number
            else:
                loads[net].append(number)

    def nets(number, direction):
        name, celltype, pins = model.instances[number]
        directions = dict(types[celltype][1])
        return [net for pin, net in pins if net is not None and directions[pin] == direction
                and net not in model.clocknets]

    named = [unit_of(name) for name, _, _ in model.instances]

    def search(start, forward):
        seen = {start}
        frontier = [start]
        for _ in range(NEIGHBOUR_DEPTH):
            found = collections.Counter()
            following = []
            for number in frontier:
                for net in nets(number, "out" if forward else "in"):
                    reached = loads.get(net, ()) if forward else [driver[net]] if net in driver else []
                    for other in reached:
                        if other in seen:
                            continue
                        seen.add(other)
                        if named[other]:
                            found[named[other]] += 1
                        else:
                            following.append(other)
            if found:
                return sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier = following
        return None

    cones = {}
    for number, (name, _, _) in enumerate(model.instances):
        if named[number]:
            cones[name] = (named[number], False)
            continue
        cone = search(number, True) or search(number, False)
        cones[name] = (cone, True) if cone else ("other", False)
    return cones


# LOSSES
LOSS_ORDER = (("ND", "aborted"), ("ND", "clock network"), ("ND", "not_modelled"), ("AU", "x_input"),
              ("AU", "macro_read"), ("AU", "blocked"), ("AU", "redundant"), ("PD", "-"))
LOSS_MEANING = {
    ("ND", "aborted"): "solver runs aborted, or not tried within the time limit",
    ("ND", "clock network"): "clock-network faults that no planted run credits",
    ("ND", "not_modelled"): "on clock nets away from the clock-network sites, or in a class the run left out",
    ("AU", "x_input"): "needs a value that capture leaves unknown (functional inputs, tdi, tms unless driven)",
    ("AU", "macro_read"): "seen only through a macro read outside the macro class, or at the bypass selects",
    ("AU", "blocked"): "no path to an observed flop of the pulsed clock (masked crossing flops)",
    ("AU", "redundant"): "no launch and capture pair under the test-mode constraints and two-cycle paths",
    ("PD", "-"): "faulty value unknown at the strobe, half of each not earned",
}


def loss_key(fault, site, credited_site):
    """(class, cause) of a fault that costs test coverage and its weight, or None."""
    if fault.cls == "PD":
        return ("PD", "-"), 0.5
    if fault.cls == "AU":
        return ("AU", fault.cause), 1.0
    if fault.cls != "ND":
        return None
    if fault.cause == "not_modelled" and site:
        return (None, 0.0) if credited_site else (("ND", "clock network"), 1.0)
    return ("ND", fault.cause), 1.0


def percent(numerator, denominator):
    return 100.0 * numerator / denominator if denominator else 0.0


# BD leaves both denominators when it is excluded, and counts as not detected otherwise.
def coverage(counts):
    total = sum(counts.values())
    detected = counts["DS"] + counts["DI"]
    possible = counts["PD"] / 2.0
    return {
        "test_excl_bd": percent(detected + possible, total - counts["UD"] - counts["BD"]),
        "fault_excl_bd": percent(detected, total - counts["BD"]),
        "test_all": percent(detected + possible, total - counts["UD"]),
        "fault_all": percent(detected, total),
    }


def table(rows, header, left=1):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).rjust(widths[i]) if i >= left else str(cell).ljust(widths[i])
                       for i, cell in enumerate(row)) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Report the ATPG coverage and check its targets.")
    parser.add_argument("--model", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--out", required=True, help="the report to write")
    parser.add_argument("--boundary", help="file for the sites of the BD class (default: <out>.boundary.tsv)")
    parser.add_argument("--pending", help="the sign-off pending list: a key and its reason on each line")
    parser.add_argument("--masks", help="masks.tsv: flops not credited in transition patterns of a clock")
    parser.add_argument("--clock-table", help="runs of planted clock-network faults, the ground of the clock credit")
    parser.add_argument("--log", help="the generator's log, for the figures of the compaction")
    parser.add_argument("--no-targets", action="store_true",
                        help="a short pattern set: give the figures and leave the targets unjudged")
    arguments = parser.parse_args()
    boundary_path = arguments.boundary or f"{arguments.out}.boundary.tsv"
    errors = []
    try:
        model = ModelFile(arguments.model)
        stil.shift_cycles(model)
        lengths = {chain: length for chain, (length, _, _) in model.chains.items()}
        driven_inputs = [bit for bit, direction, role in model.ports if direction == "in" and role == "driven"]
        patterns = {}
        driven_values = collections.Counter()
        for pattern in stil.read_patterns(arguments.patterns, lengths, driven_inputs):
            patterns[pattern.index] = (pattern.cls, pattern.clock, pattern.pulses, pattern.toggles)
            for bit, value in pattern.driven.items():
                driven_values[(bit, pattern.cls, value)] += 1
        faults = read_faults(arguments.faults)
        pending = read_pending(arguments.pending) if arguments.pending else {}
        masks, through = read_masks(arguments.masks) if arguments.masks else (set(), set())
        clock_table = read_clock_table(arguments.clock_table) if arguments.clock_table else None
        compaction = None
        abort_pass = []
        if arguments.log:
            with open(arguments.log) as file:
                log_lines = [line.strip() for line in file]
            found = [line for line in log_lines if line.startswith("compaction:")]
            compaction = found[-1] if found else "none (the log has no compaction line)"
            abort_pass = [line for line in log_lines if "abort pass" in line and "(running)" not in line]
    except (Failure, OSError) as error:
        print(f"report: FAIL ({error})")
        return 1

    # CONSISTENCY
    chain_flops = {name for cells in model.scancells.values() for _, name, kind, _, _ in cells if kind == "flop"}
    instances = {name: celltype for name, celltype, _ in model.instances}
    port_bits = {bit for bit, _, _ in model.ports}
    ids = {}
    for number, fault in faults:
        if fault.id in ids:
            errors.append(f"faults line {number}: id {fault.id} appears twice")
        ids[fault.id] = fault
    observed_kinds = collections.Counter()
    for number, fault in faults:
        where = f"faults line {number}: fault {fault.id} ({fault.model} {fault.instance}/{fault.pin})"
        celltype = instances.get(fault.instance)
        if celltype is None:
            errors.append(f"{where}: no instance {fault.instance} in the model")
        elif celltype != fault.celltype:
            errors.append(f"{where}: cell type {fault.celltype}, the model has {celltype}")
        elif fault.pin not in dict(model.types[celltype][1]):
            errors.append(f"{where}: {celltype} has no pin {fault.pin}")
        if fault.rep not in ids:
            errors.append(f"{where}: representative {fault.rep} is not in the list")
        elif ids[fault.rep].rep != fault.rep:
            errors.append(f"{where}: representative {fault.rep} is not its own representative")
        elif (fault.model in GROUPS["stuck"]) != (ids[fault.rep].model in GROUPS["stuck"]):
            errors.append(f"{where}: representative {fault.rep} is a fault of the other model")
        if fault.cls == "DS":
            if fault.pattern is None:
                errors.append(f"{where}: DS without a detecting pattern")
                continue
            if fault.pattern not in patterns:
                errors.append(f"{where}: pattern {fault.pattern} is not in the patterns")
                continue
            cls, clock, _, _ = patterns[fault.pattern]
            if fault.clock != ("-" if clock == "none" else clock):
                errors.append(f"{where}: clock {fault.clock}, pattern {fault.pattern} pulses {clock}")
            if fault.model in GROUPS["transition"]:
                if cls not in ("transition", "macro"):
                    errors.append(f"{where}: transition fault detected by a {cls} pattern ({fault.pattern})")
                if fault.observed == "-":
                    errors.append(f"{where}: transition detection credited without an observing flop")
                    observed_kinds["error: none"] += 1
                elif fault.observed in port_bits:
                    errors.append(f"{where}: transition detection credited at the port {fault.observed}")
                    observed_kinds["error: port"] += 1
                elif fault.observed not in chain_flops:
                    errors.append(f"{where}: observed at {fault.observed}, which is not a chain flop")
                    observed_kinds["error: not a chain flop"] += 1
                else:
                    port, edge = model.domains.get(fault.observed, ("?", "?"))
                    if port != clock:
                        errors.append(f"{where}: observed at {fault.observed} of clock {port} in a {clock} pattern")
                        observed_kinds["error: other clock"] += 1
                    elif (fault.observed, clock) in masks:
                        errors.append(f"{where}: observed at {fault.observed}, masked for {clock}")
                        observed_kinds["error: masked flop"] += 1
                    else:
                        observed_kinds[f"flop {port} {edge} ({cls})"] += 1
            elif fault.observed != "-" and fault.observed not in chain_flops:
                errors.append(f"{where}: observed at {fault.observed}, which is not a chain flop")

    # FIGURES
    counts = {group: collections.Counter() for group in ("sa0", "sa1", "str", "stf", "stuck", "transition")}
    collapsed = {group: collections.Counter() for group in counts}
    causes = collections.Counter()
    boundary = []
    for number, fault in faults:
        group = "stuck" if fault.model in GROUPS["stuck"] else "transition"
        for key in (fault.model, group):
            counts[key][fault.cls] += 1
            if fault.rep == fault.id:
                collapsed[key][fault.cls] += 1
        if fault.cls in ("UD", "AU", "ND", "PD"):
            causes[(group, fault.cls, fault.cause)] += 1
        if fault.cls == "BD":
            boundary.append(fault)

    shadow = macro_shadow(model)
    shadow_counts = {group: {"with": collections.Counter(), "without": collections.Counter()} for group in GROUPS}
    for number, fault in faults:
        if (fault.instance, fault.pin) not in shadow:
            continue
        group = "stuck" if fault.model in GROUPS["stuck"] else "transition"
        shadow_counts[group]["with"][fault.cls] += 1
        # faults.tsv names only the first detecting pattern, so this figure is a lower bound
        cls = fault.cls
        if cls == "DS" and fault.pattern in patterns and patterns[fault.pattern][0] == "macro":
            cls = "ND"
        shadow_counts[group]["without"][cls] += 1

    pattern_classes = collections.Counter(cls for cls, _, _, _ in patterns.values())
    pattern_clocks = collections.Counter(f"{cls} {clock}" for cls, clock, _, _ in patterns.values())
    vectors = collections.Counter()
    time_ns = 0.0
    for index in sorted(patterns):
        cls, clock, pulses, _ = patterns[index]
        probe = stil.Pattern(index, cls, clock, pulses, 0)
        for table_name, period in stil.pattern_vectors(probe):
            vectors[table_name] += 1
            time_ns += period
    for table_name, period in stil.closing_vectors():
        vectors[table_name] += 1
        time_ns += period
    total_flops = sum(length for length, _, _ in model.chains.values())
    worst = sorted(((index, data) for index, data in patterns.items() if data[0] != "chain"),
                   key=lambda item: (-item[1][3], item[0]))[:WORST_TOGGLES]
    worst_by_class = {}
    for index, (cls, clock, _, toggles) in patterns.items():
        if cls != "chain" and (cls not in worst_by_class or toggles > worst_by_class[cls][1]):
            worst_by_class[cls] = (index, toggles)

    figures = {group: coverage(counts[group]) for group in counts}
    collapsed_figures = {group: coverage(collapsed[group]) for group in collapsed}

    # CLOCK-NETWORK CREDIT
    # A transition fault of the clock network counts as detected only when its own site and
    # edge failed a planted run. The sampled fail rates of each kind, edge and clock give an
    # estimate for the sites that were not planted, which is reported and not credited.
    sites = clock_sites(model)
    clock_faults = collections.Counter()
    credited_keys = set()
    failing_sites = set()
    planted_pairs = set()
    clock_rows = []
    estimate = 0.0
    unplanted = 0
    if clock_table is not None:
        rates, sampled, failing_sites, planted_pairs = clock_table
        for key in sorted(sampled, key=lambda key: (CLOCK_KINDS.index(key[0]), key[1], key[2])):
            failing = sum(1 for failed in sampled[key].values() if failed)
            if sampled[key] and failing == len(sampled[key]):
                credited_keys.add(key)
            clock_rows.append((key, failing, len(sampled[key]), rates[key]))
    sample_rate = {key: failing / total for key, failing, total, _ in clock_rows if total}
    credit_counts = collections.Counter(counts["transition"])
    credit_collapsed = collections.Counter(collapsed["transition"])
    credited = collections.Counter()
    for number, fault in faults:
        if fault.model not in GROUPS["transition"] or (fault.instance, fault.pin) not in sites:
            continue
        kind, clock = sites[(fault.instance, fault.pin)]
        key = (kind, fault.model, clock)
        clock_faults[key] += 1
        pair = (f"{fault.instance}/{fault.pin}", fault.model)
        if fault.cls == "ND" and pair not in planted_pairs:
            unplanted += 1
            estimate += sample_rate.get(key, 0.0)
        if fault.cls == "ND" and pair in failing_sites:
            credited[key] += 1
            credit_counts["ND"] -= 1
            credit_counts["DI"] += 1
            if fault.rep == fault.id:
                credit_collapsed["ND"] -= 1
                credit_collapsed["DI"] += 1
    credit_figures = coverage(credit_counts)
    credit_collapsed_figures = coverage(credit_collapsed)
    estimate_counts = collections.Counter(credit_counts)
    estimate_counts["ND"] -= round(estimate)
    estimate_counts["DI"] += round(estimate)
    estimate_figures = coverage(estimate_counts)

    # TARGETS
    verdicts = []
    for group, (key, target) in TARGETS.items():
        value = figures[group]["test_excl_bd"]
        basis = ""
        if group == "transition" and clock_table is not None:
            value = credit_figures["test_excl_bd"]
            basis = " with clock credit"
        if arguments.no_targets:
            verdicts.append((group, f"not judged ({value:.2f}%{basis}, a short pattern set)", False))
        elif value >= target and key in pending:
            verdicts.append((group, f"met ({value:.2f}%{basis} >= {target:.0f}%), but the pending list still holds {key}",
                             True))
        elif value >= target:
            verdicts.append((group, f"met ({value:.2f}%{basis} >= {target:.0f}%)", False))
        elif key in pending:
            verdicts.append((group, f"missed ({value:.2f}%{basis} < {target:.0f}%), pending: {pending[key]}", False))
        else:
            verdicts.append((group, f"MISSED ({value:.2f}%{basis} < {target:.0f}%), not in the pending file", True))

    # REPORT
    lines = []
    out = lines.append
    out("# ATPG coverage report (atpg/report.py)\n")
    out(f"# model {arguments.model}\n# faults {arguments.faults}\n# patterns {arguments.patterns}\n\n")
    out("SUMMARY\n")
    for group in ("stuck", "transition"):
        label = "stuck_at" if group == "stuck" else "transition"
        out(f"{label}_faults_uncollapsed {sum(counts[group].values())}\n")
        out(f"{label}_faults_collapsed {sum(collapsed[group].values())}\n")
        out(f"{label}_boundary_faults {counts[group]['BD']}\n")
        out(f"{label}_test_coverage_excl_bd {figures[group]['test_excl_bd']:.2f}%\n")
        out(f"{label}_fault_coverage_excl_bd {figures[group]['fault_excl_bd']:.2f}%\n")
        out(f"{label}_test_coverage_all {figures[group]['test_all']:.2f}%\n")
        out(f"{label}_fault_coverage_all {figures[group]['fault_all']:.2f}%\n")
        out(f"{label}_test_coverage_excl_bd_collapsed {collapsed_figures[group]['test_excl_bd']:.2f}%\n")
        with_macro = coverage(shadow_counts[group]["with"])["test_excl_bd"]
        without_macro = coverage(shadow_counts[group]["without"])["test_excl_bd"]
        out(f"{label}_shadow_faults {sum(shadow_counts[group]['with'].values())}\n")
        out(f"{label}_shadow_test_coverage_without_macro {without_macro:.2f}%\n")
        out(f"{label}_shadow_test_coverage_with_macro {with_macro:.2f}%\n")
    out(f"clock_network_transition_faults {sum(clock_faults.values())}\n")
    out(f"clock_network_transition_credited {sum(credited.values())}"
        f"{'' if clock_table is not None else ' (no table of planted clock faults given)'}\n")
    out(f"transition_test_coverage_excl_bd_with_clock_credit {credit_figures['test_excl_bd']:.2f}%\n")
    out(f"transition_test_coverage_all_with_clock_credit {credit_figures['test_all']:.2f}%\n")
    out(f"patterns_total {len(patterns)}\n")
    for cls in ("chain", "stuck", "transition", "macro"):
        out(f"patterns_{cls} {pattern_classes.get(cls, 0)}\n")
    out(f"tester_vectors {sum(vectors.values())}\n")
    out(f"test_time_per_copy_us {time_ns / 1000:.2f}\n")
    out(f"transition_detections_at_flops {sum(number for kind, number in observed_kinds.items() if kind.startswith('flop'))}\n")
    out(f"transition_detections_in_error {sum(number for kind, number in observed_kinds.items() if kind.startswith('error'))}\n")
    if worst:
        out(f"worst_toggles_at_launch {worst[0][1][3]} (pattern {worst[0][0]}, "
            f"{percent(worst[0][1][3], total_flops):.1f}% of {total_flops} flops)\n")
    for group, verdict, _ in verdicts:
        out(f"target_{group} {verdict}\n")
    out(f"errors {len(errors)}\n\n")

    out("FAULT COUNTS, uncollapsed (collapsed)\n")
    rows = []
    for key in ("sa0", "sa1", "stuck", "str", "stf", "transition"):
        rows.append([{"stuck": "stuck-at", "transition": "transition"}.get(key, key)]
                    + [f"{counts[key][cls]} ({collapsed[key][cls]})" for cls in CLASSES]
                    + [f"{sum(counts[key].values())} ({sum(collapsed[key].values())})"])
    out(table(rows, ["model"] + list(CLASSES) + ["all"]) + "\n")

    out("FAULTS NOT DETECTED BY CAUSE, uncollapsed (UD undetectable; AU, ND and PD beside)\n")
    rows = [[group, cls, cause, number] for (group, cls, cause), number in
            sorted(causes.items(), key=lambda item: (item[0][0], CLASSES.index(item[0][1]), item[0][2]))]
    out(table(rows, ["model", "class", "cause", "faults"]) if rows else "none\n")
    out("\n")

    out(f"BOUNDARY CLASS (BD): {counts['stuck']['BD']} stuck-at, {counts['transition']['BD']} transition; "
        f"sites in {boundary_path}\n\n")

    out("COVERAGE, uncollapsed (collapsed)\n")
    rows = []
    for group in ("stuck", "transition"):
        rows.append(["stuck-at" if group == "stuck" else "transition"]
                    + [f"{figures[group][key]:.2f}% ({collapsed_figures[group][key]:.2f}%)"
                       for key in ("test_excl_bd", "fault_excl_bd", "test_all", "fault_all")])
    out(table(rows, ["model", "test cov. excl. BD", "fault cov. excl. BD", "test cov. all", "fault cov. all"]))
    for group, verdict, _ in verdicts:
        out(f"target {group}: {verdict}\n")
    out("\n")

    out("CLOCK-NETWORK TRANSITION FAULTS\n")
    if clock_table is None:
        out("No table of planted clock faults was given, so none is credited.\n")
    else:
        out(f"Credit from {arguments.clock_table}: a fault whose own site and edge failed a planted run, "
            f"and no other. ")
        if unplanted:
            out(f"{unplanted} faults sit at sites and edges that were not planted. At the sampled fail rates about "
                f"{round(estimate)} of them would be detected, which is an estimate and not credited "
                f"({estimate_figures['test_excl_bd']:.2f}% test coverage excl. BD with them).\n")
        else:
            out("Every site was planted on both edges, so no fault is left to estimate.\n")
    rows = []
    keys = sorted(set(clock_faults) | {key for key, _, _, _ in clock_rows},
                  key=lambda key: (CLOCK_KINDS.index(key[0]), key[1], key[2] or ""))
    by_key = {key: (failing, total, classes) for key, failing, total, classes in clock_rows}
    for key in keys:
        failing, total, classes = by_key.get(key, (0, 0, {}))
        rates = ", ".join(f"{cls} {entry[0]}/{entry[1]}" for cls, entry in sorted(classes.items())) or "-"
        rows.append([key[0], key[1], key[2] or "-", clock_faults[key], f"{failing}/{total}" if total else "-",
                     rates, credited[key]])
    out(table(rows, ["kind", "edge", "clock", "faults", "sites failing", "failed by class", "credited"])
        if rows else "none\n")
    rows = []
    for label, figure, collapsed_figure in (("without clock credit", figures["transition"],
                                             collapsed_figures["transition"]),
                                            ("with clock credit", credit_figures, credit_collapsed_figures)):
        rows.append([label] + [f"{figure[key]:.2f}% ({collapsed_figure[key]:.2f}%)"
                               for key in ("test_excl_bd", "fault_excl_bd", "test_all", "fault_all")])
    out(table(rows, ["transition", "test cov. excl. BD", "fault cov. excl. BD", "test cov. all", "fault cov. all"]))
    out("\n")

    out(f"MACRO SHADOW: {len(shadow)} pin sites (fanout of the macro outputs to the flops, fanin of the "
        f"macro inputs back to the flops)\n")
    rows = []
    for group in ("stuck", "transition"):
        for key, label in (("without", "without macro patterns"), ("with", "with macro patterns")):
            shadow_classes = shadow_counts[group][key]
            figure = coverage(shadow_classes)
            rows.append(["stuck-at" if group == "stuck" else "transition", label, sum(shadow_classes.values()),
                         shadow_classes["DS"] + shadow_classes["DI"], f"{figure['test_excl_bd']:.2f}%",
                         f"{figure['fault_excl_bd']:.2f}%"])
    out(table(rows, ["model", "credit", "faults", "detected", "test cov. excl. BD", "fault cov. excl. BD"]))
    out("(without: a DS fault first detected by a macro pattern counts as not detected; a lower bound)\n\n")

    out("PATTERNS AND TESTER TIME\n")
    rows = [[key, number] for key, number in sorted(pattern_clocks.items())]
    out(table(rows, ["class and clock", "patterns"]))
    out(f"vectors: {vectors.get('shift', 0)} shift (10 ns), {vectors.get('dead', 0)} dead (10 ns), "
        + ", ".join(f"{vectors.get(f'capture_{clock}', 0)} capture_{clock} ({stil.CLOCK_PERIOD_NS[clock]:g} ns)"
                    for clock in ("clk", "reg_clk", "tck"))
        + f"; {sum(vectors.values())} in all\n")
    out(f"test time per block copy at the 100 MHz shift: {time_ns / 1000:.2f} us\n")
    if compaction is not None:
        out(f"generator {compaction}\n")
    if through:
        out(f"two-cycle pins read only where stable since the pulse before: {len(through)}\n")
    out("\n")

    out("TRANSITION DETECTIONS BY OBSERVATION POINT\n")
    rows = [[key, number] for key, number in sorted(observed_kinds.items())]
    out(table(rows, ["observed at", "faults"]) if rows else "none\n")
    out("\n")

    out(f"WORST TOGGLES AT LAUNCH (of {total_flops} flops)\n")
    rows = [[index, cls, clock, toggles, f"{percent(toggles, total_flops):.1f}%"]
            for index, (cls, clock, _, toggles) in worst]
    out(table(rows, ["pattern", "class", "clock", "toggles", "share"]) if rows else "none\n")
    for cls, (index, toggles) in sorted(worst_by_class.items()):
        out(f"worst {cls}: pattern {index}, {toggles} toggles\n")
    out("\n")

    # LOSS AND CONES
    cones = instance_cones(model)
    for group in ("transition", "stuck"):
        label = "stuck-at" if group == "stuck" else "transition"
        basis = credit_counts if group == "transition" else counts[group]
        cover = credit_figures if group == "transition" else figures[group]
        credit_note = " with clock credit" if group == "transition" and clock_table is not None else ""
        point = (sum(basis.values()) - basis["UD"] - basis["BD"]) / 100.0
        losses = collections.Counter()
        weights = {}
        by_cone = collections.defaultdict(collections.Counter)
        neighbour = collections.Counter()
        for number, fault in faults:
            if fault.model not in GROUPS[group]:
                continue
            site = (fault.instance, fault.pin) in sites
            credited_site = group == "transition" and (f"{fault.instance}/{fault.pin}", fault.model) in failing_sites
            found = loss_key(fault, site, credited_site)
            if found is None or found[0] is None:
                continue
            key, weight = found
            losses[key] += 1
            weights[key] = weight
            cone, near = ("clock network", False) if site else cones.get(fault.instance, ("other", False))
            by_cone[cone][key] += 1
            neighbour[cone] += near
        keys = sorted(losses, key=lambda key: (LOSS_ORDER.index(key) if key in LOSS_ORDER else len(LOSS_ORDER), key))
        lost_total = sum(losses[key] * weights[key] for key in keys) / point if point else 0.0
        coverage_value = cover["test_excl_bd"]
        if abs(lost_total + coverage_value - 100.0) > 0.01 and point:
            errors.append(f"{label} losses add up to {lost_total:.2f} points against a test coverage of "
                          f"{coverage_value:.2f}%")

        out(f"{label.upper()} COVERAGE LOST BY CLASS AND CAUSE, uncollapsed{credit_note}\n")
        out(f"test coverage = (DS + DI + PD/2) / (all - UD - BD) = {coverage_value:.2f}%; one point is "
            f"(all - UD - BD)/100 = {point:.2f} faults\n")
        meaning = dict(LOSS_MEANING)
        if group == "stuck":
            meaning[("ND", "clock network")] = "clock-network faults that reach no flop clock pin"
        rows = [[key[0], key[1], meaning.get(key, ""), losses[key], f"{losses[key] * weights[key]:g}",
                 f"{losses[key] * weights[key] / point:.2f}" if point else "-"] for key in keys]
        rows.append(["all", "", "", sum(losses.values()), f"{sum(losses[key] * weights[key] for key in keys):g}",
                     f"{lost_total:.2f}"])
        out(table(rows, ["class", "cause", "meaning", "faults", "counted", "points lost"], left=3))
        out(f"points lost {lost_total:.2f} and test coverage {coverage_value:.2f}% add up to "
            f"{lost_total + coverage_value:.2f}%\n\n")

        out(f"{label.upper()} FAULTS NOT DETECTED BY CONE (ND, AU, PD), uncollapsed{credit_note}\n")
        rows = []
        for cone in sorted(by_cone, key=cone_order):
            entry = by_cone[cone]
            lost = sum(entry[key] * weights[key] for key in keys)
            rows.append([cone] + [entry[key] for key in keys] + [sum(entry.values()),
                                                                 f"{lost / point:.2f}" if point else "-",
                                                                 neighbour[cone]])
        rows.append(["all"] + [losses[key] for key in keys] + [sum(losses.values()), f"{lost_total:.2f}",
                                                               sum(neighbour.values())])
        header = ["cone"] + [f"{cls} {cause}" if cause != "-" else cls for cls, cause in keys] + \
            ["faults", "points lost", "by neighbour"]
        out(table(rows, header))
        out("(by neighbour: faults of cells named outside every unit, placed in the unit of the cells they "
            "drive or are driven by)\n\n")

    if driven_inputs:
        out("DRIVEN INPUTS, held from the last shift pulse to the end of the capture\n")
        rows = [[bit, cls, driven_values[(bit, cls, "0")], driven_values[(bit, cls, "1")]]
                for bit in driven_inputs for cls in ("chain", "stuck", "transition", "macro")
                if driven_values[(bit, cls, "0")] + driven_values[(bit, cls, "1")]]
        out(table(rows, ["input", "class", "patterns at 0", "patterns at 1"]))
        out("\n")

    if abort_pass:
        out("GENERATOR ABORT PASS\n")
        for line in abort_pass:
            out(line + "\n")
        out("\n")

    if errors:
        out(f"ERRORS ({len(errors)})\n")
        for error in errors:
            out(error + "\n")

    for path, text in ((arguments.out, "".join(lines)), (boundary_path, None)):
        temporary = f"{path}.tmp{os.getpid()}"
        with open(temporary, "w") as file:
            if text is not None:
                file.write(text)
            else:
                file.write("id\tmodel\tinstance\tpin\tcelltype\tcause\n")
                for fault in boundary:
                    file.write(f"{fault.id}\t{fault.model}\t{fault.instance}\t{fault.pin}\t{fault.celltype}\t"
                               f"{fault.cause}\n")
        os.replace(temporary, path)

    for line in lines[lines.index("SUMMARY\n") + 1:]:
        if line == "\n":
            break
        print(line, end="")
    failed = [f"{group} {verdict}" for group, verdict, bad in verdicts if bad]
    if errors:
        for error in errors[:20]:
            print(f"report: {error}")
        print(f"report: FAIL ({len(errors)} error(s); first: {errors[0]})")
        return 1
    if failed:
        print(f"report: FAIL (target {'; target '.join(failed)})")
        return 1
    print(f"report: PASS ({arguments.out})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
