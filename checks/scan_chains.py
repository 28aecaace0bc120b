#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Failure(Exception):
    pass


# NETLIST
class Netlist:
    def __init__(self, path, top):
        with open(path, errors="replace") as file:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", file.read(), flags=re.DOTALL)
        tokens = []
        for escaped, name, number, symbol in VERILOG_TOKEN.findall(text):
            if escaped:
                tokens.append(("name", escaped))
            elif name:
                tokens.append(("name", name))
            elif number:
                tokens.append(("number", number))
            else:
                tokens.append(("symbol", symbol))
        self.tokens = tokens
        self.position = 0
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.find_module(top)
        self.read_body()

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise Failure(f"netlist: expected {value!r}, found {token[1]!r}")

    def find_module(self, top):
        while self.position < len(self.tokens):
            if self.take() == ("name", "module") and self.take() == ("name", top):
                while self.take()[1] != ";":
                    pass
                return
        raise Failure(f"netlist: no module {top}")

    def read_range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        high = int(self.take()[1])
        self.expect(":")
        low = int(self.take()[1])
        self.expect("]")
        return high, low

    def bits(self, name):
        if name in self.ranges and self.ranges[name] is not None:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def read_expression(self):
        kind, value = self.take()
        if value == "{":
            nets = []
            while True:
                nets += self.read_expression()
                if self.take()[1] == "}":
                    return nets
        if kind == "number":
            if "'" not in value or value.split("'")[1][:1] not in "bB":
                raise Failure(f"netlist: cannot read the constant {value}")
            return [f"constant {digit}" for digit in value.split("'")[1][1:].replace("_", "")]
        if kind != "name":
            raise Failure(f"netlist: cannot read a connection at {value!r}")
        if self.peek()[1] == "[":
            self.take()
            index = self.take()[1]
            self.expect("]")
            return [f"{value}[{index}]"]
        return self.bits(value)

    def read_body(self):
        while True:
            kind, word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                span = self.read_range()
                while True:
                    name = self.take()[1]
                    self.ranges[name] = span
                    if word != "wire":
                        self.ports[name] = word
                    if self.take()[1] == ";":
                        break
            elif word == "assign":
                target = self.read_expression()
                self.expect("=")
                source = self.read_expression()
                self.expect(";")
                self.assigns += list(zip(target, source))
            elif kind == "name":
                master = word
                if self.peek()[1] == "#":
                    raise Failure(f"netlist: parameters on {master} are not read")
                name = self.take()[1]
                self.expect("(")
                pins = {}
                while self.peek()[1] != ")":
                    self.expect(".")
                    pin = self.take()[1]
                    self.expect("(")
                    pins[pin] = self.read_expression() if self.peek()[1] != ")" else []
                    self.expect(")")
                    if self.peek()[1] == ",":
                        self.take()
                self.expect(")")
                self.expect(";")
                self.instances[name] = (master, pins)
            else:
                raise Failure(f"netlist: cannot read the statement at {word!r}")


# CELL FUNCTIONS
class Cells:
    def __init__(self, library):
        self.library = library
        self.memo = {}

    def view(self, master):
        if master in self.memo:
            return self.memo[master]
        if master not in self.library.cells:
            self.memo[master] = None
            return None
        cell = self.library.cell(master)
        pins = liberty.pins(cell)
        view = {
            "inputs": [name for name, pin in pins.items() if pin.attributes.get("direction") == "input"],
            "outputs": {name: pin.attributes.get("function") for name, pin in pins.items()
                        if pin.attributes.get("direction") == "output"},
            "storage": None,
            "gate": None,
        }
        for group in cell.groups:
            if group.kind in ("ff", "latch"):
                view["storage"] = group
        if "clock_gating_integrated_cell" in cell.attributes:
            view["gate"] = {
                "clock": [name for name, pin in pins.items() if pin.attributes.get("clock_gate_clock_pin") == "true"],
                "enables": [name for name, pin in pins.items()
                            if pin.attributes.get("clock_gate_enable_pin") == "true"
                            or pin.attributes.get("clock_gate_test_pin") == "true"],
            }
        self.memo[master] = view
        return view


def single_net(instance, pin, pins):
    nets = pins.get(pin)
    if not nets or len(nets) != 1:
        raise Failure(f"{instance}/{pin} is not connected to one net")
    return nets[0]


class Design:
    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.unmodelled = set()
        for name, (master, pins) in netlist.instances.items():
            view = cells.view(master)
            if view is None:
                if pins:
                    self.unmodelled.add(master)
                continue
            for pin, nets in pins.items():
                for net in nets:
                    if pin in view["outputs"]:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append(name)
        for port, direction in netlist.ports.items():
            if direction == "input":
                for net in netlist.bits(port):
                    self.drivers[net] = ("port", net)
        for target, source in netlist.assigns:
            self.drivers[target] = ("assign", source)
            self.loads[source].append(None)
        self.values = {}
        for port, value in held.items():
            self.values[port] = value
        self.propagate()

    def value(self, net):
        if net.startswith("constant "):
            digit = net.split()[1]
            return int(digit) if digit in "01" else None
        return self.values.get(net)

    def input_values(self, pins, view):
        values = {}
        for pin in view["inputs"]:
            nets = pins.get(pin)
            if nets and len(nets) == 1:
                values[pin] = self.value(nets[0])
        return values

    def propagate(self):
        for target, source in self.netlist.assigns:
            if source.startswith("constant "):
                self.values[target] = self.value(source)
        queue = collections.deque()
        queued = set()

        def enqueue_loads(net):
            for target, source in self.netlist.assigns:
                if source == net and target not in self.values:
                    self.values[target] = self.values[net]
                    enqueue_loads(target)
            for name in self.loads.get(net, []):
                if name is not None and name not in queued:
                    queued.add(name)
                    queue.append(name)

        for name, (master, pins) in self.netlist.instances.items():
            view = self.cells.view(master)
            if view and not view["inputs"]:
                queued.add(name)
                queue.append(name)
        for net in list(self.values):
            enqueue_loads(net)

        while queue:
            name = queue.popleft()
            queued.discard(name)
            master, pins = self.netlist.instances[name]
            view = self.cells.view(master)
            if view["storage"] is not None or view["gate"] is not None:
                continue
            values = self.input_values(pins, view)
            for pin, function in view["outputs"].items():
                nets = pins.get(pin)
                if not function or not nets or len(nets) != 1 or nets[0] in self.values:
                    continue
                settled = liberty.function(function).settle(values)
                if settled is not None:
                    self.values[nets[0]] = settled
                    enqueue_loads(nets[0])

    def tied_state(self, name):
        master, pins = self.netlist.instances[name]
        view = self.cells.view(master)
        values = self.input_values(pins, view)
        clock = liberty.function(view["storage"].attributes.get("clocked_on", "")).settle(values)
        loose = [pin for pin in view["inputs"] if values.get(pin) is None]
        return clock, loose

    def driver(self, net):
        if net not in self.drivers:
            raise Failure(f"net {net} has no driver that the trace can follow")
        return self.drivers[net]

    def follow_combinational(self, name, pin):
        master, pins = self.netlist.instances[name]
        view = self.cells.view(master)
        function = view["outputs"].get(pin)
        if not function:
            raise Failure(f"{name}/{pin} ({master}) has no function to follow")
        found = liberty.function(function).follows(self.input_values(pins, view))
        if found is None:
            raise Failure(f"{name}/{pin} ({master}) does not follow one input alone in shift")
        input_pin, inverts = found
        return single_net(name, input_pin, pins), inverts

    def clock_root(self, net):
        inverts = False
        for _ in range(200):
            kind, pin = self.driver(net)
            if kind == "port":
                return pin, inverts
            if kind == "assign":
                net = pin
                continue
            master, pins = self.netlist.instances[kind]
            view = self.cells.view(master)
            if view["gate"] is not None:
                values = self.input_values(pins, view)
                if not any(values.get(enable) == 1 for enable in view["gate"]["enables"]):
                    raise Failure(f"clock gate {kind} ({master}) is not held open in shift")
                net = single_net(kind, view["gate"]["clock"][0], pins)
                continue
            if view["storage"] is not None:
                raise Failure(f"a clock passes the register {kind} ({master})")
            net, flips = self.follow_combinational(kind, pin)
            inverts ^= flips
        raise Failure(f"clock path of net {net} does not end")

    def storage_stage(self, name, pin):
        master, pins = self.netlist.instances[name]
        view = self.cells.view(master)
        group = view["storage"]
        state, state_bar = [part.strip() for part in group.args.split(",")]
        values = self.input_values(pins, view)

        for control in ("clear", "preset"):
            if control in group.attributes:
                level = liberty.function(group.attributes[control]).settle(values)
                if level != 0:
                    raise Failure(f"{name} ({master}): {control} is not held off in shift")

        data = group.attributes.get("next_state" if group.kind == "ff" else "data_in")
        found = liberty.function(data).follows(values) if data else None
        if found is None:
            raise Failure(f"{name} ({master}) does not load one input alone in shift")
        data_pin, data_inverts = found

        output = liberty.function(view["outputs"][pin])
        low = output.evaluate({state: 0, state_bar: 1})
        high = output.evaluate({state: 1, state_bar: 0})
        if (low, high) not in ((0, 1), (1, 0)):
            raise Failure(f"{name}/{pin} ({master}) does not show the stored bit")
        inverts = data_inverts ^ (low == 1)

        trigger = group.attributes.get("clocked_on" if group.kind == "ff" else "enable")
        found = liberty.function(trigger).follows(values) if trigger else None
        if found is None:
            raise Failure(f"{name} ({master}) has no clock to follow")
        clock_pin, clock_inverts = found
        root, path_inverts = self.clock_root(single_net(name, clock_pin, pins))
        falling = clock_inverts ^ path_inverts
        if group.kind == "ff":
            kind = "fall" if falling else "rise"
        else:
            kind = "open_low" if falling else "open_high"
        return {"name": name, "master": master, "kind": kind, "clock": root,
                "falling": falling, "inverts": inverts, "shift_from": single_net(name, data_pin, pins)}

    def trace(self, scan_in, scan_out):
        stages = []
        inverts = False
        net = scan_out
        for _ in range(100000):
            kind, pin = self.driver(net)
            if kind == "port":
                if pin != scan_in:
                    raise Failure(f"{scan_out} traces back to the input {pin}, not {scan_in}")
                stages.reverse()
                return stages, inverts
            if kind == "assign":
                net = pin
                continue
            master, _ = self.netlist.instances[kind]
            if self.cells.view(master)["storage"] is not None:
                stage = self.storage_stage(kind, pin)
                stages.append(stage)
                inverts ^= stage["inverts"]
                net = stage["shift_from"]
            else:
                net, flips = self.follow_combinational(kind, pin)
                inverts ^= flips
        raise Failure(f"{scan_out} does not reach a port")


# SHIFT MODEL
def shift_length(kinds):
    # Every clock port is pulsed high together from a low rest, as in the flush bench.
    count = len(kinds)
    state = [None] * count

    def settle(high, source):
        value = source
        for index, kind in enumerate(kinds):
            if kind == ("open_high" if high else "open_low"):
                state[index] = value
            value = state[index]

    def capture(edge, source):
        inputs = [source] + state[:-1]
        for index, kind in enumerate(kinds):
            if kind == edge:
                state[index] = inputs[index]

    seen = []
    cycles = 2 * count + 8
    for cycle in range(cycles):
        settle(False, cycle)
        capture("rise", cycle)
        settle(True, cycle)
        capture("fall", cycle)
        settle(False, cycle)
        seen.append(state[-1] if count else cycle)
    lengths = {cycle + 1 - token for cycle, token in enumerate(seen) if token is not None}
    if len(lengths) != 1 or seen[-1] is None:
        raise Failure("the chain drops or repeats bits in shift")
    return lengths.pop()


# REPORTED CHAINS
def read_report(path):
    if not os.path.exists(path):
        raise Failure(f"chain report {path} is missing")
    chains = collections.defaultdict(list)
    with open(path, newline="") as file:
        rows = csv.DictReader(file, delimiter="\t")
        needed = {"chain", "position", "instance", "kind", "domain"}
        if not rows.fieldnames or not needed <= set(rows.fieldnames):
            raise Failure(f"{path} lacks the columns {', '.join(sorted(needed))}")
        for row in rows:
            try:
                chains[int(row["chain"])].append((int(row["position"]), row))
            except (TypeError, ValueError):
                raise Failure(f"{path}: cannot read the row {row}")
    return {chain: [row for _, row in sorted(entries, key=lambda entry: entry[0])]
            for chain, entries in chains.items()}


def plain(name):
    return name.replace("\\", "")


# SPARE LIST
def read_spares(path):
    if not os.path.exists(path):
        raise Failure(f"spare list {path} is missing")
    spares = {}
    with open(path, newline="") as file:
        rows = csv.DictReader(file, delimiter="\t")
        needed = {"instance", "cell", "x", "y"}
        if not rows.fieldnames or not needed <= set(rows.fieldnames):
            raise Failure(f"{path} lacks the columns {', '.join(sorted(needed))}")
        for row in rows:
            try:
                float(row["x"])
                float(row["y"])
            except (TypeError, ValueError):
                raise Failure(f"{path}: cannot read the row {row}")
            if not row["instance"] or not row["cell"]:
                raise Failure(f"{path}: cannot read the row {row}")
            spares[plain(row["instance"])] = row["cell"]
    return spares


def compare(chain, stages, rows):
    if len(rows) != len(stages):
        return f"chain {chain}: the report lists {len(rows)} cells, the netlist has {len(stages)}"
    for position, (stage, row) in enumerate(zip(stages, rows)):
        kind = "flop" if stage["kind"] in ("rise", "fall") else "lockup"
        domain = f"{stage['clock']} {'fall' if stage['falling'] else 'rise'}"
        if plain(row["instance"]) != stage["name"]:
            return f"chain {chain} position {position}: report {plain(row['instance'])}, netlist {stage['name']}"
        if row["kind"] != kind:
            return f"chain {chain} position {position}: report {row['kind']}, netlist {kind}"
        # A lockup row names the domain that it follows, so only its clock is compared.
        reported = row["domain"] if kind == "flop" else row["domain"].split()[0]
        traced = domain if kind == "flop" else stage["clock"]
        if reported != traced:
            return f"chain {chain} position {position}: report domain {row['domain']}, netlist {domain}"
    return None


# FLUSH
def run_flush(command, log_path):
    try:
        result = subprocess.run(command, shell=True, capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        return None, "the flush simulation timed out"
    with open(log_path, "w") as log:
        log.write(result.stdout)
        log.write(result.stderr)
    lines = [line for line in (result.stdout + result.stderr).splitlines() if "SCAN FLUSH" in line]
    verdict = lines[-1].strip() if lines else ""
    if result.returncode != 0 or "SCAN FLUSH PASS" not in verdict:
        for line in lines[:-1][:10]:
            print(line.strip())
        return None, verdict or f"the flush simulation ended with exit {result.returncode} and no verdict"
    return verdict, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ragwort_dbp")
    parser.add_argument("--report", required=True, help="chain, position, instance, kind, domain")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--hold", nargs="+", default=["test_mode=1", "scan_en=1"])
    parser.add_argument("--bench-data", required=True)
    parser.add_argument("--simulate", required=True, help="shell command that runs the flush bench")
    parser.add_argument("--log", required=True)
    parser.add_argument("--spares", help="spare cell list (instance, cell, x, y); its flops may stay off the chains")
    arguments = parser.parse_args()

    try:
        if not os.path.exists(arguments.netlist):
            raise Failure(f"netlist {arguments.netlist} is missing")
        netlist = Netlist(arguments.netlist, arguments.top)
        masters = {master for master, _ in netlist.instances.values()}
        cells = Cells(liberty.Library(arguments.liberty, wanted=masters))
        held = {name: int(value) for name, value in (item.split("=") for item in arguments.hold)}
        design = Design(netlist, cells, held)
        if design.unmodelled:
            print(f"note: no Liberty for {', '.join(sorted(design.unmodelled))}; the trace stops at them")

        traced = {}
        for chain in range(arguments.chains):
            stages, inverts = design.trace(f"scan_in[{chain}]", f"scan_out[{chain}]")
            traced[chain] = (stages, inverts, shift_length([stage["kind"] for stage in stages]))

        print("chain  flops  lockups  shift  inverts")
        for chain, (stages, inverts, length) in traced.items():
            flops = sum(stage["kind"] in ("rise", "fall") for stage in stages)
            print(f"{chain:5}  {flops:5}  {len(stages) - flops:7}  {length:5}  {int(inverts):7}")

        problems = []
        report = read_report(arguments.report)
        if sorted(report) != list(range(arguments.chains)):
            problems.append(f"the report lists chains {sorted(report)}")
        for chain, (stages, _, _) in traced.items():
            mismatch = compare(chain, stages, report.get(chain, []))
            if mismatch:
                problems.append(mismatch)

        flop_counts = [sum(stage["kind"] in ("rise", "fall") for stage in stages) for stages, _, _ in traced.values()]
        if max(flop_counts) - min(flop_counts) > 1:
            problems.append(f"chains hold {min(flop_counts)} to {max(flop_counts)} flops, more than one apart")

        chained = {stage["name"] for stages, _, _ in traced.values() for stage in stages}
        registers = [name for name, (master, _) in netlist.instances.items()
                     if cells.view(master) and cells.view(master)["storage"] is not None
                     and cells.view(master)["storage"].kind == "ff"]
        outside = sorted(set(registers) - chained)
        spares = read_spares(arguments.spares) if arguments.spares else {}
        for name, cell in sorted(spares.items()):
            if name not in netlist.instances:
                problems.append(f"the spare list names {name}, which the netlist lacks")
            elif netlist.instances[name][0] != cell:
                problems.append(f"the spare list gives {name} as {cell}, the netlist as {netlist.instances[name][0]}")
        for name in sorted(set(spares) & chained):
            problems.append(f"spare flop {name} is on a chain")

        # A listed flop may stay off the chains only while its clock is a constant and no
        # input is left open.
        exempt = []
        for name in outside:
            if name not in spares:
                continue
            clock, loose = design.tied_state(name)
            if clock is None:
                problems.append(f"spare flop {name} has a clock that is not tied")
            elif loose:
                problems.append(f"spare flop {name} has {', '.join(loose)} not tied")
            else:
                exempt.append(name)
        unlisted = [name for name in outside if name not in spares]
        if unlisted:
            where = " and not in the spare list" if arguments.spares else ""
            count = "1 flop is" if len(unlisted) == 1 else f"{len(unlisted)} flops are"
            problems.append(f"{count} on no chain{where}, {unlisted[0]} among them")
        if arguments.spares:
            print(f"spares: {len(spares)} cells listed; listed flops off the chains with tied clocks: {len(exempt)}")

        os.makedirs(os.path.dirname(os.path.abspath(arguments.bench_data)), exist_ok=True)
        with open(arguments.bench_data, "w") as file:
            for chain, (_, inverts, length) in traced.items():
                file.write(f"{length:x} {int(inverts):x}\n")

        verdict, problem = run_flush(arguments.simulate, arguments.log)
        print(f"flush: {verdict or problem}")
        if problem:
            problems.append(problem)
    except (Failure, KeyError, ValueError, OSError) as error:
        print(f"check-scan: FAIL ({error})")
        return 1

    if problems:
        for problem in problems[1:]:
            print(problem)
        print(f"check-scan: FAIL ({problems[0]}{'; more above' if len(problems) > 1 else ''})")
        return 1
    lengths = [length for _, _, length in traced.values()]
    spared = f", {len(exempt)} listed spare flops off the chains" if arguments.spares else ""
    print(f"check-scan: PASS ({arguments.chains} chains of {min(flop_counts)} to {max(flop_counts)} flops, "
          f"{min(lengths)} to {max(lengths)} shift cycles{spared}; flushed {verdict.split(': ', 1)[-1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
