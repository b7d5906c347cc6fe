#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py  Workload power summed by unit and clock branch
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# ============================================================================
# Units by instance name
# ============================================================================

UNIT_PATTERNS = [
    (r'u_core\.g_channel\[(\d)\]\.', lambda m: f'channel {m.group(1)}'),
    (r'u_core\.u_clock_ctrl\.g_chan_gate\[(\d)\]\.', lambda m: f'channel {m.group(1)}'),
    (r'u_core\.u_clock_ctrl\.u_pipe_gate\.', 'pipeline'),
    (r'u_core\.u_clock_ctrl\.u_buffer_gate\.', 'buffers'),
    (r'u_core\.u_clock_ctrl\.u_bist_gate\.', 'BIST'),
    (r'u_core\.u_clock_ctrl\.u_config_gate\.', 'ring and configuration'),
    (r'u_core\.u_pipeline\.', 'pipeline'),
    (r'u_core\.u_arbiter\.', 'arbiter'),
    (r'u_core\.u_buffer_ctrl\.', 'buffers'),
    (r'u_core\.u_mbist\.', 'BIST'),
    (r'u_core\.u_config_regs\.', 'ring and configuration'),
    (r'u_core\.u_ring_if\.', 'ring and configuration'),
    (r'u_core\.u_sample_fifo\.', 'FIFO'),
    (r'u_core\.u_adc_capture\.', 'ADC capture'),
    (r'adc_capture_\d+', 'ADC capture'),
    (r'u_core\.u_output_unit\.', 'output unit'),
    (r'u_core\.u_(clock_ctrl|reset_ctrl)\.', 'clock and reset control'),
    (r'reset_(tree|trunk)_', 'reset trees'),
    (r'scan_', 'scan'),
]
UNIT_PATTERNS = [(re.compile(pattern), unit) for pattern, unit in UNIT_PATTERNS]

CLOCK_CELL = re.compile(r'^sg13g2_(buf|inv|mux2|slgcp|lgcp)_')
GATE_CELL = re.compile(r'gcp')
CLOCK_INPUTS = {'A', 'A0', 'A1', 'CLK'}
FILLER = re.compile(r'^(sg13g2_fill|sg13g2_decap|sg13g2_Filler|sg13g2_Corner|bondpad)')


def named_unit(name):
    for pattern, unit in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return unit(match) if callable(unit) else unit
    return None


# ============================================================================
# Reading
# ============================================================================

def read_dump(path):
    power = {}
    masters = {}
    loads = {}
    for line in Path(path).read_text().splitlines():
        words = line.replace('\\', '').replace('{', '').replace('}', '').split()
        if not words:
            continue
        if words[0] == 'power' and len(words) == 3:
            power[words[1]] = float(words[2])
        elif words[0] == 'inst' and len(words) >= 3:
            masters[words[1]] = words[2]
            loads[words[1]] = [pin.rsplit('/', 1) for pin in words[3:]]
        else:
            sys.exit(f'power groups: unparsed line in {path}: {line[:80]}')
    missing = [name for name in power if name not in masters]
    if missing:
        sys.exit(f'power groups: {len(missing)} instances without connectivity, such as {missing[0]}')
    return power, masters, loads


# ============================================================================
# Grouping
# ============================================================================

def clock_roots(masters, loads):
    """Input pads of the three clocks: the cells that drive each tree."""
    roots = {}
    for name, master in masters.items():
        if master == 'sg13g2_IOPadIn':
            for clock in ('clk_core', 'adc_dclk', 'ring_clk'):
                if clock in name:
                    roots[clock] = name
    return roots


def classify(power, masters, loads):
    units = {name: named_unit(name) for name in masters}
    group = {}

    # Clock network: every buffer, inverter, mux and gate reached from a
    # clock pad through clock pins. Each cell of the tree is summed into the
    # branch of the unit it serves, or into the trunk where it serves more
    # than one unit.
    roots = clock_roots(masters, loads)
    tree_cells = {}
    order = []
    for clock, pad in roots.items():
        pending = [pad]
        while pending:
            cell = pending.pop()
            for load, pin in loads.get(cell, []):
                if load in tree_cells or not CLOCK_CELL.match(masters.get(load, '')):
                    continue
                if pin not in CLOCK_INPUTS:
                    continue
                tree_cells[load] = clock
                order.append(load)
                pending.append(load)

    served = {}

    def serves(cell):
        if cell in served:
            return served[cell]
        result = set()
        served[cell] = result
        for load, pin in loads.get(cell, []):
            if load in tree_cells and not GATE_CELL.search(masters[load]):
                result |= serves(load)
            else:
                result.add(units.get(load) or 'other')
        return result

    for cell in order:
        clock = tree_cells[cell]
        if GATE_CELL.search(masters[cell]):
            group[cell] = f'{units.get(cell) or "other"}: gates'
            continue
        reached = serves(cell)
        if clock == 'adc_dclk':
            group[cell] = 'adc_dclk tree'
        elif clock == 'ring_clk':
            group[cell] = 'ring_clk tree'
        elif len(reached) == 1:
            group[cell] = f'{next(iter(reached))}: clock branch'
        else:
            group[cell] = 'clk_core trunk'

    # Other cells: named ones by their unit, unnamed ones by the units of
    # the named cells that their outputs reach first.
    first_named = {}

    def reach(cell, depth=0):
        if cell in first_named:
            return first_named[cell]
        first_named[cell] = Counter()
        found = Counter()
        for load, pin in loads.get(cell, []):
            unit = units.get(load)
            if unit:
                found[unit] += 1
            elif depth < 40 and load in masters and load not in tree_cells:
                found.update(reach(load, depth + 1))
        first_named[cell] = found
        return found

    for name, master in masters.items():
        if name in group:
            continue
        if master.startswith('RM_IHPSG13'):
            group[name] = 'SRAMs'
        elif master.startswith(('sg13g2_IOPad', 'bondpad')):
            group[name] = 'pads'
        elif FILLER.match(master):
            group[name] = 'fill'
        elif units[name]:
            group[name] = f'{units[name]}: logic'
        else:
            found = reach(name)
            group[name] = f'{found.most_common(1)[0][0]}: logic' if found else 'other: logic'
    return group


# ============================================================================
# Report
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Workload power by unit and clock branch')
    parser.add_argument('dumps', nargs='+', help='WORKLOAD=FILE, instance dumps of the power script')
    parser.add_argument('--detail', type=float, default=0.05,
                        help='list the instances of each group over this many mW in the first workload')
    parser.add_argument('--first', help='workload whose groups are listed by instance (default: the first)')
    parser.add_argument('--top', type=int, default=8)
    args = parser.parse_args()

    workloads = []
    totals = {}
    first = None
    for item in args.dumps:
        workload, path = item.split('=', 1)
        power, masters, loads = read_dump(path)
        group = classify(power, masters, loads)
        sums = defaultdict(float)
        for name, watts in power.items():
            sums[group[name]] += watts * 1e3
        workloads.append(workload)
        totals[workload] = sums
        if first is None or workload == args.first:
            first = (workload, power, group)

    names = sorted({name for sums in totals.values() for name in sums},
                   key=lambda name: -totals[workloads[0]].get(name, 0.0))
    cells = {workload: sum(value for name, value in totals[workload].items()
                           if name not in ('SRAMs', 'pads', 'fill')) for workload in workloads}

    print(f'{"group":40s}' + ''.join(f'{workload:>12s}' for workload in workloads))
    for name in names:
        print(f'{name:40s}' + ''.join(f'{totals[workload].get(name, 0.0):12.4f}' for workload in workloads))
    print(f'{"standard cells":40s}' + ''.join(f'{cells[workload]:12.4f}' for workload in workloads))

    # Units, tree and logic together
    print()
    print(f'{"unit":40s}' + ''.join(f'{workload:>12s}' for workload in workloads))
    unit_sums = {workload: defaultdict(float) for workload in workloads}
    for workload in workloads:
        for name, value in totals[workload].items():
            unit_sums[workload][name.split(':')[0]] += value
    for unit in sorted(unit_sums[workloads[0]], key=lambda unit: -unit_sums[workloads[0]][unit]):
        print(f'{unit:40s}' + ''.join(f'{unit_sums[workload].get(unit, 0.0):12.4f}' for workload in workloads))

    if args.first and first[0] != args.first:
        sys.exit(f'power groups: no workload named {args.first}')
    workload, power, group = first
    print()
    print(f'groups over {args.detail} mW in {workload}, largest instances')
    members = defaultdict(list)
    for name, watts in power.items():
        members[group[name]].append((watts * 1e3, name))
    for name in names:
        if name in ('pads', 'fill') or totals[workload].get(name, 0.0) < args.detail:
            continue
        rows = sorted(members[name], reverse=True)
        print(f'  {name}: {len(rows)} instances, {totals[workload][name]:.4f} mW')
        for watts, instance in rows[:args.top]:
            print(f'    {watts:9.5f}  {instance}')


if __name__ == '__main__':
    main()
