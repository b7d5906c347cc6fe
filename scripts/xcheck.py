#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck.py  Verdict of the four-state control output check
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def check(path, status, srams):
    """Problems found in one run's log, as printable lines."""
    try:
        text = Path(path).read_text(errors='replace')
    except OSError as error:
        return [f'{path}: {error.strerror}'], {}
    problems = []
    if status != 0:
        problems.append(f'simulation ended with status {status}')

    end = re.search(r'^XCHECK end (\S+) words (\d+) unknown (\d+) failures (\d+)', text, re.M)
    if not end:
        problems.append('no end line: the run stopped early or printed nothing')
        figures = {}
    else:
        figures = {'end_ns': float(end.group(1)), 'words': int(end.group(2)),
                   'pads': int(end.group(3)), 'failures': int(end.group(4))}
        if figures['pads']:
            problems.append(f'{figures["pads"]} samples with an unknown pad output')
        if figures['failures']:
            problems.append(f'{figures["failures"]} testbench failures')
        if figures['words'] == 0:
            problems.append('no event word reached the port')

    probes = re.findall(r'^XCHECK sram (\S+) unknown (\d+)', text, re.M)
    if len(probes) != srams:
        problems.append(f'{len(probes)} SRAM probes reported, {srams} expected')
    unknown = sum(int(count) for _, count in probes)
    if unknown:
        problems.append(f'{unknown} samples with an unknown SRAM control pin')
    figures['srams'] = unknown

    for line in re.findall(r'^XCHECK (?:unknown|fail) .*$', text, re.M)[:10]:
        problems.append(line)
    return problems, figures


def main():
    parser = argparse.ArgumentParser(description='Verdict of the four-state control output check')
    parser.add_argument('--log', action='append', required=True, help='VIEW=LOG')
    parser.add_argument('--status', action='append', default=[], help='VIEW=STATUS')
    parser.add_argument('--srams', type=int, default=10)
    options = parser.parse_args()

    statuses = dict(item.split('=', 1) for item in options.status)
    failed = 0
    print(f'{"view":8s} {"pads":>6s} {"srams":>6s} {"words":>6s} {"end (ns)":>10s}  verdict')
    details = []
    for item in options.log:
        view, path = item.split('=', 1)
        problems, figures = check(path, int(statuses.get(view, 0)), options.srams)
        verdict = 'FAIL' if problems else 'PASS'
        failed += bool(problems)
        print(f'{view:8s} {figures.get("pads", "-"):>6} {figures.get("srams", "-"):>6} '
              f'{figures.get("words", "-"):>6} {figures.get("end_ns", "-"):>10}  {verdict}')
        details += [f'{view}: {problem}' for problem in problems]
    for line in details:
        print(line)
    print(f'xcheck: {"FAIL" if failed else "PASS"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
