#!/usr/bin/env python3
import argparse
import re
import sys

NET_START = re.compile(r'^    - (\S+) ')


def sections(lines):
    """Line ranges of the NETS section's entries, by net name."""
    begin = next(i for i, line in enumerate(lines) if line.startswith('NETS '))
    end = next(i for i, line in enumerate(lines) if line.startswith('END NETS'))
    entries = {}
    order = []
    i = begin + 1
    while i < end:
        match = NET_START.match(lines[i])
        if not match:
            sys.exit(f'line {i + 1}: no net entry starts here: {lines[i].rstrip()}')
        j = i
        while not lines[j].rstrip().endswith(';'):
            j += 1
        entries[match.group(1)] = (i, j + 1)
        order.append(match.group(1))
        i = j + 1
    return begin, end, entries, order


def block(lines, name):
    first = next(i for i, line in enumerate(lines) if line.startswith(name + ' '))
    last = next(i for i, line in enumerate(lines) if line.startswith('END ' + name))
    return lines[first:last + 1]


parser = argparse.ArgumentParser()
parser.add_argument('start')
parser.add_argument('routed')
parser.add_argument('touched')
parser.add_argument('out')
args = parser.parse_args()

start = open(args.start).readlines()
routed = open(args.routed).readlines()
touched = [line.strip() for line in open(args.touched) if line.strip()]

# Only nets may differ: the scratch session moves no cell and makes no via.
for name in ('VIAS', 'COMPONENTS', 'PINS'):
    if block(start, name) != block(routed, name):
        sys.exit(f'{name} differ between {args.start} and {args.routed}')

begin, end, start_entries, start_order = sections(start)
_, _, routed_entries, _ = sections(routed)

out = start[:begin]
out.append(f'NETS {len(start_order) + sum(1 for name in touched if name not in start_entries)} ;\n')
for name in start_order:
    first, last = routed_entries[name] if name in touched else start_entries[name]
    out.extend((routed if name in touched else start)[first:last])
for name in touched:
    if name not in start_entries:
        if name not in routed_entries:
            sys.exit(f'{name} is in neither DEF')
        first, last = routed_entries[name]
        out.extend(routed[first:last])
out.extend(start[end:])

missing = [name for name in touched if name not in routed_entries]
if missing:
    sys.exit(f'touched nets missing from {args.routed}: {" ".join(missing)}')
unrouted = [name for name in touched if '+ ROUTED' not in ''.join(routed[slice(*routed_entries[name])])]
if unrouted:
    sys.exit(f'touched nets without wires: {" ".join(unrouted)}')

open(args.out, 'w').writelines(out)
print(f'{args.out}: {len(touched)} nets from {args.routed}, {len(start_order)} entries of {args.start}')
