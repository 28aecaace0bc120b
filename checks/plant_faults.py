#!/usr/bin/env python3
import argparse
import collections
import concurrent.futures
import os
import random
import re
import resource
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import liberty


class Failure(Exception):
    pass


# FAULT LIST
FAULT_COLUMNS = ["id", "model", "instance", "pin", "celltype", "class", "cause", "pattern", "clock", "observed", "rep"]
MODELS = ("sa0", "sa1", "str", "stf")
CLASSES = ("DS", "DI", "PD", "AU", "UD", "ND", "BD")


def read_faults(path):
    if not os.path.exists(path):
        raise Failure(f"fault list {path} is missing")
    faults = []
    header = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            if text.lstrip("#").split() == FAULT_COLUMNS:
                header = True
                continue
            if text.startswith("#"):
                continue
            if not header:
                raise Failure(f"{path} line {number}: a fault before the header line")
            fields = text.split("\t")
            if len(fields) != len(FAULT_COLUMNS):
                raise Failure(f"{path} line {number}: {len(fields)} fields, not {len(FAULT_COLUMNS)}")
            fault = dict(zip(FAULT_COLUMNS, fields))
            if fault["model"] not in MODELS or fault["class"] not in CLASSES:
                raise Failure(f"{path} line {number}: unknown model or class in {text!r}")
            faults.append(fault)
    if not header:
        raise Failure(f"{path} has no header line")
    return faults


# SPARE LIST
def read_spares(path):
    if not path:
        return {}
    sys.path.insert(0, os.path.join(os.path.dirname(HERE), "atpg"))
    import model
    if not os.path.exists(path):
        raise Failure(f"spare list {path} is missing")
    try:
        return model.read_spares(path)
    except model.Failure as error:
        raise Failure(str(error))


# NETLIST TEXT
# Faults are planted by editing the netlist as text, so that every other line stays as the
# layout wrote it.
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class NetlistText:
    def __init__(self, path, top):
        if not os.path.exists(path):
            raise Failure(f"netlist {path} is missing")
        with open(path) as file:
            self.text = file.read()
        header = re.search(rf"^\s*module\s+{re.escape(top)}\b", self.text, re.M)
        if not header:
            raise Failure(f"netlist {path}: no module {top}")
        self.body = self.text.index(";", header.end()) + 1
        self.end = self.text.index("endmodule", self.body)
        self.instances = {}
        for match in INSTANCE.finditer(self.text, self.body, self.end):
            master, name = match.groups()
            if master in KEYWORDS:
                continue
            raw = name[1:] if name.startswith("\\") else name
            self.instances[raw] = (master, match.end(), self.text.index(";", match.end()))

    def master(self, instance):
        if instance not in self.instances:
            raise Failure(f"instance {instance} is not in the netlist")
        return self.instances[instance][0]

    def pin(self, instance, pin):
        """Span of the expression connected to the pin, or None where the pin is not listed."""
        self.master(instance)
        _, start, stop = self.instances[instance]
        found = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(self.text, start, stop)
        if not found:
            return None
        depth = 1
        position = found.end()
        while depth:
            character = self.text[position]
            depth += {"(": 1, ")": -1}.get(character, 0)
            position += 1
        return found.end(), position - 1

    def net(self, instance, pin):
        """The connected expression, with the space that ends an escaped name."""
        span = self.pin(instance, pin)
        if span is None:
            return ""
        net = self.text[span[0]:span[1]].strip()
        return net + " " if net.startswith("\\") else net

    def edited(self, pins, declarations, statements):
        """The netlist with pin expressions replaced and lines added to the top module."""
        parts = []
        position = 0
        edits = sorted([(self.body, self.body, "\n" + "".join(declarations))]
                       + [(start, stop, text) for (start, stop), text in pins.items()]
                       + [(self.end, self.end, "".join(statements))])
        for start, stop, text in edits:
            parts.append(self.text[position:start])
            parts.append(text)
            position = stop
        parts.append(self.text[position:])
        return "".join(parts)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# PATTERNS
# The runs take a copy of the STIL file that holds only the patterns a fault needs. Each
# pattern block carries its own load and the unload of the pattern before it, so a copy
# takes every block's loads and capture vectors as written and moves the unloads along.
ANNOTATION = re.compile(r"^\s*Ann\s*\{\*\s*pattern\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\*\}\s*$")
CLOSING = re.compile(r"^\s*Ann\s*\{\*\s*unload of the last pattern\s*\*\}\s*$")
CALL = re.compile(r'^\s*Call\s+"load_unload"\s*\{\s*$')
UNLOAD = re.compile(r'^(\s*"scan_out\[\d+\]"=)([LHX]+)(;?)\s*$')


class Block:
    def __init__(self, path, lines, header):
        self.lines = lines
        self.header = header
        calls = [number for number, line in enumerate(lines) if CALL.match(line)]
        if len(calls) != 1:
            raise Failure(f"{path}: {header.strip()} holds {len(calls)} load_unload calls, not 1")
        self.unloads = {}
        number = calls[0] + 1
        while number < len(lines) and lines[number].strip() != "}":
            found = UNLOAD.match(lines[number])
            if found:
                self.unloads[number] = found
            number += 1
        if number == len(lines):
            raise Failure(f"{path}: the load_unload call of {header.strip()} is not closed")
        if len(self.unloads) != 16:
            raise Failure(f"{path}: {header.strip()} unloads {len(self.unloads)} scan outputs, not 16")

    def expects(self):
        return [found.group(2) for _, found in sorted(self.unloads.items())]

    def text(self, header, expects):
        """The block with another annotation and the given unload data, X for none."""
        lines = list(self.lines)
        lines[0] = header
        for (number, found), data in zip(sorted(self.unloads.items()), expects or [None] * 16):
            data = data or "X" * len(found.group(2))
            lines[number] = f"{found.group(1)}{data}{found.group(3)}\n"
        return "".join(lines)


class Stil:
    def __init__(self, path):
        if not os.path.exists(path):
            raise Failure(f"pattern file {path} is missing")
        with open(path) as file:
            lines = file.readlines()
        starts = [number for number, line in enumerate(lines) if ANNOTATION.match(line) or CLOSING.match(line)]
        if not starts or not CLOSING.match(lines[starts[-1]]):
            raise Failure(f"{path}: no unload of the last pattern at the end")
        ending = max(number for number, line in enumerate(lines) if line.strip() == "}")
        if ending <= starts[-1] or any(line.strip() for line in lines[ending + 1:]):
            raise Failure(f"{path}: the pattern block is not closed after the last unload")
        self.path = path
        self.preamble = "".join(lines[:starts[0]])
        self.patterns = {}
        self.blocks = []
        for number, stop in zip(starts, starts[1:] + [ending]):
            block = Block(path, lines[number:stop], lines[number])
            found = ANNOTATION.match(lines[number])
            if found:
                index = int(found.group(1))
                if index != len(self.blocks):
                    raise Failure(f"{path}: pattern {index} follows pattern {len(self.blocks) - 1}")
                self.patterns[index] = {"class": found.group(2), "clock": found.group(3), "pulses": found.group(4)}
            self.blocks.append(block)
        self.tail = "".join(lines[ending:])
        if not self.patterns:
            raise Failure(f"{path} holds no annotated pattern")
        if self.patterns[0]["class"] != "chain":
            raise Failure(f"{path}: pattern 0 is {self.patterns[0]['class']}, not the chain test")
        if any(self.blocks[0].expects()[chain].strip("X") for chain in range(16)):
            raise Failure(f"{path}: the first load_unload call unloads data before any pattern")

    def subset(self, selection):
        """STIL text of the selected patterns, numbered again from 0 in the order given."""
        parts = [self.preamble]
        expects = None
        for number, index in enumerate(selection):
            kind = self.patterns[index]
            header = f"  Ann {{* pattern {number} {kind['class']} {kind['clock']} {kind['pulses']} *}}\n"
            parts.append(self.blocks[index].text(header, expects))
            expects = self.blocks[index + 1].expects()
        parts.append(self.blocks[-1].text(self.blocks[-1].header, expects))
        parts.append(self.tail)
        return "".join(parts)


# SAMPLE
# Transition delays: longer than the capture period of the clock that detects the fault and
# shorter than the 30 ns dead time ahead of the launch. A chain test detection needs a delay
# over the 10 ns shift period and under the 20 ns that the 0011 load holds a value.
DELAY_NS = {"clk": 1.5, "reg_clk": 7.0, "tck": 25.0, "chain": 15.0}
CLOCKS = ("clk", "reg_clk", "tck")


def plan(fault, stil):
    """Faults detected by implication are checked with the chain test, whatever pattern the
    list names."""
    if fault["class"] == "DI":
        index = 0
    elif fault["pattern"] == "-":
        raise Failure(f"fault {fault['id']} is {fault['class']} without a detecting pattern")
    else:
        index = int(fault["pattern"])
        if index not in stil.patterns:
            raise Failure(f"fault {fault['id']} names pattern {index}, which the pattern file lacks")
    kind = stil.patterns[index]
    if fault["class"] == "DS" and kind["class"] == "chain":
        raise Failure(f"fault {fault['id']} is DS with the chain test")
    if kind["class"] != "chain" and kind["clock"] not in CLOCKS:
        raise Failure(f"pattern {index} has the clock {kind['clock']}")
    if fault["model"] in ("str", "stf") and kind["class"] == "stuck":
        raise Failure(f"fault {fault['id']} is a transition fault credited to the stuck-at pattern {index}")
    clock = "chain" if kind["class"] == "chain" else kind["clock"]
    return {"index": index, "kind": kind["class"], "clock": clock}


def key_of(fault):
    return fault["model"], fault["kind"], fault["clock"]


def sample(faults, stil, count, seed, share_pattern=None, share=0):
    # A share of the sample comes from the cells whose names match share_pattern, such as an
    # ECO's own cells, spread over the models, pattern classes and clocks like the rest.
    chosen = []
    if share_pattern and share:
        pattern = re.compile(share_pattern)
        picked, _ = sample([fault for fault in faults if pattern.search(fault["instance"])], stil, share, seed)
        chosen += picked
        taken = {fault["id"] for fault in picked}
        faults = [fault for fault in faults if fault["id"] not in taken]
    groups = collections.defaultdict(list)
    for fault in faults:
        if fault["class"] in ("DS", "DI"):
            planned = plan(fault, stil)
            groups[(fault["model"], planned["kind"], planned["clock"])].append(dict(fault, **planned))
    available = {key: len(members) for key, members in groups.items()}
    generator = random.Random(seed)
    keys = sorted(groups)
    for key in keys:
        generator.shuffle(groups[key])
    while len(chosen) < count and any(groups[key] for key in keys):
        for key in keys:
            if groups[key] and len(chosen) < count:
                chosen.append(groups[key].pop())
    return chosen, available


# PLANTING
FAULT_MODULE = """
module ragwort_planted_fault #(parameter int FAULT = 0, parameter int MODEL = 0, parameter real DELAY = 1.0)
  (input a, output y);
  timeunit 1ns;
  timeprecision 1ps;
  bit active = 1'b0;
  wire late_rise;
  wire late_fall;
  initial begin
    int chosen;
    if ($value$plusargs("planted=%d", chosen))
      active = chosen == FAULT;
  end
  assign #(DELAY, 0) late_rise = a;
  assign #(0, DELAY) late_fall = a;
  assign y = !active ? a : MODEL == 0 ? 1'b0 : MODEL == 1 ? 1'b1 : MODEL == 2 ? late_rise : late_fall;
endmodule
"""


def plant(netlist, chosen, output_pins):
    """One copy of the netlist with every chosen fault behind a run-time switch (+planted=N).
    Faults at one pin are chained, so each passes the others' values while it is off."""
    by_pin = collections.defaultdict(list)
    for number, fault in enumerate(chosen):
        by_pin[(fault["instance"], fault["pin"])].append((number, fault))
    pins = {}
    declarations = []
    statements = []
    for (instance, pin), entries in sorted(by_pin.items()):
        span = netlist.pin(instance, pin)
        net = netlist.net(instance, pin)
        if not net:
            raise Failure(f"fault {entries[0][1]['id']}: pin {instance}/{pin} is not connected")
        is_output = pin in output_pins.get(netlist.master(instance), ())
        wires = [f"planted_{label(number)}" for number, _ in entries]
        declarations += [f" wire {wire};\n" for wire in wires]
        if is_output:
            chain = wires + [net]
            pins[span] = wires[0]
        else:
            chain = [net] + wires
            pins[span] = wires[-1]
        for step, (number, fault) in enumerate(entries):
            model = MODELS.index(fault["model"])
            delay = DELAY_NS[fault["clock"]]
            statements.append(f" ragwort_planted_fault #(.FAULT({number}), .MODEL({model}), .DELAY({delay})) "
                              f"planted_fault_{label(number)} (.a({chain[step]}), .y({chain[step + 1]}));\n")
            fault["planted"] = "output" if is_output else "input"
    return netlist.edited(pins, declarations, statements) + FAULT_MODULE


def plant_forced(netlist, chosen, output_pins):
    """One copy of the netlist in which each pin of the chosen transition faults has a wire of its
    own, and the fault that the pattern testbench switches on (planted_fault) is forced onto that
    wire. While no fault is on, a pin costs one assignment, where plant() puts a module per fault."""
    by_pin = collections.defaultdict(list)
    for number, fault in enumerate(chosen):
        if fault["model"] not in ("str", "stf"):
            raise Failure(f"fault {fault['id']} is {fault['model']}, not a transition fault")
        by_pin[(fault["instance"], fault["pin"])].append((number, fault))
    delays = sorted({DELAY_NS[fault["clock"]] for fault in chosen})
    pins = {}
    declarations = [" logic planted_source;\n", " int planted_on = -1;\n"]
    statements = []
    for position, delay in enumerate(delays):
        declarations.append(f" wire planted_rise_{position};\n wire planted_fall_{position};\n")
        statements.append(f" assign #({delay}ns, 0) planted_rise_{position} = planted_source;\n")
        statements.append(f" assign #(0, {delay}ns) planted_fall_{position} = planted_source;\n")
    switch_on = []
    switch_off = []
    for site, ((instance, pin), entries) in enumerate(sorted(by_pin.items())):
        net = netlist.net(instance, pin)
        if not net:
            raise Failure(f"fault {entries[0][1]['id']}: pin {instance}/{pin} is not connected")
        wire = f"planted_pin_{label(site)}"
        declarations.append(f" wire {wire};\n")
        pins[netlist.pin(instance, pin)] = wire
        if pin in output_pins.get(netlist.master(instance), ()):
            statements.append(f" assign {net} = {wire};\n")
            source, target = wire, net
        else:
            statements.append(f" assign {wire} = {net};\n")
            source, target = net, wire
        for number, fault in entries:
            late = f"planted_{'rise' if fault['model'] == 'str' else 'fall'}_{delays.index(DELAY_NS[fault['clock']])}"
            switch_on.append(f"    {number}: begin force planted_source = {source}; force {target} = {late}; end\n")
            switch_off.append(f"    {number}: release {target};\n")

    # The switch takes the testbench's value once before it waits, so a value set at time zero
    # is seen whichever initial block runs first.
    statements.append(" initial forever begin\n  case (planted_on)\n")
    statements += switch_off
    statements.append("    default: ;\n  endcase\n  release planted_source;\n"
                      "  planted_on = patterns_tb.planted_fault;\n  case (planted_on)\n")
    statements += switch_on
    statements.append("    default: ;\n  endcase\n  @(patterns_tb.planted_fault);\n end\n")
    return netlist.edited(pins, declarations, statements)


def label(number):
    return f"{number:04d}"


def output_pins(liberty_paths, masters):
    library = liberty.Library(liberty_paths, wanted=masters)
    found = {}
    for master in masters:
        if master in library.cells:
            found[master] = {name for name, pin in liberty.pins(library.cell(master)).items()
                             if pin.attributes.get("direction") == "output"}
    return found


# RUNS
VERDICT = re.compile(r"^PATTERNS (PASS|FAIL): .*$", re.M)
FIRST_MISMATCH = re.compile(r"^mismatch: pattern (\d+) \((\w+)\)(?: chain (\d+) position (\d+) (\S+):)?", re.M)


def run(command, log_path, timeout):
    start = time.time()
    try:
        result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=timeout)
        output, status = result.stdout + result.stderr, result.returncode
    except subprocess.TimeoutExpired:
        output, status = f"timed out after {timeout} s\n", None
    with open(log_path, "w") as log:
        log.write(f"# {command}\n{output}")
    seconds = time.time() - start
    if status is None:
        return {"outcome": "error", "line": f"timed out after {timeout} s", "seconds": seconds}
    verdicts = VERDICT.findall(output)
    if len(verdicts) != 1:
        return {"outcome": "error", "line": f"exit {status} and {len(verdicts)} verdict lines", "seconds": seconds}
    line = VERDICT.search(output).group(0)
    mismatch = FIRST_MISMATCH.search(output)
    if verdicts[0] == "PASS" and status == 0:
        return {"outcome": "pass", "line": line, "seconds": seconds}
    if verdicts[0] == "FAIL" and mismatch and status != 0:
        return {"outcome": "fail", "line": line, "seconds": seconds, "pattern": int(mismatch.group(1)),
                "chain": mismatch.group(3), "position": mismatch.group(4), "flop": mismatch.group(5)}
    return {"outcome": "error", "line": f"exit {status}: {line}", "seconds": seconds}


# CLOCK-PIN FAULTS
# A clock-pin transition fault is planted as a gross delay of the faulty edge, the same delay
# as the data-pin faults of that clock (longer than its capture period). The delayed edge is
# inertial, so a slow rise swallows the pulse and a slow fall merges it with the next one, and
# the flops behind the site miss that capture edge. The runs load and unload in parallel, so
# only the capture pulses of each pattern class see the fault.
CLOCK_KINDS = ("flop", "icg_clk", "icg_gclk", "buffer")
CLOCK_CLASSES = ("stuck", "transition", "macro")
CREDITED = ("DS", "DI")


def load_model(path, top, spares=()):
    sys.path.insert(0, os.path.join(os.path.dirname(HERE), "atpg"))
    import model
    import scenes
    try:
        netlist = model.Netlist(path, top)
    except model.Failure as error:
        raise Failure(str(error))
    masters = {master for _, master, _ in netlist.instances if not model.physical_kind(master)}
    library = liberty.Library(scenes.liberty_files("TT", []), wanted=masters)
    types = {}
    for name in sorted(masters - set(library.cells)):
        macro_path = os.path.join(scenes.PLATFORM, "lib", "NLDM", f"{name}.lib")
        if not os.path.exists(macro_path):
            raise Failure(f"cell type {name} is in no Liberty file")
        widths = model.bus_widths(macro_path)
        for cell_name, cell in liberty.Library([macro_path], wanted={name}).cells.items():
            types[cell_name] = model.classify(cell_name, cell, widths)
    for name, cell in library.cells.items():
        types[name] = model.classify(name, cell, {})
    try:
        design = model.Model(netlist, types)
        design.trace_clocks(spares)
    except model.Failure as error:
        raise Failure(str(error))
    return design


def clock_sites(design):
    """Pins on the clock network by kind, each with the clock port it comes from."""
    memo = {}
    sites = []
    for name, cell, nets in design.instances:
        for (pin, _), net in zip(cell.pins, nets):
            if net is None or net not in design.clocknets:
                continue
            if cell.cls in ("sdff_rise", "sdff_fall", "dff_asr") and pin == "CLK":
                kind = "flop"
            elif cell.cls == "icg":
                kind = "icg_clk" if pin == "CLK" else "icg_gclk" if pin == "GCLK" else None
            elif cell.cls == "comb" and cell.unary is not None:
                kind = "buffer"
            else:
                kind = None
            if kind is None:
                continue
            clock, _ = design.clock_root(net, f"{name}/{pin}", memo)
            sites.append({"instance": name, "pin": pin, "celltype": cell.name, "kind": kind, "clock": clock})
    return sites


def spread(indices, count):
    """An even choice over the list that keeps the last entry."""
    if count >= len(indices):
        return list(indices)
    if count == 1:
        return [indices[-1]]
    return [indices[pick * (len(indices) - 1) // (count - 1)] for pick in range(count)]


# Sites are planted together, and each simulator process runs a list of them one after another
# with one STIL copy (see the fault list of the pattern testbench). Each list ends with a run with
# no fault, which must pass, so that state left over from a fault shows.
LIST_RESULT = re.compile(r"^PLANTED (-?\d+) (PASS|FAIL|NONE): (.*)$", re.M)
LIST_DONE = re.compile(r"^PLANTED LIST DONE: (\d+) faults, (\d+) fail$", re.M)


def run_list(command, numbers, list_path, log_path, timeout):
    """Verdicts of a list of faults run in one process (number -> (outcome, text), the outcome
    pass, fail or error), the problem of the process if it had one, and its seconds."""
    with open(list_path, "w") as file:
        file.write("".join(f"{number}\n" for number in numbers + [-1]))
    command = f"{command} +faults={list_path}"
    start = time.time()
    process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
        status = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, 9)
        output, _ = process.communicate()
        status = None
    seconds = time.time() - start
    with open(log_path, "w") as log:
        log.write(f"# {command}\n{output}")

    found = {}
    repeated = []
    for match in LIST_RESULT.finditer(output):
        number = int(match.group(1))
        if number in found:
            repeated.append(number)
        found[number] = (match.group(2).lower(), match.group(3))
    done = LIST_DONE.search(output)
    problem = None
    if status is None:
        problem = f"timed out after {timeout} s"
    elif status == 124:
        problem = "timed out (exit 124)"
    elif status != 0:
        verdict = VERDICT.search(output)
        problem = f"exit {status}" + (f": {verdict.group(0)}" if verdict else "")
    elif not done or int(done.group(1)) != len(numbers) + 1:
        problem = "no closing line"
    elif repeated or set(found) != set(numbers) | {-1}:
        problem = "result lines do not match the list"
    elif found[-1][0] != "pass":
        problem = f"the run with no fault after the list gives {found[-1][0]}: {found[-1][1]}"
    verdicts = {}
    for number in numbers:
        if problem:
            verdicts[number] = ("error", problem)
        elif found[number][0] == "none":
            verdicts[number] = ("error", found[number][1])
        else:
            verdicts[number] = found[number]
    return verdicts, problem, seconds


def clock_main(arguments, started):
    try:
        for folder in ("runs", "stil", "lists"):
            os.makedirs(os.path.join(arguments.work, folder), exist_ok=True)
        faults = read_faults(arguments.faults)
        stil = Stil(arguments.stil)
        design = load_model(arguments.netlist, arguments.top, read_spares(arguments.spares))
        sites = clock_sites(design)
        if not sites:
            raise Failure(f"{arguments.netlist} has no clock-network pins")
        by_pin = {(site["instance"], site["pin"]): site for site in sites}

        # Pattern classes and clocks as the STIL annotations give them.
        groups = collections.defaultdict(list)
        for index, kind in sorted(stil.patterns.items()):
            if kind["class"] in CLOCK_CLASSES:
                if kind["clock"] not in CLOCKS:
                    raise Failure(f"pattern {index} has the clock {kind['clock']}")
                groups[(kind["class"], kind["clock"])].append(index)
        if not groups:
            raise Failure(f"{arguments.stil} holds no stuck, transition or macro pattern")

        # Claims: clock-network transition faults that the list credits.
        network = {(name, pin) for name, cell, nets in design.instances
                   for (pin, _), net in zip(cell.pins, nets) if net is not None and net in design.clocknets}
        claims = []
        listed = collections.defaultdict(set)
        elsewhere = []
        for fault in faults:
            if fault["model"] not in ("str", "stf"):
                continue
            if (fault["instance"], fault["pin"]) not in by_pin:
                if (fault["instance"], fault["pin"]) in network:
                    elsewhere.append(fault)
                continue
            listed[(fault["instance"], fault["pin"])].add(fault["model"])
            if fault["class"] not in CREDITED:
                continue
            site = by_pin[(fault["instance"], fault["pin"])]
            if fault["class"] == "DI":
                index, clock = 0, "chain"
            else:
                index = int(fault["pattern"]) if fault["pattern"] != "-" else -1
                if index not in stil.patterns or stil.patterns[index]["class"] == "chain":
                    raise Failure(f"fault {fault['id']} is DS with the pattern {fault['pattern']}")
                clock = stil.patterns[index]["clock"]
                if clock != site["clock"]:
                    raise Failure(f"fault {fault['id']} on a {site['clock']} pin is credited to pattern {index} "
                                  f"of {clock}")
            claims.append(dict(fault, kind=site["kind"], clock=clock, index=index, edge=fault["model"]))

        # Sites: every one, or a sample of each kind and clock. Both edges of each.
        available = collections.defaultdict(list)
        for site in sites:
            available[(site["kind"], site["clock"])].append(site)
        generator = random.Random(arguments.seed)
        chosen = []
        for key in sorted(available):
            members = sorted(available[key], key=lambda site: (site["instance"], site["pin"]))
            if arguments.sites != "all":
                generator.shuffle(members)
                members = sorted(members[:int(arguments.sites)], key=lambda site: (site["instance"], site["pin"]))
            for site in members:
                for edge in ("str", "stf"):
                    chosen.append(dict(site, model=edge, edge=edge, id=f"{site['instance']}/{site['pin']} {edge}"))
        planted = chosen + claims

        netlist = NetlistText(arguments.netlist, arguments.top)
        outputs = output_pins(arguments.liberty, {netlist.master(fault["instance"]) for fault in planted})
        os.makedirs(os.path.dirname(os.path.abspath(arguments.planted)), exist_ok=True)
        with open(arguments.planted, "w") as file:
            file.write(plant_forced(netlist, planted, outputs))

        selections = {}
        for (kind, clock), indices in sorted(groups.items()):
            selections[(kind, clock)] = spread(indices, arguments.clock_patterns)
        stil_paths = {}
        for key, selection in selections.items():
            stil_paths[key] = os.path.abspath(os.path.join(arguments.work, "stil", f"{key[0]}_{key[1]}.stil"))
            with open(stil_paths[key], "w") as file:
                file.write(stil.subset(selection))
        for fault in claims:
            key = ("pattern", fault["index"])
            if key not in stil_paths:
                stil_paths[key] = os.path.abspath(os.path.join(arguments.work, "stil", f"pattern_{fault['index']}.stil"))
                with open(stil_paths[key], "w") as file:
                    file.write(stil.subset([fault["index"]]))
    except (Failure, KeyError, ValueError, OSError) as error:
        print(f"check-planted-clock-faults: FAIL ({error})")
        return 1

    counts = collections.Counter((site["kind"], site["clock"]) for site in sites)
    planted_sites = collections.Counter((fault["kind"], fault["clock"]) for fault in chosen if fault["edge"] == "str")
    print("clock-network sites (kind, clock: planted of all):")
    for key in sorted(counts):
        print(f"  {key[0]} {key[1]}: {planted_sites[key]} of {counts[key]}")
    missing = [(site, edge) for site in sites for edge in ("str", "stf")
               if edge not in listed[(site["instance"], site["pin"])]]
    if missing:
        print(f"fault list: {len(missing)} transition faults of {len(sites)} clock-network sites are not in "
              f"{arguments.faults}, {missing[0][0]['instance']}/{missing[0][0]['pin']} {missing[0][1]} first")
    else:
        print(f"fault list: both transition faults of every one of the {len(sites)} clock-network sites are listed")
    if elsewhere:
        kinds = collections.Counter(netlist.master(fault["instance"]) for fault in elsewhere)
        print(f"fault list: {len(elsewhere)} transition faults at clock-network pins that are no site are not planted "
              f"({', '.join(f'{count} at {master}' for master, count in sorted(kinds.items()))})")
    print("patterns (class, clock: run of all):")
    for key in sorted(groups):
        print(f"  {key[0]} {key[1]}: {len(selections[key])} of {len(groups[key])}")
    print(f"planted: {len(chosen)} faults at {len(chosen) // 2} sites, {len(claims)} credited by {arguments.faults}")
    if arguments.prepare:
        return 0

    # Each planted site runs with the patterns of every class of its clock, and each credited
    # fault with its own pattern. The load and unload are parallel, except for the chain test.
    runs = []
    for number, fault in enumerate(planted):
        if number < len(chosen):
            for key in sorted(selections):
                if key[1] == fault["clock"]:
                    runs.append((number, key))
        else:
            runs.append((number, ("pattern", fault["index"])))

    def mode_of(key):
        return "serial" if key == ("pattern", 0) else "parallel"

    def simulate(key, name):
        command = f"{arguments.simulate} +stil={stil_paths[key]} +mode={mode_of(key)} +planted=-1"
        return run(command, os.path.join(arguments.work, "runs", f"{name}.log"), arguments.timeout)

    # The runs with no fault go first, one at a time, and the first builds the simulator's
    # image that the lists start from.
    good_runs = []
    for key in sorted({key for _, key in runs}, key=str):
        good_runs.append((key, simulate(key, f"good_{key[0]}_{key[1]}")))
        if good_runs[-1][1]["outcome"] != "pass":
            print(f"no fault, {key[0]} {key[1]}: {good_runs[-1][1]['line']}")
            print(f"check-planted-clock-faults: FAIL (the run of {key[0]} {key[1]} with no fault planted gives "
                  f"{good_runs[-1][1]['outcome']})")
            return 1
    print(f"no fault: {len(good_runs)} pattern copies pass "
          f"({sum(result['seconds'] for _, result in good_runs):.0f} s)")

    # Lists of at most --list-length faults of one copy each. Their split depends on the
    # faults alone, not on --jobs, and the longest copies start first.
    by_key = collections.defaultdict(list)
    for number, key in runs:
        by_key[key].append(number)
    lists = []
    for key in sorted(by_key, key=str):
        numbers = by_key[key]
        for start in range(0, len(numbers), arguments.list_length):
            lists.append((key, numbers[start:start + arguments.list_length]))
    lists.sort(key=lambda item: -len(selections.get(item[0], [0])) * len(item[1]))

    done = []
    progress = [0]

    def run_one(item):
        position, (key, numbers) = item
        name = f"list_{position:04d}_{key[0]}_{key[1]}"
        result = run_list(f"{arguments.simulate} +stil={stil_paths[key]} +mode={mode_of(key)}", numbers,
                          os.path.join(arguments.work, "lists", f"{name}.txt"),
                          os.path.join(arguments.work, "runs", f"{name}.log"), arguments.timeout)
        done.append(position)
        if len(done) * 10 // len(lists) > progress[0]:
            progress[0] = len(done) * 10 // len(lists)
            print(f"lists: {len(done)} of {len(lists)} done, {time.time() - started:.0f} s", flush=True)
        return result

    list_started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        list_results = list(pool.map(run_one, enumerate(lists)))
    list_seconds = time.time() - list_started
    verdicts = {}
    problems = []
    for (key, numbers), (found, problem, seconds) in zip(lists, list_results):
        for number in numbers:
            verdicts[(number, key)] = found[number]
        if problem:
            problems.append((key, numbers, problem))

    # TABLE
    rows = []
    errors = []
    for number, key in runs:
        fault = planted[number]
        outcome, text = verdicts[(number, key)]
        kind_of_run = stil.patterns[key[1]]["class"] if key[0] == "pattern" else key[0]
        where = ""
        if outcome == "fail":
            mismatch = FIRST_MISMATCH.match("mismatch: " + text)
            if not mismatch:
                errors.append((fault, key, f"mismatch not read: {text}"))
                outcome = "error"
            elif mismatch.group(5):
                where = f"chain {mismatch.group(3)} position {mismatch.group(4)} {mismatch.group(5)}"
            else:
                where = "port"
        elif outcome == "error":
            errors.append((fault, key, text))
            where = "no result"
        rows.append({"number": label(number), "site": f"{fault['instance']}/{fault['pin']}", "kind": fault["kind"],
                     "edge": fault["edge"], "class": kind_of_run, "clock": fault["clock"],
                     "source": "sample" if number < len(chosen) else f"credited {fault['id']}",
                     "patterns": len(selections[key]) if key in selections else 1,
                     "planted": 1, "failed": int(outcome == "fail"), "first_mismatch": where})
    columns = ("number", "site", "kind", "edge", "class", "clock", "source", "patterns", "planted", "failed",
               "first_mismatch")
    with open(arguments.table, "w") as file:
        file.write("# generated by checks/plant_faults.py --clock-faults\n")
        file.write("\t".join(columns) + "\n")
        for row in rows:
            file.write("\t".join(str(row[column]) for column in columns) + "\n")

    print("fail rates (kind, edge, class, clock: failed of planted):")
    table = collections.defaultdict(lambda: [0, 0])
    for row in rows:
        if row["source"] == "sample":
            entry = table[(row["kind"], row["edge"], row["class"], row["clock"])]
            entry[0] += row["failed"]
            entry[1] += 1
    for key in sorted(table, key=lambda key: (CLOCK_KINDS.index(key[0]), key[1], key[3], key[2])):
        failed, total = table[key]
        print(f"  {key[0]:8} {key[1]}  {key[2]:10} {key[3]:7} {failed:5} of {total:5}  {100.0 * failed / total:5.1f}%")
    either = collections.defaultdict(set)
    sample_sites = collections.defaultdict(set)
    for row in rows:
        if row["source"] == "sample":
            sample_sites[(row["kind"], row["edge"], row["clock"])].add(row["site"])
            if row["failed"]:
                either[(row["kind"], row["edge"], row["clock"])].add(row["site"])
    print("fail rates over all classes of the clock (kind, edge, clock: sites failing any class):")
    for key in sorted(sample_sites, key=lambda key: (CLOCK_KINDS.index(key[0]), key[1], key[2])):
        print(f"  {key[0]:8} {key[1]}  {key[2]:7} {len(either[key]):5} of {len(sample_sites[key]):5}")
    failing = {(row["site"], row["edge"]) for row in rows if row["failed"]}
    print(f"failing (site, edge) pairs: {len(failing)} of {len(chosen)} planted "
          f"({len([pair for pair in failing if pair[1] == 'str'])} str, "
          f"{len([pair for pair in failing if pair[1] == 'stf'])} stf)")

    passing = [row for row in rows if row["source"] != "sample" and not row["failed"]
               and row["first_mismatch"] != "no result"]
    for row in passing:
        print(f"credited clock fault passes: {row['source'][len('credited '):]} {row['edge']} at {row['site']} "
              f"({row['kind']}, {row['class']} {row['clock']})")
    for key, numbers, problem in problems:
        print(f"no result: list of {len(numbers)} faults with {key[0]} {key[1]}, {label(numbers[0])} first: {problem}")
    seconds = [result[2] for result in list_results]
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    timing = (f"{len(runs)} runs in {len(lists)} lists, {min(seconds):.0f} to {max(seconds):.0f} s a list, "
              f"{list_seconds:.0f} s for the lists, {time.time() - started:.0f} s in all, {arguments.jobs} at a time, "
              f"{usage.ru_utime + usage.ru_stime:.0f} s of processor time")
    print(f"time: {timing}")
    if passing or errors:
        reasons = []
        if passing:
            reasons.append(f"{len(passing)} credited clock faults pass the patterns, "
                           f"{passing[0]['source'][len('credited '):]} {passing[0]['edge']} at {passing[0]['site']} first")
        if errors:
            reasons.append(f"{len(errors)} runs without a result ({len(problems)} of {len(lists)} lists failed), "
                           f"{errors[0][0]['instance']}/{errors[0][0]['pin']} {errors[0][0]['edge']} first: {errors[0][2]}")
        print(f"check-planted-clock-faults: FAIL ({'; '.join(reasons)})")
        return 1
    print(f"check-planted-clock-faults: PASS ({len(claims)} credited clock faults fail their patterns; "
          f"{len(chosen)} faults at {len(chosen) // 2} sites tabled in {arguments.table}; {timing})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--faults", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ragwort_dbp")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--planted", required=True, help="where the planted netlist goes; the simulate command reads it")
    parser.add_argument("--simulate", required=True, help="command that runs the pattern testbench on the planted netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--share-cells", help="pattern of the cell names that a share of the sample comes from")
    parser.add_argument("--share", type=int, default=0, help="faults of the sample at those cells, at most")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--prepare", action="store_true", help="write the planted netlist and the STIL copies only")
    parser.add_argument("--clock-faults", action="store_true", help="transition faults on the clock network")
    parser.add_argument("--sites", default="all", help="clock-network sites of each kind and clock, or all")
    parser.add_argument("--clock-patterns", type=int, default=200, help="patterns run of each class and clock")
    parser.add_argument("--list-length", type=int, default=200, help="clock-fault runs in one simulator process")
    parser.add_argument("--table", help="result of every clock-fault run")
    parser.add_argument("--spares", help="spare cell list of the netlist; no fault is planted on its cells")
    arguments = parser.parse_args()
    started = time.time()
    if arguments.clock_faults:
        if not arguments.table:
            parser.error("--clock-faults needs --table")
        if arguments.sites != "all" and not arguments.sites.isdigit():
            parser.error("--sites takes a count or all")
        if arguments.list_length < 1:
            parser.error("--list-length must be 1 or more")
        return clock_main(arguments, started)

    try:
        for folder in ("runs", "stil"):
            os.makedirs(os.path.join(arguments.work, folder), exist_ok=True)
        faults = read_faults(arguments.faults)
        spares = read_spares(arguments.spares)
        credited = [fault for fault in faults if fault["instance"] in spares and fault["class"] != "UD"]
        if credited:
            raise Failure(f"{len(credited)} faults on listed spares are not UD, {credited[0]['id']} "
                          f"{credited[0]['model']} at {credited[0]['instance']}/{credited[0]['pin']} "
                          f"({credited[0]['class']}) first")
        faults = [fault for fault in faults if fault["instance"] not in spares]
        stil = Stil(arguments.stil)
        chosen, available = sample(faults, stil, arguments.count, arguments.seed, arguments.share_cells, arguments.share)
        if arguments.share_cells:
            matching = sum(1 for fault in chosen if re.search(arguments.share_cells, fault["instance"]))
            print(f"planted faults: {matching} of {len(chosen)} at cells matching {arguments.share_cells}")
        if not chosen:
            raise Failure(f"{arguments.faults} has no fault classed DS or DI")

        netlist = NetlistText(arguments.netlist, arguments.top)
        masters = {netlist.master(fault["instance"]) for fault in chosen}
        outputs = output_pins(arguments.liberty, masters)
        for fault in chosen:
            master = netlist.master(fault["instance"])
            if master != fault["celltype"]:
                raise Failure(f"fault {fault['id']}: {fault['instance']} is a {master}, the list says {fault['celltype']}")
            if master not in outputs:
                raise Failure(f"fault {fault['id']}: no Liberty for {master}")
        os.makedirs(os.path.dirname(os.path.abspath(arguments.planted)), exist_ok=True)
        with open(arguments.planted, "w") as file:
            file.write(plant(netlist, chosen, outputs))

        # One copy of the STIL for each pattern that a fault needs, and one with all of them
        # for the runs with no fault.
        needed = sorted({fault["index"] for fault in chosen})
        stil_paths = {}
        for index in needed:
            stil_paths[index] = os.path.abspath(os.path.join(arguments.work, "stil", f"pattern_{index}.stil"))
            with open(stil_paths[index], "w") as file:
                file.write(stil.subset([index]))
        good_path = os.path.abspath(os.path.join(arguments.work, "stil", "good.stil"))
        with open(good_path, "w") as file:
            file.write(stil.subset(needed))
        with open(os.path.join(arguments.work, "sample.tsv"), "w") as file:
            columns = ("id", "model", "instance", "pin", "class", "cause", "index", "kind", "clock", "observed", "planted")
            file.write("number\t" + "\t".join(columns) + "\n")
            for number, fault in enumerate(chosen):
                file.write("\t".join([label(number)] + [str(fault[key]) for key in columns]) + "\n")
    except (Failure, KeyError, ValueError, OSError) as error:
        print(f"check-planted-faults: FAIL ({error})")
        return 1

    spread = collections.Counter(key_of(fault) for fault in chosen)
    print("sample (model, pattern class, clock: planted of detected):")
    for key in sorted(available):
        print(f"  {key[0]} {key[1]} {key[2]}: {spread[key]} of {available[key]}")
    present = {(kind["class"], kind["clock"]) for kind in stil.patterns.values()}
    wanted = [(kind, clock) for kind in ("stuck", "transition") for clock in CLOCKS] + [("macro", "clk")]
    missing = [f"{kind} {clock}" for kind, clock in wanted if (kind, clock) not in present]
    if missing:
        print(f"  no patterns of {', '.join(missing)}, so no fault of them is planted")
    print(f"patterns run: {len(needed)} of {len(stil.patterns)}")
    if arguments.prepare:
        return 0

    # Every run shifts serially as the tester does, and stops at the first mismatch.
    def simulate(stil_path, number, name):
        command = f"{arguments.simulate} +stil={stil_path} +mode=serial +planted={number}"
        if number >= 0:
            command += " +max_mismatches=1"
        return run(command, os.path.join(arguments.work, "runs", f"{name}.log"), arguments.timeout)

    # The copy with every needed pattern must pass with no fault switched on before any fault
    # counts.
    good = simulate(good_path, -1, "good")
    print(f"no fault: {good['line']} ({good['seconds']:.0f} s)")
    if good["outcome"] != "pass":
        print(f"check-planted-faults: FAIL (the run with no fault planted gives {good['outcome']}: {good['line']})")
        return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda item: simulate(stil_paths[item[1]["index"]], item[0], label(item[0])),
                                enumerate(chosen)))

    counts = collections.defaultdict(collections.Counter)
    passing = []
    errors = []
    elsewhere = []
    print("number  id  model  class  pattern  kind  clock  site  result  first mismatch")
    for number, (fault, result) in enumerate(zip(chosen, results)):
        shown = ""
        if result["outcome"] == "fail":
            shown = f"chain {result['chain']} position {result['position']} {result['flop']}" if result["flop"] else "port"
            if result["flop"] and fault["observed"] not in ("-", result["flop"]):
                elsewhere.append(fault)
        print(f"{label(number)}  {fault['id']}  {fault['model']}  {fault['class']}  {fault['index']}  {fault['kind']}  "
              f"{fault['clock']}  {fault['instance']}/{fault['pin']}  {result['outcome']}  {shown}")
        counts[key_of(fault)][result["outcome"]] += 1
        if result["outcome"] == "pass":
            passing.append(fault)
        elif result["outcome"] == "error":
            errors.append((fault, result["line"]))

    print("results (model, pattern class, clock):")
    for key in sorted(counts):
        print(f"  {key[0]} {key[1]} {key[2]}: {counts[key]['fail']} detected, {counts[key]['pass']} pass the patterns, "
              f"{counts[key]['error']} without a result")
    if elsewhere:
        print(f"note: {len(elsewhere)} faults are first seen at another flop than the list's, "
              f"{elsewhere[0]['id']} ({elsewhere[0]['observed']}) first")
    for fault in passing:
        print(f"generator fault: {fault['id']} {fault['model']} at {fault['instance']}/{fault['pin']} "
              f"({fault['class']}, pattern {fault['index']} {fault['kind']} {fault['clock']}, observed at "
              f"{fault['observed']}) passes the patterns")
    for fault, line in errors:
        print(f"no result: {fault['id']} {fault['model']} at {fault['instance']}/{fault['pin']}: {line}")

    seconds = [result["seconds"] for result in results]
    timing = (f"{min(seconds):.0f} to {max(seconds):.0f} s a run, {time.time() - started:.0f} s in all, "
              f"{arguments.jobs} at a time")
    print(f"time: {timing}")
    if passing or errors:
        reasons = []
        if passing:
            reasons.append(f"{len(passing)} of {len(chosen)} planted faults pass the patterns, "
                           f"{passing[0]['id']} {passing[0]['model']} at {passing[0]['instance']}/{passing[0]['pin']} first")
        if errors:
            reasons.append(f"{len(errors)} runs without a result")
        print(f"check-planted-faults: FAIL ({'; '.join(reasons)})")
        return 1
    print(f"check-planted-faults: PASS ({len(chosen)} of {len(chosen)} planted faults fail the patterns; {timing})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
