# Trial script of run route-9 (runs/route9.rst): failing setup endpoints from failing_paths.tcl,
# grouped by start and end (bit indices and bank numbers folded), worst first.
# python3 path_classes.py FILE [COUNT]. An empty file or a line that is not
# slack|start|end|clock|clock stops the script.
import collections
import re
import sys

name = sys.argv[1]
count = int(sys.argv[2]) if len(sys.argv) > 2 else 25
classes = collections.defaultdict(list)
lines = 0
for number, line in enumerate(open(name), 1):
    fields = line.rstrip('\n').split('|')
    if len(fields) != 5:
        sys.exit(f'{name}:{number}: not slack|start|end|clock|clock')
    try:
        slack = float(fields[0])
    except ValueError:
        sys.exit(f'{name}:{number}: slack {fields[0]!r} is not a number')

    def fold(pin):
        pin = pin.replace('\\', '')
        pin = re.sub(r'\[\d+\]', '[*]', pin)
        return pin

    classes[(fold(fields[1]), fold(fields[2]), fields[3], fields[4])].append(slack)
    lines += 1
if not lines:
    sys.exit(f'{name}: no failing endpoint listed')
print(f'{name}: {lines} failing endpoints')
for key, slacks in sorted(classes.items(), key=lambda item: min(item[1]))[:count]:
    start, end, launch, capture = key
    print(f'{min(slacks):8.1f} {len(slacks):5d} {sum(slacks):10.0f}  {start} -> {end}  [{launch} -> {capture}]')
