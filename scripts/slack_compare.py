#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_compare.py  Endpoints whose sign-off slack fell between two layouts
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path


def worst_slacks(path):
    slacks = {}
    starts = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or len(fields) < 7:
                continue
            side, check, value, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
            key = (side, check, end)
            if key not in slacks or value < slacks[key]:
                slacks[key] = value
                starts[key] = start
    return slacks, starts


def main():
    parser = argparse.ArgumentParser(description='Endpoints whose sign-off slack fell between two timing runs')
    parser.add_argument('before', help='timing folder of the earlier run (MODE/CORNER/sta.tsv below it)')
    parser.add_argument('after', help='timing folder of the later run')
    parser.add_argument('--drop', type=float, default=0.1, help='fall in ns to report')
    parser.add_argument('--below', type=float, default=1.0, help='report only endpoints left with less slack (ns)')
    parser.add_argument('--edits', help='netlist patch report (edits.json); its endpoints are marked patched')
    parser.add_argument('--limit', type=int, default=40, help='rows to print for each mode and corner')
    options = parser.parse_args()

    patched = set()
    if options.edits:
        import json
        endpoints = json.loads(Path(options.edits).read_text())['endpoints']
        for group in ('touched', 'functional'):
            patched.update(endpoints[group])
        patched.update(item['endpoint'] for item in endpoints['last_stage'])
    before_root, after_root = Path(options.before), Path(options.after)
    tables = sorted(path.relative_to(before_root) for path in before_root.glob('*/*/sta.tsv'))
    if not tables:
        print(f'FAIL slack compare: no sta.tsv below {before_root}')
        return 1
    status = 0
    for table in tables:
        if not (after_root / table).exists():
            print(f'FAIL slack compare: {after_root / table} is missing')
            status = 1
            continue
        before, _ = worst_slacks(before_root / table)
        after, starts = worst_slacks(after_root / table)
        fallen = []
        for key, value in after.items():
            if key in before and value < before[key] - options.drop and value < options.below:
                fallen.append((value - before[key], key, before[key], value, starts[key]))
        fallen.sort()
        mode, corner = table.parts[0], table.parts[1]
        print(f'{mode} {corner}: {len(fallen)} endpoints fell by more than {options.drop} ns to under '
              f'{options.below} ns ({len(after)} endpoints, {len(set(after) - set(before))} new)')
        for change, (side, check, end), old, new, start in fallen[:options.limit]:
            mark = 'patched' if end in patched else 'kept'
            print(f'  {check:<6} {old:8.3f} -> {new:8.3f}  {mark:<7}  {end}  from {start}')
    return status


if __name__ == '__main__':
    sys.exit(main())
