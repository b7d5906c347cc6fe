#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pad_table.py  Pad list by edge from the final DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

EDGES = [('n', 'North', 'west to east'), ('e', 'East', 'north to south'),
         ('s', 'South', 'west to east'), ('w', 'West', 'north to south')]
TYPES = {
    'sg13g2_IOPadIn': 'input',
    'sg13g2_IOPadOut16mA': 'output, 16 mA',
    'sg13g2_IOPadVdd': 'core supply',
    'sg13g2_IOPadVss': 'core ground',
    'sg13g2_IOPadIOVdd': 'I/O supply',
    'sg13g2_IOPadIOVss': 'I/O ground',
}
PAD = re.compile(r'^\s*- (u_pad_\w+) (\S+) \+ (?:FIXED|PLACED) ')
BOND = re.compile(r'^\s*- IO_BOND_(u_pad_\w+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)')
PORT = re.compile(r'^\s*- (\S+) \( PIN (\S+) \)((?: \( \S+ \S+ \))*)')


def main():
    parser = argparse.ArgumentParser(description='Pad list by edge from the final DEF')
    parser.add_argument('def_file')
    parser.add_argument('--out', required=True)
    parser.add_argument('--bond-size', type=float, default=70.0, help='bond pad side (um)')
    parser.add_argument('--pads', type=int, default=93)
    options = parser.parse_args()

    text = Path(options.def_file).read_text(errors='replace')
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units:
        sys.exit('pad_table: no UNITS line in the DEF')
    scale = float(units.group(1))

    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    if not die:
        sys.exit('pad_table: no DIEAREA line in the DEF')
    left, bottom, right, top = (int(value) / scale for value in die.groups())

    pads = {}
    bonds = {}
    ports = {}
    for line in text.splitlines():
        match = PAD.match(line)
        if match:
            pads[match.group(1)] = match.group(2)
            continue
        match = BOND.match(line)
        if match:
            bonds[match.group(1)] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
            continue
        match = PORT.match(line)
        if match:
            for instance in re.findall(r'\( (u_pad_\w+) pad \)', match.group(3)):
                ports[instance] = match.group(2).replace('\\', '')

    if len(pads) != options.pads:
        sys.exit(f'pad_table: {len(pads)} pads in the DEF, {options.pads} expected')
    missing = sorted(set(pads) - set(bonds))
    if missing:
        sys.exit(f'pad_table: no bond pad for {", ".join(missing)}')
    unknown = sorted(set(pads.values()) - set(TYPES))
    if unknown:
        sys.exit(f'pad_table: unknown pad cells {", ".join(unknown)}')

    # The edge and the index come from the bond pad's place, because supply
    # pads of one kind are interchangeable and need not sit where their
    # instance name says.
    half = options.bond_size / 2
    sides = {'n': [], 'e': [], 's': [], 'w': []}
    for name, (x, y) in bonds.items():
        if name not in pads:
            continue
        x, y = x + half, y + half
        distance = {'n': top - y, 's': y - bottom, 'e': right - x, 'w': x - left}
        edge = min(distance, key=distance.get)
        key = {'n': x, 's': x, 'e': -y, 'w': -y}[edge]
        sides[edge].append((key, name, x, y))

    rule = '-' * 76
    lines = [
        '..',
        f'   {rule}',
        f'   {Path(options.out).name}  Pads by edge, generated from the final DEF',
        f'   {rule}',
        '',
        '   Written by scripts/pad_table.py (make pad_table). Do not edit.',
        '',
    ]
    moved = []
    for edge, title, order in EDGES:
        rows = sorted(sides[edge])
        lines += [f'The {title.lower()} edge holds {len(rows)} pads, listed from {order}.', '']
        header = ('Pad', 'Signal', 'Cell', 'Type', 'x (um)', 'y (um)')
        table = []
        for index, (_, name, x, y) in enumerate(rows):
            master = pads[name]
            position = f'{edge}{index:02d}'
            if not name.startswith(f'u_pad_{position}_'):
                moved.append(f'{name} stands at {position}')
            signal = ports.get(name, name.rsplit('_', 1)[-1].upper())
            table.append((position, signal, master, TYPES[master], f'{x:.1f}', f'{y:.1f}'))
        widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
        rule = '  '.join('=' * width for width in widths)
        lines.append(rule)
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
        lines.append(rule)
        for row in table:
            lines.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        lines += [rule, '']

    for item in moved:
        print(f"pad_table: {item}")

    Path(options.out).write_text('\n'.join(lines))
    print(f'pad_table: {len(pads)} pads written to {options.out}')


if __name__ == '__main__':
    main()
