import argparse
import sys

sys.path.insert(0, sys.path[0])
from eco_netlist import Netlist, strip_name


# The change from one netlist to another of the same cells and more, as database commands:
# new nets, new cells with their connections, and the pins of kept cells that move to another
# net. A removed cell or a cell that changes its master is refused, because this ECO only adds.
def connections(netlist, name):
    pins = {}
    for pin, nets, concatenation in netlist.instances[name][1]:
        if concatenation:
            for index, net in enumerate(nets):
                pins[f'{pin}[{len(nets) - 1 - index}]'] = strip_name(net)
        elif len(nets) > 1:
            sys.exit(f'{name}/{pin}: a bus without a concatenation is not handled')
        else:
            pins[pin] = strip_name(nets[0]) if nets else None
    return pins


def tcl_name(name):
    return '{' + name + '}'


# The database keeps the brackets of an escaped name escaped, as the netlist reader does for
# the start cells, so that the DEF and the SPEF name the new cells as the netlist does.
def database_name(name):
    if name.startswith('\\'):
        return strip_name(name).replace('[', '\\[').replace(']', '\\]')
    return name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--target', required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    start = Netlist(args.start)
    target = Netlist(args.target)
    removed = [name for name in start.instances if name not in target.instances]
    if removed:
        sys.exit(f'{len(removed)} cells of the start are not in the target, such as {strip_name(removed[0])}')

    start_nets = set()
    for name in start.instances:
        start_nets.update(net for net in connections(start, name).values() if net)
    start_nets.update(strip_name(port) for port in start.ports)

    added = [name for name in target.order if name not in start.instances]
    new_nets = set()
    rewired = []
    for name in target.order:
        pins = connections(target, name)
        new_nets.update(net for net in pins.values() if net and net not in start_nets)
        if name in start.instances:
            if target.instances[name][0] != start.instances[name][0]:
                sys.exit(f'{strip_name(name)} changes from {start.instances[name][0]} to {target.instances[name][0]}')
            old = connections(start, name)
            for pin, net in pins.items():
                if old.get(pin) != net:
                    rewired.append((strip_name(name), pin, net))

    with open(args.output, 'w') as out:
        out.write('# Written by flow/eco_edit.py from the start and target netlists.\n')
        out.write('set block [ord::get_db_block]\n')
        out.write('set db [ord::get_db]\n')
        out.write('set edit_new_cells {}\n')
        for net in sorted(new_nets):
            out.write(f'odb::dbNet_create $block {tcl_name(net)}\n')
        for name in added:
            master = target.instances[name][0]
            out.write(f'set inst [odb::dbInst_create $block [$db findMaster {master}] {tcl_name(database_name(name))}]\n')
            out.write('lappend edit_new_cells $inst\n')
            for pin, net in connections(target, name).items():
                if net:
                    out.write(f'[$inst findITerm {tcl_name(pin)}] connect [$block findNet {tcl_name(net)}]\n')
        for name, pin, net in rewired:
            out.write(f'set iterm [[$block findInst {tcl_name(name)}] findITerm {tcl_name(pin)}]\n')
            out.write('$iterm disconnect\n')
            if net:
                out.write(f'$iterm connect [$block findNet {tcl_name(net)}]\n')
    print(f'eco edit: {len(added)} cells and {len(new_nets)} nets added, {len(rewired)} pins of kept cells rewired')


if __name__ == '__main__':
    main()
