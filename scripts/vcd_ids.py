#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vcd_ids.py  Rename VCD identifier codes that begin with '#'
# ----------------------------------------------------------------------------
"""The timing tool's activity reader takes an identifier code that begins
with '#' after a vector or real value for a time step, so such codes are
renamed to unused ones before the file is read."""

import sys


def fresh_code(used, base):
    suffix = 0
    code = '~' + base[1:]
    while code in used:
        suffix += 1
        code = '~' + base[1:] + '~' * suffix
    return code


def main(source, target):
    used = set()
    header = []
    with open(source) as vcd:
        for line in vcd:
            header.append(line)
            words = line.split()
            if len(words) >= 4 and words[0] == '$var':
                used.add(words[3])
            if line.startswith('$enddefinitions'):
                break
        renamed = {}
        for code in sorted(used):
            if code.startswith('#'):
                renamed[code] = fresh_code(used, code)
                used.add(renamed[code])
        with open(target, 'w') as out:
            for line in header:
                words = line.split()
                if len(words) >= 4 and words[0] == '$var' and words[3] in renamed:
                    words[3] = renamed[words[3]]
                    line = ' '.join(words) + '\n'
                out.write(line)
            for line in vcd:
                first = line[:1]
                if first in 'bBrR':
                    value, _, code = line.rstrip('\n').partition(' ')
                    if code in renamed:
                        line = value + ' ' + renamed[code] + '\n'
                elif first in '01xzXZ':
                    code = line[1:].rstrip('\n')
                    if code in renamed:
                        line = first + renamed[code] + '\n'
                out.write(line)
    print(f'vcd_ids: {len(renamed)} of {len(used) - len(renamed)} codes renamed')


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit('usage: vcd_ids.py SOURCE.vcd TARGET.vcd')
    main(sys.argv[1], sys.argv[2])
