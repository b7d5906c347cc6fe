#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sram_idle.py  SRAM enables during the idle run
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description='SRAM enables during the idle run')
    parser.add_argument('--log', required=True)
    parser.add_argument('--status', type=int, default=0)
    parser.add_argument('--srams', type=int, default=10)
    options = parser.parse_args()

    try:
        text = Path(options.log).read_text(errors='replace')
    except OSError as error:
        print(f'FAIL sram idle: {options.log}: {error.strerror}')
        return 1

    problems = []
    if options.status != 0:
        problems.append(f'simulation ended with status {options.status}')
    if not re.search(r'^BENCH PASS\s*$', text, re.M):
        problems.append('the idle run did not print BENCH PASS')

    # The check starts where the testbench opens its measurement, after
    # reset and configuration.
    start = re.search(r'^FIGURE load_start_ns (\S+)', text, re.M)
    if not start:
        problems.append('no FIGURE load_start_ns')
    counts = re.findall(r'^SRAM_COUNT (\S+) A_MEN (\d+) (\S+) A_BIST_MEN (\d+) (\S+)', text, re.M)
    if len(counts) != options.srams:
        problems.append(f'{len(counts)} SRAM probes reported, {options.srams} expected')
    intervals = [(path, pin, float(rise), float(fall))
                 for path, pin, rise, fall in re.findall(r'^SRAM_ENABLE (\S+) (\S+) (\S+) (\S+)', text, re.M)]
    forced = re.findall(r'^FORCED (.*)$', text, re.M)

    after = []
    if start:
        begin = float(start.group(1))
        after = [interval for interval in intervals if interval[3] > begin]

        # The probes print a limited number of intervals, so the end of the
        # last one decides where the list falls short.
        for path, _, men_end, _, bist_end in counts:
            for pin, end in (('A_MEN', float(men_end)), ('A_BIST_MEN', float(bist_end))):
                if end > begin and not any(interval[0] == path and interval[1] == pin for interval in after):
                    after.append((path, pin, float('nan'), end))
        print(f'sram idle: measurement from {begin:.0f} ns, {len(counts)} SRAMs, '
              f'{len(intervals)} enable intervals in the whole run')
    for line in forced:
        print(f'sram idle: testbench forced {line}')

    if after:
        problems.append(f'{len(after)} enable intervals after configuration')
        for path, pin, rise, fall in after[:10]:
            print(f'  {pin:10s} {rise:12.3f} {fall:12.3f}  {path.rsplit(".", 1)[0]}')

    for problem in problems:
        print(f'FAIL {problem}')
    print(f'sram idle: {"FAIL" if problems else "PASS"}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
