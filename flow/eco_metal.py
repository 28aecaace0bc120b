import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'checks'))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402
import scenes  # noqa: E402
from eco_netlist import Netlist, is_output, strip_name  # noqa: E402

ENGINES = ['tbl0', 'tbl1', 'tbl2', 'smp0', 'smp1', 'dat0', 'dat1', 'hdr']
FLOP = re.compile(r'^(SDF|DFF)')
RESET_SOURCES = re.compile(r'^(rst_n|test_mode)$|^u_rst_sync\.')
MAX_LEAVES = 12

# SPARE GATES
# A substituted net x that takes the value h while the reset acts is AND(x, R) for h 0 and
# OR(x, !R) for h 1, in the polarity that its pins read, where R is the run level of the reset.
# A spare gives it with some inputs on the fix's nets and the others on the tie nets of its
# cluster: an AOI22 with its B pair low is a NAND2 of its A pair, an OAI22 with its B pair high
# a NOR2, and an AO22 with its B pair low an AND2. Roles: x and not_x (the net and its
# complement, where the design has one), run and stop (the reset's two levels), high (the
# cluster's tie-high net).
TIE_LEVELS = {'NAND2': {}, 'NOR2': {}, 'AOI22': {'B1': 0, 'B2': 0}, 'OAI22': {'B1': 1, 'B2': 1},
              'AO22': {'B1': 0, 'B2': 0}}
GATES = {
    'and': [('AO22', {'A1': 'x', 'A2': 'run'}), ('NOR2', {'A': 'not_x', 'B': 'stop'}),
            ('OAI22', {'A1': 'not_x', 'A2': 'stop'})],
    'nand': [('NAND2', {'A': 'x', 'B': 'run'}), ('AOI22', {'A1': 'x', 'A2': 'run'})],
    'or': [('NAND2', {'A': 'not_x', 'B': 'run'}), ('AOI22', {'A1': 'not_x', 'A2': 'run'}),
           ('AO22', {'A1': 'x', 'A2': 'high', 'B1': 'stop', 'B2': 'high'})],
    'nor': [('NOR2', {'A': 'x', 'B': 'stop'}), ('OAI22', {'A1': 'x', 'A2': 'stop'}),
            ('AO22', {'A1': 'not_x', 'A2': 'run'}), ('AOI22', {'A1': 'x', 'A2': 'high', 'B1': 'stop', 'B2': 'high'})],
}


class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.instances = netlist.instances
        self.library = library
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, nets, _ in pins:
                for net in nets:
                    if is_output(pin):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        self.functions = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.library.cell(master)
            text = liberty.pins(cell)[pin].attributes.get('function')
            self.functions[key] = liberty.function(text) if text else None
        return self.functions[key]

    def inputs(self, name):
        return {pin: nets[0] for pin, nets, _ in self.instances[name][1] if not is_output(pin) and nets}

    def output(self, name, pin):
        for entry in self.instances[name][1]:
            if entry[0] == pin:
                return entry[1][0]
        return None

    def combinational(self, net):
        # the driving cell and its output pin, or None at a flop, port, macro or tie
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        master = self.instances[name][0]
        if FLOP.match(master) or master.startswith('fake') or 'TIE' in master:
            return None
        if self.function(master, pin) is None:
            return None
        return name, pin

    def evaluate(self, net, values, override=None):
        # the value of a net for given leaf values, with pins of some cells connected elsewhere
        if net in values:
            return values[net]
        driver = self.combinational(net)
        if driver is None:
            raise KeyError(net)
        name, pin = driver
        master = self.instances[name][0]
        pins = dict(self.inputs(name))
        if override and name in override:
            pins.update(override[name])
        inputs = {p: self.evaluate(n, values, override) for p, n in pins.items()}
        value = self.function(master, pin).evaluate(inputs)
        values[net] = value
        return value

    def leaves(self, nets):
        found = set()
        for net in nets:
            stack = [net]
            seen = set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                driver = self.combinational(current)
                if driver is None:
                    found.add(current)
                else:
                    stack.extend(self.inputs(driver[0]).values())
        return sorted(found)


def flop_pins(design, name):
    pins = design.inputs(name)
    outputs = {pin: nets[0] for pin, nets, _ in design.instances[name][1] if is_output(pin) and nets}
    return pins['D'], outputs['QN']


def find_flops(design, pattern):
    expression = re.compile(pattern)
    return sorted(n for n in design.instances if FLOP.match(design.instances[n][0]) and expression.match(strip_name(n)))


def unary(design, name):
    # 'buffer' or 'inverter' for a one-input cell, else None
    master = design.instances[name][0]
    inputs = design.inputs(name)
    if len(inputs) != 1:
        return None
    pin = next(iter(inputs))
    function = design.function(master, 'Y')
    if function is None:
        return None
    low = function.evaluate({pin: 0})
    high = function.evaluate({pin: 1})
    return {(0, 1): 'buffer', (1, 0): 'inverter'}.get((low, high))


def resolve(design, net):
    # the net behind buffers and inverters, and whether it arrives inverted
    inverted = False
    while True:
        driver = design.combinational(net)
        if driver is None:
            return net, inverted
        kind = unary(design, driver[0])
        if kind is None:
            return net, inverted
        inverted ^= kind == 'inverter'
        net = next(iter(design.inputs(driver[0]).values()))


def complement(design, net):
    # a net of the design that is the complement of this one, or None
    driver = design.combinational(net)
    if driver is not None and unary(design, driver[0]) == 'inverter':
        return next(iter(design.inputs(driver[0]).values()))
    for load, pin in design.loads.get(net, []):
        if design.combinational(design.output(load, 'Y') or '') and unary(design, load) == 'inverter':
            return design.output(load, 'Y')
    return None


# LOCAL CONE
# The gates that drive a group's D pins, with buffers and inverters looked through, and the
# gates behind them, level by level, while every load that they reach through buffers and
# inverters is in the cone or a flop of the group.
def gate_loads(design, net):
    found = []
    for load, _ in design.loads.get(net, []):
        if unary(design, load):
            found.extend(gate_loads(design, design.output(load, 'Y')))
        else:
            found.append(load)
    return found


def local_cone(design, flops, depth):
    gates = []
    level_nets = [flop_pins(design, f)[0] for f in flops]
    for level in range(depth):
        added = {}
        for net in level_nets:
            base, _ = resolve(design, net)
            driver = design.combinational(base)
            if driver is not None and driver[0] not in gates:
                added[driver[0]] = base
        while level > 0:
            kept = {gate: base for gate, base in added.items()
                    if all(load in gates or load in added or load in flops for load in gate_loads(design, base))}
            if len(kept) == len(added):
                break
            added = kept
        gates.extend(added)
        level_nets = [net for gate in added for net in design.inputs(gate).values()]
    return gates


def cone_function(design, gates, flops):
    # the leaves behind each flop of the local cone, and a function that evaluates its D
    gate_set = set(gates)

    def leaves_of(net, found):
        base, _ = resolve(design, net)
        driver = design.combinational(base)
        if driver is None or driver[0] not in gate_set:
            found.add(base)
            return
        for source in design.inputs(driver[0]).values():
            leaves_of(source, found)

    leaves = {}
    for flop in flops:
        d, qn = flop_pins(design, flop)
        base, _ = resolve(design, d)
        driver = design.combinational(base)
        if driver is None or driver[0] not in gate_set:
            sys.exit(f'eco metal: the D pin of {flop} is not driven by its cone')
        found = set()
        leaves_of(d, found)
        found.add(resolve(design, qn)[0])
        leaves[flop] = sorted(found)

    def value(net, values, override):
        base, inverted = resolve(design, net)
        if base in values:
            return values[base] ^ inverted
        name, pin = design.combinational(base)
        pins = dict(design.inputs(name))
        pins.update(override.get(name, {}))
        inputs = {}
        for p, n in pins.items():
            if isinstance(n, tuple):
                inputs[p] = values[('new', n[0])] ^ n[1]
            else:
                inputs[p] = value(n, values, override)
        result = design.function(design.instances[name][0], pin).evaluate(inputs)
        return None if result is None else result ^ inverted

    return leaves, value


def plan_group(design, flops, depth):
    gates = local_cone(design, flops, depth)
    leaves, value = cone_function(design, gates, flops)
    outputs = {flop: flop_pins(design, flop) for flop in flops}
    own = {resolve(design, qn)[0] for _, qn in outputs.values()}
    if any(len(found) > MAX_LEAVES for found in leaves.values()):
        return None
    free = sorted({leaf for found in leaves.values() for leaf in found if leaf not in own})
    tables = {flop: [dict(zip(leaves[flop], combination))
                     for combination in itertools.product((0, 1), repeat=len(leaves[flop]))] for flop in flops}

    # HOLD VALUES
    # The fewest leaves, with the values, that make every flop of the group take its own output.
    def holds(assignment):
        for flop, (d, qn) in outputs.items():
            for values in tables[flop]:
                if any(values.get(leaf, level) != level for leaf, level in assignment.items()):
                    continue
                if value(d, values, {}) != 1 - value(qn, values, {}):
                    return False
        return True

    found = []
    for size in range(1, min(len(free), 4) + 1):
        for subset in itertools.combinations(free, size):
            for levels in itertools.product((0, 1), repeat=size):
                assignment = dict(zip(subset, levels))
                if holds(assignment):
                    found.append((gates, leaves, value, outputs, tables, assignment))
        if found and size > len(found[0][5]):
            break
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--spares', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--spares-left', required=True)
    parser.add_argument('--swap-reset', help='a bad case: give the spares of this engine the wrong reset level')
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    masters = {master for master, _ in netlist.instances.values()}
    library = liberty.Library(scenes.liberty_files('TT', []), wanted=masters)
    design = Design(netlist, library)

    # SPARE CLUSTERS
    lines = open(args.spares).read().splitlines()
    header = lines[0].split('\t')
    spares = []
    for line in lines[1:]:
        spare = dict(zip(header, line.split('\t')))
        spare['line'] = line
        spare['x'] = float(spare['x'])
        spare['y'] = float(spare['y'])
        spares.append(spare)
    places = {}
    component = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    units = 1000.0
    for line in open(args.def_file):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        match = component.match(line)
        if match:
            places[match.group(1).replace('\\', '')] = (int(match.group(3)) / units, int(match.group(4)) / units)

    used = set()
    edits = []
    report = []

    def nearest_spare(family, x, y):
        best = None
        for spare in spares:
            if spare['instance'] in used or not spare['cell'].startswith(family + 'x'):
                continue
            distance = abs(spare['x'] - x) + abs(spare['y'] - y)
            if best is None or distance < best[0]:
                best = (distance, spare)
        if best is None:
            sys.exit(f'eco metal: no spare {family} left')
        used.add(best[1]['instance'])
        return best[1]

    for engine in ENGINES:
        prefix = rf'u_mbist\.u_{engine}\.'

        # LOCAL RESET
        # The spares take the reset from a branch of their own, a spare buffer on the
        # engine's reset net and a spare inverter behind it, so that the reset's tree, whose
        # paths through the enables are the engine's latest, gets one load.
        engine_flops = find_flops(design, prefix + r'(done|pass|u_check\.fail_addr)')
        engine_places = [places[strip_name(f)] for f in engine_flops if strip_name(f) in places]
        ex = sum(p[0] for p in engine_places) / len(engine_places)
        ey = sum(p[1] for p in engine_places) / len(engine_places)
        local = {'levels': {}}

        def local_reset(role, run_net, stop_net, engine=engine, ex=ex, ey=ey, local=local):
            if 'run' not in local:
                spare = nearest_spare('BUF', ex, ey)
                if unary(design, spare['instance']) != 'buffer':
                    sys.exit(f'eco metal: {spare["instance"]} is no buffer')
                # The bad case feeds the branch from the stop level, and the check, which takes
                # each net's level from its source, must then fail.
                source = stop_net if engine == args.swap_reset else run_net
                local['run'] = f'u_mbist.u_{engine}.result_rst_n'
                edits.append(('spare', spare['instance'], 'A', strip_name(source)))
                edits.append(('output', spare['instance'], 'Y', local['run']))
                local['levels'][local['run']] = 1 if source == run_net else 0
            if role == 'stop' and 'stop' not in local:
                spare = nearest_spare('INV', ex, ey)
                if unary(design, spare['instance']) != 'inverter':
                    sys.exit(f'eco metal: {spare["instance"]} is no inverter')
                local['stop'] = f'u_mbist.u_{engine}.result_rst'
                edits.append(('spare', spare['instance'], 'A', local['run']))
                edits.append(('output', spare['instance'], 'Y', local['stop']))
                local['levels'][local['stop']] = 1 - local['levels'][local['run']]
            return local[role]

        groups = [
            ('result', find_flops(design, prefix + r'(done|pass)\$')),
            ('fail_address', find_flops(design, prefix + r'u_check\.fail_addr\\?\[\d+\\?\]\$')),
        ]
        for label, flops in groups:
            where = f'the {label} flops of u_mbist.u_{engine}'
            if not flops:
                sys.exit(f'eco metal: no {label} flops in u_mbist.u_{engine}')
            plans = [plan for depth in (1, 2) for plan in plan_group(design, flops, depth)]

            def spares_needed(plan):
                gates, _, _, _, _, assignment = plan
                needs = set()
                for gate in gates:
                    if unary(design, gate):
                        continue
                    for net in design.inputs(gate).values():
                        base, inverted = resolve(design, net)
                        if base in assignment:
                            needs.add((base, inverted))
                return len(needs)

            if not plans:
                sys.exit(f'eco metal: no hold values for {where}')
            gates, leaves, value, outputs, tables, assignment = min(plans, key=spares_needed)
            print(f'{engine} {label}: hold ' + ' '.join(f'{strip_name(k)}={v}' for k, v in assignment.items())
                  + ' in ' + ' '.join(f'{strip_name(g)}:{design.instances[g][0]}' for g in gates), file=sys.stderr)

            # RESET NETS
            # Nets behind the substituted leaves that only the reset sources drive: the run level
            # follows rst_n while test_mode is 1 and the synchronizer alone while it is 0.
            stack = list(assignment)
            seen = set()
            order = []
            while stack:
                net = stack.pop(0)
                if net in seen:
                    continue
                seen.add(net)
                order.append(net)
                driver = design.combinational(net)
                if driver is not None:
                    stack.extend(design.inputs(driver[0]).values())
            run = stop = None
            for net in order:
                cone_leaves = design.leaves([net])
                if not cone_leaves or not all(
                        (leaf in design.netlist.ports and RESET_SOURCES.search(leaf))
                        or (leaf in design.driver and RESET_SOURCES.search(strip_name(design.driver[leaf][0])))
                        for leaf in cone_leaves):
                    continue
                port = [leaf for leaf in cone_leaves if leaf == 'rst_n']
                mode = [leaf for leaf in cone_leaves if leaf == 'test_mode']
                sync = [leaf for leaf in cone_leaves if leaf not in port + mode]
                if not (port and mode and sync):
                    continue
                table = {}
                for levels in itertools.product((0, 1), repeat=len(cone_leaves)):
                    values = dict(zip(cone_leaves, levels))
                    table[levels] = (values, design.evaluate(net, dict(values)))
                follows = all(result == values['rst_n'] for values, result in table.values() if values['test_mode'])
                inverse = all(result != values['rst_n'] for values, result in table.values() if values['test_mode'])
                synced = all(
                    result == table[tuple(1 - l if leaf == 'rst_n' else l for leaf, l in zip(cone_leaves, levels))][1]
                    for levels, (values, result) in table.items() if not values['test_mode'])
                moving = len({result for values, result in table.values() if not values['test_mode']}) == 2
                if synced and moving and follows and run is None:
                    run = net
                if synced and moving and inverse and stop is None:
                    stop = net
            if run is None:
                sys.exit(f'eco metal: no reset net at the run level behind {where}')
            if stop is None:
                stop = complement(design, run)
                if stop is None:
                    sys.exit(f'eco metal: no reset net at the stop level behind {where}')

            # PINS THAT MOVE
            gate_set = set(gates)
            moved = []
            for gate in gates:
                if unary(design, gate):
                    continue
                for pin, net in design.inputs(gate).items():
                    base, inverted = resolve(design, net)
                    if base in assignment:
                        moved.append((gate, pin, base, int(inverted)))
            for gate in gates:
                for pin, nets, _ in design.instances[gate][1]:
                    if is_output(pin):
                        for load, _ in design.loads.get(nets[0], []):
                            if load not in gate_set and load not in flops and not unary(design, load):
                                sys.exit(f'eco metal: {gate} of {where} also drives {load}')

            # SPARES
            points = [places[strip_name(g)] for g, _, _, _ in moved if strip_name(g) in places]
            if not points:
                sys.exit(f'eco metal: no place for the cells of {where}')
            cx = sum(p[0] for p in points) / len(points)
            cy = sum(p[1] for p in points) / len(points)
            new_nets = {}
            farthest = 0.0
            for leaf in sorted(assignment):
                hold = assignment[leaf]
                other = complement(design, leaf)
                wanted = sorted({polarity for _, _, base, polarity in moved if base == leaf})
                for polarity in wanted:
                    kind = {(0, 0): 'and', (0, 1): 'nand', (1, 0): 'or', (1, 1): 'nor'}[(hold, polarity)]
                    best = None
                    for spare in spares:
                        if spare['instance'] in used:
                            continue
                        for family, roles in GATES[kind]:
                            if not spare['cell'].startswith(family + 'x'):
                                continue
                            if 'not_x' in roles.values() and other is None:
                                continue
                            # A gate that reads x itself saves the inverter stage on the
                            # enable, which is late: it ends the reset's path from the
                            # synchronizer.
                            distance = abs(spare['x'] - cx) + abs(spare['y'] - cy)
                            key = ('not_x' in roles.values(), distance)
                            if best is None or key < best[0]:
                                best = (key, spare, family, roles)
                    if best is None:
                        sys.exit(f'eco metal: no spare for a {kind} of {where}')
                    (_, distance), spare, family, roles = best
                    used.add(spare['instance'])
                    farthest = max(farthest, distance)
                    cluster = spare['instance'].rsplit('_', 1)[0]
                    high = design.output(cluster + '_tie_high', 'H')
                    nets = {'x': leaf, 'not_x': other, 'high': high}
                    for role in ('run', 'stop'):
                        if role in roles.values():
                            nets[role] = local_reset(role, run, stop)
                    name = re.sub(r'[^\w.\[\]]', '_', f'{strip_name(leaf)}_held' + ('_n' if polarity else ''))
                    pin_nets = {pin: net for pin, net, _ in
                                ((p, n[0], b) for p, n, b in design.instances[spare['instance']][1] if not is_output(p))}
                    for pin, role in roles.items():
                        if nets[role] is None:
                            sys.exit(f'eco metal: no {role} net for {spare["instance"]}')
                        pin_nets[pin] = nets[role]
                        edits.append(('spare', spare['instance'], pin, strip_name(nets[role])))
                    new_nets[(leaf, polarity)] = (name, spare, family, pin_nets, other)
                    edits.append(('output', spare['instance'], 'Y', name))
            for gate, pin, base, polarity in moved:
                edits.append(('load', strip_name(gate), pin, new_nets[(base, polarity)][0]))

            # CHECK
            # Each spare is evaluated from its cell's function, and with the moved pins every
            # flop of the group must hold while the reset acts and load as before otherwise.
            def spare_output(entry, leaf, values, reset_active):
                # from the nets on the spare's pins: the leaf or its complement, the engine's
                # own reset branch, and the cluster's tie nets
                name, spare, family, pin_nets, other = entry
                inputs = {}
                for pin, net in pin_nets.items():
                    if net == leaf:
                        inputs[pin] = values[leaf]
                    elif net == other:
                        inputs[pin] = 1 - values[leaf]
                    elif net in local['levels']:
                        inputs[pin] = local['levels'][net] ^ reset_active
                    elif re.match(r'^spare_\d+_high$', strip_name(net)):
                        inputs[pin] = 1
                    elif re.match(r'^spare_\d+_low$', strip_name(net)):
                        inputs[pin] = 0
                    else:
                        sys.exit(f'eco metal: {spare["instance"]}/{pin} is on {net}, which the check cannot follow')
                return design.function(spare['cell'], 'Y').evaluate(inputs)

            override = {}
            for gate, pin, base, polarity in moved:
                override.setdefault(gate, {})[pin] = (base, polarity)
            for flop, (d, qn) in outputs.items():
                for values in tables[flop]:
                    for reset_active in (0, 1):
                        trial = dict(values)
                        for (leaf, polarity), entry in new_nets.items():
                            if leaf in values:
                                trial[('new', leaf)] = spare_output(entry, leaf, values, reset_active) ^ polarity
                        before = value(d, values, {})
                        after = value(d, trial, override)
                        want = 1 - value(qn, values, {}) if reset_active else before
                        if after != want:
                            sys.exit(f'eco metal: {flop} is not mended by the edit ({values})')
            report.append(f'{engine}\t{label}\t{len(flops)}\t'
                          + ' '.join(f'{strip_name(k)}={v}' for k, v in sorted(assignment.items()))
                          + f'\t{strip_name(run)}\t{strip_name(stop)}\t{len(moved)}\t'
                          + ' '.join(f'{e[1]["instance"]}:{e[2]}' for e in new_nets.values()) + f'\t{farthest:.1f}')

    with open(args.edits, 'w') as out:
        out.write('edit\tinstance\tpin\tnet\n')
        for edit in edits:
            out.write('\t'.join(edit) + '\n')
    # A tie cell that holds an input of a spare put to use serves the function from now on, so it
    # leaves the list with that spare.
    ties = set()
    tied_by_edit = {net for edit, _, _, net in edits if edit == 'spare'}
    for spare in spares:
        if 'TIE' not in spare['cell']:
            continue
        for pin, nets, _ in design.instances[spare['instance']][1]:
            if is_output(pin) and (strip_name(nets[0]) in tied_by_edit
                                   or any(load in used for load, _ in design.loads.get(nets[0], []))):
                ties.add(spare['instance'])
    with open(args.spares_left, 'w') as out:
        out.write('\t'.join(header) + '\n')
        for spare in spares:
            if spare['instance'] not in used and spare['instance'] not in ties:
                out.write(spare['line'] + '\n')
    print('engine\tgroup\tflops\theld at\treset_n\treset\tpins\tspares\tum')
    for line in report:
        print(line)
    print(f'eco metal: {len(used)} spares used with {len(ties)} of their tie cells, '
          f'{sum(1 for e in edits if e[0] == "load")} pins moved')


if __name__ == '__main__':
    main()
