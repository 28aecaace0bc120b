#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty
from plant_faults import Failure, NetlistText, Stil, escaped, read_spares


# PATTERN TOGGLES
def read_patterns(path):
    if not os.path.exists(path):
        raise Failure(f"pattern list {path} is missing")
    patterns = []
    current = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "pattern":
                if current is not None or len(fields) != 5:
                    raise Failure(f"{path} line {number}: cannot read {line.strip()!r}")
                current = {"index": int(fields[1]), "class": fields[2], "clock": fields[3],
                           "pulses": fields[4], "toggles": None, "load": {}, "expect": {}}
            elif fields[0] == "toggles":
                if current is None or len(fields) != 2:
                    raise Failure(f"{path} line {number}: a toggles line outside a pattern")
                current["toggles"] = int(fields[1])
            elif fields[0] == "end":
                if current is None:
                    raise Failure(f"{path} line {number}: end without a pattern")
                if current["toggles"] is None and current["class"] != "chain":
                    raise Failure(f"{path}: pattern {current['index']} has no toggles line")
                patterns.append(current)
                current = None
            elif fields[0] in ("load", "expect") and current is not None and len(fields) == 3:
                current[fields[0]][int(fields[1])] = fields[2]
            elif fields[0] not in ("reset", "driven") or current is None:
                raise Failure(f"{path} line {number}: cannot read {line.strip()[:60]!r}")
    if current is not None:
        raise Failure(f"{path}: pattern {current['index']} has no end line")
    if not any(pattern["toggles"] is not None for pattern in patterns):
        raise Failure(f"{path} holds no pattern with a capture pulse")
    return patterns


# WORKLOAD ACTIVITY
# The monitor samples every flop output at each rising edge of clk, before the flops take
# that edge, and writes the number of bits that changed since the previous edge.
def flops(netlist, liberty_paths):
    masters = {master for master, _, _ in netlist.instances.values()}
    library = liberty.Library(liberty_paths, wanted=masters)
    outputs = {}
    for master in masters:
        if master not in library.cells:
            continue
        cell = library.cell(master)
        if any(group.kind == "ff" for group in cell.groups):
            pins = [name for name, pin in liberty.pins(cell).items() if pin.attributes.get("direction") == "output"]
            if len(pins) != 1:
                raise Failure(f"flop {master} has the outputs {pins}")
            outputs[master] = pins[0]
    return sorted((name, outputs[master]) for name, (master, _, _) in netlist.instances.items() if master in outputs)


def write_monitor(path, scope, clock, registers):
    bits = ",\n    ".join(f"{scope}.{escaped(name)}.{pin}" for name, pin in registers)
    with open(path, "w") as file:
        file.write(f"""module capture_power_monitor;
  timeunit 1ns;
  timeprecision 1ps;
  wire [{len(registers) - 1}:0] state = {{
    {bits}}};
  logic [{len(registers) - 1}:0] last;
  int file;
  initial begin
    string path;
    if (!$value$plusargs("activity=%s", path))
      $fatal(1, "capture_power_monitor: no +activity=FILE");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "capture_power_monitor: cannot write %s", path);
  end
  always @(posedge {clock}) begin
    $fdisplay(file, "%0.3f %0d %0d", $realtime, $countones(state ^ last), $countbits(state, 1'bx, 1'bz));
    last = state;
  end
endmodule
""")


def measure(command, activity, log_path):
    if os.path.exists(activity):
        os.remove(activity)
    try:
        result = subprocess.run(f"{command} +activity={activity}", shell=True, capture_output=True, text=True,
                                timeout=3600)
    except subprocess.TimeoutExpired:
        raise Failure("the workload run timed out")
    output = result.stdout + result.stderr
    with open(log_path, "w") as log:
        log.write(output)
    if result.returncode != 0 or not re.search(r"^BENCH PASS", output, re.M):
        raise Failure(f"the workload run ended with exit {result.returncode} and no BENCH PASS (log {log_path})")
    window = {}
    for name in ("window_from_ns", "window_to_ns"):
        found = re.findall(rf"^FIGURE {name} (\d+)", output, re.M)
        if len(found) != 1:
            raise Failure(f"the workload run printed {len(found)} figures {name}")
        window[name] = int(found[0])
    if not os.path.exists(activity):
        raise Failure(f"the monitor wrote no {activity}")
    samples = []
    with open(activity) as file:
        for line in file:
            time_ns, changed, unknown = line.split()
            if window["window_from_ns"] < float(time_ns) <= window["window_to_ns"]:
                samples.append((float(time_ns), int(changed), int(unknown)))
    return window, samples


# LAUNCH TOGGLES IN THE PATTERN TESTBENCH
# A few patterns run in the pattern testbench with a second monitor, which takes the flop
# outputs at each rising clock edge with scan_en low and again at the falling edge, and
# writes both. The launch is pulse 1 of a stuck or transition pattern and pulse 2 of a macro
# pattern, whose first pulse writes. Where the launch is also the capture (stuck patterns),
# the list's load and expect give each flop's own change, and the simulation is compared
# flop by flop.
LAUNCH_PULSE = {"stuck": 0, "transition": 0, "macro": 1}
CLOCKS = ("clk", "reg_clk", "tck")
SCAN_CHAIN = re.compile(r'ScanChain\s+"chain(\d+)"\s*\{(.*?)\}\s*$', re.M)
SCAN_CELLS = re.compile(r"ScanCells\s+(.*?);")


def chain_positions(stil_path):
    """Chain and position of each scan cell, position 0 nearest scan_in."""
    with open(stil_path) as file:
        text = file.read(4_000_000)
    positions = {}
    for found in SCAN_CHAIN.finditer(text):
        cells = SCAN_CELLS.search(found.group(2))
        if not cells:
            raise Failure(f"{stil_path}: chain{found.group(1)} has no ScanCells")
        for position, name in enumerate(re.findall(r'"([^"]+)"', cells.group(1))):
            positions[name] = (int(found.group(1)), position)
    if not positions:
        raise Failure(f"{stil_path}: no ScanCells")
    return positions


def write_launch_monitor(path, scope, bench, registers):
    bits = ",\n    ".join(f"{scope}.{escaped(name)}.{pin}" for name, pin in registers)
    edges = "".join(f"""
  always @(posedge {bench}.{clock})
    if ({bench}.scan_en === 1'b0) begin
      logic [{len(registers) - 1}:0] held;
      held = state;
      // The falling-edge flops (u_tap.tdo) load at this edge, so the state is read once
      // they have settled, and not in the same time step.
      @(negedge {bench}.{clock});
      #0.001;
      $fdisplay(file, "{clock} %0.3f %0d %0d %b %b", $realtime, $countones(state ^ held), $countbits(state, 1'bx, 1'bz),
                held, state);
    end
""" for clock in CLOCKS)
    with open(path, "w") as file:
        file.write(f"""module capture_launch_monitor;
  timeunit 1ns;
  timeprecision 1ps;
  wire [{len(registers) - 1}:0] state = {{
    {bits}}};
  int file;
  initial begin
    string path;
    if (!$value$plusargs("launches=%s", path))
      $fatal(1, "capture_launch_monitor: no +launches=FILE");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "capture_launch_monitor: cannot write %s", path);
  end
{edges}endmodule
""")


def spot_patterns(patterns, count, seed):
    """The worst pattern of each class and a few more, drawn with a fixed seed."""
    counted = [pattern for pattern in patterns if pattern["toggles"] is not None and pattern["class"] in LAUNCH_PULSE]
    chosen = {}
    for kind in sorted({pattern["class"] for pattern in counted}):
        worst = max((pattern for pattern in counted if pattern["class"] == kind), key=lambda pattern: pattern["toggles"])
        chosen[worst["index"]] = worst
    others = [pattern for pattern in counted if pattern["index"] not in chosen]
    for pattern in random.Random(seed).sample(others, min(count, len(others))):
        chosen[pattern["index"]] = pattern
    return [chosen[index] for index in sorted(chosen)]


def launch_toggles(command, stil_path, selection, work):
    stil = Stil(stil_path)
    for pattern in selection:
        kind = stil.patterns.get(pattern["index"])
        if kind is None or (kind["class"], kind["clock"], kind["pulses"]) != (pattern["class"], pattern["clock"], pattern["pulses"]):
            raise Failure(f"pattern {pattern['index']} of the pattern list is not the STIL's ({kind})")
    subset = os.path.abspath(os.path.join(work, "spot.stil"))
    with open(subset, "w") as file:
        file.write(stil.subset([pattern["index"] for pattern in selection]))
    launches = os.path.abspath(os.path.join(work, "launches.txt"))
    if os.path.exists(launches):
        os.remove(launches)
    log_path = os.path.join(work, "launches.log")
    try:
        result = subprocess.run(f"{command} +stil={subset} +mode=serial +launches={launches}", shell=True,
                                capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise Failure("the pattern run for the launch toggles timed out")
    output = result.stdout + result.stderr
    with open(log_path, "w") as log:
        log.write(output)
    if result.returncode != 0 or not re.search(r"^PATTERNS PASS", output, re.M):
        raise Failure(f"the pattern run for the launch toggles ended with exit {result.returncode} and no pass (log {log_path})")
    if not os.path.exists(launches):
        raise Failure(f"the launch monitor wrote no {launches}")
    edges = {clock: [] for clock in CLOCKS}
    with open(launches) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 6 or fields[0] not in edges:
                raise Failure(f"{launches}: cannot read {line.strip()[:80]!r}")
            edges[fields[0]].append({"time": float(fields[1]), "changed": int(fields[2]), "unknown": int(fields[3]),
                                     "held": fields[4], "state": fields[5]})
    # Patterns run in order, and each pulses only its own clock with scan_en low.
    found = []
    taken = {clock: 0 for clock in CLOCKS}
    for pattern in selection:
        clock = pattern["clock"]
        pulses = edges[clock][taken[clock]:taken[clock] + len(pattern["pulses"])]
        if len(pulses) != len(pattern["pulses"]):
            raise Failure(f"the launch monitor saw {len(pulses)} {clock} pulses for pattern {pattern['index']}, "
                          f"not {len(pattern['pulses'])}")
        taken[clock] += len(pattern["pulses"])
        found.append((pattern, pulses[LAUNCH_PULSE[pattern["class"]]]))
    left = {clock: len(edges[clock]) - taken[clock] for clock in CLOCKS if len(edges[clock]) != taken[clock]}
    if left:
        raise Failure(f"the launch monitor saw pulses that no pattern accounts for: {left}")
    return found


def compare_flops(found, registers, positions):
    """Flop by flop for launches that are also the capture: the list's change against the
    simulation's where the list knows the value, and the simulation's changes where the
    list does not."""
    order = []
    for name, _ in registers:
        if name not in positions:
            raise Failure(f"flop {name} is in no chain of the STIL")
        order.append(positions[name])
    relation = {}
    results = []
    for pattern, edge in found:
        if pattern["class"] != "stuck":
            results.append((pattern, edge, None))
            continue
        tally = {"agree": 0, "differ": 0, "unknown": 0, "outside": 0, "outside_changed": 0}
        for bit, (chain, position) in enumerate(order):
            load = pattern["load"][chain][position]
            expect = pattern["expect"][chain][position]
            held, state = edge["held"][bit], edge["state"][bit]
            if held in "01" and load in "01":
                relation.setdefault(bit, set()).add(int(held) ^ int(load))
            if expect not in "01":
                tally["outside"] += 1
                tally["outside_changed"] += held in "01" and state in "01" and held != state
            elif state not in "01" or held not in "01":
                tally["unknown"] += 1
            elif (held != state) == (load != expect):
                tally["agree"] += 1
            else:
                tally["differ"] += 1
        results.append((pattern, edge, tally))
    # The load seen at each flop must keep one polarity across the patterns, or the flops
    # are not where the STIL puts them.
    mixed = [registers[bit][0] for bit, values in relation.items() if len(values) > 1]
    if mixed:
        raise Failure(f"{len(mixed)} flops take the load in both polarities, {mixed[0]} first")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="ragwort_dbp")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", default="ragwort_dbp_tb.dut")
    parser.add_argument("--clock", default="ragwort_dbp_tb.clk")
    parser.add_argument("--monitor", required=True, help="where the activity monitor goes; the simulate command reads it")
    parser.add_argument("--simulate", required=True, help="command that runs the sustained workload with the monitor")
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=float, default=1.25)
    parser.add_argument("--stil", required=True)
    parser.add_argument("--launch-monitor", required=True, help="where the launch monitor goes; --run-patterns reads it")
    parser.add_argument("--run-patterns", required=True, help="command that runs the pattern testbench with the launch monitor")
    parser.add_argument("--spot", type=int, default=6, help="patterns checked besides the worst of each class")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", help="spare cell list; its flops have tied clocks and are on no chain")
    arguments = parser.parse_args()

    try:
        patterns = read_patterns(arguments.patterns)
        netlist = NetlistText(arguments.netlist, arguments.top)
        registers = flops(netlist, arguments.liberty)
        if arguments.spares:
            spares = read_spares(arguments.spares)
            registers = [register for register in registers if register[0] not in spares]
        if not registers:
            raise Failure(f"{arguments.netlist} holds no flop")
        os.makedirs(arguments.work, exist_ok=True)
        write_monitor(arguments.monitor, arguments.scope, arguments.clock, registers)
        write_launch_monitor(arguments.launch_monitor, "patterns_tb.dut", "patterns_tb", registers)
        window, samples = measure(arguments.simulate, os.path.join(os.path.abspath(arguments.work), "activity.txt"),
                                  os.path.join(arguments.work, "workload.log"))
    except (Failure, KeyError, ValueError, OSError) as error:
        print(f"check-capture-power: FAIL ({error})")
        return 1
    cycles = len(samples)
    if cycles == 0:
        print("check-capture-power: FAIL (no clk edge inside the workload window)")
        return 1

    # WORKLOAD AND PATTERNS
    unknown = max(sample[2] for sample in samples)
    average = sum(sample[1] for sample in samples) / cycles
    peak = max(samples, key=lambda sample: sample[1])
    limit = arguments.limit * average
    counted = [pattern for pattern in patterns if pattern["toggles"] is not None]
    worst = max(counted, key=lambda pattern: pattern["toggles"])
    over = [pattern for pattern in counted if pattern["toggles"] > limit]
    ratio = worst["toggles"] / average if average else float("inf")
    print(f"workload: {len(registers)} flops, {cycles} clk cycles from {window['window_from_ns']} to "
          f"{window['window_to_ns']} ns, {average:.1f} flop toggles a cycle on average, "
          f"{peak[1]} at most (at {peak[0]:.0f} ns), at most {unknown} unknown flops")
    for kind in sorted({pattern["class"] for pattern in counted}):
        members = [pattern for pattern in counted if pattern["class"] == kind]
        top = max(members, key=lambda pattern: pattern["toggles"])
        print(f"{kind}: {len(members)} patterns, at most {top['toggles']} toggles (pattern {top['index']}, "
              f"{top['clock']} {top['pulses']}), {sum(p['toggles'] for p in members) / len(members):.1f} on average")
    print(f"worst pattern: {worst['index']} ({worst['class']} {worst['clock']} {worst['pulses']}), "
          f"{worst['toggles']} toggles, {ratio:.2f} times the workload's average, "
          f"{worst['toggles'] / peak[1]:.2f} times its peak")
    for pattern in over:
        print(f"over the limit: pattern {pattern['index']} ({pattern['class']} {pattern['clock']} "
              f"{pattern['pulses']}), {pattern['toggles']} toggles, {pattern['toggles'] / average:.2f} times")

    # LAUNCH TOGGLES
    disagree = []
    spot_error = None
    try:
        spot = spot_patterns(patterns, arguments.spot, arguments.seed)
        simulated = compare_flops(launch_toggles(arguments.run_patterns, arguments.stil, spot, arguments.work),
                                  registers, chain_positions(arguments.stil))
        for pattern, edge, tally in simulated:
            line = (f"launch of pattern {pattern['index']} ({pattern['class']} {pattern['clock']} {pattern['pulses']}): "
                    f"{pattern['toggles']} toggles in the list, {edge['changed']} in simulation at {edge['time']:.3f} ns")
            # A count alone can only be higher in simulation, which also counts the flops
            # that the list leaves unknown.
            if tally is None:
                print(f"{line} (count only)")
                if edge["changed"] < pattern["toggles"]:
                    disagree.append(pattern)
                continue
            print(f"{line}; of the {len(registers) - tally['outside']} flops the list knows, {tally['agree']} agree, "
                  f"{tally['differ']} differ, {tally['unknown']} unknown in simulation; of the {tally['outside']} it "
                  f"leaves unknown, {tally['outside_changed']} change in simulation")
            if tally["differ"] or tally["unknown"]:
                disagree.append(pattern)
    except (Failure, KeyError, ValueError, OSError) as error:
        spot_error = str(error)

    # The list leaves out flops it cannot predict, so a pattern whose simulated launch passes
    # the limit counts as over it too.
    if spot_error is None:
        listed = {pattern["index"] for pattern in over}
        for pattern, edge, _ in simulated:
            if edge["changed"] > limit and pattern["index"] not in listed:
                print(f"over the limit in simulation: pattern {pattern['index']} ({pattern['class']} {pattern['clock']} "
                      f"{pattern['pulses']}), {edge['changed']} toggles, {edge['changed'] / average:.2f} times")
                over.append(pattern)
    simulated_worst = max((edge["changed"] for _, edge, _ in simulated), default=0) if spot_error is None else 0
    if simulated_worst:
        print(f"worst simulated launch: {simulated_worst} toggles, {simulated_worst / average:.2f} times the workload's "
              f"average")

    reasons = []
    if over:
        print("note: a pattern over the limit passes only with a static IR drop run on its own activity, "
              "which this check does not run")
        reasons.append(f"{len(over)} patterns over {arguments.limit} times the workload's {average:.1f} toggles a "
                       f"cycle, limit {limit:.0f}; worst {worst['index']} with {worst['toggles']}, {ratio:.2f} times")
    if unknown:
        reasons.append(f"{unknown} flops unknown inside the workload window")
    if disagree:
        reasons.append(f"{len(disagree)} of {len(simulated)} patterns' launch toggles differ from the simulation, "
                       f"pattern {disagree[0]['index']} first")
    if spot_error:
        reasons.append(f"launch toggles not checked: {spot_error}")
    if reasons:
        print(f"check-capture-power: FAIL ({'; '.join(reasons)})")
        return 1
    print(f"check-capture-power: PASS (worst pattern {worst['index']} toggles {worst['toggles']} flops, "
          f"{ratio:.2f} times the workload's {average:.1f} a clk cycle, limit {arguments.limit}; launch toggles of "
          f"{len(simulated)} patterns agree with the simulation)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
