#!/usr/bin/env python3
import argparse
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "atpg"))
from model import Failure, ModelFile  # noqa: E402
import stil  # noqa: E402
from stil import CHAINS, Pattern, Writer, read_patterns  # noqa: E402

CAPTURE_CLASSES = ("stuck", "transition", "macro")
GREEDY_ROUNDS = 12


# LOGIC
# Each net holds two integers over the lanes, the lanes where it is 1 and those where it is 0.
# A lane in neither is unknown.
def parse(text):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    position = 0

    def node():
        nonlocal position
        token = tokens[position]
        position += 1
        if token != "(":
            return token
        operator = tokens[position]
        position += 1
        operands = []
        while tokens[position] != ")":
            operands.append(node())
        position += 1
        return (operator, operands)
    tree = node()
    if position != len(tokens):
        raise Failure(f"cannot read the function {text}")
    return tree


def compile_tree(tree, pin_index, full):
    if isinstance(tree, str):
        if tree in ("0", "1"):
            value = (full, 0) if tree == "1" else (0, full)
            return lambda values: value
        if tree not in pin_index:
            raise Failure(f"function names an unknown pin {tree}")
        index = pin_index[tree]
        return lambda values: values[index]
    operator, operands = tree
    parts = [compile_tree(operand, pin_index, full) for operand in operands]
    if operator == "not" and len(parts) == 1:
        inner = parts[0]

        def invert(values):
            one, zero = inner(values)
            return zero, one
        return invert
    if operator == "and":
        def conjunction(values):
            one, zero = full, 0
            for part in parts:
                a, b = part(values)
                one &= a
                zero |= b
            return one, zero
        return conjunction
    if operator == "or":
        def disjunction(values):
            one, zero = 0, full
            for part in parts:
                a, b = part(values)
                one |= a
                zero &= b
            return one, zero
        return disjunction
    raise Failure(f"unknown operator {operator} in a cell function")


class Simulator:
    def __init__(self, model, lanes):
        self.model = model
        self.lanes = lanes
        self.full = (1 << lanes) - 1
        self.functions = {}
        for (cell, output), text in model.functions.items():
            pins = {pin: number for number, (pin, _) in enumerate(model.types[cell][1])}
            self.functions[(cell, output)] = compile_tree(parse(text), pins, self.full)

        # Gates in order of evaluation
        drivers = {}
        gates = []
        self.flops = []
        for number, (name, cell, pins) in enumerate(model.instances):
            cls, directions = model.types[cell]
            if cls in ("comb", "tie", "latch_low", "icg"):
                gates.append(number)
                for (pin, direction), (_, net) in zip(directions, pins):
                    if direction == "out" and net is not None:
                        drivers[net] = number
            elif cls in ("sdff_rise", "sdff_fall", "dff_asr"):
                self.flops.append(number)
        self.order = self.sort(gates, drivers)

    def sort(self, gates, drivers):
        order = []
        state = {}
        for start in gates:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                number, done = stack.pop()
                if done:
                    state[number] = 2
                    order.append(number)
                    continue
                if state.get(number) == 2:
                    continue
                if state.get(number) == 1:
                    raise Failure(f"combinational loop through {self.model.instances[number][0]}")
                state[number] = 1
                stack.append((number, True))
                _, cell, pins = self.model.instances[number]
                for (pin, direction), (_, net) in zip(self.model.types[cell][1], pins):
                    if direction == "in" and net is not None and net in drivers and state.get(drivers[net]) != 2:
                        stack.append((drivers[net], False))
        return order

    def evaluate(self, values):
        unknown = (0, 0)
        for number in self.order:
            _, cell, pins = self.model.instances[number]
            cls, directions = self.model.types[cell]
            inputs = [unknown if net is None else values.get(net, unknown) for _, net in pins]
            for (pin, direction), (_, net) in zip(directions, pins):
                if direction != "out" or net is None:
                    continue
                if cls == "latch_low":
                    # Lockup latches pass D, as in the generator's zero-delay capture
                    values[net] = inputs[[p for p, _ in directions].index("D")]
                elif cls == "icg":
                    values[net] = inputs[[p for p, _ in directions].index("CLK")]
                else:
                    values[net] = self.functions[(cell, pin)](inputs)


# CAPTURE
def capture(model, simulator, pattern, port_values, states):
    """Returns, for each pulse of the pattern's clock, the lanes in which each flop toggles."""
    full = simulator.full
    pulses = []
    for _ in pattern.pulses:
        toggled_at_pulse = {}
        for edge in ("rise", "fall"):
            if not any(model.domains.get(model.instances[number][0]) == (pattern.clock, edge)
                       for number in simulator.flops):
                continue
            values = dict(port_values)
            for number in simulator.flops:
                _, cell, pins = model.instances[number]
                one, zero = states[number]
                values[dict(pins)["QN"]] = (zero, one)
            simulator.evaluate(values)
            updates = {}
            for number in simulator.flops:
                name, cell, pins = model.instances[number]
                if model.domains.get(name) != (pattern.clock, edge):
                    continue
                nets = dict(pins)
                cls = model.types[cell][0]
                if cls == "dff_asr":
                    next_one, next_zero = 0, 0
                else:
                    d_one, d_zero = values.get(nets["D"], (0, 0))
                    s_one, s_zero = values.get(nets["SI"], (0, 0))
                    e_one, e_zero = values.get(nets["SE"], (0, 0))
                    next_one = (e_one & s_one) | (e_zero & d_one)
                    next_zero = (e_one & s_zero) | (e_zero & d_zero)
                old_one, old_zero = states[number]
                toggled_at_pulse[number] = ((old_one & next_zero) | (old_zero & next_one)) & full
                updates[number] = (next_one, next_zero)
            states.update(updates)
        pulses.append(toggled_at_pulse)
    return pulses


def lane_counts(pulses, lanes, reference):
    """Known toggles in every lane, counted from the lanes that differ from the reference lane."""
    base = 0
    changes = [0] * lanes
    for toggled in pulses:
        for mask in toggled.values():
            if (mask >> reference) & 1:
                base += 1
                differ = ~mask & ((1 << lanes) - 1)
                step = -1
            else:
                differ = mask
                step = 1
            while differ:
                low = differ & -differ
                changes[low.bit_length() - 1] += step
                differ ^= low
    return [base + change for change in changes]


def simulate(model, pattern, free_bits, assignments, fixed):
    """One run over lanes: assignments[i] maps free bits to 0, 1 or None for lane i."""
    lanes = len(assignments)
    simulator = Simulator(model, lanes)
    full = simulator.full
    port_values = {}
    nets = {name: number for number, name in enumerate(model.nets)}
    for name, value in (("1'b0", 0), ("1'b1", 1)):
        if name in nets:
            port_values[nets[name]] = (full, 0) if value else (0, full)
    for bit, value in fixed.items():
        port_values[nets[bit]] = (full, 0) if value else (0, full)
    for bit in free_bits:
        one = zero = 0
        for lane, assignment in enumerate(assignments):
            value = assignment.get(bit)
            if value == 1:
                one |= 1 << lane
            elif value == 0:
                zero |= 1 << lane
        port_values[nets[bit]] = (one, zero)

    states = {}
    positions = {}
    for chain in range(CHAINS):
        for position, name, _, _ in model.flops(chain):
            positions[name] = (chain, position)
    for number in simulator.flops:
        name = model.instances[number][0]
        if name in positions:
            chain, position = positions[name]
            states[number] = (full, 0) if pattern.load[chain][position] == "1" else (0, full)
        else:
            states[number] = (0, 0)
    pulses = capture(model, simulator, pattern, port_values, states)
    unknown = [sum(1 for one, zero in states.values() if not ((one | zero) >> lane) & 1) for lane in range(lanes)]
    return pulses, unknown, states


def check_generator(model, pattern, free_bits, fixed, log, two_cycle=False):
    # With the free inputs unknown and the pattern's own load, the launch must give the
    # generator's count. Its macros return only words written in the same pattern, which
    # this simulation leaves unknown, so a macro pattern may count fewer here. The generator
    # takes a net of a two-cycle path as unknown at a pulse after it changed, which this
    # simulation does not, so where the model has such paths a pattern may count more.
    pulses = simulate(model, pattern, free_bits, [{}], fixed)[0]
    launch = lane_counts([pulses[pattern.pulses.index("F")]], 1, 0)[0]
    log(f"launch toggles on the pattern's load, free inputs unknown: {launch} (generator {pattern.toggles})")
    if (launch > pattern.toggles and not two_cycle) or (launch < pattern.toggles and pattern.cls != "macro"):
        raise Failure(f"pattern {pattern.index}: the simulation gives {launch} known toggles at the "
                      f"launch, the generator {pattern.toggles}")


def choose_free_inputs(model, pattern, free_bits, fixed, log):
    starts = [{}, {bit: 0 for bit in free_bits}, {bit: 1 for bit in free_bits}]
    pulses = simulate(model, pattern, free_bits, starts, fixed)[0]
    counts = lane_counts(pulses, len(starts), 0)
    log(f"known toggles over the capture, free inputs unknown: {counts[0]}, all 0: {counts[1]}, all 1: {counts[2]}")
    best = dict(starts[1] if counts[1] >= counts[2] else starts[2])
    best_count = max(counts[1], counts[2])

    # Greedy flips, one lane for each free bit
    for round_number in range(GREEDY_ROUNDS):
        lanes = [best] + [{**best, bit: 1 - best[bit]} for bit in free_bits]
        counts = lane_counts(simulate(model, pattern, free_bits, lanes, fixed)[0], len(lanes), 0)
        gains = {bit: counts[lane + 1] - counts[0] for lane, bit in enumerate(free_bits)}
        winners = [bit for bit in free_bits if gains[bit] > 0]
        if not winners:
            break
        trial = dict(best)
        for bit in winners:
            trial[bit] = 1 - trial[bit]
        single = max(winners, key=lambda bit: (gains[bit], -free_bits.index(bit)))
        lanes = [trial, {**best, single: 1 - best[single]}]
        trial_counts = lane_counts(simulate(model, pattern, free_bits, lanes, fixed)[0], 2, 0)
        if trial_counts[0] >= trial_counts[1]:
            best, best_count = trial, trial_counts[0]
        else:
            best, best_count = lanes[1], trial_counts[1]
        log(f"round {round_number + 1}: {len(winners)} bits gain, {best_count} known toggles")
    pulses, unknown, states = simulate(model, pattern, free_bits, [best], fixed)
    launch = lane_counts([pulses[pattern.pulses.index("F")]], 1, 0)[0]
    log(f"flops left unknown after the capture: {unknown[0]} (macro reads and flops outside the chains)")
    return best, best_count, launch, states


# TESTER TIMING
# Every clock runs from time zero at its capture period, with the phases of the pattern
# file's capture tables (ps). scan_in moves once a clk cycle, half way between its edges.
CLOCKS = {"clk": (1000, 250, 750), "reg_clk": (5000, 1250, 3750), "tck": (20000, 5000, 15000)}
SLOT_PERIOD = 1000
SLOT_OFFSET = 500
LOAD_MIN = 4_000_000       # chain 7 shifts 170 tck flops at 20 ns
SCAN_EN_LEAD = 400         # scan_en falls after the last shift edge, ahead of the window
SCAN_EN_LAG = 100
STROBE_LEAD = 50


def clock_edges(clock, start, stop):
    period, rise, fall = CLOCKS[clock]
    edges = []
    cycle = max(0, (start - fall) // period)
    while cycle * period + rise < stop:
        for offset, level in ((rise, 1), (fall, 0)):
            time = cycle * period + offset
            if start <= time < stop:
                edges.append((time, clock, level))
        cycle += 1
    return edges


def plan_capture(pattern, clocked):
    period, rise, fall = CLOCKS[pattern.clock]
    launch_index = pattern.pulses.index("F")
    start = -(-(LOAD_MIN - rise) // period)
    for cycle in range(start, start + 100):
        rises = [(cycle + pulse) * period + rise for pulse in range(len(pattern.pulses))]
        launch = rises[launch_index]
        window = (launch - 250, launch + 750)
        scan_en_fall = rises[0] - SCAN_EN_LEAD
        scan_en_rise = max(rises[-1] + fall - rise, window[1]) + SCAN_EN_LAG
        others = [edge for clock in CLOCKS if clock != pattern.clock
                  for edge in clock_edges(clock, scan_en_fall, scan_en_rise + 1)
                  if (clock, "rise" if edge[2] else "fall") in clocked]
        # A clk pattern avoids every edge that clocks a flop of the slower clocks while scan_en
        # is low. The slower clocks' patterns cannot avoid clk.
        if pattern.clock != "clk" or not others:
            break
    else:
        raise Failure(f"no capture of pattern {pattern.index} misses the edges of the other clocks")
    first_shift = min(time for time, clock, level in clock_edges("clk", scan_en_rise, scan_en_rise + 2000)
                      if level == 1)
    return {"launch": launch, "window": window, "scan_en_fall": scan_en_fall, "scan_en_rise": scan_en_rise,
            "unload_from": first_shift - STROBE_LEAD, "clk_others": pattern.clock != "clk"}


# LOAD
# Each element of a chain is followed symbolically through the free-running shift: its final
# state is the scan_in slot that it holds. A slot that several flops end up sharing (behind a
# slower clock) takes the value that most of them want, and the rest are loaded wrong.
def chain_elements(model, chain):
    elements = []
    for position, name, kind, inv_in, _ in sorted(model.scancells[chain], key=lambda cell: (cell[0], cell[2] != "lockup")):
        if name not in model.domains:
            raise Failure(f"chain {chain}: {name} has no clock domain")
        clock, edge = model.domains[name]
        if clock not in CLOCKS:
            raise Failure(f"chain {chain}: {name} is clocked by {clock}")
        elements.append((kind, clock, edge, position, inv_in))
    return elements


def follow_chain(elements, edges):
    values = [None] * len(elements)
    runs = []
    for index, (kind, clock, edge, _, _) in enumerate(elements):
        if kind == "flop" and runs and runs[-1][0] == "flop" and tuple(runs[-1][1:3]) == (clock, edge):
            runs[-1][4] = index + 1
        else:
            runs.append([kind, clock, edge, index, index + 1])
    levels = {clock: 0 for clock in CLOCKS}
    position = 0
    while position < len(edges):
        time = edges[position][0]
        changed = {}
        while position < len(edges) and edges[position][0] == time:
            _, clock, level = edges[position]
            changed[clock] = "rise" if level else "fall"
            levels[clock] = level
            position += 1
        if time >= SLOT_OFFSET:
            scan_in = (time - SLOT_OFFSET) // SLOT_PERIOD
        else:
            scan_in = -1
        inputs = []
        for kind, clock, edge, first, last in runs:
            if kind == "flop" and changed.get(clock) == edge:
                inputs.append((first, last, values[first - 1] if first else scan_in))
        for first, last, value in inputs:
            values[first:last] = [value] + values[first:last - 1]
        for index, (kind, clock, _, _, _) in enumerate(elements):
            if kind == "lockup" and levels[clock] == 0:
                values[index] = values[index - 1] if index else scan_in
    return values


def plan_load(model, pattern, timing, log):
    stop = timing["scan_en_fall"]
    edges = sorted(edge for clock in CLOCKS for edge in clock_edges(clock, 0, stop))
    slots = (stop - SLOT_OFFSET - 1) // SLOT_PERIOD + 1
    streams, loads = {}, {}
    shared_total = wrong_total = 0
    shared_by_clock = {}
    exact_chains = []
    for chain in range(CHAINS):
        elements = chain_elements(model, chain)
        values = follow_chain(elements, edges)
        flops = [(element, value) for element, value in zip(elements, values) if element[0] == "flop"]
        claims = {}
        for (_, clock, _, position, inv_in), slot in flops:
            if slot is None:
                raise Failure(f"chain {chain} position {position}: the load does not reach it")
            claims.setdefault(slot, []).append(int(pattern.load[chain][position]) ^ inv_in)
        chosen = {-1: 0}
        for slot, wanted in claims.items():
            if slot >= 0:
                chosen[slot] = 1 if 2 * sum(wanted) > len(wanted) else 0 if 2 * sum(wanted) < len(wanted) else wanted[0]
        stream = []
        previous = next((chosen[slot] for slot in sorted(chosen) if slot >= 0), 0)
        for slot in range(slots):
            previous = chosen.get(slot, previous)
            stream.append(previous)
        loaded = []
        for (_, clock, _, position, inv_in), slot in flops:
            state = (chosen[slot] if slot < 0 else stream[slot]) ^ inv_in
            loaded.append(str(state))
            if len(claims[slot]) > 1:
                shared_total += 1
                shared_by_clock[clock] = shared_by_clock.get(clock, 0) + 1
            if str(state) != pattern.load[chain][position]:
                wrong_total += 1
        if all(kind == "flop" and clock == "clk" and edge == "rise" for kind, clock, edge, _, _ in elements):
            exact_chains.append(chain)
        streams[chain] = stream
        loads[chain] = "".join(loaded)
    log(f"load: {slots} scan_in slots; chains {len(exact_chains)} of {CHAINS} hold clk flops alone and load exactly")
    log(f"load: {shared_total} flops share a slot ({', '.join(f'{clock} {count}' for clock, count in sorted(shared_by_clock.items()))}), "
        f"{wrong_total} of them differ from the pattern's load")
    return streams, loads, slots, exact_chains, shared_total, wrong_total


# INCLUDE
def hexadecimal(bits):
    """bits[0] is bit 0 of the vector."""
    width = len(bits)
    value = sum(1 << index for index, bit in enumerate(bits) if bit)
    return f"{width}'h{value:0{(width + 3) // 4}x}"


def nanoseconds(picoseconds):
    return f"{picoseconds / 1000:.3f}"


def unload_streams(model, simulator_states, exact_chains, compare):
    """Port values at each unload strobe, from the predicted capture state, for chains that load exactly."""
    names = {model.instances[number][0]: state for number, state in simulator_states.items()}
    streams = {}
    for chain in range(CHAINS):
        flops = model.flops(chain)
        if not compare or chain not in exact_chains:
            streams[chain] = "X" * stil.SHIFT_CYCLES
            continue
        text = []
        for _, name, _, inv_out in reversed(flops):
            one, zero = names[name]
            if one & 1 or zero & 1:
                text.append("H" if (one & 1) ^ inv_out else "L")
            else:
                text.append("X")
        streams[chain] = "".join(text) + "X" * (stil.SHIFT_CYCLES - len(flops))
    return streams


def write_include(path, model, patterns_path, pattern, free_values, figures, timing, streams, slots, unload):
    lines = [f"// Generated by checks/capture_pattern.py from {os.path.abspath(patterns_path)}, "
             f"pattern {pattern.index}",
             f"localparam int PATTERN_INDEX = {pattern.index};",
             f"localparam string CAPTURE_CLOCK = \"{pattern.clock}\";",
             f"localparam string CAPTURE_PULSES = \"{pattern.pulses}\";",
             f"localparam logic RESET_RST_N = 1'b{pattern.reset[0]};",
             f"localparam logic RESET_REG_RST_N = 1'b{pattern.reset[1]};"]
    lines += [f"localparam int {name.upper()} = {value};" for name, value in figures.items()]
    lines += [f"localparam realtime SCAN_EN_FALL_NS = {nanoseconds(timing['scan_en_fall'])};",
              f"localparam realtime SCAN_EN_RISE_NS = {nanoseconds(timing['scan_en_rise'])};",
              f"localparam realtime WINDOW_FROM_NS = {nanoseconds(timing['window'][0])};",
              f"localparam realtime WINDOW_TO_NS = {nanoseconds(timing['window'][1])};",
              f"localparam realtime UNLOAD_FROM_NS = {nanoseconds(timing['unload_from'])};",
              f"localparam int LOAD_SLOTS = {slots};",
              f"localparam int SHIFT_CYCLES = {stil.SHIFT_CYCLES};",
              ""]

    # Scan streams, slot by slot, bit k for chain k
    def table(name, length, rows):
        body = ",\n  ".join(hexadecimal(bits) for bits in rows)
        return [f"localparam logic [{CHAINS - 1}:0] {name} [{length}] = '{{\n  {body}}};"]
    lines += table("SCAN_IN", "LOAD_SLOTS", [[streams[chain][slot] == 1 for chain in range(CHAINS)]
                                             for slot in range(slots)])
    lines += table("UNLOAD_CARE", "SHIFT_CYCLES", [[unload[chain][cycle] != "X" for chain in range(CHAINS)]
                                                   for cycle in range(stil.SHIFT_CYCLES)])
    lines += table("UNLOAD_VALUE", "SHIFT_CYCLES", [[unload[chain][cycle] == "H" for chain in range(CHAINS)]
                                                    for cycle in range(stil.SHIFT_CYCLES)])
    lines.append("")

    # Free inputs, one constant for each port. A driven input keeps its FREE_ name, which the
    # capture bench connects, and takes the pattern's value.
    values = dict(free_values)
    values.update({bit: int(value) for bit, value in pattern.driven.items()})
    widths = {}
    for bit, direction, role in model.ports:
        if direction == "in" and role in ("free", "driven"):
            base, _, index = bit.partition("[")
            widths[base] = max(widths.get(base, 0), int(index[:-1]) + 1 if index else 1)
    for base, width in widths.items():
        bits = [values[f"{base}[{index}]" if width > 1 or f"{base}[0]" in values else base]
                for index in range(width)]
        lines.append(f"localparam logic [{width - 1}:0] FREE_{base.upper()} = {hexadecimal(bits)};")
    temporary = f"{path}.tmp{os.getpid()}"
    with open(temporary, "w") as file:
        file.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


# DESIGN FILE
# Sign-off takes its power workload only from the design's own bench, so the capture bench
# is given as the bench of a copy of the design file.
def write_design(source, path, include_dir):
    with open(source) as file:
        design = json.load(file)
    design["bench"] = {"top": "capture_ir_tb", "files": ["checks/capture_ir_tb.sv"], "inc": [include_dir],
                       "data": [], "plusargs": ["+run=capture"]}
    temporary = f"{path}.tmp{os.getpid()}"
    with open(temporary, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench include for one production pattern's capture.")
    parser.add_argument("--model", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--pattern", type=int, help="pattern index; default: the one with the most toggles")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", help="design file to copy with the capture bench as its bench")
    parser.add_argument("--design-out", help="the copy, which names the folder of --out as the include folder")
    parser.add_argument("--masks", help="the generator's masks file, whose through lines are two-cycle pins")
    arguments = parser.parse_args()

    def log(message):
        print(f"capture_pattern: {message}", flush=True)
    try:
        if bool(arguments.design) != bool(arguments.design_out):
            raise Failure("--design and --design-out go together")
        for path in (arguments.model, arguments.patterns) + ((arguments.design,) if arguments.design else ()):
            if not os.path.exists(path):
                raise Failure(f"{path} is missing")
        model = ModelFile(arguments.model)
        stil.shift_cycles(model)
        writer = Writer(model)
        chosen = None
        count = 0
        for pattern in read_patterns(arguments.patterns, writer.lengths, writer.driven):
            count += 1
            if arguments.pattern is not None:
                if pattern.index == arguments.pattern:
                    chosen = pattern
            elif pattern.cls in CAPTURE_CLASSES and (chosen is None or pattern.toggles > chosen.toggles):
                chosen = pattern
        if chosen is None:
            wanted = f"pattern {arguments.pattern}" if arguments.pattern is not None else "a pattern with a capture pulse"
            raise Failure(f"{arguments.patterns} ({count} patterns) has no {wanted}")
        if chosen.cls not in CAPTURE_CLASSES:
            raise Failure(f"pattern {chosen.index} is the chain test, which has no capture")
        log(f"pattern {chosen.index} of {count} ({chosen.cls} {chosen.clock} {chosen.pulses}), "
            f"{chosen.toggles} toggles at the launch")

        # Inputs at the tester's capture, for the check against the generator
        fixed = {}
        free_bits = []
        for bit, direction, role in model.ports:
            if direction != "in":
                continue
            if role.startswith("clock:"):
                fixed[bit] = 0
            elif role == "test_mode" or role == "trst":
                fixed[bit] = 1
            elif role == "scan_en":
                fixed[bit] = 0
            elif role == "reset:rst_n":
                fixed[bit] = int(chosen.reset[0])
            elif role == "reset:reg_rst_n":
                fixed[bit] = int(chosen.reset[1])
            elif role == "driven":
                fixed[bit] = int(chosen.driven[bit])
            elif role.startswith("scan_in:"):
                chain = int(role.split(":")[1])
                fixed[bit] = int(writer.scan_in(chain, chosen.load[chain])[-1])
            elif role == "free":
                free_bits.append(bit)
            else:
                raise Failure(f"input {bit} has the role {role}, which this script does not drive")
        two_cycle = bool(arguments.masks) and any(line.startswith("through\t") for line in open(arguments.masks))
        check_generator(model, chosen, free_bits, fixed, log, two_cycle)

        # Free-running load, and the capture on the flops as loaded
        timing = plan_capture(chosen, set(model.domains.values()))
        log(f"launch edge at {nanoseconds(timing['launch'])} ns, window {nanoseconds(timing['window'][0])} to "
            f"{nanoseconds(timing['window'][1])} ns, scan_en low from {nanoseconds(timing['scan_en_fall'])} to "
            f"{nanoseconds(timing['scan_en_rise'])} ns")
        if timing["clk_others"]:
            log(f"the {chosen.clock} pattern's capture also clocks clk flops, which the prediction leaves out; "
                f"the unload is not compared")
        streams, loads, slots, exact_chains, shared, wrong = plan_load(model, chosen, timing, log)
        loaded = Pattern(chosen.index, chosen.cls, chosen.clock, chosen.pulses, chosen.line)
        loaded.reset, loaded.load, loaded.expect, loaded.toggles = chosen.reset, loads, chosen.expect, chosen.toggles
        loaded.driven = chosen.driven
        for bit, direction, role in model.ports:
            if role.startswith("scan_in:"):
                chain = int(role.split(":")[1])
                fixed[bit] = streams[chain][-1]
        free_values, predicted, launch, states = choose_free_inputs(model, loaded, free_bits, fixed, log)
        ones = sum(free_values.values())
        log(f"free inputs: {len(free_bits)} bits, {ones} at 1; {predicted} known toggles over the capture, "
            f"{launch} at the launch")
        unload = unload_streams(model, states, exact_chains, not timing["clk_others"])
        compared = sum(stream.count("H") + stream.count("L") for stream in unload.values())
        log(f"unload: {compared} bits compared, chains {' '.join(str(chain) for chain in exact_chains)}")
        figures = {"pattern_toggles": chosen.toggles, "predicted_toggles": predicted, "launch_toggles": launch,
                   "load_shared": shared, "load_wrong": wrong, "unload_compared": compared}
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        write_include(arguments.out, model, arguments.patterns, chosen, free_values, figures, timing, streams,
                      slots, unload)
        log(f"{arguments.out} written")
        if arguments.design_out:
            write_design(arguments.design, arguments.design_out, os.path.dirname(os.path.abspath(arguments.out)))
            log(f"{arguments.design_out} written")
    except (Failure, OSError, ValueError, KeyError) as error:
        print(f"capture_pattern: FAIL ({error})")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
