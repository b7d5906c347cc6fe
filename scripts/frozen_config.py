#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# frozen_config.py  Frozen-layout part of revision B's configuration
# ----------------------------------------------------------------------------
"""Write the frozen-layout part of revision B's sign-off configuration.

Usage: frozen_config.py EDITS.json (--out FILE | --check FILE)

The ECO's netlist patch lists the cells it sweeps from revision A's routed
database and the flops it adds. Those are the only cells that may leave the
start's placement or join its clock tree, so they are the exceptions. The
patch's size also bounds the cells that the layout may add and the nets it
may reroute.
"""

import argparse
import json
import math
import sys
from pathlib import Path

# The new register bank is one module, and every one of its flops is added.
ADDED_FLOPS = 'u_core.u_reject_regs.*'

# Share of the patch that the layout's repair may add on top, in buffers and
# in the nets that they split
REPAIR_FACTOR = 1.5


def quoted(name):
    return json.dumps(name)


def render(edits, source):
    swept = sorted(cell['name'] for cell in edits['removed_cells'])
    flops = sorted(cell['name'] for cell in edits['added_flops'])
    outside = [name for name in flops if not name.startswith(ADDED_FLOPS.rstrip('*'))]

    patch_cells = len(edits['added_cells'])
    patch_nets = len(edits['touched_nets'])
    cells_added = math.ceil(REPAIR_FACTOR * patch_cells)
    nets_rerouted = math.ceil(REPAIR_FACTOR * patch_nets)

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
        'and rebuilt from the new synthesis; the added flops are the reject registers, \\',
        'new sinks of the clk_buffer tree"""',
        'except = [',
        f'  # added flops ({len(flops)})',
        f'  {quoted(ADDED_FLOPS)},',
    ]
    lines += [f'  {quoted(name)},' for name in outside]
    lines.append(f'  # swept cells ({len(swept)})')
    lines += [f'  {quoted(name)},' for name in swept]
    lines += [
        ']',
        '',
        '# ---------------------------------------------------------------- size of the change',
        f'# The patch is {patch_cells} cells of the new synthesis (gates, ties and',
        f'# registers) and touches {patch_nets} nets of the database (its own, those it',
        '# reconnects and those of the swept cells). The layout adds at most one',
        '# repair buffer for every two patch cells, and each buffer splits one net,',
        f'# so both figures may reach {REPAIR_FACTOR:g} times the patch.',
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
    parser.add_argument('edits')
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument('--out', help='configuration part to write')
    group.add_argument('--check', help='configuration part that must equal the edits')
    options = parser.parse_args()

    try:
        edits = json.loads(Path(options.edits).read_text())
        text = render(edits, options.edits)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f'FAIL frozen part: {options.edits}: {error!r}')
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
        print(f'FAIL frozen part: {options.check} differs from {options.edits}; run make frozen_b')
        return 1
    print(f'frozen part: {options.check} follows {options.edits}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
