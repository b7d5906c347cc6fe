#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_report.py  Workload power ratios against the targets
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Standard-cell power against full load, from the specification
TARGETS = {'idle': 0.15, 'partial': 0.55}
REFERENCE = 'workload'

# Share of pins whose activity must come from the simulation
MIN_ANNOTATED = 0.95

# The simulated core clock must match the constraints within 1%
CLOCK_TOLERANCE = 0.01

# Workloads that must give no event
QUIET = ('idle',)


class ReadError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text(errors='replace')
    except OSError as error:
        raise ReadError(f'{path}: {error.strerror}')


def summary(path):
    values = {}
    for line in read_text(path).splitlines():
        words = line.split(None, 1)
        if len(words) == 2:
            values[words[0]] = words[1].strip()
    for key in ('cells_w', 'total_w', 'sequential_w', 'combinational_w', 'clock_w', 'clock_tree_w',
                'clock_gates_w', 'vcd_pins', 'unannotated_pins', 'parasitics'):
        if key not in values:
            raise ReadError(f'{path}: no {key}')
    return values


def load_window(name, folder):
    full = read_text(folder / f'{name}.log')
    window = [re.search(rf'^FIGURE {key} (\S+)', full, re.M) for key in ('load_start_ns', 'load_end_ns')]
    if not all(window):
        raise ReadError(f'{name}: no load window in {folder / name}.log')
    return full, tuple(float(match.group(1)) for match in window)


def workload(name, folder, noisy=False, reference=None):
    """Figures and problems of one workload."""
    problems = []
    result = {'name': name}

    # Full run: the testbench's verdict and its window
    full, (start, end) = load_window(name, folder)
    verdict = re.search(r'^BENCH (PASS|FAIL.*?)\s*$', full, re.M)
    result['bench'] = verdict.group(1) if verdict else 'none'
    if not noisy and result['bench'] != 'PASS':
        problems.append('its full run did not print BENCH PASS')

    # With ADC noise the testbench's checker sees codes other than the chip's,
    # so its verdict is only recorded. The run must still end on its own,
    # carry the noise and keep the window of the run without noise.
    if noisy:
        if not verdict or 'watchdog' in verdict.group(1):
            problems.append('its full run did not complete')
        summary_line = re.search(r'^ADC NOISE off: .*, (\d+) events out\s*$', full, re.M)
        if not (re.search(r'^ADC NOISE on', full, re.M) and summary_line):
            problems.append('its full run carried no ADC noise')
        result['events'] = int(summary_line.group(1)) if summary_line else -1
        if name in QUIET and result['events'] > 0:
            problems.append(f'{result["events"]} events came out with noise alone')
        if reference is not None:
            _, (clean_start, clean_end) = load_window(name, reference)
            if abs(clean_start - start) > 1.0 or abs(clean_end - end) > 1.0:
                problems.append(f'window {start} to {end} ns, {clean_start} to {clean_end} ns without noise')

    # Activity run: the same window, or the two runs went different ways
    activity = read_text(folder / 'activity' / f'{name}.log')
    on = re.search(r'^ACTIVITY on (\S+)', activity, re.M)
    off = re.search(r'^ACTIVITY off (\S+)', activity, re.M)
    if not (on and off):
        raise ReadError(f'{name}: the activity run did not open and close its dump')
    if noisy and not re.search(r'^ADC NOISE on', activity, re.M):
        problems.append('its activity run carried no ADC noise')
    if abs(float(on.group(1)) - start) > 1.0 or abs(float(off.group(1)) - end) > 1.0:
        problems.append(f'activity from {on.group(1)} to {off.group(1)} ns, window {start} to {end} ns')
    repeated = re.search(r'^FIGURE load_start_ns (\S+)', activity, re.M)
    if not repeated or float(repeated.group(1)) != start:
        problems.append('the activity run did not repeat the window of the full run')
    result['window_us'] = (end - start) / 1000.0

    # Power and annotation
    values = summary(folder / f'{name}.power')
    result['cells_mw'] = float(values['cells_w']) * 1e3
    for group in ('sequential', 'combinational', 'clock', 'clock_tree', 'clock_gates'):
        result[f'{group}_mw'] = float(values[f'{group}_w']) * 1e3
    result['macro_mw'] = float(values['macro_w']) * 1e3
    result['pad_mw'] = float(values['pad_w']) * 1e3
    annotated = int(values['vcd_pins'])
    pins = annotated + int(values['unannotated_pins'])
    result['annotated'] = annotated / pins if pins else 0.0
    result['parasitics'] = values['parasitics']
    if result['annotated'] < MIN_ANNOTATED:
        problems.append(f'{annotated} of {pins} pins annotated, under {MIN_ANNOTATED:.0%}')
    if result['cells_mw'] <= 0.0:
        problems.append('no standard-cell power')

    log = read_text(folder / f'{name}.power.log')
    for clock, simulated, constrained in re.findall(
            r'clock (\S+) vcd period (\S+) differs from SDC clock period (\S+)', log):
        simulated, constrained = float(simulated), float(constrained)
        if constrained > 0.0 and abs(simulated - constrained) > CLOCK_TOLERANCE * constrained:
            problems.append(f'{clock} ran at {simulated} ns, constrained at {constrained} ns')
    result['problems'] = problems
    return result


def main():
    parser = argparse.ArgumentParser(description='Workload power ratios against the targets')
    parser.add_argument('--dir', required=True, help='folder of the runs and power summaries')
    parser.add_argument('--netlist', default='')
    parser.add_argument('--noisy', action='store_true',
                        help='runs with ADC noise: bench verdicts recorded, targets not judged')
    parser.add_argument('--reference', help='folder of the same runs without noise, for windows and ratios')
    options = parser.parse_args()
    folder = Path(options.dir)
    reference_folder = Path(options.reference) if options.reference else None

    try:
        results = {name: workload(name, folder, options.noisy, reference_folder)
                   for name in [REFERENCE, *TARGETS]}
        clean = summary(reference_folder / f'{REFERENCE}.power') if reference_folder else None
    except ReadError as error:
        print(f'FAIL power: {error}')
        return 1

    reference = results[REFERENCE]['cells_mw']
    clean_mw = float(clean['cells_w']) * 1e3 if clean else None
    print(f'power: {options.netlist}, typical corner, parasitics '
          f'{results[REFERENCE]["parasitics"]}')
    if options.noisy:
        print(f'ADC noise on every run, full load without noise {clean_mw:.3f}mW' if clean_mw
              else 'ADC noise on every run')
    extra = f' {"noiseless":>9s}' if clean_mw else ''
    bench = f'  {"bench":18s}' if options.noisy else ''
    print(f'{"workload":10s} {"window":>9s} {"cells":>9s} {"SRAMs":>8s} {"pads":>8s} '
          f'{"annotated":>9s} {"ratio":>7s}{extra} {"target":>7s}{bench}  verdict')
    failed = False
    for name, result in results.items():
        ratio = result['cells_mw'] / reference if reference > 0.0 else float('inf')
        target = TARGETS.get(name)
        miss = target is not None and ratio > target and not options.noisy
        verdict = 'FAIL' if miss or result['problems'] else 'PASS'
        failed |= verdict == 'FAIL'
        extra = f' {result["cells_mw"] / clean_mw:9.1%}' if clean_mw else ''
        bench = f'  {result["bench"]:18s}' if options.noisy else ''
        print(f'{name:10s} {result["window_us"]:7.1f}us {result["cells_mw"]:7.3f}mW '
              f'{result["macro_mw"]:6.3f}mW {result["pad_mw"]:6.3f}mW {result["annotated"]:9.1%} '
              f'{ratio:7.1%}{extra} {"" if target is None else f"{target:.0%}":>7s}{bench}  {verdict}')

    # Standard-cell groups of each workload
    print(f'{"workload":10s} {"sequential":>10s} {"combinational":>13s} {"clock":>9s} {"tree":>9s} '
          f'{"gates":>9s} {"cells":>9s}')
    for name, result in results.items():
        print(f'{name:10s} {result["sequential_mw"]:8.3f}mW {result["combinational_mw"]:11.3f}mW '
              f'{result["clock_mw"]:7.3f}mW {result["clock_tree_mw"]:7.3f}mW {result["clock_gates_mw"]:7.3f}mW '
              f'{result["cells_mw"]:7.3f}mW')
    for name, result in results.items():
        for problem in result['problems']:
            print(f'FAIL {name}: {problem}')
    if options.noisy and not failed:
        print('power: PASS with ADC noise, targets not judged')
    else:
        print(f'power: {"FAIL" if failed else "PASS"}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
