#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation of the stitched netlist
# ----------------------------------------------------------------------------

import argparse
import random
import re
import sys
from pathlib import Path


class ReadError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, name, default=None):
        return self.attributes.get(name, default)


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def parse_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\\\n', ' ', text)
    tokens = TOKEN.findall(text)
    position = 0

    def group_body(group):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == '}':
                position += 1
                return
            if token == ';':
                position += 1
                continue
            name = token
            position += 1
            if tokens[position] == ':':
                group.attributes[name] = unquote(tokens[position + 1])
                position += 2
            elif tokens[position] == '(':
                position += 1
                args = []
                while tokens[position] != ')':
                    if tokens[position] != ',':
                        args.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == '{':
                    position += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    group_body(child)
            else:
                raise ReadError(f'{path}: unexpected {tokens[position]!r} after {name}')

    top = Group('top', [])
    try:
        group_body(top)
    except IndexError:
        raise ReadError(f'{path}: ends inside a group')
    libraries = top.children('library')
    if not libraries:
        raise ReadError(f'{path}: no library group')
    return libraries[0]


# ============================================================================
# Cell models
# ============================================================================

def expression(text):
    """Liberty boolean function to a Verilog expression."""
    text = text.strip()
    if text in ('0', '1'):
        return "1'b" + text
    items = re.findall(r"[A-Za-z_][\w\[\]]*|[!*+^&|()]|\S", text)
    output = []
    previous = None
    for item in items:
        if item == "'":
            raise ReadError(f'postfix negation in {text!r}')
        starts = item in ('(', '!') or re.match(r'[A-Za-z_]', item)
        if previous is not None and starts and (previous == ')' or re.match(r'[A-Za-z_]', previous)):
            output.append('&')
        output.append({'!': '~', '*': '&', '+': '|'}.get(item, item))
        previous = item
    return ' '.join(output).replace('~ ', '~')


def ports(cell, types):
    ports = []
    for pin in cell.children('pin'):
        if pin.get('direction') == 'internal':
            continue
        for name in pin.args:
            ports.append((name, pin.get('direction', 'input'), None, pin))
    for bus in cell.children('bus'):
        kind = bus.get('bus_type')
        if kind not in types:
            raise ReadError(f'cell {cell.args[0]}: unknown bus type {kind}')
        ports.append((bus.args[0], bus.get('direction', 'input'), types[kind], bus))
    return ports


def declare(name, direction, width):
    if direction not in ('input', 'output', 'inout'):
        raise ReadError(f'pin {name}: direction {direction}')
    if width is None:
        return f'  {direction} {name};'
    return f'  {direction} [{width[0]}:{width[1]}] {name};'


def clock_gate_model(cell, header, lines):
    """Latch-based clock gates: enable latched while the clock is low."""
    clock = enable = test = output = None
    for pin in cell.children('pin'):
        if pin.get('clock_gate_clock_pin') == 'true':
            clock = pin.args[0]
        if pin.get('clock_gate_enable_pin') == 'true':
            enable = pin.args[0]
        if pin.get('clock_gate_test_pin') == 'true':
            test = pin.args[0]
        if pin.get('clock_gate_out_pin') == 'true':
            output = pin.args[0]
    if not (clock and enable and output):
        raise ReadError(f'clock gate {cell.args[0]}: pins not marked')
    opened = enable if test is None else f'{enable} | {test}'
    lines += header
    lines.append('  reg open_;')
    lines.append(f'  always @({clock} or {opened.replace(" |", " or")})')
    lines.append(f'    if (!{clock}) open_ <= {opened};')
    lines.append(f'  assign {output} = {clock} & open_;')


def state_model(cell, lines):
    """Flop or latch of the cell with its asynchronous clear and preset."""
    for kind in ('ff', 'latch'):
        for group in cell.children(kind):
            state, inverse = group.args
            clear = group.get('clear')
            preset = group.get('preset')
            lines.append(f'  reg {state}, {inverse};')
            if clear:
                lines.append(f'  wire clear_ = {expression(clear)};')
            if preset:
                lines.append(f'  wire preset_ = {expression(preset)};')
            if kind == 'ff':
                lines.append(f'  wire clock_ = {expression(group.get("clocked_on"))};')
                lines.append(f'  wire next_ = {expression(group.get("next_state"))};')
                events = ['posedge clock_'] + ['posedge clear_'] * bool(clear) + ['posedge preset_'] * bool(preset)
            else:
                lines.append(f'  wire enable_ = {expression(group.get("enable"))};')
                lines.append(f'  wire next_ = {expression(group.get("data_in"))};')
                events = ['enable_', 'next_'] + ['clear_'] * bool(clear) + ['preset_'] * bool(preset)
            lines.append(f'  always @({" or ".join(events)})')
            branches = []
            if clear and preset:
                first = "1'b1" if group.get('clear_preset_var1') == 'H' else "1'b0"
                second = "1'b1" if group.get('clear_preset_var2') == 'H' else "1'b0"
                branches.append(('clear_ && preset_', first, second))
            if clear:
                branches.append(('clear_', "1'b0", "1'b1"))
            if preset:
                branches.append(('preset_', "1'b1", "1'b0"))
            branches.append(('enable_' if kind == 'latch' else None, 'next_', '~next_'))
            for index, (condition, value, complement) in enumerate(branches):
                if condition is None:
                    prefix = 'else ' if index else ''
                else:
                    prefix = ('else if' if index else 'if') + f' ({condition}) '
                lines.append(f'    {prefix}begin {state} <= {value}; {inverse} <= {complement}; end')
            return


def cell_model(cell, types):
    name = cell.args[0]
    pins = ports(cell, types)
    header = [f'module {name} ({", ".join(pin[0] for pin in pins)});']
    header += [declare(pin, direction, width) for pin, direction, width, _ in pins]
    lines = []
    stub = False
    if cell.get('clock_gating_integrated_cell'):
        clock_gate_model(cell, header, lines)
    else:
        lines += header
        state_model(cell, lines)
        for pin, direction, width, group in pins:
            if direction != 'output':
                continue
            function = group.get('function')
            if function:
                lines.append(f'  assign {pin} = {expression(function)};')
            else:
                stub = True
                lines.append(f"  assign {pin} = '0;")
    lines.append('endmodule')
    return '\n'.join(lines) + '\n', stub


# ============================================================================
# Netlist and chain list
# ============================================================================

KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'assign', 'reg', 'supply0', 'supply1'}


def netlist_cells(path):
    text = Path(path).read_text()
    used = set()
    for match in re.finditer(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(', text, re.M):
        if match.group(1) not in KEYWORDS:
            used.add(match.group(1))
    top = re.search(r'^module\s+(\w+)', text, re.M)
    if not top:
        raise ReadError(f'{path}: no module')
    body = text[top.start():text.find('endmodule', top.start())]
    top_ports = re.findall(r'^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;', body, re.M)
    if not top_ports:
        raise ReadError(f'{path}: no ports on {top.group(1)}')
    return top.group(1), used, [(direction, (width or '').strip(), name) for direction, width, name in top_ports]


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'chain':
            fields = dict(zip(words[2::2], words[3::2]))
            try:
                chains.append({'index': int(words[1]), 'in': fields['in'], 'out': fields['out'],
                               'flops': int(fields['flops']), 'lockups': int(fields['lockups']),
                               'counted': 0, 'latches': 0, 'names': []})
            except (KeyError, ValueError):
                raise ReadError(f'{path}:{number}: bad chain line')
        elif len(words) == 6 and chains and int(words[0]) == chains[-1]['index']:
            if words[2] == 'flop':
                chains[-1]['counted'] += 1
                chains[-1]['names'].append(words[5].replace('\\', ''))
            elif words[2] == 'lockup':
                chains[-1]['latches'] += 1
            else:
                raise ReadError(f'{path}:{number}: unknown element {words[2]}')
        else:
            raise ReadError(f'{path}:{number}: unreadable line')
    if not chains:
        raise ReadError(f'{path}: no chains')
    for chain in chains:
        if chain['counted'] != chain['flops'] or chain['latches'] != chain['lockups']:
            raise ReadError(f'{path}: chain {chain["index"]} lists {chain["counted"]} flops '
                            f'and {chain["latches"]} lockups, its header {chain["flops"]} and {chain["lockups"]}')
    return chains


# ============================================================================
# Testbench
# ============================================================================

TESTBENCH = '''\
// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift test of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = {chains};
  localparam int  CYCLES = {cycles};
  localparam real PERIOD = {period};

{declarations}

  {top} dut (
{connections}
  );

  // Chain k shows the bit shifted in at cycle j on its output after the
  // rising edge of cycle j + length - 1, and its reset value before that.
  int length [CHAINS] = '{{{lengths}}};
  bit stimulus [CHAINS][CYCLES];
  int misses [CHAINS];
  int first_miss [CHAINS];

  task automatic apply(int cycle);
{apply}
  endtask

  // Load pattern, bit c shifted in at cycle c, and unloaded bits in the
  // order they leave the chain
  localparam int LOAD = {load_cycles};
  logic [LOAD:0] load_bits [CHAINS] = '{{{load_bits}}};
  logic [LOAD-1:0] unloaded [CHAINS];

  task automatic load(int cycle);
{load}
  endtask

  task automatic capture_inputs();
{capture_inputs}
  endtask

  function automatic logic observed(int chain);
    case (chain)
{observe}
      default: return 1'bx;
    endcase
  endfunction

  initial begin
    bit [31:0] state;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stimulus[chain][cycle] = state[0];
      end
      misses[chain] = 0;
      first_miss[chain] = -1;
    end

{hold}
    {clock} = 1'b0;
    {reset} = 1'b0;
    #(2 * PERIOD) {reset} = 1'b1;
    #(PERIOD);

    // Inputs change at the start of each cycle, the clock rises a quarter
    // period later and falls at three quarters.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      apply(cycle);
      #(PERIOD / 4) {clock} = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        int shifted;
        shifted = cycle - length[chain] + 1;
        expected = shifted >= 0 ? stimulus[chain][shifted] : 1'b0;
        if (observed(chain) !== expected) begin
          if (misses[chain] == 0) first_miss[chain] = cycle;
          misses[chain]++;
        end
      end
      #(PERIOD / 4) {clock} = 1'b0;
      #(PERIOD / 4);
    end

    // Capture: load by shift, one clock with scan enable low, unload. The
    // last flop shows its captured value right after the capture edge.
    for (int cycle = 0; cycle < LOAD; cycle++) begin
      load(cycle);
      #(PERIOD / 4) {clock} = 1'b1;
      #(PERIOD / 2) {clock} = 1'b0;
      #(PERIOD / 4);
    end

    {scan_enable} = 1'b0;
    capture_inputs();
    #(PERIOD / 4) {clock} = 1'b1;
    #(PERIOD / 4);
    for (int chain = 0; chain < CHAINS; chain++)
      unloaded[chain][0] = observed(chain);
    #(PERIOD / 4) {clock} = 1'b0;
    #(PERIOD / 4);

    {scan_enable} = 1'b1;
    for (int cycle = 1; cycle < LOAD; cycle++) begin
      load(LOAD);
      #(PERIOD / 4) {clock} = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        unloaded[chain][cycle] = observed(chain);
      #(PERIOD / 4) {clock} = 1'b0;
      #(PERIOD / 4);
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("UNLOAD chain %0d %b", chain, unloaded[chain]);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] == 0)
        $display("PASS chain %0d cycles %0d", chain, CYCLES);
      else begin
        $display("FAIL chain %0d misses %0d of %0d, first at cycle %0d",
                 chain, misses[chain], CYCLES, first_miss[chain]);
        failed++;
      end
    end
    if (failed > 0)
      $error("%0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
'''


def testbench(top, top_ports, chains, clock, reset, holds, period, plan, scan_enable):
    declarations = []
    connections = []
    for direction, width, name in top_ports:
        kind = 'logic' if direction == 'input' else 'wire '
        declarations.append(f'  {kind} {width + " " if width else ""}{name};')
        connections.append(f'    .{name} ({name})')
    inputs = {name for direction, _, name in top_ports if direction == 'input'}
    outputs = {name for direction, _, name in top_ports if direction == 'output'}
    for name in (clock, reset, *holds):
        if name not in inputs:
            raise ReadError(f'{top} has no input {name}')

    def base(port):
        return re.sub(r'\[\d+\]$', '', port)

    apply = []
    observe = []
    for chain in chains:
        if base(chain['in']) not in inputs or base(chain['out']) not in outputs:
            raise ReadError(f'chain {chain["index"]}: ports {chain["in"]} or {chain["out"]} not on {top}')
        apply.append(f'    {chain["in"]} = stimulus[{chain["index"]}][cycle];')
        observe.append(f'      {chain["index"]}: return {chain["out"]};')
    hold = []
    for direction, width, name in top_ports:
        if direction == 'input' and name not in (clock, reset):
            value = '1' if name in holds else '0'
            hold.append(f"    {name} = '{value};")
    if any(chain['index'] != index for index, chain in enumerate(chains)):
        raise ReadError('chains are not numbered from 0 in order')
    longest = max(chain['flops'] for chain in chains)
    load_bits = []
    for chain in chains:
        bits = plan['load'][chain['index']]
        value = sum(bit << cycle for cycle, bit in enumerate(bits))
        load_bits.append(f"{longest + 1}'h{value:x}")
    load = [f'    {chain["in"]} = load_bits[{chain["index"]}][cycle];' for chain in chains]
    return TESTBENCH.format(
        chains=len(chains), cycles=2 * longest, period=period, top=top,
        declarations='\n'.join(declarations), connections=',\n'.join(connections),
        lengths=', '.join(str(chain['flops']) for chain in chains),
        apply='\n'.join(apply), observe='\n'.join(observe), hold='\n'.join(hold),
        clock=clock, reset=reset, scan_enable=scan_enable, load_cycles=longest,
        load_bits=', '.join(load_bits), load='\n'.join(load),
        capture_inputs=capture_inputs(plan))


# ============================================================================
# Capture reference
# ============================================================================

# The same loaded state is forced into the RTL, which then takes one clock
# in test mode with scan enable low. Forcing whole variables keeps to the
# language, which allows no force on a bit of a variable.
REFERENCE = '''\
// ----------------------------------------------------------------------------
// capture_reference_tb.sv  One capture clock of the RTL
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module capture_reference_tb;

  localparam real PERIOD = {period};

{declarations}

  {top} dut (
{connections}
  );

  logic [{top_bit}:0] scratch;

  initial begin
{hold}
    {clock} = 1'b0;
    {reset} = 1'b0;
    #(2 * PERIOD) {reset} = 1'b1;
    #(PERIOD);

    {scan_enable} = 1'b0;
{capture_inputs}

{loads}

    #(PERIOD / 4) {clock} = 1'b1;
    #(PERIOD / 2) {clock} = 1'b0;
    #(PERIOD / 4);

{reports}
    $finish;
  end

endmodule
'''


def capture_plan(chains, top_ports, fixed, seed):
    """Load bits per chain and input values for the capture cycle."""
    generator = random.Random(seed)
    longest = max(chain['flops'] for chain in chains)
    load = {chain['index']: [generator.getrandbits(1) for _ in range(longest)] for chain in chains}
    inputs = []
    for direction, width, name in top_ports:
        if direction != 'input' or name in fixed:
            continue
        bits = 1
        if width:
            high, low = (int(number) for number in re.findall(r'\d+', width))
            bits = abs(high - low) + 1
        inputs.append((name, bits, generator.getrandbits(bits)))
    return {'load': load, 'inputs': inputs, 'longest': longest}


def capture_inputs(plan):
    return '\n'.join(f"    {name} = {bits}'h{value:x};" for name, bits, value in plan['inputs'])


def register_bit(name):
    """Netlist flop name to its RTL variable (unpacked indices kept) and bit."""
    base = re.sub(r'\$_\w+$', '', name)
    match = re.fullmatch(r'(.+)\[(\d+)\]', base)
    if match:
        return match.group(1), int(match.group(2))
    return base, 0


def inverted(name):
    """The scan flops have a clear only, so a register that resets to 1 holds
    its complement (the name's type ends in 1, as in $_DFF_PN1_)."""
    return re.search(r'\$_DFFE?_[PN][PN]1P?_$', name) is not None


def loaded_state(chains, plan):
    """Value of every flop after the load, by flop name."""
    state = {}
    for chain in chains:
        bits = plan['load'][chain['index']]
        for position, name in enumerate(chain['names'], 1):
            state[name] = bits[plan['longest'] - position]
    return state


def enum_variables(rtl_files):
    """Variables of enum type, as (module, variable)."""
    found = set()
    for path in rtl_files:
        text = re.sub(r'//.*', '', Path(path).read_text())
        for module, body in re.findall(r'\bmodule\s+(\w+)(.*?)\bendmodule', text, re.S):
            types = re.findall(r'typedef\s+enum\b[^{]*\{[^}]*\}\s*(\w+)\s*;', body)
            for kind in types:
                for variable in re.findall(rf'^\s*{kind}\s+(\w+)\s*;', body, re.M):
                    found.add((module, variable))
    return found


def instance_modules(rtl_files):
    modules = {}
    for path in rtl_files:
        text = re.sub(r'//.*', '', Path(path).read_text())
        for module, instance in re.findall(r'^\s*(\w+)\s*(?:#\s*\([^;]*?\))?\s*(u_\w+)\s*\(', text, re.M | re.S):
            modules[instance] = module
    return modules


def reference_testbench(top, top_ports, chains, clock, reset, holds, period, plan, scan_enable, rtl_files):
    declarations = []
    connections = []
    for direction, width, name in top_ports:
        kind = 'logic' if direction == 'input' else 'wire '
        declarations.append(f'  {kind} {width + " " if width else ""}{name};')
        connections.append(f'    .{name} ({name})')
    hold = []
    for direction, width, name in top_ports:
        if direction == 'input' and name not in (clock, reset):
            value = '1' if name in holds else '0'
            hold.append(f"    {name} = '{value};")

    variables = {}
    for name, value in loaded_state(chains, plan).items():
        variable, bit = register_bit(name)
        value ^= inverted(name)
        mask, bits = variables.get(variable, (0, 0))
        variables[variable] = (mask | 1 << bit, bits | value << bit)
    widest = max(mask.bit_length() for mask, _ in variables.values())

    enums = enum_variables(rtl_files)
    modules = instance_modules(rtl_files)
    loads = []
    reports = []
    for variable in sorted(variables):
        mask, bits = variables[variable]
        scope, _, leaf = variable.rpartition('.')
        instance = re.sub(r'\[\d+\]$', '', scope.rpartition('.')[2])
        target = f'dut.{variable}'
        value = f"type({target})'(scratch)" if (modules.get(instance), leaf) in enums else 'scratch'
        loads.append(f"    scratch = {target};\n"
                     f"    scratch = scratch & ~({widest}'h{mask:x} >> $right({target}))"
                     f" | ({widest}'h{bits:x} >> $right({target}));\n"
                     f"    force {target} = {value};\n"
                     f"    release {target};")
        reports.append(f'    $display("STATE {variable} %0d %b", $right({target}), {target});')
    return REFERENCE.format(
        period=period, top=top, declarations='\n'.join(declarations),
        connections=',\n'.join(connections), top_bit=widest - 1, hold='\n'.join(hold),
        clock=clock, reset=reset, scan_enable=scan_enable, capture_inputs=capture_inputs(plan),
        loads='\n'.join(loads), reports='\n'.join(reports))


# ============================================================================
# Commands
# ============================================================================

def build(options):
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    top, used, top_ports = netlist_cells(options.netlist)
    chains = read_chains(options.chains)

    cells = {}
    for path in options.liberty:
        library = parse_liberty(path)
        types = {}
        for kind in library.children('type'):
            types[kind.args[0]] = (kind.get('bit_from'), kind.get('bit_to'))
        for cell in library.children('cell'):
            if cell.args[0] in used and cell.args[0] not in cells:
                cells[cell.args[0]] = (cell, types)
    missing = sorted(used - set(cells))
    if missing:
        raise ReadError('no Liberty cell for ' + ', '.join(missing))

    models = ['// Cell models written from the Liberty views', '', '`timescale 1ns/1ps', '']
    stubs = []
    for name in sorted(cells):
        text, stub = cell_model(*cells[name])
        models.append(text)
        if stub:
            stubs.append(name)
    (out / 'cells.v').write_text('\n'.join(models))
    fixed = {options.clock, options.reset, *options.hold, *options.idle_clock}
    plan = capture_plan(chains, top_ports, fixed, options.seed)
    (out / 'scan_shift_tb.sv').write_text(
        testbench(top, top_ports, chains, options.clock, options.reset, options.hold, options.period,
                  plan, options.scan_enable))
    files = [out / 'cells.v', Path(options.netlist), out / 'scan_shift_tb.sv']
    (out / 'scan_shift.f').write_text(''.join(f'{path.resolve()}\n' for path in files))

    (out / 'capture_reference_tb.sv').write_text(
        reference_testbench(top, top_ports, chains, options.clock, options.reset, options.hold,
                            options.period, plan, options.scan_enable, options.rtl))
    files = [out / 'cells.v', *(Path(path) for path in options.rtl), out / 'capture_reference_tb.sv']
    (out / 'capture_reference.f').write_text(''.join(f'{path.resolve()}\n' for path in files))

    print(f'scan shift: {len(cells)} cell models, {len(chains)} chains, '
          f'{sum(chain["flops"] for chain in chains)} flops, longest {max(chain["flops"] for chain in chains)}')
    if stubs:
        print('scan shift: outputs held low on ' + ', '.join(stubs))


def check(options):
    chains = read_chains(options.chains)
    try:
        text = Path(options.log).read_text(errors='replace')
    except OSError as error:
        raise ReadError(f'{options.log}: {error.strerror}')
    results = {}
    for match in re.finditer(r'^(PASS|FAIL) chain (\d+) (.*)$', text, re.M):
        results[int(match.group(2))] = (match.group(1), match.group(3))
    failures = 0
    for chain in chains:
        verdict, detail = results.get(chain['index'], ('FAIL', 'no result in the log'))
        print(f'{verdict} chain {chain["index"]:2d}  {chain["in"]:13s} {chain["out"]:13s} '
              f'{chain["flops"]:4d} flops {chain["lockups"]} lockup  {detail}')
        failures += verdict != 'PASS'
    print(f'scan shift: {len(chains) - failures} of {len(chains)} chains pass')
    if options.status != 0:
        print(f'FAIL simulation ended with status {options.status}')
    misses = capture_check(options, chains, text)
    return 1 if failures or misses or options.status != 0 else 0


def capture_check(options, chains, text):
    """Unloaded bits of the netlist against the RTL's capture, flop by flop."""
    try:
        reference = Path(options.reference_log).read_text(errors='replace')
    except OSError as error:
        print(f'FAIL capture: {options.reference_log}: {error.strerror}')
        return 1
    if options.reference_status != 0:
        print(f'FAIL capture: reference simulation ended with status {options.reference_status}')
        return 1
    unloaded = {int(chain): bits for chain, bits in re.findall(r'^UNLOAD chain (\d+) ([01xz]+)$', text, re.M)}
    states = {variable: (int(right), bits) for variable, right, bits
              in re.findall(r'^STATE (\S+) (-?\d+) ([01xz]+)$', reference, re.M)}
    plan = capture_plan(chains, [], set(), options.seed)
    loaded = loaded_state(chains, plan)
    bases = {re.sub(r'\$_\w+$', '', name): name for name in loaded}
    flipped = {bases.get(name, name) for name in options.flip_expected}
    unknown = flipped - set(loaded)
    if unknown:
        print('FAIL capture: no flop named ' + ', '.join(sorted(unknown)))
        return 1

    total = changed = misses = 0
    for chain in chains:
        bits = unloaded.get(chain['index'])
        if bits is None:
            print(f'FAIL capture chain {chain["index"]:2d}  no unloaded bits in the log')
            misses += 1
            continue
        length = chain['flops']
        wrong = []
        for position, name in enumerate(chain['names'], 1):
            observed = bits[len(bits) - 1 - (length - position)]
            variable, bit = register_bit(name)
            right, state = states.get(variable, (0, ''))
            offset = bit - right
            expected = state[len(state) - 1 - offset] if 0 <= offset < len(state) else '?'
            if inverted(name) and expected in '01':
                expected = '10'[int(expected)]
            if name in flipped and expected in '01':
                expected = '10'[int(expected)]
            total += 1
            changed += expected in '01' and int(expected) != loaded[name]
            if observed != expected or expected not in '01':
                wrong.append(f'{name} {observed} not {expected}')
        misses += len(wrong)
        verdict = 'PASS' if not wrong else 'FAIL'
        detail = f'misses {len(wrong)}, first {wrong[0]}' if wrong else 'all match'
        print(f'{verdict} capture chain {chain["index"]:2d}  {length:4d} flops  {detail}')
    print(f'scan capture: {total - misses} of {total} flops match the RTL, {changed} changed by the capture clock')
    if changed == 0:
        print('FAIL capture: no flop changed, so the capture clock had no effect')
        return 1
    return misses


def main():
    parser = argparse.ArgumentParser(description='Scan shift simulation of the stitched netlist')
    commands = parser.add_subparsers(dest='command', required=True)
    build_parser = commands.add_parser('build')
    build_parser.add_argument('--netlist', required=True)
    build_parser.add_argument('--chains', required=True)
    build_parser.add_argument('--liberty', action='append', required=True)
    build_parser.add_argument('--out', required=True)
    build_parser.add_argument('--clock', default='clk_core')
    build_parser.add_argument('--reset', default='rst_n')
    build_parser.add_argument('--hold', action='append', default=None)
    build_parser.add_argument('--period', type=float, default=50.0)
    build_parser.add_argument('--scan-enable', default='scan_en')
    build_parser.add_argument('--idle-clock', action='append', default=[],
                              help='clock input held low, unused in test mode')
    build_parser.add_argument('--rtl', nargs='+', required=True)
    build_parser.add_argument('--seed', type=int, default=1)
    check_parser = commands.add_parser('check')
    check_parser.add_argument('--chains', required=True)
    check_parser.add_argument('--log', required=True)
    check_parser.add_argument('--status', type=int, default=0)
    check_parser.add_argument('--reference-log', required=True)
    check_parser.add_argument('--reference-status', type=int, default=0)
    check_parser.add_argument('--seed', type=int, default=1)
    check_parser.add_argument('--flip-expected', action='append', default=[],
                              help='flop whose expected capture is inverted, to see the check fail')
    options = parser.parse_args()
    if options.command == 'build' and options.hold is None:
        options.hold = ['test_mode', 'scan_en']
    try:
        if options.command == 'build':
            build(options)
            return 0
        return check(options)
    except (ReadError, OSError, ValueError) as error:
        print(f'FAIL scan shift: {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
