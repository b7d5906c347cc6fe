#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_cells.py  Standard cells of a netlist by unit
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$')
INSTANCE = re.compile(r'\b([a-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*(?:\[[^\]]*\])?\s*\(', re.S)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule', 'reg', 'supply0', 'supply1'}


def read_cells(path):
    """Yield (master, instance, connected) for every cell of a flat netlist."""
    master = name = None
    body = ''
    for line in Path(path).read_text(errors='replace').splitlines():
        if master is None:
            match = CELL.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name, body = match.group(1), match.group(2).lstrip('\\'), match.group(3)
        else:
            body += line
        if body.rstrip().endswith(';'):
            yield master, name, '.' in body
            master = None


def unit_modules(rtl):
    """Map the unit instances of the core to their module names."""
    text = re.sub(r'//[^\n]*', '', Path(rtl).read_text())
    return {instance: module for module, instance in INSTANCE.findall(text)}


def unit_of(name, core):
    parts = name.split('.')
    if parts[0] != core or len(parts) < 2:
        return 'askim_chip'
    if parts[1].startswith('_'):
        return core
    if parts[1].startswith('g_') and len(parts) > 2:
        return re.sub(r'\[\d+\]$', '', parts[1]) + '.' + parts[2]
    return parts[1]


def main():
    parser = argparse.ArgumentParser(description='Standard cells of a netlist by unit')
    parser.add_argument('netlist')
    parser.add_argument('--rtl', default='rtl/askim_core.sv')
    parser.add_argument('--core', default='u_core')
    parser.add_argument('--macros', default='RM_')
    parser.add_argument('--top-share', type=float, default=0.05,
                        help='largest share of made-up cell names outside the units')
    options = parser.parse_args()

    cells = defaultdict(int)
    registers = defaultdict(int)
    copies = defaultdict(set)
    loose = 0
    total = 0
    for master, name, connected in read_cells(options.netlist):
        if master.startswith(options.macros) or not connected:
            continue
        unit = unit_of(name, options.core)
        cells[unit] += 1
        total += 1
        if re.match(r'sg13g2_s?df', master):
            registers[unit] += 1
        first = name.split('.')[1] if '.' in name else ''
        copies[unit].add(first)
        if unit == 'askim_chip' and name.startswith('_'):
            loose += 1

    if total == 0:
        sys.exit(f'unit_cells: no cells read from {options.netlist}')

    # A flat netlist names only its registers by path, and its other cells
    # would all land on the top level.
    if loose > options.top_share * total:
        sys.exit(f'unit_cells: {loose} of {total} cells have no unit path; '
                 'give a netlist written with the module paths')

    modules = unit_modules(options.rtl)
    print(f'{"unit":<26} {"module":<16} {"copies":>6} {"cells":>7} {"registers":>9}')
    for unit in sorted(cells, key=lambda key: -cells[key]):
        leaf = unit.split('.')[-1]
        module = modules.get(leaf, 'askim_core' if unit == options.core else unit)
        count = len(copies[unit]) if unit.startswith('g_') else 1
        print(f'{unit:<26} {module:<16} {count:>6} {cells[unit]:>7} {registers[unit]:>9}')
    print(f'{"total":<26} {"":<16} {"":>6} {total:>7} {sum(registers.values()):>9}')


if __name__ == '__main__':
    main()
