#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spef_pad_nets.py  Capacitance of the pad port nets in a SPEF
# ----------------------------------------------------------------------------

import argparse
import sys


def fail(message):
    print(f'spef_pad_nets: {message}')
    sys.exit(2)


def read_nets(path, pad_pattern):
    names = {}
    nets = []
    net = None
    section = None
    try:
        lines = open(path, errors='replace').read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')

    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or line.startswith('//'):
            continue
        keyword = words[0]

        # Name map and net headers
        if keyword == '*NAME_MAP':
            section = 'map'
        elif keyword == '*D_NET':
            if len(words) != 3:
                fail(f'{path} line {number}: unreadable *D_NET line')
            try:
                total = float(words[2])
            except ValueError:
                fail(f'{path} line {number}: unreadable capacitance {words[2]}')
            net = {'name': names.get(words[1], words[1]), 'total': total,
                   'port': False, 'pad': False, 'line': number}
            section = 'net'
        elif keyword == '*END':
            if net is None:
                fail(f'{path} line {number}: *END outside a net')
            nets.append(net)
            net = None
            section = None
        elif section == 'map':
            if len(words) == 2 and keyword[1:].isdigit():
                names[keyword] = words[1]
            else:
                section = None

        # Connections of the open net
        elif net is not None and keyword == '*P':
            net['port'] = True
        elif net is not None and keyword == '*I':
            if len(words) >= 5 and words[3] == '*D' and words[4].startswith(pad_pattern):
                net['pad'] = True

    if net is not None:
        fail(f'{path}: net {net["name"]} from line {net["line"]} has no *END')
    return nets


def main():
    parser = argparse.ArgumentParser(description='Capacitance of the pad port nets in a SPEF')
    parser.add_argument('spef')
    parser.add_argument('--max-pf', type=float, required=True, help='largest total capacitance of a pad port net (pF)')
    parser.add_argument('--expect', type=int, required=True, help='number of pad port nets')
    parser.add_argument('--pad-master', default='sg13g2_IOPad', help='start of the pad cell names')
    parser.add_argument('--show', nargs='*', default=[], help='nets to print')
    options = parser.parse_args()

    nets = read_nets(options.spef, options.pad_master)
    pad_nets = [net for net in nets if net['port'] and net['pad']]
    if not nets:
        fail(f'{options.spef}: no *D_NET found')

    for name in options.show:
        found = [net for net in pad_nets if net['name'] == name]
        if not found:
            fail(f'{options.spef}: no pad port net {name}')
        print(f'spef_pad_nets  {name:<16} {found[0]["total"]:10.5f} pF')

    over = [net for net in pad_nets if net['total'] > options.max_pf]
    for net in sorted(over, key=lambda net: -net['total'])[:10]:
        print(f'spef_pad_nets  over {options.max_pf} pF: {net["name"]} {net["total"]:.5f} pF')
    largest = max((net['total'] for net in pad_nets), default=0.0)
    verdict = 'PASS' if len(pad_nets) == options.expect and not over else 'FAIL'
    print(f'spef_pad_nets  {options.spef}  pad port nets {len(pad_nets)} of {options.expect}'
          f'  largest {largest:.5f} pF  over {len(over)}  {verdict}')
    sys.exit(0 if verdict == 'PASS' else 1)


if __name__ == '__main__':
    main()
