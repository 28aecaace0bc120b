import sys

report, output = sys.argv[1:3]
removed = []
section = None
for line in open(report):
    if not line.startswith(' '):
        section = line.split()[0]
        continue
    if section == 'removed':
        removed.append(line.split()[0])
if not removed:
    sys.exit(f'{report}: no removed cells listed')
flops = [name for name in removed if 'queue' in name]
with open(output, 'w') as out:
    out.write('# Written by `make eco-frozen` from the ECO stage\'s cell report. Do not edit.\n')
    out.write(f'# {len(flops)} queue flops and {len(removed) - len(flops)} gates\n')
    out.write('[frozen]\n')
    out.write('reason = "the training queue keeps 20 of its 34 bits, so the flops of the other 14 go, with the gates '
              'that fed only them, the release 1.0 index folds of tables 1 and 2, and the gates of the THRESHOLD '
              'reset value that the new logic replaces"\n')
    out.write('except = [\n')
    for name in removed:
        out.write(f"  '{name}',\n")
    out.write(']\n')
print(f'eco frozen: {len(removed)} removed cells listed in {output}')
