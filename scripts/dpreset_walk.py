#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# dpreset_walk.py  Judge the bench's datapath reset walk from its run logs
# ----------------------------------------------------------------------------
#
# walk:  every run passes and names a word or "between events" for each of
#        its resets; the table gives the count on each word for each run.
#        Each reset's word must equal the one that scripts/dpreset_probe.sv
#        printed last before it from inside the output unit.
# fault: every run is on RTL that cuts an event when the reset falls on its
#        first word. Each must fail, each of its event mismatches must come
#        with a reset that the bench placed on word 0, and no reset on another
#        word or between events may come with one.
#
# A log that is missing, ends without the simulator's status, or holds a line
# of the walk that does not parse fails the check.

import argparse
import re
import sys
from pathlib import Path

NOTE = re.compile(r'datapath reset (\d+): execute edge [0-9.]+ ns, (word [0-3]|between events|after an event start)$')
TOTAL = re.compile(r'reset at word 0\.\.3 of an event: (\d+) (\d+) (\d+) (\d+), between events (\d+)$')
STATUS = re.compile(r'^STATUS (\d+)$')
PROBE = re.compile(r'^PROBE [0-9.]+ ns datapath reset reaches the output unit (?:on )?(word [0-3]|between events)$')
PLACES = ['word 0', 'word 1', 'word 2', 'word 3', 'between events']


def read_log(path):
    """Return (status, verdict, resets, totals, errors, probes) of one run's log.

    probes holds, for each reset noted, the place that the probe printed last
    before it, or None."""
    text = path.read_text(errors='replace').splitlines()
    status = None
    verdict = None
    resets = []
    totals = None
    errors = []
    pending_errors = []
    probes = []
    probe = None
    for line in text:
        line = line.rstrip()
        match = STATUS.match(line)
        if match:
            status = int(match.group(1))
            continue
        if line.startswith('PROBE'):
            match = PROBE.match(line)
            if not match:
                raise ValueError(f'{path}: unparsed line: {line}')
            probe = match.group(1)
            continue
        if line.startswith('BENCH PASS'):
            verdict = 'PASS'
        elif line.startswith('BENCH FAIL'):
            verdict = 'FAIL'
        elif line.startswith('BENCH ERROR'):
            errors.append(line)
            pending_errors.append(line)
        if 'datapath reset' in line and 'execute edge' in line:
            match = NOTE.search(line)
            if not match:
                raise ValueError(f'{path}: unparsed line: {line}')
            resets.append((int(match.group(1)), match.group(2), pending_errors))
            probes.append(probe)
            pending_errors = []
            probe = None
        elif 'reset at word 0..3' in line:
            match = TOTAL.search(line)
            if not match:
                raise ValueError(f'{path}: unparsed line: {line}')
            totals = [int(value) for value in match.groups()]
    return status, verdict, resets, totals, errors, probes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mode', choices=['walk', 'fault'])
    parser.add_argument('logs', nargs='+', help='PERIOD:SEED:LOG for each run')
    parser.add_argument('--table', help='file for the table of counts')
    options = parser.parse_args()

    failures = []
    rows = []
    for item in options.logs:
        period, seed, name = item.split(':', 2)
        path = Path(name)
        if not path.is_file():
            failures.append(f'{name}: no log')
            continue
        try:
            status, verdict, resets, totals, errors, probes = read_log(path)
        except ValueError as error:
            failures.append(str(error))
            continue
        if status is None:
            failures.append(f'{name}: no simulator status')
            continue
        counts = [sum(1 for _, place, _ in resets if place == wanted) for wanted in PLACES]
        if len(resets) != 10:
            failures.append(f'{name}: {len(resets)} resets noted, the walk has 10')
        if options.mode == 'walk':
            for (number, place, _), probe in zip(resets, probes):
                if probe is None:
                    failures.append(f'{name}: reset {number} has no probe line')
                elif probe != place:
                    failures.append(f'{name}: reset {number} read {place} at the port, the probe {probe}')
            if status != 0 or verdict != 'PASS' or errors:
                failures.append(f'{name}: the run did not pass ({len(errors)} errors)')
            if totals is None:
                failures.append(f'{name}: no totals line')
            elif totals != counts:
                failures.append(f'{name}: totals {totals} differ from the resets noted {counts}')
            for word, count in enumerate(counts):
                if count == 0:
                    failures.append(f'{name}: no reset {PLACES[word]}')
        else:
            cut = [entry for entry in resets if any('event mismatch' in error for error in entry[2])]
            if verdict != 'FAIL':
                failures.append(f'{name}: the faulty RTL passed')
            if not cut:
                failures.append(f'{name}: no event mismatch came with a reset')
            for number, place, _ in cut:
                if place != 'word 0':
                    failures.append(f'{name}: reset {number} on {place} showed the fault')
            if counts[0] == 0:
                failures.append(f'{name}: no reset fell on word 0')
            elif len(cut) != counts[0]:
                failures.append(f'{name}: {len(cut)} of {counts[0]} resets on word 0 showed the fault')
        rows.append((period, seed, counts, verdict, len(errors)))

    lines = ['clk_core (ns)  seed  word 0  word 1  word 2  word 3  between  verdict  errors']
    for period, seed, counts, verdict, error_count in rows:
        lines.append(f'{period:>13}  {seed:>4}  ' + '  '.join(f'{count:>6}' for count in counts[:4])
                     + f'  {counts[4]:>7}  {verdict or "none":>7}  {error_count:>6}')
    table = '\n'.join(lines) + '\n'
    print(table, end='')
    if options.table:
        Path(options.table).write_text(table)
    for failure in failures:
        print(f'FAIL {failure}')
    label = 'datapath reset walk' if options.mode == 'walk' else 'datapath reset fault on word 0'
    if failures:
        print(f'FAIL {label}: {len(failures)} findings')
        return 1
    print(f'PASS {label}: {len(rows)} runs')
    return 0


if __name__ == '__main__':
    sys.exit(main())
