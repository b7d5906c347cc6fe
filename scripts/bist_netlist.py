#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bist_netlist.py  Verdict of the BIST run on a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

MEMORIES = 10
OPERATIONS = 2560
NAMES = [f'buffer {number}' for number in range(8)] + ['correction table', 'shape table']

STATUS_BUSY = 1
STATUS_DONE = 2
STATUS_FAIL = 3

NUMBER = r'[-+]?\d+(?:\.\d*)?'
TIME = rf'\s*({NUMBER}) ns  '

# Each pattern has the words that mark a line as its own. A marked line that
# does not match is an error, never a line to skip.
PATTERNS = {
    'header': ('clk_core period', rf'{TIME}test (\S+), seed (\d+), clk_core period ({NUMBER}) ns'),
    'done':   ('BIST done', rf'{TIME}BIST done: STATUS 0x([0-9a-f]{{8}})'),
    'fault':  ('fault: memory', rf'{TIME}fault: memory (\d+) \(([^)]*)\), word (\d+), bit (\d+) stuck at ([01])'),
    'site':   ('fault site', rf'{TIME}fault site (\S+): A_DOUT\[(\d+)\] stuck at ([01]) on reads of word (\d+)'),
    'result': ('with faults in', rf'{TIME}BIST_RESULT 0x([0-9a-f]+), STATUS 0x([0-9a-f]{{8}}) '
                                 rf'with faults in 0x([0-9a-f]+)'),
    'enable': ('SRAM_ENABLE', rf'SRAM_ENABLE (\S+) (\S+) ({NUMBER}) ({NUMBER})'),
}


def read_lines(text, problems):
    """Marked lines in log order, as (pattern name, groups)."""
    found = []
    for line in text.splitlines():
        for name, (marker, pattern) in PATTERNS.items():
            if marker in line:
                match = re.fullmatch(pattern + r'\s*', line)
                if match:
                    found.append((name, match.groups()))
                else:
                    problems.append(f'unparsed line: {line.strip()}')
    return found


def memory_number(path):
    """Result bit of the SRAM at an instance path, -1 for none."""
    match = re.search(r'u_buffer\[(\d)\]', path)
    if match:
        return int(match.group(1))
    if 'u_correction' in path:
        return 8
    if 'u_shape' in path:
        return 9
    return -1


def bist_windows(intervals, period, problems):
    """Windows of A_BIST_MEN at the macros, one for each BIST run."""
    windows = []
    for path, rise, fall in intervals:
        number = memory_number(path)
        if number < 0:
            problems.append(f'SRAM probe {path} is no known memory')
            continue
        cycles = round((fall - rise) / period)
        for window in windows:
            if abs(window['rise'] - rise) < 2.0 * period:
                window['memories'][number] = cycles
                window['fall'] = max(window['fall'], fall)
                break
        else:
            windows.append({'rise': rise, 'fall': fall, 'memories': {number: cycles}})
    return sorted(windows, key=lambda window: window['rise'])


def collect_runs(found, problems):
    """BIST runs as the testbench saw them over the ring, with their faults."""
    runs = []
    pending = {}
    for name, groups in found:
        if name == 'fault':
            memory, word, index, value = int(groups[1]), int(groups[3]), int(groups[4]), int(groups[5])
            if memory >= MEMORIES or memory in pending:
                problems.append(f'fault line for memory {memory} is out of range or repeated')
            pending[memory] = {'word': word, 'index': index, 'value': value, 'site': None}
        elif name == 'site':
            path, index, value, word = groups[1], int(groups[2]), int(groups[3]), int(groups[4])
            fault = pending.get(memory_number(path))
            if fault is None or (fault['word'], fault['index'], fault['value']) != (word, index, value):
                problems.append(f'fault site {path} was not injected as reported')
            else:
                fault['site'] = path.rsplit('.fault', 1)[0]
        elif name == 'done':
            runs.append({'time': float(groups[0]), 'status': int(groups[1], 16), 'faults': pending})
            pending = {}
        elif name == 'result':
            result, status, mask = (int(value, 16) for value in groups[1:])
            if not runs or 'result' in runs[-1]:
                problems.append('BIST_RESULT read with no BIST run of its own')
                continue
            run = runs[-1]
            run['result'] = result
            if mask != sum(1 << memory for memory in run['faults']):
                problems.append(f'faults 0x{mask:03x} reported with the result, other faults injected')
            if status != run['status']:
                problems.append(f'STATUS 0x{status:08x} read after the run, 0x{run["status"]:08x} at its end')
    if pending:
        problems.append('faults injected after the last finished BIST run')
    return runs


def read_log(path, status):
    """Runs of one log and what is wrong with them."""
    problems = []
    try:
        text = Path(path).read_text(errors='replace')
    except OSError as error:
        return {'runs': []}, [f'{path}: {error.strerror}']

    # The same rules as the bench: the last BENCH line passes, and nothing
    # failed before it.
    if status != 0:
        problems.append(f'simulation ended with status {status}')
    verdicts = re.findall(r'^BENCH (PASS|FAIL.*)$', text, re.M)
    if not verdicts:
        problems.append('no BENCH line: the run stopped early')
    elif verdicts[-1] != 'PASS' or len(verdicts) > 1:
        problems.append('BENCH ' + verdicts[-1])
    errors = re.findall(r'^.*(?:BENCH ERROR|\$error|[Aa]ssertion failed).*$', text, re.M)
    if errors:
        problems.append(f'{len(errors)} error lines, first: {errors[0].strip()}')

    found = read_lines(text, problems)
    headers = [groups for name, groups in found if name == 'header']
    header = headers[0] if len(headers) == 1 else None
    period = float(header[3]) if header else 0.0
    if not header:
        problems.append(f'{len(headers)} test lines with the clk_core period, one expected')
    elif header[1] != 'bist':
        problems.append(f'the log is of test {header[1]}, not bist')
    runs = collect_runs(found, problems)
    if not runs:
        problems.append('no finished BIST run')

    # Access windows at the macro pins
    intervals = [(groups[0], float(groups[2]), float(groups[3]))
                 for name, groups in found if name == 'enable' and groups[1] == 'A_BIST_MEN']
    windows = bist_windows(intervals, period, problems) if period > 0 else []
    if len(windows) != len(runs):
        problems.append(f'{len(windows)} BIST access windows at the macros, {len(runs)} runs seen over the ring')
    for run, window in zip(runs, windows):
        run['rise'] = window['rise']
        run['memories'] = window['memories']
        if window['fall'] > run['time']:
            problems.append(f'BIST accesses until {window["fall"]:.0f} ns, after the done read at {run["time"]:.0f} ns')

    # Pass or fail per memory: from BIST_RESULT where it was read, else from
    # BIST_FAIL, which is the OR of its bits
    for number, run in enumerate(runs, 1):
        status = run['status']
        failed = status >> STATUS_FAIL & 1
        injected = sum(1 << memory for memory in run['faults'])
        if status >> STATUS_BUSY & 1 or not status >> STATUS_DONE & 1:
            problems.append(f'run {number}: STATUS 0x{status:08x} is not done')
        if 'result' in run:
            run['verdicts'] = ['FAIL' if run['result'] >> memory & 1 else 'pass' for memory in range(MEMORIES)]
            if run['result'] != injected:
                problems.append(f'run {number}: BIST_RESULT 0x{run["result"]:03x}, faults in 0x{injected:03x}')
            if failed != (injected != 0):
                problems.append(f'run {number}: BIST_FAIL is {failed} with faults in 0x{injected:03x}')
        elif injected:
            run['verdicts'] = ['?'] * MEMORIES
            problems.append(f'run {number}: no BIST_RESULT read after the faults')
        else:
            run['verdicts'] = ['?' if failed else 'pass'] * MEMORIES
            if failed:
                problems.append(f'run {number}: BIST_FAIL set with no fault injected')
        for memory, fault in sorted(run['faults'].items()):
            if fault['site'] is None:
                problems.append(f'run {number}: the fault in {NAMES[memory]} was never read')
        tested = run.get('memories', {})
        if len(tested) != MEMORIES:
            problems.append(f'run {number}: {len(tested)} of {MEMORIES} memories accessed by BIST')
        for memory, cycles in sorted(tested.items()):
            if cycles != OPERATIONS:
                problems.append(f'run {number}: {NAMES[memory]} accessed for {cycles} cycles, {OPERATIONS} expected')

    cycles = re.search(r'^FIGURE cycles (\d+)', text, re.M)
    events = re.search(r'(\d+) events checked', text)
    info = {'runs': runs, 'seed': header[2] if header else '-', 'period': period,
            'cycles': cycles.group(1) if cycles else '-', 'events': events.group(1) if events else '-'}
    return info, problems


def main():
    parser = argparse.ArgumentParser(description='Verdict of the BIST runs on a netlist')
    parser.add_argument('--log', action='append', required=True, help='NAME=LOG')
    parser.add_argument('--status', action='append', default=[], help='NAME=STATUS')
    parser.add_argument('--netlist', default='')
    options = parser.parse_args()

    statuses = dict(item.split('=', 1) for item in options.status)
    logs = {}
    problems = []
    for item in options.log:
        name, path = item.split('=', 1)
        if not statuses.get(name, '').strip().isdigit():
            problems.append(f'{name}: no simulator status')
        info, found = read_log(path, int(statuses.get(name, '').strip() or 1))
        logs[name] = info
        problems += [f'{name}: {problem}' for problem in found]
    runs = [(name, number, run) for name, info in logs.items() for number, run in enumerate(info['runs'], 1)]
    if not any(run['faults'] for _, _, run in runs) or all(run['faults'] for _, _, run in runs):
        problems.append('the logs need passing BIST runs and runs with faults')

    # Report
    print(f'bist netlist: {options.netlist or "no netlist named"}')
    for name, info in logs.items():
        print(f'bist netlist: {name}, seed {info.get("seed", "-")}, {info.get("cycles", "-")} core cycles, '
              f'{info.get("events", "-")} events checked')
    for name, number, run in runs:
        for memory, fault in sorted(run['faults'].items()):
            print(f'bist netlist: {name} run {number}, {fault["site"] or NAMES[memory]}.A_DOUT[{fault["index"]}] '
                  f'stuck at {fault["value"]} on word {fault["word"]}')
    if runs:
        print()
        print('  Log       Run  Start (us)  Memories  Cycles  STATUS      BIST_RESULT  Faults')
        for name, number, run in runs:
            tested = run.get('memories', {})
            start = f'{run["rise"] / 1000.0:10.1f}' if 'rise' in run else f'{"-":>10s}'
            length = '/'.join(str(value) for value in sorted(set(tested.values()))) or '-'
            result = f'0x{run["result"]:03x}' if 'result' in run else '-'
            injected = sum(1 << memory for memory in run['faults'])
            print(f'  {name:8s}  {number:3d}  {start}  {len(tested):8d}  {length:>6s}  0x{run["status"]:08x}  '
                  f'{result:11s}  {f"0x{injected:03x}" if injected else "none"}')
        print()
        print(('  Memory          ' + ''.join(f'  {f"{name}/{number}":8s}' for name, number, _ in runs)).rstrip())
        for memory in range(MEMORIES):
            print((f'  {NAMES[memory]:16s}' + ''.join(f'  {run["verdicts"][memory]:8s}'
                                                     for _, _, run in runs)).rstrip())
        print()

    for problem in problems:
        print(f'FAIL {problem}')
    print(f'bist netlist: {"FAIL" if problems else "PASS"}')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
