import re
import sys

report, output = sys.argv[1:3]
sections = {'added': [], 'removed': [], 'moved': []}
section = None
for line in open(report):
    if not line.startswith(' '):
        section = line.split()[0]
        continue
    if section in sections:
        sections[section].append(line.split())
flops = [name for name, master in sections['added'] if master.startswith('SDF')]
observe = [name for name in flops if not name.startswith('spare_')]
spares = [name for name in flops if name.startswith('spare_')]
removed = [fields[0] for fields in sections['removed']]
if not observe:
    sys.exit(f'{report}: no added observation flops listed')
if not spares:
    sys.exit(f'{report}: no spare flops listed')
if sections['moved']:
    sys.exit(f'{report}: {len(sections["moved"])} start cells moved, {sections["moved"][0][0]} first')
unknown = [name for name in observe if not re.search(r'(snoop|compare|control)_observe', name)]
if unknown:
    sys.exit(f'{report}: added flops that are no observation point, {unknown[0]} first')
with open(output, 'w') as out:
    out.write('# Written by `make eco3-frozen` from the ECO stage\'s cell report. Do not edit.\n')
    out.write(f'# {len(observe)} new flops on the clk tree, {len(spares)} spare flops and {len(removed)} removed cells\n')
    out.write('[frozen]\n')
    out.write('reason = "the observation points add their flops as sinks of the clk tree, whose cells stay as they are, '
              'and each spare cluster adds a flop whose clock pin is tied low'
              + (', and the cells listed are removed' if removed else '') + '"\n')
    out.write('except = [\n')
    for name in observe + spares + removed:
        out.write(f"  '{name}',\n")
    out.write(']\n')
print(f'eco3 frozen: {len(observe)} observation flops, {len(spares)} spare flops and {len(removed)} removed cells '
      f'listed in {output}')
