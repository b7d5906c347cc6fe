#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_sim.py  Testbench simulation sources for RTL or netlist
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from scan_shift import ReadError, cell_model, parse_liberty  # noqa: E402


# ============================================================================
# Probes
# ============================================================================

# The enable probe is bound into every SRAM and the activity probe into the
# testbench, so neither needs an instance path.
PROBES = '''\
// ----------------------------------------------------------------------------
// sim_probes.sv  SRAM enable and activity probes
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// One line per enable interval, for the checker to compare with the
// testbench's own figures
module sram_enable_probe (
  input wire men,
  input wire bist_men
);

  real rise_men;
  real rise_bist_men;
  real last_men;
  real last_bist_men;
  int  count_men;
  int  count_bist_men;

  initial begin
    count_men      = 0;
    count_bist_men = 0;
    last_men       = -1.0;
    last_bist_men  = -1.0;
  end

  always @(men) begin
    if (men === 1'b1) begin
      rise_men = $realtime;
      count_men++;
    end else if (count_men > 0) begin
      last_men = $realtime;
      if (count_men <= {limit})
        $display("SRAM_ENABLE %m A_MEN %0.3f %0.3f", rise_men, $realtime);
    end
  end

  always @(bist_men) begin
    if (bist_men === 1'b1) begin
      rise_bist_men = $realtime;
      count_bist_men++;
    end else if (count_bist_men > 0) begin
      last_bist_men = $realtime;
      if (count_bist_men <= {limit})
        $display("SRAM_ENABLE %m A_BIST_MEN %0.3f %0.3f", rise_bist_men, $realtime);
    end
  end

  // Counts and the end of the last interval, which is the end of the run
  // for an enable still asserted
  final begin
    if (men === 1'b1) begin
      last_men = $realtime;
      $display("SRAM_ENABLE %m A_MEN %0.3f %0.3f", rise_men, $realtime);
    end
    if (bist_men === 1'b1) begin
      last_bist_men = $realtime;
      $display("SRAM_ENABLE %m A_BIST_MEN %0.3f %0.3f", rise_bist_men, $realtime);
    end
    $display("SRAM_COUNT %m A_MEN %0d %0.3f A_BIST_MEN %0d %0.3f",
             count_men, last_men, count_bist_men, last_bist_men);
  end

endmodule

// The dump starts at +activity_from_ns and the run ends at +activity_to_ns,
// so the file holds the window and nothing else.
module activity_probe;

  string file_name;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("activity_file=%s", file_name)) begin
      if (!$value$plusargs("activity_from_ns=%f", from_ns))
        from_ns = 0.0;
      if (!$value$plusargs("activity_to_ns=%f", to_ns))
        to_ns = 1.0e15;
      $dumpfile(file_name);
      #(from_ns);
      $dumpvars(0, {scope});
      $display("ACTIVITY on %0.3f", $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $display("ACTIVITY off %0.3f", $realtime);
      $finish;
    end
  end

endmodule

{binds}
'''

FORCE = '''\
// ----------------------------------------------------------------------------
// force_enable.sv  One SRAM enable forced on
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module force_enable;

  initial begin
    #({at});
    force {path}.A_MEN = 1'b1;
    $display("FORCED {shown} A_MEN at %0.3f", $realtime);
    #(100.0);
    release {path}.A_MEN;
  end

endmodule

bind {top} force_enable force_enable ();
'''

STRAY = '''\
// ----------------------------------------------------------------------------
// stray_fault.sv  One SRAM output bit held at 1
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module stray_fault;

  initial begin
    force {path}.A_DOUT[0] = 1'b1;
    $display("FORCED {shown} A_DOUT[0] at 1");
  end

endmodule

bind {top} stray_fault stray_fault ();
'''


# ============================================================================
# Sources
# ============================================================================

KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1'}
INSTANCE = re.compile(r'^\s*([A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_]\w*)\s*\(', re.M | re.S)


def instances(paths, known):
    """Instances of kit cells and macros in the given sources."""
    found = []
    for path in paths:
        for match in INSTANCE.finditer(Path(path).read_text()):
            if match.group(1) in known:
                found.append((match.group(1), match.group(2)))
    return found


def read_libraries(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        types = {}
        for kind in library.children('type'):
            types[kind.args[0]] = (kind.get('bit_from'), kind.get('bit_to'))
        for cell in library.children('cell'):
            cells.setdefault(cell.args[0], (cell, types))
    return cells


def name_clashes(path):
    """Instances that have the name of a net, which Verilog forbids."""
    text = Path(path).read_text()
    nets = set(re.findall(r'^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;', text, re.M))
    return sorted(match.group(2) for match in INSTANCE.finditer(text)
                  if match.group(1) not in KEYWORDS and match.group(2) in nets)


def build(options):
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    root = Path(options.root).resolve()
    design = json.loads((root / options.design).read_text())
    bench = design['bench']
    top = options.top or bench['top']

    if options.netlist:
        netlist = Path(options.netlist).resolve()
        if not netlist.is_file():
            raise ReadError(f'{options.netlist}: no such netlist')
        sources = [netlist]
        clashes = name_clashes(netlist)
        if clashes:
            print(f'netlist sim: note: {len(clashes)} instances have the name of a net '
                  f'({", ".join(clashes[:3])}, ...), which Verilator refuses')
    else:
        sources = [root / name for name in design['files']]

    # Cell models
    libraries = read_libraries(options.liberty)
    macros = set(design['macros'])
    found = instances(sources, set(libraries) | macros)
    cells = {cell for cell, _ in found}
    missing = sorted(macros - cells)
    if missing:
        raise ReadError('no instance of ' + ', '.join(missing))
    standard = sorted(cells - macros)
    models = ['// Cell models written from the Liberty views', '', '`timescale 1ns/1ps', '']
    stubs = []
    for name in standard:
        text, stub = cell_model(*libraries[name])
        models.append(text)
        if stub:
            stubs.append(name)
    if stubs:
        raise ReadError('no function in Liberty for ' + ', '.join(stubs))
    (out / 'cells.v').write_text('\n'.join(models))

    # SRAM models, read from the kit at run time
    sram_dir = Path(options.sram_dir)
    sram_files = [sram_dir / f'{name}.v' for name in sorted(macros)]
    sram_files.append(sram_dir / 'RM_IHPSG13_1P_core_behavioral_bm_bist.v')
    for path in sram_files:
        if not path.is_file():
            raise ReadError(f'{path}: no such SRAM model')
    if options.netlist:
        paths = [f'{top}.dut.{name}' + (' ' if name.startswith('\\') else '')
                 for cell, name in found if cell in macros]
        (out / 'srams.txt').write_text(''.join(f'{path}\n' for path in paths))

    # Probes
    binds = [f'bind {name} sram_enable_probe sram_probe (.men (A_MEN), .bist_men (A_BIST_MEN));'
             for name in sorted(macros)]
    binds.append(f'bind {top} activity_probe activity ();')
    probes = PROBES.replace('{limit}', str(options.limit)).replace('{binds}', '\n'.join(binds))
    (out / 'sim_probes.sv').write_text(probes.replace('{scope}', f'{top}.dut'))

    # File list
    bench_files = [Path(name).resolve() for name in options.bench] or [root / name for name in bench['files']]
    # The bench runs at the design list's core clock, as sign-off's runs do.
    lines = ['+define+FUNCTIONAL', f'+period_ns={design["clocks"][0]["period_ns"]:g}']
    lines += [f'+incdir+{root / folder}' for folder in design.get('inc', []) + bench.get('inc', [])]
    lines += [str(path) for path in sram_files]
    lines.append(str((out / 'cells.v').resolve()))
    lines += [str(path) for path in sources]
    lines += [str(path) for path in bench_files]
    lines.append(str((out / 'sim_probes.sv').resolve()))
    (out / 'sim.f').write_text('\n'.join(lines) + '\n')

    kind = 'netlist' if options.netlist else 'RTL'
    print(f'netlist sim: {kind}, {len(standard)} cell models, {len(sram_files)} SRAM model files, '
          f'{len(sources)} design files, {len(bench_files)} testbench files')
    return 0


# ============================================================================
# Run lists
# ============================================================================

def figure(text, name, path):
    match = re.search(rf'^FIGURE {name} (\S+)', text, re.M)
    if not match:
        raise ReadError(f'{path}: no FIGURE {name}')
    return float(match.group(1))


def run(options):
    source = Path(options.list).resolve()
    if not source.is_file():
        raise ReadError(f'{options.list}: no such file list')
    out = Path(options.out)
    lines = [f'-f {source}']
    lines += [str(Path(name).resolve()) for name in options.source]
    if options.test:
        lines.append(f'+test={options.test}')
    lines += options.plusarg

    # Activity over the window that the testbench printed in an earlier run
    # of the same test and seed
    if options.window:
        path = Path(options.window)
        text = path.read_text(errors='replace')
        start = figure(text, 'load_start_ns', path)
        end = figure(text, 'load_end_ns', path)
        if end <= start:
            raise ReadError(f'{path}: window from {start} to {end} ns')
        lines += [f'+activity_file={Path(options.activity).resolve()}',
                  f'+activity_from_ns={start:.3f}', f'+activity_to_ns={end:.3f}']

    # Seeded failures on the first listed SRAM
    for wanted, template, suffix in ((options.force_enable is not None, FORCE, '.force.sv'),
                                     (options.stray_fault, STRAY, '.stray.sv')):
        if not wanted:
            continue
        listed = source.parent / 'srams.txt'
        srams = listed.read_text().splitlines() if listed.is_file() else []
        if not srams:
            raise ReadError('no SRAM instance listed beside the file list (netlists only)')
        path = srams[0]
        forced = out.with_suffix(suffix)
        forced.write_text(template.replace('{at}', f'{options.force_enable or 0.0:.3f}')
                          .replace('{path}', path).replace('{shown}', path.replace('\\', '').strip())
                          .replace('{top}', path.split('.', 1)[0]))
        lines.append(str(forced.resolve()))

    out.write_text('\n'.join(lines) + '\n')
    return 0


def main():
    parser = argparse.ArgumentParser(description='Testbench simulation sources for RTL or netlist')
    commands = parser.add_subparsers(dest='command', required=True)

    build_parser = commands.add_parser('build', help='cell models, probes and the file list')
    build_parser.add_argument('--root', default='.')
    build_parser.add_argument('--design', default='design.json', help='design list, from the root')
    build_parser.add_argument('--netlist', help='netlist to simulate; the RTL of design.json without it')
    build_parser.add_argument('--liberty', action='append', required=True)
    build_parser.add_argument('--sram-dir', required=True)
    build_parser.add_argument('--bench', action='append', default=[], help='testbench files instead of design.json\'s')
    build_parser.add_argument('--top', help='testbench top, design.json\'s by default')
    build_parser.add_argument('--limit', type=int, default=200, help='enable intervals printed per SRAM pin')
    build_parser.add_argument('--out', required=True)

    run_parser = commands.add_parser('run', help='file list of one run')
    run_parser.add_argument('--list', required=True)
    run_parser.add_argument('--test')
    run_parser.add_argument('--plusarg', action='append', default=[])
    run_parser.add_argument('--source', action='append', default=[], help='testbench file added to this run')
    run_parser.add_argument('--window', help='log whose FIGURE load_start_ns and load_end_ns bound the activity')
    run_parser.add_argument('--activity', help='activity file written over the window')
    run_parser.add_argument('--force-enable', type=float, help='time (ns) at which one SRAM enable is forced on')
    run_parser.add_argument('--stray-fault', action='store_true', help='hold bit 0 of one SRAM output at 1')
    run_parser.add_argument('--out', required=True)

    options = parser.parse_args()
    if options.command == 'run' and options.window and not options.activity:
        parser.error('--window needs --activity')
    try:
        return build(options) if options.command == 'build' else run(options)
    except (ReadError, OSError, ValueError, KeyError) as error:
        print(f'FAIL netlist sim: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
