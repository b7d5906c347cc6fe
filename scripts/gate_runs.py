#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_runs.py  Testbench runs on the netlist and their verdict
# ----------------------------------------------------------------------------

import argparse
import glob
import json
import os
import re
import sys
import tomllib
from dataclasses import dataclass
from pathlib import Path

CONFIG = 'signoff/askim.toml'
DESIGN = 'design.json'
TIME_OUT = 124
VARIABLE = re.compile(r'\$(?:\{(\w+)\}|(\w+))')

# The bench's own error lines, and the simulator's reports of errors, $fatal
# and failed assertions, in the usual forms
ERROR_LINE = re.compile(r'^(?:.*(?:BENCH ERROR|\$error|assertion failed)|\s*%?(?:error|fatal)\b'
                        r'|\S*:\d+:\s*(?:error|fatal)\b).*$', re.M | re.I)


class ConfigError(Exception):
    pass


@dataclass
class Run:
    name: str
    top: str
    files: list
    words: list
    added: list
    extra: bool

    @property
    def label(self):
        """Name of the run as sign-off gives it."""
        return ','.join(word.lstrip('+') for word in self.words)

    @property
    def plusargs(self):
        return self.words + self.added


# ============================================================================
# Runs
# ============================================================================

def expand(pattern, variables):
    """Files of a path, with its variables filled in and its pattern matched."""
    def value(match):
        name = match.group(1) or match.group(2)
        return str(variables.get(name, os.environ.get(name, match.group(0))))

    text = VARIABLE.sub(value, pattern)
    found = sorted(glob.glob(text)) if '*' in text else []
    return found or [text]


def extra_benches(path, variables, seen):
    """[[extra_bench]] entries of a configuration and of the files it includes."""
    if path in seen:
        return []
    seen.add(path)
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ConfigError(f'{path}: {error}')
    variables = {**config.get('vars', {}), **variables}
    entries = []
    for entry in config.get('extra_bench', []):
        files = [name for pattern in entry.get('files', []) for name in expand(pattern, variables)]
        entries.append({'top': entry.get('top'), 'files': files, 'plusargs': entry.get('plusargs', [])})
    included = config.get('include', [])
    for name in [included] if isinstance(included, str) else included:
        entries += extra_benches(Path(name), variables, seen)
    return entries


def run_name(words, number, taken):
    test = next((word.split('=', 1)[1] for word in words if word.startswith('+test=')), f'run{number}')
    name = re.sub(r'\W', '_', test)
    if name in taken:
        seed = next((word.split('=', 1)[1] for word in words if word.startswith('+seed=')), None)
        name = f'{name}_seed{seed}' if seed is not None else f'{name}_{number}'
    while name in taken:
        name += '_'
    taken.add(name)
    return name


def read_runs(config_path, design_path=DESIGN):
    """Every run of the bench in the design list, then of each extra bench."""
    try:
        design = json.loads(Path(design_path).read_text())
        bench = design['bench']
        top, files, entries = bench['top'], bench['files'], bench['plusargs']
        clocks = design.get('clocks') or []

        # Sign-off adds the first clock's period to every run.
        period = [f'+period_ns={clocks[0]["period_ns"]:g}'] if clocks else []
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ConfigError(f'{design_path}: {error!r}')

    runs = []
    taken = set()
    for number, entry in enumerate(entries, 1):
        words = entry.split()
        runs.append(Run(run_name(words, number, taken), top, files, words, period, False))

    for index, entry in enumerate(extra_benches(Path(config_path), {}, set()), 1):
        if not entry['top'] or not entry['files']:
            raise ConfigError(f'extra bench {index} has no top or no files')
        names = set()
        for number, line in enumerate(entry['plusargs'] or [''], 1):
            words = line.split()
            name = f'extra{index}_{run_name(words, number, names)}'
            runs.append(Run(name, entry['top'], entry['files'], words, period, True))
    return runs


def find_run(runs, name):
    for run in runs:
        if run.name == name:
            return run
    raise ConfigError(f'no run named {name}')


# ============================================================================
# Verdict
# ============================================================================

def judge(log, after):
    """Problems of one run's log, by the sign-off rule for the bench."""
    try:
        text = log.read_text(errors='replace')
        modified = log.stat().st_mtime
    except OSError:
        return ['no log: the run was not simulated']
    problems = []
    stale = [path for path in after if not path.is_file() or path.stat().st_mtime > modified]
    if stale:
        problems.append(f'stale log, older than {stale[0]}')

    # bench_run puts the simulator's exit status on the last line.
    lines = text.rstrip('\n').splitlines()
    match = re.fullmatch(r'STATUS (\d+)', lines[-1]) if lines else None
    if not match:
        problems.append('no exit status: the run was cut off')
    elif int(match.group(1)) == TIME_OUT:
        problems.append('time-out: the simulator was stopped at the wall-clock limit')
    elif int(match.group(1)) > 128:
        problems.append(f'crash: the simulator ended on signal {int(match.group(1)) - 128}')
    elif int(match.group(1)) != 0:
        problems.append(f'the simulator ended with status {match.group(1)}')

    verdicts = re.findall(r'^BENCH (PASS|FAIL.*)$', text, re.M)
    if not verdicts:
        problems.append('no BENCH line: the run stopped early')
    elif verdicts[-1] != 'PASS' or len(verdicts) > 1:
        problems.append('BENCH ' + next((verdict for verdict in verdicts if verdict != 'PASS'), verdicts[-1]))
    errors = ERROR_LINE.findall(text)
    if errors:
        problems.append(f'{len(errors)} error lines, first: {errors[0].strip()}')
    return problems


def seconds(path):
    try:
        return f'{float(path.read_text()):.1f}'
    except (OSError, ValueError):
        return '-'


def report(options):
    folder = Path(options.dir)
    try:
        runs = read_runs(options.config, options.design)
    except ConfigError as error:
        print(f'FAIL gate runs: {error}')
        runs = []

    width = max([len(run.name) for run in runs] + [3])
    label_width = max([len(run.label) for run in runs] + [8])
    print(f'{"run":{width}s}  {"plusargs":{label_width}s}  {"verdict":7s}  {"seconds":>7s}')
    details = []
    passed = 0
    for run in runs:
        after = [Path(name) for name in options.after] + [folder / f'{run.name}.f']
        problems = judge(folder / f'{run.name}.log', after)
        passed += not problems
        print(f'{run.name:{width}s}  {run.label:{label_width}s}  {"FAIL" if problems else "PASS":7s}  '
              f'{seconds(folder / f"{run.name}.seconds"):>7s}')
        details += [f'{run.name}: {problem}' for problem in problems]

    for line in details:
        print(line)
    if options.build_status:
        print(f'FAIL gate runs: make ended with status {options.build_status} while building or simulating')
    print(f'gate runs: {passed} of {len(runs)} pass')
    return 0 if runs and passed == len(runs) and not options.build_status else 1


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description='Testbench runs on the netlist and their verdict')
    parser.add_argument('--config', default=CONFIG, help='sign-off configuration with the extra benches')
    parser.add_argument('--design', default=DESIGN, help='design list with the bench')
    commands = parser.add_subparsers(dest='command', required=True)

    names_parser = commands.add_parser('names', help='names of the runs of one kind')
    names_parser.add_argument('kind', choices=['bench', 'extra'])
    commands.add_parser('files', help='files of the extra benches')
    for command, text in (('plusargs', 'plusarg options of a run'), ('top', 'testbench top of a run'),
                          ('sources', 'testbench options of an extra run')):
        commands.add_parser(command, help=text).add_argument('name')

    report_parser = commands.add_parser('report', help='table of the runs and their verdict')
    report_parser.add_argument('--dir', required=True)
    report_parser.add_argument('--after', action='append', default=[], help='file that every log must be newer than')
    report_parser.add_argument('--build-status', type=int, default=0)

    options = parser.parse_args()
    if options.command == 'report':
        return report(options)

    try:
        runs = read_runs(options.config, options.design)
        if options.command == 'names':
            print(' '.join(run.name for run in runs if run.extra == (options.kind == 'extra')))
        elif options.command == 'files':
            print(' '.join(sorted({name for run in runs if run.extra for name in run.files})))
        elif options.command == 'plusargs':
            print(' '.join(f'--plusarg={word}' for word in find_run(runs, options.name).plusargs))
        elif options.command == 'top':
            print(find_run(runs, options.name).top)
        else:
            run = find_run(runs, options.name)
            print(' '.join([f'--top {run.top}'] + [f'--bench {name}' for name in run.files]))
    except ConfigError as error:
        print(f'FAIL gate runs: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
