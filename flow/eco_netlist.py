import argparse
import re
import sys

ANCHOR = re.compile(r'^(DFF|SDF|DLL|DHL|ICG|ASYNC|fake)')
OUTPUT_PINS = {'Y', 'Q', 'QN', 'GCLK', 'H', 'L', 'CON', 'SN'}
CLOCK_PINS = {'CLK', 'clk', 'rclk', 'wclk'}
TOKEN = re.compile(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|[{},]')


def is_output(pin):
    return pin in OUTPUT_PINS or pin.endswith('_out')


def split_statements(body):
    statements = []
    start = 0
    i = 0
    while i < len(body):
        c = body[i]
        if c == '\\':
            while i < len(body) and not body[i].isspace():
                i += 1
            continue
        if c == ';':
            statements.append(body[start:i].strip())
            start = i + 1
        i += 1
    return statements


def parse_connections(text):
    pins = []
    i = 0
    while True:
        i = text.find('.', i)
        if i < 0:
            return pins
        open_at = text.index('(', i)
        pin = text[i + 1:open_at].strip()
        depth = 0
        j = open_at
        while True:
            c = text[j]
            if c == '\\':
                while not text[j].isspace():
                    j += 1
                continue
            if c == '(':
                depth += 1
            elif c == ')':
                depth -= 1
                if depth == 0:
                    break
            j += 1
        nets = [t for t in TOKEN.findall(text[open_at + 1:j]) if t not in '{},']
        pins.append([pin, nets, '{' in text[open_at + 1:j]])
        i = j + 1


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        module = text.index('module ')
        header_end = text.index(';', module) + 1
        self.header = text[module:header_end]
        body = text[header_end:text.rindex('endmodule')]
        self.declarations = []
        self.instances = {}
        self.order = []
        for statement in split_statements(body):
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ('input', 'output', 'inout', 'wire'):
                self.declarations.append(statement)
                continue
            if word == 'assign':
                sys.exit(f'{path}: assign statements are not handled: {statement[:80]}')
            master, rest = statement.split(None, 1)
            name = TOKEN.match(rest).group(0)
            connections = rest[len(name):]
            self.instances[name] = [master, parse_connections(connections)]
            self.order.append(name)
        self.ports = {}
        for statement in self.declarations:
            words = statement.split()
            if words[0] in ('input', 'output'):
                base = words[-1]
                if len(words) == 3:
                    high, low = map(int, words[1].strip('[]').split(':'))
                    for bit in range(low, high + 1):
                        self.ports[f'{base}[{bit}]'] = words[0]
                else:
                    self.ports[base] = words[0]

    def pin(self, name, pin):
        for entry in self.instances[name][1]:
            if entry[0] == pin:
                return entry
        return None


def strip_name(name):
    return name[1:] if name.startswith('\\') else name


# The released layout's netlist is kept as it stands, with its scan chains, clock tree,
# buffers and port cells. Every functional input of its registers, clock gates, macros and
# output port buffers is connected instead to a copy of the logic that drives it in the
# patched netlist, whose leaves are the released registers and ports of the same names.
# The layout tool then keeps every released cell that computes what the copy computes.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--released', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--register-map', required=True)
    parser.add_argument('--keep', default='scan_lockup*', help='released registers kept without a patched one')
    parser.add_argument('--output', help='target netlist; without it only the removed registers are listed')
    parser.add_argument('--removed', required=True)
    args = parser.parse_args()

    released = Netlist(args.released)
    patched = Netlist(args.patched)

    # REGISTER NAMES
    # A patched register whose bits moved takes the name of the released one that
    # holds the same value.
    renames = {}
    for line in open(args.register_map):
        line = line.strip()
        if line and not line.startswith('#'):
            new, old = line.split('\t')
            renames[new] = old
    renamed = {}
    for name in patched.order:
        register, _, suffix = strip_name(name).partition('$')
        if register in renames:
            new = renames[register] + ('$' + suffix if suffix else '')
            renamed['\\' + new if name.startswith('\\') else new] = patched.instances[name]
        else:
            renamed[name] = patched.instances[name]
    patched.instances = renamed
    patched.order = list(renamed)

    def released_name(name):
        return name if name in released.instances else None

    patched_anchors = [n for n in patched.order if ANCHOR.match(patched.instances[n][0])]
    missing = [n for n in patched_anchors if released_name(n) is None]
    if missing:
        sys.exit(f'patched registers without a released one: {" ".join(missing[:10])}')
    keep = re.compile('^' + re.escape(args.keep).replace('\\*', '.*') + '$')
    patched_set = set(patched_anchors)
    removed = [n for n in released.order
               if ANCHOR.match(released.instances[n][0]) and n not in patched_set and not keep.match(strip_name(n))]
    with open(args.removed, 'w') as out:
        for name in removed:
            out.write(strip_name(name) + '\n')
    if args.output is None:
        print(f'eco netlist: {len(removed)} released registers are not in the patched netlist')
        return

    # NET MAP
    # A patched net that a register, macro or input port drives is the released net
    # on the same pin. Every other patched net gets a new name.
    released_nets = set()
    for master, pins in released.instances.values():
        for pin, nets, _ in pins:
            released_nets.update(nets)
    net_map = {}
    for name in patched_anchors:
        for pin, nets, _ in patched.instances[name][1]:
            if not is_output(pin):
                continue
            entry = released.pin(name, pin)
            if entry is None or len(entry[1]) != len(nets):
                sys.exit(f'{name}/{pin} differs between the netlists')
            for new, old in zip(nets, entry[1]):
                net_map[new] = old
    for port, direction in patched.ports.items():
        if direction == 'input':
            net_map[port] = port
    new_nets = []

    def mapped(net):
        if net not in net_map:
            name = f'eco_net_{len(new_nets)}'
            new_nets.append(name)
            net_map[net] = name
        return net_map[net]

    # COPIED LOGIC
    copies = []
    for name in patched.order:
        master, pins = patched.instances[name]
        if ANCHOR.match(master):
            continue
        copy_name = f'\\eco_copy.{strip_name(name)} '
        copies.append((master, copy_name, [[pin, [mapped(n) for n in nets], bus] for pin, nets, bus in pins]))

    # ENDPOINTS
    # Functional inputs of released registers, clock gates and macros. A flop with a
    # scan mux takes its data through the mux's A1 input.
    rewired = 0
    for name in patched_anchors:
        for pin, nets, _ in patched.instances[name][1]:
            if is_output(pin) or pin in CLOCK_PINS:
                continue
            target_name, target_pin = name, pin
            mux = '\\' + strip_name(name) + '_scan_mux ' if name.startswith('\\') else name + '_scan_mux'
            mux_key = next((k for k in (mux, mux.strip(), '\\' + strip_name(name) + '_scan_mux') if k in released.instances), None)
            if pin == 'D' and mux_key is not None:
                target_name, target_pin = mux_key, 'A1'
            entry = released.pin(target_name, target_pin)
            if entry is None or len(entry[1]) != len(nets):
                sys.exit(f'{target_name}/{target_pin} differs between the netlists')
            entry[1] = [mapped(n) for n in nets]
            rewired += 1

    # OUTPUT PORTS
    # Each released output port is driven by a buffer, whose input takes the copy.
    drivers = {}
    for name, (master, pins) in released.instances.items():
        for pin, nets, _ in pins:
            if is_output(pin):
                for net in nets:
                    drivers[net] = (name, master)
    for port, direction in patched.ports.items():
        if direction != 'output' or port.startswith('scan_out['):
            continue
        name, master = drivers[port]
        if not master.startswith('BUF'):
            sys.exit(f'output port {port} is driven by {master}, not a buffer')
        released.pin(name, 'A')[1] = [mapped(port)]
        rewired += 1

    removed_set = set(removed)
    for name in removed:
        del released.instances[name]
    released.order = [n for n in released.order if n not in removed_set]

    # WRITE
    with open(args.output, 'w') as out:
        out.write(released.header + '\n')
        for statement in released.declarations:
            out.write(f' {statement} ;\n')
        for net in new_nets:
            out.write(f' wire {net};\n')

        def write_instance(master, name, pins):
            parts = []
            for pin, nets, bus in pins:
                value = ', '.join(f'{n} ' if n.startswith('\\') else n for n in nets)
                parts.append(f'.{pin}({{{value}}})' if bus else f'.{pin}({value})')
            out.write(f' {master} {name} ({", ".join(parts)});\n')

        for name in released.order:
            master, pins = released.instances[name]
            write_instance(master, name + ' ' if name.startswith('\\') else name, pins)
        for master, name, pins in copies:
            write_instance(master, name, pins)
        out.write('endmodule\n')
    print(f'eco netlist: {len(copies)} copied cells, {len(new_nets)} new nets, {rewired} inputs rewired, '
          f'{len(removed)} registers removed')


if __name__ == '__main__':
    main()
