#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_arcs.py  Output derates and event port arcs of a model
# ----------------------------------------------------------------------------

import argparse
import bisect
import re
import sys

LOAD = "total_output_net_capacitance"
TEMPLATE = "forwarded_clock_load"


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def unquote(text):
    return text.strip().strip('"')


# ============================================================================
# Liberty reading
# ============================================================================

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n', re.S)
NAME = re.compile(r'[A-Za-z_][\w.]*')


def skip(text, position):
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            return position
        position = match.end()


def closing(text, position):
    depth = 0
    quoted = False
    for index in range(position, len(text)):
        character = text[index]
        if character == '"':
            quoted = not quoted
        elif not quoted and character == '(':
            depth += 1
        elif not quoted and character == ')':
            depth -= 1
            if depth == 0:
                return index
    raise ValueError(f"unclosed bracket at offset {position}")


def parse(text):
    root = Group("root", "", 0)
    stack = [root]
    position = skip(text, 0)
    while position < len(text):
        if text[position] == '}':
            stack[-1].end = position + 1
            stack.pop()
            if not stack:
                raise ValueError(f"unbalanced brace at offset {position}")
            position = skip(text, position + 1)
            continue
        match = NAME.match(text, position)
        if not match:
            raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        word = match.group()
        position = skip(text, match.end())
        if text[position] == ':':
            end = text.index(';', position)
            stack[-1].attributes[word] = unquote(text[position + 1:end])
            position = skip(text, end + 1)
        elif text[position] == '(':
            end = closing(text, position)
            args = text[position + 1:end]
            position = skip(text, end + 1)
            if text[position] == '{':
                group = Group(word, args, match.start())
                stack[-1].children.append(group)
                stack.append(group)
                position = skip(text, position + 1)
            else:
                stack[-1].complex[word] = args
                if text[position] == ';':
                    position = skip(text, position + 1)
        else:
            raise ValueError(f"unreadable statement {word!r} at offset {position}")
    if len(stack) != 1:
        raise ValueError("file ends inside a group")
    return root


def numbers(args):
    rows = re.findall(r'"([^"]*)"', args)
    return [[float(value) for value in row.split(',')] for row in rows]


class Table:
    def __init__(self, group, templates):
        template = templates[group.args.strip()]
        self.variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
        self.indices = []
        for n in (1, 2):
            key = f"index_{n}"
            source = group.complex.get(key, template.complex.get(key))
            if source is not None:
                self.indices.append(numbers(source)[0])
        self.values = numbers(group.complex["values"])
        if len(self.indices) == 1:
            self.values = [self.values[0]]

    def load_index(self):
        return self.indices[self.variables.index(LOAD)]

    def at(self, load, transition=0.0):
        if len(self.indices) == 1:
            if self.variables[0] != LOAD:
                raise ValueError(f"table of {self.variables[0]} has no load axis")
            return interpolate(self.indices[0], self.values[0], load)
        if self.variables[0] == LOAD:
            first, second = load, transition
        elif self.variables[1] == LOAD:
            first, second = transition, load
        else:
            raise ValueError(f"table of {self.variables} has no load axis")
        column = [interpolate(self.indices[1], row, second) for row in self.values]
        return interpolate(self.indices[0], column, first)


# Linear between the two nearest points, and beyond the ends along the
# last two, as the timer reads a table.
def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    lower = upper - 1
    share = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


# ============================================================================
# Constraints
# ============================================================================

def derates(sdc):
    factors = {"early": 1.0, "late": 1.0}
    with open(sdc) as file:
        for line in file:
            words = line.split()
            if not words or words[0] != "set_timing_derate":
                continue
            if len(words) != 3 or words[1] not in ("-early", "-late"):
                raise ValueError(f"{sdc}: derate not read: {line.strip()}")
            factors[words[1][1:]] = float(words[2])
    return factors


# ============================================================================
# Rewrite
# ============================================================================

def value_text(rows, indent):
    lines = ['"' + ",".join(f"{value:.5f}".rstrip('0').rstrip('.') for value in row) + '"' for row in rows]
    return f"{indent}values(" + f",\\\n{indent}       ".join(lines) + ");"


def is_edge_arc(timing):
    return timing.attributes.get("timing_type") in ("rising_edge", "falling_edge")


def is_early(timing):
    return "sdf_cond" in timing.attributes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--forwarded", required=True)
    parser.add_argument("--data", required=True)
    parser.add_argument("--clock-load", type=float, required=True)
    options = parser.parse_args()

    with open(options.liberty) as file:
        text = file.read()
    root = parse(text)
    libraries = root.find("library")
    if len(libraries) != 1 or len(libraries[0].find("cell")) != 1:
        sys.exit(f"model_arcs: {options.liberty} does not hold one library of one cell")
    library = libraries[0]
    cell = library.find("cell")[0]
    templates = {template.args.strip(): template for template in library.find("lu_table_template")}
    factors = derates(options.sdc)

    derated = []

    # ------------------------------------------------------------ derates
    # The writer leaves the derate of the constraints out of its clock to
    # output arcs, while its checks carry it, so each delay table of an
    # output is scaled here by the early or late factor of its group.
    scaled = {}
    pins = cell.find("pin")
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pin.attributes.setdefault("direction", bus.attributes.get("direction"))
            pins.append(pin)
    outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
    for pin in outputs:
        for timing in pin.find("timing"):
            if not is_edge_arc(timing):
                if timing.find("cell_rise") or timing.find("cell_fall"):
                    sys.exit(f"model_arcs: {unquote(pin.args)} has a {timing.attributes.get('timing_type')} "
                             "arc, which is not derated here")
                continue
            factor = factors["early" if is_early(timing) else "late"]
            for kind in ("cell_rise", "cell_fall"):
                for table_group in timing.find(kind):
                    table = Table(table_group, templates)
                    table.values = [[value * factor for value in row] for row in table.values]
                    scaled[id(table_group)] = table
                    derated.append((table_group, table))

    # ------------------------------------------------------------ event port
    # Data leaves on the falling edge of the forwarded clock. Each data arc
    # from the master clock becomes an arc from the forwarded clock's pin,
    # so that the board times it against that clock with no exception.
    #
    # The forwarded clock keeps its late arc alone. With an early arc beside
    # it, a board timer would credit the whole spread of that pin as a path
    # shared by launch and capture, which inside the chip holds only for
    # the clock trunk. The spread between its late and early rising edge
    # moves into the late data arcs instead, and the data arcs lose the late
    # falling delay, both taken at the board's load on that pin. The master
    # clock's slew is zero, as the model was written.
    clock_pins = [pin for pin in outputs if unquote(pin.args) == options.forwarded]
    if len(clock_pins) != 1:
        sys.exit(f"model_arcs: no pin {options.forwarded}")
    clock_arcs = {}
    for timing in clock_pins[0].find("timing"):
        if timing.attributes.get("timing_type") != "rising_edge":
            continue
        side = "early" if is_early(timing) else "late"
        if side in clock_arcs:
            sys.exit(f"model_arcs: {options.forwarded} has two {side} arcs")
        delays = {kind: scaled[id(timing.find(kind)[0])].at(options.clock_load) for kind in ("cell_rise", "cell_fall")}
        clock_arcs[side] = (timing, unquote(timing.attributes["related_pin"]), delays)
    if set(clock_arcs) != {"early", "late"}:
        sys.exit(f"model_arcs: {options.forwarded} lacks an early or a late rising edge arc")
    early_clock, _, early_delays = clock_arcs["early"]
    _, master, late_delays = clock_arcs["late"]
    offsets = {"early": late_delays["cell_fall"],
               "late": late_delays["cell_fall"] - (late_delays["cell_rise"] - early_delays["cell_rise"])}

    data_pins = [pin for pin in outputs if re.fullmatch(rf'{re.escape(options.data)}(\[\d+\])?', unquote(pin.args))]
    if not data_pins:
        sys.exit(f"model_arcs: no pin {options.data}")
    splices = []
    moved = []
    for pin in data_pins:
        for timing in pin.find("timing"):
            if unquote(timing.attributes.get("related_pin", "")) != master or not is_edge_arc(timing):
                continue
            side = "early" if is_early(timing) else "late"
            offset = offsets[side]
            indent = " " * (timing.start - text.rindex("\n", 0, timing.start) - 1)
            lines = ["timing() {",
                     f'  related_pin : "{options.forwarded}";',
                     "  timing_type : falling_edge;"]
            if side == "early":
                lines.append(f'  sdf_cond : "{timing.attributes["sdf_cond"]}";')
            for table_group in timing.children:
                if id(table_group) in scaled:
                    table = scaled[id(table_group)]
                    loads = table.load_index()
                    lines.append(f"  {table_group.kind}({TEMPLATE}) {{")
                    lines.append('    index_1("' + ",".join(f"{load:g}" for load in loads) + '");')
                    lines.append(value_text([[table.at(load) - offset for load in loads]], "    "))
                    lines.append("  }")
                else:
                    lines.append("  " + text[table_group.start:table_group.end])
            lines.append("}")
            splices.append((timing.start, timing.end, ("\n" + indent).join(lines)))
            moved.append(timing)
    if len(moved) != 2 * len(data_pins):
        sys.exit(f"model_arcs: {len(moved)} arcs of {len(data_pins)} {options.data} pins moved, expected two each")
    early_line = text.rindex("\n", 0, early_clock.start)
    splices.append((early_line, early_clock.end, ""))
    moved.append(early_clock)

    # ------------------------------------------------------------ write
    for table_group, table in derated:
        if any(timing.start <= table_group.start < timing.end for timing in moved):
            continue
        values_start = text.index("values", text.index("{", table_group.start))
        values_line = text.rindex("\n", 0, values_start) + 1
        splices.append((values_line, text.index(";", values_start) + 1, value_text(table.values, " ")))
    template_end = library.find("lu_table_template")[-1].end
    splices.append((template_end, template_end,
                    f"\n  lu_table_template({TEMPLATE}) {{\n    variable_1 : {LOAD};\n    index_1(\"0\");\n  }}"))
    for start, end, replacement in sorted(splices, reverse=True):
        text = text[:start] + replacement + text[end:]

    with open(options.liberty, "w") as file:
        file.write(text)
    print(f"model_arcs: {options.liberty}: output delays derated by {factors['early']:g} and {factors['late']:g}, "
          f"{len(moved) - 1} {options.data} arcs moved to the falling edge of {options.forwarded}, "
          f"offsets {offsets['early']:.3f} and {offsets['late']:.3f} ns at {options.clock_load:g} pF")


if __name__ == "__main__":
    main()
