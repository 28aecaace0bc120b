import sys
from pathlib import Path

folder = Path(sys.argv[1])
rows = {}
order = []
for release in ('1.1', '1.3'):
    for corner in ('slow', 'fast'):
        path = folder / f'{release}.{corner}.tsv'
        if not path.exists():
            sys.exit(f'{path} is missing')
        lines = path.read_text().splitlines()
        if not lines or not lines[0].startswith('path\t'):
            sys.exit(f'{path} has no header')
        for line in lines[1:]:
            fields = line.split('\t')
            if len(fields) != 6:
                sys.exit(f'{path}: cannot read "{line}"')
            name, mode, _, check, slack, worst = fields
            key = (name, mode)
            if key not in rows:
                rows[key] = {}
                order.append(key)
            rows[key][(release, check)] = (slack, worst)
print(f'{"path":28} {"mode":8} {"setup SS 1.1":>12} {"setup SS 1.3":>12} {"hold FF 1.1":>12} {"hold FF 1.3":>12}  worst setup path of 1.3')
for key in order:
    entry = rows[key]
    cells = [entry.get((release, check), ('-', ''))[0] for check in ('max', 'min') for release in ('1.1', '1.3')]
    worst = entry.get(('1.3', 'max'), ('', ''))[1]
    print(f'{key[0]:28} {key[1]:8} {cells[0]:>12} {cells[1]:>12} {cells[2]:>12} {cells[3]:>12}  {worst}')
