#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py  Functional patch from revision B's cones
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import os
import random
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get('PDK_ROOT', '/opt/pdk')) / 'ihp-sg13g2' / 'libs.ref'
LIBERTY = [
    KIT / 'sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib',
    KIT / 'sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib',
    KIT / 'sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib',
    KIT / 'sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib',
]

PREFIX = 'eco_b_'
ECO_PREFIXES = ('eco_b_', 'mend_')
TITLE = 'revision B patch'
NOT_DATA = ('RESET_B', 'SET_B', 'SCE', 'SCD')
GENERATED = re.compile(r'_\d+_$')
CONSTANT = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}

# Endpoints that the RTL change reaches by design. Only those whose function
# differs from the database are patched, like every other endpoint, but the
# report lists the ones left alone. '*' is the only wildcard, and 'data' means
# every input but clocks, asynchronous resets and scan.
TOUCHED = [
    ('u_core.u_buffer_ctrl.g_buffer[*].*', 'data'),
    ('u_core.u_buffer_ctrl.write_data*', 'data'),
    ('u_core.u_buffer_ctrl.g_buffer[*].u_gate.u_cell', 'GATE'),
    ('u_core.u_clock_ctrl.u_buffer_gate.u_cell', 'GATE'),
    ('u_core.u_config_regs.resp_rdata*', 'data'),
    ('u_core.u_reject_regs.*', 'data'),
]


def wildcard(pattern):
    return re.compile('.*'.join(re.escape(part) for part in pattern.split('*')) + '$')


# ============================================================================
# Liberty
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.sequential = False
        self.buses = {}

    @property
    def combinational(self):
        return not self.sequential and bool(self.outputs) and \
            all(pin in self.functions for pin in self.outputs)

    @property
    def inverter(self):
        return self.combinational and len(self.inputs) == 1 and len(self.outputs) == 1 and \
            self.functions[self.outputs[0]].replace(' ', '') in (f'!({self.inputs[0]})', f'!{self.inputs[0]}')

    @property
    def buffer(self):
        return self.combinational and len(self.inputs) == 1 and len(self.outputs) == 1 and \
            self.functions[self.outputs[0]].strip() == self.inputs[0]


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;', re.S)


def read_liberty(paths):
    cells = {}
    for path in paths:
        types = {}
        stack = []
        cell = pin = bus = None
        kind = None
        for match in LIBERTY_TOKEN.finditer(Path(path).read_text()):
            text = match.group(0)
            if text.startswith('/*'):
                continue
            if match.group(1):
                group, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((group, name))
                if any(outer == 'test_cell' for outer, _ in stack):
                    continue
                if group == 'cell':
                    cell = cells.setdefault(name, Cell(name))
                elif group == 'type':
                    kind = types.setdefault(name, {})
                elif cell and group == 'bus':
                    bus = name
                    pin = ('bus', name)
                elif cell and group == 'pin' and bus is None:
                    pin = ('pin', name)
                elif cell and group in ('ff', 'latch', 'statetable'):
                    cell.sequential = True
            elif text == '}':
                if not stack:
                    continue
                group, name = stack.pop()
                if any(outer == 'test_cell' for outer, _ in stack) or group == 'test_cell':
                    continue
                if group == 'cell':
                    cell = None
                elif group == 'bus':
                    bus = None
                    pin = None
                elif group == 'pin' and bus is None:
                    pin = None
                elif group == 'type':
                    kind = None
            elif not any(outer == 'test_cell' for outer, _ in stack):
                key, value = match.group(3), match.group(4).strip().strip('"')
                if kind is not None and key in ('bit_from', 'bit_to'):
                    kind[key] = int(value)
                if cell is None:
                    continue
                if key == 'clock_gating_integrated_cell':
                    cell.sequential = True
                if pin is None:
                    continue
                label, name = pin
                if label == 'bus' and key == 'bus_type':
                    bits = types.get(value, {})
                    high, low = bits.get('bit_from', 0), bits.get('bit_to', 0)
                    step = -1 if high >= low else 1
                    cell.buses[name] = [f'{name}[{index}]' for index in range(high, low + step, step)]
                elif key == 'direction':
                    names = cell.buses.get(name, [name]) if label == 'bus' else [name]
                    if value == 'output':
                        cell.outputs.extend(names)
                    elif value in ('input', 'inout'):
                        cell.inputs.extend(names)
                elif key == 'function' and label == 'pin':
                    cell.functions[name] = value
                elif key == 'clock' and value == 'true':
                    cell.clocks.add(name)
    return cells


# ============================================================================
# Netlist
# ============================================================================

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.library = cells
        self.instances = {}
        self.ports = {}
        self.ranges = {}
        self.unknown = set()
        self.parse(Path(path).read_text())
        self.index()

    def parse(self, text):
        text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
        text = re.sub(r'//[^\n]*', ' ', text)
        tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            escaped, word, number, mark = match.groups()
            if escaped is not None:
                tokens.append(('id', escaped))
            elif word is not None:
                tokens.append(('id', word) if word not in ('module', 'endmodule', 'input', 'output',
                                                           'inout', 'wire', 'assign', 'supply0', 'supply1')
                              else ('kw', word))
            elif number is not None:
                tokens.append(('num', number))
            else:
                tokens.append(('mark', mark))
        self.tokens = tokens
        position = 0
        while position < len(tokens):
            kind, value = tokens[position]
            if kind == 'kw' and value == 'module':
                position = self.skip_to(position, ';') + 1
            elif kind == 'kw' and value in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1'):
                position = self.declaration(position)
            elif kind == 'kw' and value == 'endmodule':
                break
            elif kind == 'kw' and value == 'assign':
                raise SystemExit(f'{self.path}: assign statements are not handled')
            elif kind == 'id':
                position = self.instance(position)
            else:
                position += 1
        del self.tokens

    def skip_to(self, position, mark):
        while self.tokens[position] != ('mark', mark):
            position += 1
        return position

    def declaration(self, position):
        direction = self.tokens[position][1]
        position += 1
        bits = None
        if self.tokens[position] == ('mark', '['):
            high = int(self.tokens[position + 1][1])
            low = int(self.tokens[position + 3][1])
            bits = (high, low)
            position += 5
        while self.tokens[position] != ('mark', ';'):
            kind, value = self.tokens[position]
            if kind == 'id':
                if bits:
                    self.ranges[value] = bits
                if direction in ('input', 'output', 'inout'):
                    for bit in self.expand(value):
                        self.ports[bit] = direction
            position += 1
        return position + 1

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f'{name}[{index}]' for index in range(high, low + step, step)]

    def expression(self, position):
        # Returns the bits of one connection, most significant first.
        bits = []
        kind, value = self.tokens[position]
        if (kind, value) == ('mark', '{'):
            position += 1
            while self.tokens[position] != ('mark', '}'):
                if self.tokens[position] == ('mark', ','):
                    position += 1
                    continue
                part, position = self.expression(position)
                bits.extend(part)
            return bits, position + 1
        if kind == 'num':
            if "'" in value:
                width, digits = value.split("'")
                base = digits[0].lower()
                number = int(digits[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10, 'o': 8}[base])
                width = int(width)
                return [f"1'b{(number >> shift) & 1}" for shift in range(width - 1, -1, -1)], position + 1
            return [value], position + 1
        if kind == 'id':
            if self.tokens[position + 1] == ('mark', '['):
                index = self.tokens[position + 2][1]
                if self.tokens[position + 3] == ('mark', ':'):
                    high, low = int(index), int(self.tokens[position + 4][1])
                    step = -1 if high >= low else 1
                    return [f'{value}[{bit}]' for bit in range(high, low + step, step)], position + 6
                return [f'{value}[{index}]'], position + 4
            return self.expand(value), position + 1
        raise SystemExit(f'{self.path}: unexpected {value!r} in a connection')

    def instance(self, position):
        master = self.tokens[position][1]
        name = self.tokens[position + 1][1]
        position += 2
        if self.tokens[position] == ('mark', '#'):
            raise SystemExit(f'{self.path}: parameters on {name} are not handled')
        assert self.tokens[position] == ('mark', '('), (self.path, name)
        position += 1
        pins = {}
        cell = self.library.get(master)
        if cell is None:
            self.unknown.add(master)
        while self.tokens[position] != ('mark', ')'):
            if self.tokens[position] == ('mark', ','):
                position += 1
                continue
            assert self.tokens[position] == ('mark', '.'), (self.path, name, self.tokens[position])
            pin = self.tokens[position + 1][1]
            position += 3
            if self.tokens[position] == ('mark', ')'):
                position += 1
                continue
            bits, position = self.expression(position)
            position += 1
            names = cell.buses.get(pin, [pin]) if cell else [pin]
            if len(names) != len(bits):
                names = [pin] if len(bits) == 1 else [f'{pin}[{index}]' for index in range(len(bits) - 1, -1, -1)]
            for pin_bit, net in zip(names, bits):
                pins[pin_bit] = net
        self.instances[name] = (master, pins)
        return self.skip_to(position, ';') + 1

    def index(self):
        self.driver = {}
        self.loads = {}
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
            else:
                self.loads.setdefault(port, set()).add(('port', port))
        for name, (master, pins) in self.instances.items():
            cell = self.library.get(master)
            outputs = set(cell.outputs) if cell else set()
            for pin, net in pins.items():
                if net in CONSTANT:
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, set()).add((name, pin))

    def cell(self, name):
        return self.library.get(self.instances[name][0])


# ============================================================================
# Cones
# ============================================================================

class Boundary:
    """Cells that both netlists and the database share by name."""

    def __init__(self, library):
        self.library = library

    def __call__(self, netlist, name):
        master = netlist.instances[name][0]
        cell = self.library.get(master)
        if cell is None or not cell.combinational:
            return True
        return not GENERATED.fullmatch(name) and not name.startswith(ECO_PREFIXES + (PREFIX,))


def endpoints(netlist, boundary):
    points = []
    for name, (master, pins) in netlist.instances.items():
        if not boundary(netlist, name):
            continue
        cell = netlist.library.get(master)
        if cell is None:
            continue
        for pin in cell.inputs:
            if pin in pins:
                points.append((name, pin))
    return points


def signatures(netlist, boundary):
    """Structural hash of every net's fan-in cone.

    Buffers and inverter pairs are transparent and cell sizes do not count,
    so that the cones of the routed database compare with synthesis.
    """
    memo = {}

    def leaf(net):
        if net in CONSTANT:
            return f'const {CONSTANT[net]}'
        source = netlist.driver.get(net)
        if source is None:
            return 'undriven'
        if source[0] == 'port':
            return f'port {source[1]}'
        name, pin = source
        if boundary(netlist, name):
            return f'pin {name}/{pin}'
        return None

    def solve(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            found = leaf(net)
            if found is not None:
                memo[net] = found
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            master, pins = netlist.instances[name]
            cell = netlist.library[master]
            waiting = [pins[input_pin] for input_pin in cell.inputs
                       if input_pin in pins and pins[input_pin] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            if cell.buffer:
                memo[net] = memo[pins[cell.inputs[0]]]
            elif cell.inverter:
                inner = memo[pins[cell.inputs[0]]]
                memo[net] = inner[4:] if inner.startswith('not ') else f'not {inner}'
            else:
                parts = [cell.functions[pin]] + [f'{input_pin}={memo.get(pins.get(input_pin), "open")}'
                                                 for input_pin in cell.inputs]
                memo[net] = hashlib.md5('|'.join(parts).encode()).hexdigest()
            stack.pop()
        return memo[start]

    return solve


# Scan and test muxes are held in functional mode, as the equivalence check
# holds them.
FUNCTIONAL = {'test_mode': 0, 'scan_en': 0}
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!*+&|^()'])")


def compile_function(text, symbolic=False):
    words = [word for word in FUNCTION_TOKEN.findall(text)]
    out = []
    previous = None
    for word in words:
        operand_start = word not in ('*', '+', '&', '|', '^', ')', "'")
        if previous is not None and operand_start and previous not in ('!', '*', '+', '&', '|', '^', '('):
            out.append('&')
        if word == "'":
            out[-1:] = [f'~({out[-1]})']
        elif word in ('!',):
            out.append('~')
        elif word in ('*', '&'):
            out.append('&')
        elif word in ('+', '|'):
            out.append('|')
        elif word in ('^', '(', ')'):
            out.append(word)
        elif word == '0':
            out.append('0')
        elif word == '1':
            out.append('MASK')
        else:
            out.append(f'values[{word!r}]')
        previous = word
    if symbolic:
        return eval(f'lambda values, MASK: ({" ".join(out)}) & MASK', {})
    return eval(f'lambda values: ({" ".join(out)}) & MASK', {'MASK': MASK})


# Ring addresses of the screen
# Uniform request addresses almost never decode to one register, so three
# patterns in four carry an address of the register map (top registers,
# channel registers with offsets 0 and 12 first, table words, and channel
# addresses with one bit flipped to exercise the decoders).
ADDRESS_LEAF = re.compile(r'pin u_core\.u_ring_if\.frame\[(\d+)\][^/]*/Q$')
ADDRESS_LOW = 32
ADDRESS_BITS = 15
CHANNEL_BASE = 0x0100
TABLE_BASE = 0x1000
TOP_REGISTERS = range(8)
CHANNEL_OFFSETS = (0, 12)


def address_patterns():
    rng = random.Random('ring address')
    forced = set_bits = 0
    for pattern in range(PATTERNS):
        kind = rng.randrange(8)
        if kind < 2:
            continue
        if kind == 2:
            address = rng.choice(TOP_REGISTERS)
        elif kind == 3:
            address = TABLE_BASE | rng.getrandbits(9)
        else:
            offset = rng.choice(CHANNEL_OFFSETS) if kind < 7 else rng.getrandbits(4)
            address = CHANNEL_BASE | rng.getrandbits(3) << 4 | offset
            if kind == 6:
                address ^= 1 << rng.randrange(ADDRESS_BITS)
        forced |= 1 << pattern
        set_bits |= sum(((address >> bit) & 1) << (bit * PATTERNS) for bit in range(ADDRESS_BITS)) << pattern
    return forced, set_bits


ADDRESS_FORCED, ADDRESS_SET = address_patterns()


# A quarter of the patterns set each leaf with probability 1/8 and a quarter
# with 7/8, so that counters meet their ends and pointers meet each other.
SPARSE = sum(1 << pattern for pattern in range(1, PATTERNS, 4))
DENSE = sum(1 << pattern for pattern in range(2, PATTERNS, 4))


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
    rng = random.Random(seed)
    value, first, second = (rng.getrandbits(PATTERNS) for _ in range(3))
    value = value & ~(SPARSE | DENSE) | value & first & second & SPARSE | (value | first | second) & DENSE
    match = ADDRESS_LEAF.match(key)
    if match and 0 <= int(match.group(1)) - ADDRESS_LOW < ADDRESS_BITS:
        bit = int(match.group(1)) - ADDRESS_LOW
        value = value & ~ADDRESS_FORCED | (ADDRESS_SET >> (bit * PATTERNS)) & MASK
    return value


def simulation(netlist, boundary):
    """Values of every net under random values of the cones' leaves."""
    memo = {}
    compiled = {}

    def leaf(net):
        while True:
            if net in CONSTANT:
                return MASK if CONSTANT[net] else 0
            source = netlist.driver.get(net)
            if source is None:
                return 0
            if source[0] == 'port':
                if source[1] in FUNCTIONAL:
                    return MASK if FUNCTIONAL[source[1]] else 0
                return leaf_value(f'port {source[1]}')
            name, pin = source
            cell = netlist.cell(name)
            if cell is not None and cell.buffer and netlist.instances[name][0].startswith('sg13g2_IOPad'):
                net = netlist.instances[name][1].get(cell.inputs[0])
                continue
            if boundary(netlist, name):
                if pin == 'Q_N' and cell is not None and cell.sequential:
                    return MASK ^ leaf_value(f'pin {name}/Q')
                return leaf_value(f'pin {name}/{pin}')
            return None

    def solve(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            found = leaf(net)
            if found is not None:
                memo[net] = found
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            master, pins = netlist.instances[name]
            cell = netlist.library[master]
            waiting = [pins[input_pin] for input_pin in cell.inputs
                       if input_pin in pins and pins[input_pin] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(cell.functions[pin])
            values = {input_pin: memo.get(pins.get(input_pin), 0) for input_pin in cell.inputs}
            memo[net] = compiled[key](values)
            stack.pop()
        return memo[start]

    return solve


# ============================================================================
# Exact check
# ============================================================================

# Decision diagrams settle what the random screen suggests, one endpoint at a
# time. A cone whose diagram outgrows the limit counts as changed.
NODE_LIMIT = 400000
SMALL_LIMIT = 3000


class TooLarge(Exception):
    pass


class Diagram:
    def __init__(self, order, limit):
        self.limit = limit
        self.level = {key: index for index, key in enumerate(order)}
        self.nodes = [(len(order), 0, 0), (len(order), 1, 1)]
        self.unique = {}
        self.cache = {}

    def var(self, key):
        return self.make(self.level[key], 0, 1)

    def make(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        node = self.unique.get(key)
        if node is None:
            if len(self.nodes) > self.limit:
                raise TooLarge()
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def apply(self, operator, left, right):
        if operator == '&':
            if left == 0 or right == 0:
                return 0
            if left == 1:
                return right
            if right == 1 or left == right:
                return left
        elif operator == '|':
            if left == 1 or right == 1:
                return 1
            if left == 0:
                return right
            if right == 0 or left == right:
                return left
        elif operator == '^':
            if left == 0:
                return right
            if right == 0:
                return left
            if left == right:
                return 0
        if left > right:
            left, right = right, left
        key = (operator, left, right)
        found = self.cache.get(key)
        if found is not None:
            return found
        level_left, low_left, high_left = self.nodes[left]
        level_right, low_right, high_right = self.nodes[right]
        level = min(level_left, level_right)
        if level_left != level:
            low_left = high_left = left
        if level_right != level:
            low_right = high_right = right
        result = self.make(level, self.apply(operator, low_left, low_right),
                           self.apply(operator, high_left, high_right))
        self.cache[key] = result
        return result


class Edge:
    __slots__ = ('diagram', 'node')

    def __init__(self, diagram, node):
        self.diagram = diagram
        self.node = node

    def other(self, value):
        if isinstance(value, Edge):
            return value.node
        return 1 if value else 0

    def __and__(self, value):
        return Edge(self.diagram, self.diagram.apply('&', self.node, self.other(value)))

    def __or__(self, value):
        return Edge(self.diagram, self.diagram.apply('|', self.node, self.other(value)))

    def __xor__(self, value):
        return Edge(self.diagram, self.diagram.apply('^', self.node, self.other(value)))

    __rand__, __ror__, __rxor__ = __and__, __or__, __xor__

    def __invert__(self):
        return Edge(self.diagram, self.diagram.apply('^', self.node, 1))


class Exact:
    """Diagrams of nets in several netlists over shared cone leaves."""

    def __init__(self, sides):
        self.sides = sides
        self.compiled = {}

    def leaf(self, netlist, boundary, net):
        while True:
            if net in CONSTANT:
                return ('const', CONSTANT[net])
            source = netlist.driver.get(net)
            if source is None:
                return ('const', 0)
            if source[0] == 'port':
                if source[1] in FUNCTIONAL:
                    return ('const', FUNCTIONAL[source[1]])
                return ('var', f'port {source[1]}', 0)
            name, pin = source
            cell = netlist.cell(name)
            if cell is not None and cell.buffer and netlist.instances[name][0].startswith('sg13g2_IOPad'):
                net = netlist.instances[name][1].get(cell.inputs[0])
                continue
            if boundary(netlist, name):
                if pin == 'Q_N' and cell is not None and cell.sequential:
                    return ('var', f'pin {name}/Q', 1)
                return ('var', f'pin {name}/{pin}', 0)
            return None

    def leaves(self, items):
        count = {}
        for side, net in items:
            netlist, boundary = self.sides[side]
            seen, work = set(), [net]
            while work:
                current = work.pop()
                if current in seen:
                    continue
                seen.add(current)
                found = self.leaf(netlist, boundary, current)
                if found is not None:
                    if found[0] == 'var':
                        count[found[1]] = count.get(found[1], 0) + 1
                    continue
                master, pins = netlist.instances[netlist.driver[current][0]]
                for pin in netlist.library[master].inputs:
                    if pin in pins:
                        work.append(pins[pin])
                        found = self.leaf(netlist, boundary, pins[pin])
                        if found is not None and found[0] == 'var':
                            count[found[1]] = count.get(found[1], 0) + 1
        return sorted(count, key=lambda key: (-count[key], key))

    def diagrams(self, items, limit=NODE_LIMIT):
        """Nodes of every (side, net), or None when a diagram grows too large."""
        diagram = Diagram(self.leaves(items), limit)
        try:
            return diagram, [self.build(diagram, side, net) for side, net in items]
        except (TooLarge, RecursionError):
            return diagram, None

    def build(self, diagram, side, start):
        netlist, boundary = self.sides[side]
        memo = {}
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            found = self.leaf(netlist, boundary, net)
            if found is not None:
                if found[0] == 'const':
                    memo[net] = found[1]
                else:
                    node = diagram.var(found[1])
                    memo[net] = diagram.apply('^', node, 1) if found[2] else node
                stack.pop()
                continue
            name, pin = netlist.driver[net]
            master, pins = netlist.instances[name]
            cell = netlist.library[master]
            waiting = [pins[input_pin] for input_pin in cell.inputs
                       if input_pin in pins and pins[input_pin] not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(cell.functions[pin], symbolic=True)
            values = {input_pin: Edge(diagram, memo.get(pins.get(input_pin), 0)) for input_pin in cell.inputs}
            result = self.compiled[key](values, Edge(diagram, 1))
            memo[net] = result.node if isinstance(result, Edge) else (1 if result else 0)
            stack.pop()
        return memo[start]


# ============================================================================
# Patch
# ============================================================================

class Patch:
    def __init__(self, new, boundary, cone=None, reusable=None):
        self.new = new
        self.boundary = boundary
        self.cone = cone
        self.reusable = reusable or {}
        self.reused = set()
        self.sources = {}
        self.added = []
        self.nets = []
        self.connections = []
        self.count = 0

    def fresh(self, kind):
        self.count += 1
        return f'{PREFIX}{kind}{self.count}'

    def source(self, net, reuse_root=True):
        """Database reference for a net of revision B, copying its cone."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.sources:
                stack.pop()
                continue
            if current in CONSTANT:
                self.sources[current] = self.tie(CONSTANT[current])
                stack.pop()
                continue
            driver = self.new.driver.get(current)
            if driver is None:
                raise SystemExit(f'net {current} of the new netlist has no driver')
            if driver[0] == 'port':
                self.sources[current] = ('port', driver[1])
                stack.pop()
                continue
            name, pin = driver
            if self.boundary(self.new, name):
                self.sources[current] = ('pin', name, pin)
                stack.pop()
                continue
            if self.cone and (reuse_root or current != net):
                match = self.reusable.get(self.cone(current))
                if match is not None:
                    self.sources[current] = ('db', match)
                    self.reused.add(match)
                    stack.pop()
                    continue
            master, pins = self.new.instances[name]
            cell = self.new.library[master]
            waiting = [pins[input_pin] for input_pin in cell.inputs
                       if input_pin in pins and pins[input_pin] not in self.sources]
            if waiting:
                stack.extend(waiting)
                continue
            if cell.buffer:
                self.sources[current] = self.sources[pins[cell.inputs[0]]]
                stack.pop()
                continue
            gate = self.fresh('')
            self.added.append((gate, master, name))
            for input_pin in cell.inputs:
                if input_pin in pins:
                    self.connections.append((gate, input_pin, self.sources[pins[input_pin]]))
            for output_pin in cell.outputs:
                if output_pin in pins:
                    wire = self.fresh('net')
                    self.nets.append(wire)
                    self.connections.append((gate, output_pin, ('net', wire)))
                    self.sources[pins[output_pin]] = ('net', wire)
            stack.pop()
        return self.sources[net]

    def gate(self, master, inputs, output):
        name = self.fresh('')
        self.added.append((name, master, 'last stage'))
        for pin, source in inputs.items():
            self.connections.append((name, pin, source))
        wire = self.fresh('net')
        self.nets.append(wire)
        self.connections.append((name, output, ('net', wire)))
        return ('net', wire)

    def tie(self, value):
        gate = self.fresh('tie')
        wire = self.fresh('net')
        master = 'sg13g2_tiehi' if value else 'sg13g2_tielo'
        pin = 'L_HI' if value else 'L_LO'
        self.added.append((gate, master, f"1'b{value}"))
        self.nets.append(wire)
        self.connections.append((gate, pin, ('net', wire)))
        return ('net', wire)


# ============================================================================
# Last stage
# ============================================================================

# An endpoint whose new function is the old one with some states cleared or
# set keeps its routed cone: D' = (D & ~clear) | set. Each term is a net of
# revision B, its complement, or the AND of two of them, chosen on the screen's
# patterns and copied as a cone. A choice that the exact check rejects falls
# back to copying the endpoint's whole cone.
PAIR_WIDTH = 60
PAIR_DEPTH = 600
COST_CAP = 1 << 20


class LastStage:
    def __init__(self, new, boundary, cone, reusable, value, patched):
        self.new = new
        self.boundary = boundary
        self.cone = cone
        self.reusable = reusable
        self.value = value
        self.estimates = {}
        pool = set()
        for name, pin in patched:
            pool |= self.fan_in(new.instances[name][1][pin])
        self.pool = sorted(pool)

    def stop(self, net):
        driver = self.new.driver.get(net)
        if net in CONSTANT or driver is None or driver[0] == 'port' or self.boundary(self.new, driver[0]):
            return True
        return self.cone(net) in self.reusable

    def fan_in(self, net):
        seen, work = set(), [net]
        while work:
            current = work.pop()
            if current in seen or current in CONSTANT:
                continue
            seen.add(current)
            driver = self.new.driver.get(current)
            if driver is None or driver[0] == 'port' or self.boundary(self.new, driver[0]):
                continue
            master, pins = self.new.instances[driver[0]]
            work.extend(pins[pin] for pin in self.new.library[master].inputs if pin in pins)
        return seen

    def gates(self, nets):
        found, seen, work = set(), set(), list(nets)
        while work:
            current = work.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.stop(current):
                continue
            name = self.new.driver[current][0]
            master, pins = self.new.instances[name]
            cell = self.new.library[master]
            if not cell.buffer:
                found.add(name)
            work.extend(pins[pin] for pin in cell.inputs if pin in pins)
        return found

    def estimate(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.estimates:
                stack.pop()
                continue
            if self.stop(current):
                self.estimates[current] = 0
                stack.pop()
                continue
            master, pins = self.new.instances[self.new.driver[current][0]]
            cell = self.new.library[master]
            inputs = [pins[pin] for pin in cell.inputs if pin in pins]
            waiting = [item for item in inputs if item not in self.estimates]
            if waiting:
                stack.extend(waiting)
                continue
            total = sum(self.estimates[item] for item in inputs) + (0 if cell.buffer else 1)
            self.estimates[current] = min(total, COST_CAP)
            stack.pop()
        return self.estimates[net]

    def cover(self, lower, upper, budget):
        """Cheapest term T with lower <= T <= upper on every pattern."""
        if not lower:
            return None, 0
        best, best_cost = None, budget
        wide = []
        for net in self.pool:
            value = self.value(net)
            for polarity, bits in ((1, value), (0, MASK ^ value)):
                if lower & ~bits:
                    continue
                cost = self.estimate(net) + (1 - polarity)
                if cost >= budget:
                    continue
                if not bits & ~upper and cost < best_cost:
                    best, best_cost = ('one', net, polarity), cost
                wide.append((cost, net, polarity, bits))
        wide.sort(key=lambda item: item[:2])
        for first in range(min(len(wide), PAIR_WIDTH)):
            cost_a, net_a, polarity_a, bits_a = wide[first]
            for second in range(first + 1, min(len(wide), PAIR_DEPTH)):
                cost_b, net_b, polarity_b, bits_b = wide[second]
                cost = cost_a + cost_b + 1
                if cost >= best_cost or net_a == net_b:
                    continue
                if not bits_a & bits_b & ~upper:
                    best, best_cost = ('and', (net_a, polarity_a), (net_b, polarity_b)), cost
        if best is None:
            return False, budget
        return best, best_cost

    def term_value(self, term):
        if term is None:
            return 0
        if term[0] == 'one':
            value = self.value(term[1])
            return value if term[2] else MASK ^ value
        value = MASK
        for net, polarity in term[1:]:
            value &= self.value(net) if polarity else MASK ^ self.value(net)
        return value

    def term_nets(self, term):
        if term is None:
            return []
        return [term[1]] if term[0] == 'one' else [net for net, _ in term[1:]]

    def plan(self, old, net):
        new = self.value(net)
        full = len(self.gates([net]))
        clear, cost_clear = self.cover(old & ~new, MASK ^ (old & new), full)
        if clear is False:
            return None
        remaining = new & ~(old & ~self.term_value(clear))
        extra, cost_set = self.cover(remaining, new, full - cost_clear)
        if extra is False:
            return None
        cells = len(self.gates(self.term_nets(clear) + self.term_nets(extra)))
        cells += sum(1 for term in (clear, extra) if term is not None and
                     (term[0] == 'and' or not term[2])) + (clear is not None) + (extra is not None)
        if cells >= full:
            return None
        if (old & ~self.term_value(clear)) | self.term_value(extra) != new:
            raise SystemExit(f'last stage of {net} does not reproduce it')
        return {'clear': clear, 'set': extra, 'cost': cells, 'full': full}

    def proved(self, exact, plan, current, net):
        terms = [plan['clear'], plan['set']]
        items = [('base', current), ('new', net)]
        for term in terms:
            items += [('new', item) for item in self.term_nets(term)]
        diagram, nodes = exact.diagrams(items)
        if nodes is None:
            return False
        value = dict(zip([item[1] for item in items[2:]], nodes[2:]))

        def node(term):
            if term is None:
                return 0
            result = 1
            for item, polarity in ([(term[1], term[2])] if term[0] == 'one' else term[1:]):
                result = diagram.apply('&', result, value[item] if polarity else diagram.apply('^', value[item], 1))
            return result

        kept = diagram.apply('&', nodes[0], diagram.apply('^', node(plan['clear']), 1))
        return diagram.apply('|', kept, node(plan['set'])) == nodes[1]

    def materialize(self, patch, term):
        if term[0] == 'one':
            source = patch.source(term[1])
            return source if term[2] else patch.gate('sg13g2_inv_1', {'A': source}, 'Y')
        (net_a, polarity_a), (net_b, polarity_b) = term[1:]
        if polarity_a and polarity_b:
            return patch.gate('sg13g2_and2_1', {'A': patch.source(net_a), 'B': patch.source(net_b)}, 'X')
        if not polarity_a and not polarity_b:
            return patch.gate('sg13g2_nor2_1', {'A': patch.source(net_a), 'B': patch.source(net_b)}, 'Y')
        positive, negative = (net_a, net_b) if polarity_a else (net_b, net_a)
        return patch.gate('sg13g2_nor2b_1', {'A': patch.source(negative), 'B_N': patch.source(positive)}, 'Y')

    def build(self, patch, plan, driver):
        current = ('port', driver[1]) if driver[0] == 'port' else ('pin', driver[0], driver[1])
        if plan['clear'] is not None:
            clear = self.materialize(patch, plan['clear'])
            current = patch.gate('sg13g2_nor2b_1', {'A': clear, 'B_N': current}, 'Y')
        if plan['set'] is not None:
            extra = self.materialize(patch, plan['set'])
            current = patch.gate('sg13g2_or2_1', {'A': current, 'B': extra}, 'X')
        return current


def fan_out(netlist, boundary, names):
    """Nets that the outputs of the named cells reach through gates."""
    reached, work = set(), []
    for name in names:
        master, pins = netlist.instances[name]
        work += [pins[pin] for pin in netlist.library[master].outputs if pin in pins]
    while work:
        net = work.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, _ in netlist.loads.get(net, ()):
            if name == 'port' or boundary(netlist, name):
                continue
            master, pins = netlist.instances[name]
            work += [pins[pin] for pin in netlist.library[master].outputs if pin in pins]
    return reached


def describe(term):
    if term is None:
        return None
    if term[0] == 'one':
        return term[1] if term[2] else f'~{term[1]}'
    return ' & '.join(net if polarity else f'~{net}' for net, polarity in term[1:])


def sweep(base, start, kept, removed_endpoints, in_use):
    """Cells of the database that drive nothing once the endpoints move."""
    loads = {net: set(pins) for net, pins in base.loads.items()}
    for name, pin, net in removed_endpoints:
        loads.get(net, set()).discard((name, pin))
    gone = set()

    def antenna(name):
        return name != 'port' and base.instances[name][0].startswith('sg13g2_antenna')

    def live(net):
        if net in in_use:
            return True
        return [load for load in loads.get(net, ()) if load[0] not in gone and not antenna(load[0])]

    def sweepable(name):
        cell = base.cell(name)
        return cell is not None and cell.combinational and name not in kept

    removed = []
    nets = set()
    work = list(start)
    while work:
        net = work.pop()
        if net in base.ports or net in CONSTANT or live(net):
            continue
        nets.add(net)
        source = base.driver.get(net)
        if source is None or source[0] == 'port' or source[0] in gone or not sweepable(source[0]):
            continue
        name = source[0]
        master, pins = base.instances[name]
        cell = base.library[master]
        if any(live(pins[output]) for output in cell.outputs if output in pins):
            continue
        gone.add(name)
        removed.append((name, master))
        for input_pin in cell.inputs:
            if input_pin in pins:
                loads.get(pins[input_pin], set()).discard((name, input_pin))
                work.append(pins[input_pin])
    for net in sorted(nets):
        for load in sorted(base.loads.get(net, ())):
            if antenna(load[0]) and load[0] not in gone:
                gone.add(load[0])
                removed.append((load[0], base.instances[load[0]][0]))
    return removed, nets


# ============================================================================
# Output
# ============================================================================

def brace(text):
    if re.search(r'[{}\n]|\\$', text):
        raise SystemExit(f'name {text!r} cannot be written in braces')
    return '{' + text + '}'


def database_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def reference(source):
    kind = source[0]
    if kind in ('net', 'db'):
        return f'[{PREFIX}net {brace(source[1])}]'
    if kind == 'port':
        return f'[{PREFIX}port {brace(source[1])}]'
    return f'[{PREFIX}pin_net {brace(source[1])} {brace(source[2])}]'


PROCS = r'''set eco_b_block [ord::get_db_block]
set eco_b_touched {}
set eco_b_held_nets {}

proc eco_b_inst {name} {
    set inst [$::eco_b_block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::eco_b_block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} { error "ECO: no instance $name" }
    return $inst
}

proc eco_b_touch {net} {
    lappend ::eco_b_touched [$net getName]
}

proc eco_b_net {name} {
    set net [$::eco_b_block findNet $name]
    if {$net eq "NULL"} { error "ECO: no net $name" }
    return $net
}

proc eco_b_make_net {name} {
    if {[$::eco_b_block findNet $name] ne "NULL"} { error "ECO: net $name exists" }
    set net [odb::dbNet_create $::eco_b_block $name]
    $net setSigType SIGNAL
    eco_b_touch $net
}

proc eco_b_make_instance {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "ECO: no master $master" }
    if {[$::eco_b_block findInst $name] ne "NULL"} { error "ECO: instance $name exists" }
    odb::dbInst_create $::eco_b_block $cell $name
}

proc eco_b_port {name} {
    set port [$::eco_b_block findBTerm $name]
    if {$port eq "NULL"} { error "ECO: no port $name" }
    return [$port getNet]
}

# A source pin that drove nothing gets a net of its own.
proc eco_b_pin_net {inst pin} {
    set iterm [[eco_b_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: no pin $inst/$pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::eco_b_block "eco_b_source_[incr ::eco_b_sources]"]
        $net setSigType SIGNAL
        $iterm connect $net
    }
    eco_b_touch $net
    return $net
}

# Held nets and cells (reset trees, clock gates) are released for the edit
# alone, because the database refuses to change their pins otherwise.
proc eco_b_connect {inst pin net} {
    set cell [eco_b_inst $inst]
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: no pin $inst/$pin" }
    set held_cell [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_b_touch $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    if {$held} { lappend ::eco_b_held_nets [$net getName] }
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    $cell setDoNotTouch $held_cell
    eco_b_touch $net
}

proc eco_b_delete {name} {
    set inst [eco_b_inst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            eco_b_touch $net
            $net setDoNotTouch 0
        }
    }
    odb::dbInst_destroy $inst
}

# Nets left without any pin or port are removed with their wires.
proc eco_b_clean {} {
    set removed 0
    foreach name [lsort -unique $::eco_b_touched] {
        set net [$::eco_b_block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            incr removed
        }
    }
    set live {}
    foreach name [lsort -unique $::eco_b_touched] {
        if {[$::eco_b_block findNet $name] ne "NULL"} { lappend live $name }
    }
    set ::eco_b_touched $live
    return $removed
}
'''


def write_tcl(path, patch, endpoint_edits, removed, new_boundary):
    rule = '# ' + '=' * 76
    lines = ['# ' + '-' * 76, f'# {path.name}  Network edits of the {TITLE}', '# ' + '-' * 76, '']
    lines.append(PROCS.replace('eco_b_', PREFIX))
    lines += [rule, '# New cells', rule, '']
    for name, master in new_boundary:
        lines.append(f'{PREFIX}make_instance {brace(database_name(name))} {master}')
    for gate, master, _ in patch.added:
        lines.append(f'{PREFIX}make_instance {gate} {master}')
    lines.append('')
    for wire in patch.nets:
        lines.append(f'{PREFIX}make_net {wire}')
    lines += ['', rule, '# Cones', rule, '']
    for gate, pin, source in patch.connections:
        lines.append(f'{PREFIX}connect {gate} {pin} {reference(source)}')
    lines += ['', rule, '# Endpoints', rule, '']
    for name, pin, source in endpoint_edits:
        lines.append(f'{PREFIX}connect {brace(name)} {brace(pin)} {reference(source)}')
    lines += ['', rule, '# Swept cells', rule, '']
    for name, master in removed:
        lines.append(f'{PREFIX}delete {brace(name)}')
    lines += ['', f'set {PREFIX}removed_nets [{PREFIX}clean]',
              f'puts "ECO: [llength ${PREFIX}touched] touched nets, ${PREFIX}removed_nets nets removed"',
              f'if {{[llength ${PREFIX}held_nets]}} {{',
              f'    puts "ECO: new loads on held nets [lsort -unique ${PREFIX}held_nets]"',
              '}', '']
    path.write_text('\n'.join(lines))


# ============================================================================
# Main
# ============================================================================

CLEAR = []


def configure(args):
    global PREFIX, TITLE, TOUCHED, CLEAR
    PREFIX = args.prefix
    TITLE = args.title
    if args.touched:
        TOUCHED = [tuple(rule.rsplit('=', 1)) for rule in args.touched]
    for rule in args.clear or []:
        tail, term = rule.split('=', 1)
        factors = []
        for factor in term.split('&'):
            factor = factor.strip()
            factors.append((factor.lstrip('!'), 0 if factor.startswith('!') else 1))
        if not 1 <= len(factors) <= 2:
            raise SystemExit(f'--clear {rule}: one or two factors')
        CLEAR.append((tail, factors))


def given_clear(name, new):
    """Clear term of an endpoint that a --clear rule names, as nets of the new netlist."""
    for tail, factors in CLEAR:
        if not name.endswith(tail):
            continue
        prefix = name[:-len(tail)]
        nets = [(prefix + net, polarity) for net, polarity in factors]
        for net, _ in nets:
            if net not in new.driver:
                raise SystemExit(f'--clear: the new netlist has no net {net}')
        return ('one', nets[0][0], nets[0][1]) if len(nets) == 1 else ('and', *nets)
    return None


def main():
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description='Revision B patch for the routed database')
    parser.add_argument('--new-synth', required=True, help='revision B synthesized netlist')
    parser.add_argument('--old-synth', help='revision A synthesized netlist')
    parser.add_argument('--base', help='netlist of the routed revision A database')
    parser.add_argument('--out', help='output folder')
    parser.add_argument('--verify', help='patched database netlist to compare with revision B by simulation')
    parser.add_argument('--prefix', default=PREFIX, help='name prefix of new cells, nets and edit procedures')
    parser.add_argument('--touched', action='append', metavar='PATTERN=PINS',
                        help='endpoints that the change reaches by design, in place of the reject change\'s')
    parser.add_argument('--title', default=TITLE, help='name of the patch in the edit script\'s banner')
    parser.add_argument('--clear', action='append', metavar='TAIL=NET&!NET',
                        help='clear term of the endpoints whose name ends in TAIL, from nets of the new netlist '
                             'named after the same prefix; the equivalence check of the layout decides it')
    args = parser.parse_args()
    configure(args)
    if args.verify:
        return verify(args)
    if not (args.old_synth and args.base and args.out):
        parser.error('--old-synth, --base and --out are needed for a patch')
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    library = read_liberty(LIBERTY)
    old = Netlist(args.old_synth, library)
    new = Netlist(args.new_synth, library)
    base = Netlist(args.base, library)
    for netlist in (old, new):
        if netlist.unknown:
            raise SystemExit(f'{netlist.path}: cells without Liberty: {sorted(netlist.unknown)}')
    print(f'read {len(old.instances)} / {len(new.instances)} / {len(base.instances)} instances '
          f'(revision A, revision B, database)')
    if base.unknown:
        print(f'database cells without Liberty (kept, never swept): {sorted(base.unknown)}')
    boundary = Boundary(library)

    # endpoints
    # An endpoint is patched when its function of the cone leaves differs
    # between the database and revision B, under the same leaf values.
    old_cone = signatures(old, boundary)
    new_cone = signatures(new, boundary)
    new_value = simulation(new, boundary)
    kept = {name for netlist in (old, new) for name in netlist.instances if boundary(netlist, name)}

    def held(netlist, name):
        cell = netlist.cell(name)
        return cell is None or not cell.combinational or name in kept

    base_value = simulation(base, held)
    exact = Exact({'base': (base, held), 'new': (new, boundary)})
    reached = fan_out(new, boundary, {name for name in new.instances
                                      if boundary(new, name) and name not in old.instances})
    exact_counts = {'equal': 0, 'differ': 0, 'too large': 0, 'screen only': 0}
    touched_rules = [(wildcard(pattern), pins) for pattern, pins in TOUCHED]
    forced, structural, functional, added, skipped = [], [], [], [], []
    clock_moves = []
    for name, pin in endpoints(new, boundary):
        cell = new.cell(name)
        if name not in old.instances:
            added.append((name, pin))
            continue
        if name not in base.instances:
            raise SystemExit(f'{name} is not in the database')
        clock = pin in cell.clocks
        new_net = new.instances[name][1][pin]
        old_net = old.instances[name][1].get(pin)
        base_net = base.instances[name][1].get(pin)
        changed = old_net is None or new_cone(new_net) != old_cone(old_net)
        if clock:
            if changed:
                clock_moves.append((name, pin))
            continue
        if changed:
            structural.append((name, pin))
        differs = base_net is None or new_value(new_net) != base_value(base_net)
        scope = any(rule.match(name) and (pin == pins or pins == 'data' and pin not in NOT_DATA)
                    for rule, pins in touched_rules)
        # Cones that the change can reach must pass the exact check. Other
        # restructured cones get a small one, and keep the screen's verdict
        # when it is too small for them.
        if not differs and (scope or new_net in reached):
            _, nodes = exact.diagrams([('base', base_net), ('new', new_net)])
            differs = nodes is None or nodes[0] != nodes[1]
            exact_counts['too large' if nodes is None else 'differ' if differs else 'equal'] += 1
        elif not differs and changed:
            _, nodes = exact.diagrams([('base', base_net), ('new', new_net)], SMALL_LIMIT)
            if nodes is None:
                exact_counts['screen only'] += 1
            else:
                differs = nodes[0] != nodes[1]
                exact_counts['differ' if differs else 'equal'] += 1
        if differs:
            (forced if scope else functional).append((name, pin))
        elif scope:
            skipped.append((name, pin))
    dropped = sorted(name for name in old.instances if boundary(old, name) and name not in new.instances)
    for name in dropped:
        print(f'warning: {name} is gone from revision B and stays in the database')
    for name, pin in clock_moves:
        print(f'warning: clock pin {name}/{pin} has a new source, left as it is')

    new_boundary = sorted({name for name, _ in added})
    for name in new_boundary:
        if name in base.instances:
            raise SystemExit(f'{name} is new in revision B but exists in the database')
    for name in {name for name, _ in forced + functional}:
        if name not in base.instances:
            raise SystemExit(f'{name} is not in the database')

    # Nets of the database whose cone has the structure of a revision B net
    # are reused. Layout moves net names across its inverter pairs, so names
    # alone are no guide.
    base_cone = signatures(base, held)
    reusable = {}
    for net, source in sorted(base.driver.items()):
        if source[0] == 'port' or held(base, source[0]) or not re.fullmatch(r'\w+', net):
            continue
        if net.startswith('clknet') or base.instances[source[0]][0].startswith('sg13g2_tie'):
            continue
        signature = base_cone(net)
        if signature not in reusable or base.cell(base.driver[reusable[signature]][0]).buffer:
            reusable[signature] = net

    # cones
    patch = Patch(new, boundary, new_cone, reusable)
    stages = LastStage(new, boundary, new_cone, reusable, new_value, forced + functional)
    endpoint_edits = []
    granted = []
    old_nets = []
    removed_endpoints = []
    merged = []
    kept_nets = set()
    for name, pin in forced + functional:
        current = base.instances[name][1].get(pin)
        new_net = new.instances[name][1][pin]
        plan = None
        given = given_clear(name, new)
        if given is not None and (current is None or current in CONSTANT or current not in base.driver):
            raise SystemExit(f'{name}/{pin} has no routed driver to keep under its given clear term')
        if given is not None:
            plan = {'clear': given, 'set': None, 'cost': len(stages.gates(stages.term_nets(given))) + 2,
                    'full': len(stages.gates([new_net]))}
            print(f'last stage of {name}/{pin} given: clear {describe(given)}, left to the equivalence check')
            granted.append(f'{name}/{pin}')
        elif current is not None and current not in CONSTANT and current in base.driver:
            plan = stages.plan(base_value(current), new_net)
        if plan is not None and given is None and not stages.proved(exact, plan, current, new_net):
            print(f'last stage of {name}/{pin} not proved, cone copied')
            plan = None
        if plan is not None:
            source = stages.build(patch, plan, base.driver[current])
            endpoint_edits.append((name, pin, source))
            merged.append((name, pin, plan))
            kept_nets.add(current)
            continue
        source = patch.source(new_net)
        endpoint_edits.append((name, pin, source))
        if current is not None:
            old_nets.append(current)
            removed_endpoints.append((name, pin, current))
    for name in new_boundary:
        master, pins = new.instances[name]
        cell = library[master]
        for pin in cell.inputs:
            if pin in pins:
                endpoint_edits.append((name, pin, patch.source(pins[pin])))
    for source in list(patch.sources.values()):
        if source[0] == 'pin' and source[1] not in base.instances and source[1] not in new_boundary:
            raise SystemExit(f'source {source[1]}/{source[2]} is in neither database nor patch')

    # outputs of new registers are nets of the patch
    new_outputs = [(name, pin) for name, pin in new_boundary_outputs(new, new_boundary)]
    output_nets = {}
    for name, pin in new_outputs:
        wire = patch.fresh('net')
        patch.nets.append(wire)
        output_nets[(name, pin)] = wire
    patch.connections = [(gate, pin, ('net', output_nets[(source[1], source[2])])
                          if source[0] == 'pin' and (source[1], source[2]) in output_nets else source)
                         for gate, pin, source in patch.connections]
    endpoint_edits = [(name, pin, ('net', output_nets[(source[1], source[2])])
                       if source[0] == 'pin' and (source[1], source[2]) in output_nets else source)
                      for name, pin, source in endpoint_edits]
    for (name, pin), wire in output_nets.items():
        endpoint_edits.append((name, pin, ('net', wire)))

    in_use = set(patch.reused) | kept_nets
    for source in patch.sources.values():
        if source[0] == 'pin' and source[1] in base.instances:
            in_use.add(base.instances[source[1]][1].get(source[2]))
    removed, swept_nets = sweep(base, old_nets, kept, removed_endpoints, in_use)

    # outputs
    flops = [name for name in new_boundary if library[new.instances[name][0]].sequential]
    touched = set(swept_nets) | set(old_nets) | kept_nets
    for _, _, source in patch.connections + endpoint_edits:
        if source[0] == 'pin' and source[1] in base.instances:
            touched.add(base.instances[source[1]][1].get(source[2], f'{source[1]}/{source[2]}'))
        elif source[0] in ('port', 'db'):
            touched.add(source[1])
    touched.update(patch.nets)
    write_tcl(out / 'edits.tcl', patch, endpoint_edits, removed,
              [(name, new.instances[name][0]) for name in new_boundary])
    report = {
        'added_cells': [{'name': gate, 'master': master, 'from': origin} for gate, master, origin in patch.added]
        + [{'name': name, 'master': new.instances[name][0], 'from': name} for name in new_boundary],
        'added_flops': [{'name': name, 'master': new.instances[name][0]} for name in flops],
        'removed_cells': [{'name': name, 'master': master} for name, master in removed],
        'touched_nets': sorted(touched),
        'endpoints': {
            'touched': [f'{name}/{pin}' for name, pin in forced],
            'functional': [f'{name}/{pin}' for name, pin in functional],
            'structural': [f'{name}/{pin}' for name, pin in structural],
            'new': [f'{name}/{pin}' for name, pin in added],
            'unchanged_connection': [f'{name}/{pin}' for name, pin in skipped],
            'last_stage_given': granted,
            'last_stage': [{'endpoint': f'{name}/{pin}', 'clear': describe(plan['clear']),
                            'set': describe(plan['set']), 'cells': plan['cost'],
                            'full_copy_cells': plan['full']} for name, pin, plan in merged],
        },
        'gone_from_revision_b': dropped,
        'clock_pins_moved': [f'{name}/{pin}' for name, pin in clock_moves],
    }
    (out / 'edits.json').write_text(json.dumps(report, indent=1) + '\n')

    rows = [
        ('endpoints, touched by the change', len(forced)),
        ('endpoints, other function change', len(functional)),
        ('endpoints, new term at the last stage', len(merged)),
        ('  of these, with a given clear term', len(granted)),
        ('endpoints, structure changed (report)', len(structural)),
        ('exact checks, equal', exact_counts['equal']),
        ('exact checks, differ', exact_counts['differ']),
        ('exact checks, too large (patched)', exact_counts['too large']),
        ('restructured, random screen only', exact_counts['screen only']),
        ('nets of the database reused', len(patch.reused)),
        ('endpoints, on new cells', len(added)),
        ('endpoints in scope, function unchanged', len(skipped)),
        ('endpoint pins reconnected', len(endpoint_edits)),
        ('cells added (gates and ties)', len(patch.added)),
        ('cells added (registers and named)', len(new_boundary)),
        ('registers added', len(flops)),
        ('cells removed', len(removed)),
        ('nets added', len(patch.nets)),
        ('nets touched', len(touched)),
    ]
    summary = '\n'.join(f'{label:<40} {value:>7}' for label, value in rows) + '\n'
    (out / 'summary.txt').write_text(summary)
    print(summary, end='')


def verify(args):
    library = read_liberty(LIBERTY)
    new = Netlist(args.new_synth, library)
    patched = Netlist(args.verify, library)
    boundary = Boundary(library)
    kept = {name for name in new.instances if boundary(new, name)}

    def held(netlist, name):
        cell = netlist.cell(name)
        return cell is None or not cell.combinational or name in kept

    new_value = simulation(new, boundary)
    patched_value = simulation(patched, held)
    missing = differ = compared = 0
    for name, pin in endpoints(new, boundary):
        cell = new.cell(name)
        if pin in cell.clocks or pin in ('SCE', 'SCD'):
            continue
        if name not in patched.instances or pin not in patched.instances[name][1]:
            print(f'missing: {name}/{pin}')
            missing += 1
            continue
        compared += 1
        if new_value(new.instances[name][1][pin]) != patched_value(patched.instances[name][1][pin]):
            print(f'differs: {name}/{pin}')
            differ += 1
    print(f'{compared} endpoints compared, {differ} differ, {missing} missing')
    return 1 if differ or missing else 0


def new_boundary_outputs(netlist, names):
    for name in names:
        master, pins = netlist.instances[name]
        for pin in netlist.library[master].outputs:
            if pin in pins:
                yield name, pin


if __name__ == '__main__':
    sys.exit(main())
