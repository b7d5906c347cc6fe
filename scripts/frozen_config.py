#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frozen_config.py  Frozen-layout part of revision B's configuration
# ----------------------------------------------------------------------------
"""Write the frozen-layout part of revision B's sign-off configuration.

Usage: frozen_config.py EDITS.json (--out FILE | --check FILE)

The ECO's netlist patch lists the cells it sweeps from revision A's routed
database and the flops and clock gate it adds. Those and the new unit's tree
are the only cells that may leave the start's placement or join its clock
tree, so they are the exceptions. The patch's size and the plan's allowances
bound the cells that the layout may add and the nets it may reroute.
"""

import argparse
import json
import math
import sys
from pathlib import Path

# The new register bank is one module, and every one of its flops is added.
# Its clock gate and the tree below it are new too; the tree builder names
# its cells after the gate's output net, which the ECO stage calls
# clk_reject.
ADDED_FLOPS = 'u_core.u_reject_regs.*'
UNIT_GATE = 'u_core.u_clock_ctrl.u_reject_gate.u_cell'
UNIT_TREE = 'clkbuf_*_clk_reject'

# Bounds of the layout's additions, from the plan (runs/eco_b.rst, section 3)
FANOUT = 8                # sinks of a leaf, loads of a reset or scan enable buffer
TREE_PER_LEAF = 2         # tree cells for each leaf, repeaters from the root included
BAND_NETS = 16            # reject strobes in and PILEUP_REJECT out, 2.2 mm on average
BAND_BUFFERS = 8          # one buffer for each 300 um of such a net
RING_NETS = 34            # request fields in and read data out, about 0.5 mm
RING_BUFFERS = 2
GATES_PER_REPAIR = 4      # one fanout or setup buffer for every four patch gates
NEIGHBOUR_SHARE = 0.2     # nets next to changed ones that the router moves too

def quoted(name):
    return json.dumps(name)


def bounds(edits, unit_flops):
    patch_cells = len(edits['added_cells'])
    patch_gates = patch_cells - len(edits['added_flops'])
    leaves = math.ceil(unit_flops / FANOUT)
    allowance = {
        'clock tree': TREE_PER_LEAF * leaves,
        'reset and scan enable': 2 * (1 + leaves),
        'band nets': BAND_NETS * BAND_BUFFERS,
        'ring nets': RING_NETS * RING_BUFFERS,
        'fanout and setup': math.ceil(patch_gates / GATES_PER_REPAIR),
    }
    cells_added = patch_cells + sum(allowance.values())
    nets = len(edits['touched_nets']) + sum(allowance.values())
    nets_rerouted = math.ceil(nets * (1 + NEIGHBOUR_SHARE))
    return patch_cells, allowance, cells_added, nets_rerouted


def render(edits, source):
    swept = sorted(cell['name'] for cell in edits['removed_cells'])
    flops = sorted(cell['name'] for cell in edits['added_flops'])
    unit = [name for name in flops if name.startswith(ADDED_FLOPS.rstrip('*'))]
    gates = [name for name in flops if name == UNIT_GATE]
    strobes = [name for name in flops if name not in unit and name not in gates]
    if len(gates) != 1:
        raise ValueError(f'{UNIT_GATE} is not among the added cells')

    patch_cells, allowance, cells_added, nets_rerouted = bounds(edits, len(unit))
    patch_nets = len(edits['touched_nets'])

    lines = [
        '# ----------------------------------------------------------------------------',
        '# askim_b.frozen.toml  Cells and nets the ECO may change',
        '# ----------------------------------------------------------------------------',
        '',
        '# Written by scripts/frozen_config.py from the netlist patch',
        f'# ({source}). make frozen_b rewrites it, and make',
        '# frozen_b_check fails while it differs from the patch.',
        '',
        '[frozen]',
        'reason = """the old cones of the reject change are swept from the routed database \\',
        'and rebuilt from the new synthesis; the reject unit is added with a clock gate at \\',
        'the root and a tree of its own, and the reject strobes are new sinks of leaves of \\',
        'the buffer unit\'s tree"""',
        'except = [',
        f'  # added flops of the reject unit ({len(unit)}), sinks of its own tree',
        f'  {quoted(ADDED_FLOPS)},',
        f'  # reject strobes ({len(strobes)}), new sinks of leaves of the buffer unit\'s tree',
    ]
    lines += [f'  {quoted(name)},' for name in strobes]
    lines += [
        '  # clock gate of the reject unit, beside the unit gates at the root',
        f'  {quoted(UNIT_GATE)},',
        '  # cells of the reject unit\'s tree, below its gate only',
        f'  {quoted(UNIT_TREE)},',
    ]
    lines.append(f'  # swept cells ({len(swept)})')
    lines += [f'  {quoted(name)},' for name in swept]
    lines += [
        ']',
        '',
        '# ---------------------------------------------------------------- size of the change',
        f'# The patch is {patch_cells} cells of the new synthesis (gates, ties, registers',
        f'# and the clock gate) and touches {patch_nets} nets of the database. The layout',
        '# may add, for a unit of',
        f'# {len(unit)} flops in leaves of {FANOUT}:',
    ]
    lines += [f'#   {label:<24} {count:>5}' for label, count in allowance.items()]
    lines += [
        '# and each added cell splits one net. The router may move',
        f'# {NEIGHBOUR_SHARE:.0%} more nets next to those it reroutes.',
        '[[goal]]',
        'figure = "cells_added"',
        f'max    = {cells_added}',
        '',
        '[[goal]]',
        'figure = "nets_rerouted"',
        f'max    = {nets_rerouted}',
    ]
    return '\n'.join(lines) + '\n'


# ============================================================================
# Baseline mend
# ============================================================================

# The mend adds gates at the baseline clock gates' enables and sweeps only
# what its patch replaces. Repair may buffer its new nets.
MEND_GATES_PER_REPAIR = 4


def mend_bounds(edits):
    patch_cells = len(edits['added_cells'])
    repair = math.ceil(patch_cells / MEND_GATES_PER_REPAIR)
    cells_added = patch_cells + repair
    nets_rerouted = math.ceil((len(edits['touched_nets']) + repair) * (1 + NEIGHBOUR_SHARE))
    return patch_cells, repair, cells_added, nets_rerouted


def mend_lines(edits):
    swept = sorted(cell['name'] for cell in edits['removed_cells'])
    if edits['added_flops']:
        raise ValueError('the mend adds registers')
    return [f'  # cells swept by the baseline mend ({len(swept)})'] + [f'  {quoted(name)},' for name in swept]


def render_mend(mend, source, name, start_edits=None, start_source=None):
    """Frozen part of a level whose mend may follow revision B's ECO."""
    patch_cells, repair, cells_added, nets_rerouted = mend_bounds(mend)
    if start_edits is None:
        lines = [
            '# ----------------------------------------------------------------------------',
            f'# {name}  Cells and nets the mend may change',
            '# ----------------------------------------------------------------------------',
            '',
            '# Written by scripts/frozen_config.py from the netlist patch',
            f'# ({source}). make frozen_mend rewrites it, and make',
            '# frozen_mend_check fails while it differs from the patch.',
            '',
            '[frozen]',
            'reason = """the baseline mend adds, for each channel, the cone of its clear term and \\',
            'a gate at the enable of its baseline clock gate, and sweeps what that leaves unused"""',
            'except = [',
        ] + mend_lines(mend) + [
            ']',
            '',
            '# ---------------------------------------------------------------- size of the change',
            f'# The patch is {patch_cells} cells of the new synthesis and touches',
            f'# {len(mend["touched_nets"])} nets of the database. Repair may add one buffer for every',
            f'# {MEND_GATES_PER_REPAIR} patch cells ({repair}), and the router may move {NEIGHBOUR_SHARE:.0%} more nets',
            '# next to those it reroutes.',
        ]
    else:
        text = render(start_edits, start_source)
        head, rest = text.split('\n]\n', 1)
        head = head.replace('make frozen_b rewrites it', 'make frozen_mend rewrites it')
        head = head.replace('frozen_b_check fails while it differs from the patch', 'frozen_mend_check fails while it differs from them')
        head = head.replace('the buffer unit\'s tree"""', 'the buffer unit\'s tree; the baseline mend then adds, for each channel, the cone of \\\n'
                            'its clear term and a gate at the enable of its baseline clock gate"""')
        head = head.replace(f'# ({start_source}). ', f'# ({start_source}) and the baseline\n# mend\'s ({source}). ')
        head = head.replace('askim_b.frozen.toml  Cells and nets the ECO may change',
                            f'{name}  Cells and nets the ECO and mend may change')
        goals = [line for line in rest.split('\n') if line.startswith('max')]
        start_cells, start_nets = (int(line.split('=')[1]) for line in goals)
        body = rest.split('[[goal]]')[0].rstrip('\n')
        lines = [head] + mend_lines(mend) + [']', '', body,
                 f'# The baseline mend adds a patch of {patch_cells} cells, which touches',
                 f'# {len(mend["touched_nets"])} nets, with one repair buffer for every {MEND_GATES_PER_REPAIR} of them ({repair}).']
        cells_added += start_cells
        nets_rerouted += start_nets
    lines += [
        '[[goal]]',
        'figure = "cells_added"',
        f'max    = {cells_added}',
        '',
        '[[goal]]',
        'figure = "nets_rerouted"',
        f'max    = {nets_rerouted}',
    ]
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description='Frozen-layout part of the configuration from the ECO edits')
    parser.add_argument('edits', nargs='?', help='revision B\'s netlist patch')
    parser.add_argument('--mend', help='netlist patch of the baseline mend on the same start')
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument('--out', help='configuration part to write')
    group.add_argument('--check', help='configuration part that must equal the edits')
    options = parser.parse_args()
    if not options.edits and not options.mend:
        parser.error('give revision B\'s patch, the mend\'s, or both')

    target = Path(options.out or options.check).name
    sources = ' and '.join(path for path in (options.edits, options.mend) if path)
    try:
        edits = json.loads(Path(options.edits).read_text()) if options.edits else None
        if options.mend:
            mend = json.loads(Path(options.mend).read_text())
            text = render_mend(mend, options.mend, target, edits, options.edits)
        else:
            text = render(edits, options.edits)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f'FAIL frozen part: {sources}: {error!r}')
        return 1

    if options.out:
        Path(options.out).write_text(text)
        print(f'frozen part: wrote {options.out}')
        return 0

    try:
        committed = Path(options.check).read_text()
    except OSError as error:
        print(f'FAIL frozen part: {error}')
        return 1
    if committed != text:
        print(f'FAIL frozen part: {options.check} differs from {sources}; run make frozen_mend')
        return 1
    print(f'frozen part: {options.check} follows {sources}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
