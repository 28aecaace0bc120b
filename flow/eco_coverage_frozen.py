import sys

report, output = sys.argv[1:3]
sections = {'added': [], 'removed': []}
section = None
for line in open(report):
    if not line.startswith(' '):
        section = line.split()[0]
        continue
    if section in sections:
        sections[section].append(line.split())
flops = [name for name, master in sections['added'] if master.startswith('SDF')]
removed = [fields[0] for fields in sections['removed']]
if not flops:
    sys.exit(f'{report}: no added flops listed')
with open(output, 'w') as out:
    out.write('# Written by `make eco2-frozen` from the ECO stage\'s cell report. Do not edit.\n')
    out.write(f'# {len(flops)} new flops on the clk tree and {len(removed)} removed cells\n')
    out.write('[frozen]\n')
    out.write('reason = "the test points add the input hold, the eight bypass flops and the observation flops as '
              'sinks of the clk tree, whose cells stay as they are'
              + (', and remove the cells listed' if removed else '') + '"\n')
    out.write('except = [\n')
    for name in flops + removed:
        out.write(f"  '{name}',\n")
    out.write(']\n')
print(f'eco2 frozen: {len(flops)} new flops and {len(removed)} removed cells listed in {output}')
