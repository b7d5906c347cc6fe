#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bist_netlist.py  Verdict of the BIST run on a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description='Verdict of the BIST run on a netlist')
    parser.add_argument('--log', required=True)
    parser.add_argument('--status', type=int, default=0)
    parser.add_argument('--netlist', default='')
    options = parser.parse_args()

    try:
        text = Path(options.log).read_text(errors='replace')
    except OSError as error:
        print(f'FAIL bist netlist: {options.log}: {error.strerror}')
        return 1

    # The same rules as the bench: the last BENCH line passes, and nothing
    # failed before it.
    problems = []
    if options.status != 0:
        problems.append(f'simulation ended with status {options.status}')
    verdicts = re.findall(r'^BENCH (PASS|FAIL.*)$', text, re.M)
    if not verdicts:
        problems.append('no BENCH line: the run stopped early')
    elif verdicts[-1] != 'PASS' or len(verdicts) > 1:
        problems.append('BENCH ' + verdicts[-1])
    errors = re.findall(r'^.*(?:BENCH ERROR|\$error|[Aa]ssertion failed).*$', text, re.M)
    if errors:
        problems.append(f'{len(errors)} error lines, first: {errors[0].strip()}')

    cycles = re.search(r'^FIGURE cycles (\d+)', text, re.M)
    events = re.search(r'(\d+) events checked', text)
    print(f'bist netlist: {options.netlist or options.log}')
    if cycles:
        print(f'bist netlist: {cycles.group(1)} core cycles, '
              f'{events.group(1) if events else "no"} events checked')
    for problem in problems:
        print(f'FAIL {problem}')
    print(f'bist netlist: {"FAIL" if problems else "PASS"}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
