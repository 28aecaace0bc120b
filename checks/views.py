#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scenes

# Most that a port's slack through the SS model may differ from the layout's own. Table
# lookup in the model costs well under a picosecond, and 10 ps is 1% of the clk period and a
# third of its setup uncertainty. A model of the wrong corner or of unextracted wires misses
# by tens of picoseconds.
TOLERANCE_PS = 10.0
SIGNAL_LAYERS = [f"M{number}" for number in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SIGNAL_USES = ["SIGNAL", "CLOCK"]
EDGES = ["west", "south", "east"]
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
BIT = re.compile(r"^(.*)\[(\d+)\]$")


# NETLIST PORTS
# The ports in order, each as (name, direction, msb, lsb), with msb and lsb None for a scalar.
def netlist_ports(path):
    with open(path) as file:
        text = file.read()
    header = re.search(r"\bmodule\s+ragwort_dbp\s*\(([^)]*)\)\s*;", text)
    if not header:
        raise scenes.Failure(f"{path} has no module ragwort_dbp")
    listed = [name.strip() for name in header.group(1).split(",") if name.strip()]
    body = text[header.end():text.index("endmodule", header.end())]
    declared = {}
    for direction, msb, lsb, names in DECLARATION.findall(body):
        for name in names.split(","):
            declared[name.strip()] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    missing = [name for name in listed if name not in declared]
    if missing:
        raise scenes.Failure(f"{path} declares no direction for {', '.join(missing[:5])}")
    return [(name, *declared[name]) for name in listed]


def bits_of(ports):
    bits = {}
    for name, direction, msb, lsb in ports:
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


def write_parent(ports, path):
    lines = [f"module ragwort_parent ({', '.join(name for name, *_ in ports)});"]
    for name, direction, msb, lsb in ports:
        width = "" if msb is None else f"[{msb}:{lsb}] "
        lines.append(f"  {direction} {width}{name};")
    lines.append("  ragwort_dbp u_dbp (")
    lines.append(",\n".join(f"    .{name}({name})" for name, *_ in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


# SESSIONS
def run_session(name, command, script, environment, work):
    stem = os.path.join(work, name)
    for suffix in (".txt", ".log"):
        if os.path.exists(stem + suffix):
            os.remove(stem + suffix)
    session_environment = dict(os.environ)
    session_environment.update(environment)
    session_environment["CHECK_OUT"] = f"{stem}.txt"
    with open(f"{stem}.log", "w") as log:
        try:
            status = subprocess.run(shlex.split(command) + [script], env=session_environment, stdout=log,
                                    stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                    timeout=scenes.SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    lines = open(f"{stem}.txt").read().splitlines() if os.path.exists(f"{stem}.txt") else []
    finished = status == 0 and lines and lines[-1] == "END"
    if not finished:
        tail = [line.strip() for line in open(f"{stem}.log") if line.strip()][-1:] or [""]
        return name, lines, f"{name} did not finish (exit {status}): {tail[0]} (log {stem}.log)"
    return name, lines[:-1], None


class View:
    def __init__(self, lines):
        self.size = None
        self.lef_pins = {}
        self.shapes = {}
        self.obstructions = {}
        self.liberty_pins = {}
        self.instance_pins = {}
        self.slacks = {}
        for line in lines:
            words = line.split()
            kind = words[0] if words else ""
            if kind == "SIZE" and len(words) == 4:
                self.size = tuple(int(word) for word in words[1:])
            elif kind == "LEF_PIN" and len(words) == 4:
                self.lef_pins[words[1]] = (words[2].lower(), words[3])
            elif kind == "SHAPE" and len(words) == 7:
                self.shapes.setdefault(words[1], []).append((words[2], *map(int, words[3:])))
            elif kind == "OBS" and len(words) == 6:
                self.obstructions.setdefault(words[1], []).append(tuple(map(int, words[2:])))
            elif kind == "LIBERTY_PIN" and len(words) == 3:
                self.liberty_pins[words[1]] = words[2].lower()
            elif kind == "INSTANCE_PIN" and len(words) == 3:
                self.instance_pins[words[1]] = words[2].lower()
            elif kind == "SLACK" and len(words) == 4:
                self.slacks[words[1]] = tuple(word if word in ("none", "bounded") else float(word)
                                              for word in words[2:])
            else:
                raise scenes.Failure(f"cannot read the line {line!r}")


# PORTS
def split_bits(bits):
    buses = {}
    for bit, direction in bits.items():
        match = BIT.match(bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        entry = buses.setdefault(name, {"indices": set(), "directions": set()})
        entry["indices"].add(index)
        entry["directions"].add(direction)
    return buses


def describe(entry):
    indices = entry["indices"]
    if indices == {None}:
        return "a scalar"
    numbers = sorted(index for index in indices if index is not None)
    if numbers == list(range(numbers[0], numbers[-1] + 1)):
        return f"[{numbers[-1]}:{numbers[0]}]"
    return f"{len(numbers)} scattered bits"


def compare_ports(netlist, other, label):
    problems = []
    reference = split_bits(netlist)
    found = split_bits(other)
    for name in sorted(set(reference) | set(found)):
        if name not in found:
            problems.append(f"port {name} of the netlist is missing from {label}")
        elif name not in reference:
            problems.append(f"{label} has {name}, which the netlist lacks")
        elif reference[name]["indices"] != found[name]["indices"]:
            problems.append(f"{name} is {describe(reference[name])} in the netlist and "
                            f"{describe(found[name])} in {label}")
        elif reference[name]["directions"] != found[name]["directions"]:
            problems.append(f"{name} is {'/'.join(sorted(reference[name]['directions']))} in the netlist and "
                            f"{'/'.join(sorted(found[name]['directions']))} in {label}")
    return problems


# SUPPLY PINS
def check_supplies(view):
    problems = []
    for name, use in SUPPLIES.items():
        if name not in view.lef_pins:
            problems.append(f"the LEF has no {name} pin")
            continue
        if view.lef_pins[name][1] != use:
            problems.append(f"LEF pin {name} is of use {view.lef_pins[name][1]}, not {use}")
        layers = {shape[0] for shape in view.shapes.get(name, [])}
        for layer in SUPPLY_LAYERS:
            if layer not in layers:
                problems.append(f"LEF pin {name} has no shape on {layer}")
    return problems


# OBSTRUCTION
# A signal layer is closed when its obstructions and pin shapes together cover the die. The
# sweep takes each strip between two x edges and merges the y spans that cross it.
def uncovered(rectangles, width, height):
    edges = sorted({0, width} | {x for rectangle in rectangles for x in rectangle[0:3:2] if 0 < x < width})
    for left, right in zip(edges, edges[1:]):
        spans = sorted((low, high) for x_low, low, x_high, high in rectangles if x_low <= left and x_high >= right)
        reach = 0
        for low, high in spans:
            if low > reach:
                return (left, reach, right, low)
            reach = max(reach, high)
        if reach < height:
            return (left, reach, right, height)
    return None


def check_obstruction(view):
    width, height, _ = view.size
    problems = []
    for layer in SIGNAL_LAYERS:
        rectangles = list(view.obstructions.get(layer, []))
        for shapes in view.shapes.values():
            rectangles += [tuple(shape[1:]) for shape in shapes if shape[0] == layer]
        gap = uncovered(rectangles, width, height)
        if gap:
            problems.append(f"{layer} is open over the block at ({microns(gap[0], view)}, {microns(gap[1], view)}) "
                            f"to ({microns(gap[2], view)}, {microns(gap[3], view)}) um")
    return problems


def microns(dbu, view):
    return f"{dbu / view.size[2]:.3f}"


# PIN ORDER
# Each pin as views.tcl writes it: the layer of its first shape and the middle of its
# shapes along the edge, in whole database units before rounding.
def lef_pin_places(view):
    width, height, _ = view.size
    places = {}
    for name, (_, use) in view.lef_pins.items():
        if use not in SIGNAL_USES:
            continue
        shapes = view.shapes.get(name)
        if not shapes:
            places[name] = None
            continue
        x_low = min(shape[1] for shape in shapes)
        y_low = min(shape[2] for shape in shapes)
        x_high = max(shape[3] for shape in shapes)
        y_high = max(shape[4] for shape in shapes)
        if x_low == 0:
            edge, place = "west", (y_low + y_high) // 2
        elif x_high == width:
            edge, place = "east", (y_low + y_high) // 2
        elif y_low == 0:
            edge, place = "south", (x_low + x_high) // 2
        else:
            edge, place = "north", (x_low + x_high) // 2
        places[name] = (edge, shapes[0][0], microns(place, view))
    return places


def committed_places(folder):
    places = {}
    for edge in EDGES:
        path = os.path.join(folder, f"ragwort_dbp.{edge}.pins")
        if not os.path.exists(path):
            raise scenes.Failure(f"the committed pin order {path} is missing")
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 3:
                raise scenes.Failure(f"cannot read line {number} of {path}")
            places[words[0]] = (edge, words[1], f"{float(words[2]):.3f}")
    return places


def check_pin_order(view, folder):
    committed = committed_places(folder)
    folder = os.path.join(folder, "")
    found = lef_pin_places(view)
    problems = []
    for name in sorted(set(committed) | set(found)):
        if name not in found:
            problems.append(f"{name} of {folder} is not a signal pin of the LEF")
        elif found[name] is None:
            problems.append(f"LEF pin {name} has no shape")
        elif name not in committed:
            problems.append(f"LEF pin {name} stands on the {found[name][0]} edge, where {folder} puts no pin")
        elif found[name] != committed[name]:
            problems.append(f"{name} stands at {' '.join(found[name])} in the LEF, "
                            f"and at {' '.join(committed[name])} in {folder}")
    return problems


# PORT ARCS
# Paths bounded by set_max_delay -ignore_clock_latency (the resets and the crossings) are
# left out on both sides. The model folds the insertion delay into its arcs, so such a
# bound reads that much more slack through it than in the layout.
def figure(value):
    if isinstance(value, float):
        return f"{value:.1f} ps of slack"
    return "no timed path" if value == "none" else "a set_max_delay bound alone"


def check_arcs(block, parent):
    problems = []
    worst = (0.0, "")
    compared = 0
    bounded = set()
    for port in sorted(set(block.slacks) | set(parent.slacks)):
        if port not in parent.slacks or port not in block.slacks:
            problems.append(f"{port} is timed in {'the layout' if port in block.slacks else 'the parent'} alone")
            continue
        for side, own, model in zip(("setup", "hold"), block.slacks[port], parent.slacks[port]):
            if isinstance(own, str) or isinstance(model, str):
                if own != model:
                    problems.append(f"{side} of {port}: {figure(own)} in the layout and {figure(model)} "
                                    f"through the model")
                elif own == "bounded":
                    bounded.add(port)
                continue
            compared += 1
            difference = abs(own - model)
            if difference > worst[0]:
                worst = (difference, f"{side} of {port}")
            if difference > TOLERANCE_PS:
                problems.append(f"{side} of {port}: {own:.1f} ps of slack in the layout and {model:.1f} ps "
                                f"through the model, {difference:.1f} ps apart")
    if compared == 0:
        problems.append("no port has a timed path on both sides")
    return problems, compared, worst, sorted(bounded)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--lef", help="abstract, in place of the one in the views")
    parser.add_argument("--pin-order", required=True, help="folder of the committed pin order")
    parser.add_argument("--sdc", default="constraints/ragwort_dbp.sdc")
    parser.add_argument("--design", default="design.json", help="where the macros are listed")
    parser.add_argument("--command", required=True, help="the timer's command line, before the script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views.tcl")

    try:
        files = {
            "lef": arguments.lef or os.path.join(arguments.views, "ragwort_dbp.lef"),
            "SS": os.path.join(arguments.views, "ragwort_dbp_SS.lib"),
            "FF": os.path.join(arguments.views, "ragwort_dbp_FF.lib"),
            "netlist": os.path.join(arguments.views, "ragwort_dbp.v"),
            "spef": os.path.join(arguments.views, "ragwort_dbp.spef"),
            "sdc": arguments.sdc,
        }
        for path in files.values():
            if not os.path.exists(path):
                raise scenes.Failure(f"{path} is missing")
        os.makedirs(arguments.work, exist_ok=True)
        ports = netlist_ports(files["netlist"])
        netlist = bits_of(ports)
        parent_path = os.path.join(arguments.work, "ragwort_parent.v")
        write_parent(ports, parent_path)

        tech_lef = scenes.lef_files([])[0]
        common = {"CHECK_SDC": files["sdc"], "CHECK_PARENT": parent_path, "CHECK_LEFS": f"{tech_lef} {files['lef']}"}
        sessions = [
            ("parent_SS", {**common, "CHECK_ROLE": "parent", "CHECK_LIBERTY": files["SS"], "CHECK_TIMING": "1"}),
            ("parent_FF", {**common, "CHECK_ROLE": "parent", "CHECK_LIBERTY": files["FF"], "CHECK_TIMING": "0"}),
            ("block_SS", {**common, "CHECK_ROLE": "block", "CHECK_TIMING": "1", "CHECK_NETLIST": files["netlist"],
                          "CHECK_SPEF": files["spef"],
                          "CHECK_LIBERTY": " ".join(scenes.liberty_files("SS", scenes.macros(arguments.design)))}),
        ]
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
            outcomes = list(pool.map(
                lambda session: run_session(session[0], arguments.command, script, session[1], arguments.work),
                sessions))
        views = {name: View(lines) for name, lines, _ in outcomes}
        finished = {name: problem is None for name, _, problem in outcomes}
        unfinished = [problem for _, _, problem in outcomes if problem]

        # The parts that a session did write are judged even when it stopped later, so
        # that a port mismatch is named rather than the link error it causes.
        found = {}
        parent = views["parent_SS"]
        if parent.lef_pins or finished["parent_SS"]:
            lef_bits = {name: direction for name, (direction, use) in parent.lef_pins.items() if use in SIGNAL_USES}
            found["ports"] = compare_ports(netlist, lef_bits, "the LEF")
        for corner in ("SS", "FF"):
            view = views[f"parent_{corner}"]
            if view.liberty_pins or finished[f"parent_{corner}"]:
                found.setdefault("ports", []).extend(compare_ports(netlist, view.liberty_pins, f"the {corner} Liberty"))
            if view.instance_pins or finished[f"parent_{corner}"]:
                found.setdefault("ports", []).extend(
                    compare_ports(netlist, view.instance_pins, f"the linked instance at {corner}"))
        if parent.size:
            found["supplies"] = check_supplies(parent)
            found["obstruction"] = check_obstruction(parent)
            found["pin order"] = check_pin_order(parent, arguments.pin_order)
        if views["block_SS"].slacks and parent.slacks:
            found["arcs at SS"], compared, worst, bounded = check_arcs(views["block_SS"], parent)

        problems = [f"{part}: {problem}" for part, listed in found.items() for problem in listed]
        problems += [f"session: {problem}" for problem in unfinished]
        for part in ("ports", "supplies", "obstruction", "pin order", "arcs at SS"):
            if part not in found:
                problems.append(f"{part}: not checked")
    except (scenes.Failure, OSError, ValueError) as error:
        print(f"check-views: FAIL ({error})")
        return 1

    if problems:
        for problem in problems[1:]:
            print(problem)
        print(f"check-views: FAIL ({problems[0]}{'; more above' if len(problems) > 1 else ''})")
        return 1
    print(f"ports: {len(netlist)} bits agree in the netlist, the LEF, the SS and FF Liberty and the linked instance")
    print(f"supplies: VDD and VSS on {' and '.join(SUPPLY_LAYERS)}")
    print(f"obstruction: {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]} closed over the die")
    print(f"pin order: every signal pin where {os.path.join(arguments.pin_order, '')} puts it")
    print(f"arcs at SS: {compared} setup and hold slacks of {len(views['block_SS'].slacks)} ports, "
          f"worst {worst[0]:.1f} ps apart ({worst[1]}); bounded by set_max_delay alone: {', '.join(bounded)}")
    print(f"check-views: PASS (the views read into a parent; arcs at SS within {TOLERANCE_PS:.0f} ps of the layout)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
