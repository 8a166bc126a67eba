#!/usr/bin/env python3
"""Cells, flops and cell area of each unit of srch, from flat gate-level netlists."""

import argparse
import bisect
import collections
import os
import re
import sys


class SizeError(Exception):
    pass


# rows of the table, and the top-level instances of each unit

ROWS = ['capture', 'code', 'window', 'lanes', 'rotator', 'energy', 'path list', 'sequencer', 'ring node',
        'clock gates and synchronizers', 'tree and hold buffers', 'tie cells', 'antenna diodes',
        'spare cells and their ties', 'top level / other']

UNITS = [
    (r'u_capture', 'capture'),
    (r'u_code', 'code'),
    (r'u_window', 'window'),
    (r'g_lane\[\d+\]', 'lanes'),
    (r'g_rotator\[\d+\]', 'rotator'),
    (r'u_drain_delay', 'rotator'),
    (r'u_energy', 'energy'),
    (r'u_pathlist', 'path list'),
    (r'u_seq', 'sequencer'),
    (r'u_ring', 'ring node'),
]

# top-level instances outside the units
SRAM_WRAPPER = re.compile(r'u_(sample|coherent|energy)_bank\d+|u_code_buffer')
TOP_WRAPPER = re.compile(r'u_gate_\w+|u_\w+_reset_sync')

# clock gate and synchronizer wrappers, at any depth
WRAPPER = re.compile(r'u_gate_\w+|u_sync|u_\w+_sync')

# clock tree, hold and timing repair, port buffers, trees of scan_en and resets
LAYOUT_BUFFER = re.compile(r'(clkbuf_|clkload\d|hold\d|input\d|output\d|rebuffer\d|fanout\d|load_slew\d|'
                           r'max_cap\d|scan_enable_buffer_\d|reset_\d+_buffer_\d)')

FILL = re.compile(r'sg13g2_(fill|decap)_')
TIE = re.compile(r'sg13g2_tie(hi|lo)$')
ANTENNA = 'sg13g2_antennanp'
# spare cells of the base, and the ties of their inputs
SPARE = re.compile(r'\\?(spare_|u_ring\.wide_spare\b|u_seq\.job_wide_spare\b)')


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[^\s(){}:;,"]+|[(){}:;,]', re.S)


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SizeError(f"cannot read Liberty {path}: {error.strerror}")
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith(('/*', '//', '\\'))]
    try:
        cells = parse_liberty(tokens, path)
    except (ValueError, IndexError):
        raise SizeError(f"{path}: unparsed Liberty")
    if not cells:
        raise SizeError(f"{path}: no cells")
    for name, cell in cells.items():
        if cell['area'] is None:
            raise SizeError(f"{path}: cell {name} has no area")
    return cells


def parse_liberty(tokens, path):
    cells = {}
    groups = []
    cell = None
    pin_names = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == '}':
            group = groups.pop()
            if group == 'cell':
                cell = None
            elif group in ('pin', 'bus', 'bundle'):
                pin_names = []
            index += 1
            continue

        following = tokens[index + 1] if index + 1 < len(tokens) else ''
        if following == ':':
            value = tokens[index + 2]
            if value in '{}();:,':
                raise SizeError(f"{path}: attribute {token} has no value")
            if cell is not None:
                if token == 'area' and len(groups) == 2:
                    cell['area'] = float(value)
                elif token == 'direction':
                    for name in pin_names:
                        cell['pins'][name] = value.strip('"')
            # The semicolon is optional, as in the SRAM views.
            index += 4 if index + 3 < len(tokens) and tokens[index + 3] == ';' else 3
            continue

        if following == '(':
            close = tokens.index(')', index)
            arguments = [argument.strip('"') for argument in tokens[index + 2:close] if argument != ',']
            after = tokens[close + 1] if close + 1 < len(tokens) else ''
            if after != '{':
                index = close + 2 if after == ';' else close + 1
                continue
            if token == 'cell' and len(groups) == 1:
                cell = {'area': None, 'flop': False, 'memory': False, 'pins': {}}
                cells[arguments[0]] = cell
            elif cell is not None:
                if token in ('pin', 'bus', 'bundle'):
                    pin_names = arguments
                elif token == 'ff':
                    cell['flop'] = True
                elif token == 'memory':
                    cell['memory'] = True
            groups.append(token)
            index = close + 2
            continue

        raise SizeError(f"{path}: unexpected token {token!r}")
    if groups:
        raise SizeError(f"{path}: unbalanced braces")
    return cells


# netlist

NETLIST_TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S",
                           re.S)
IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*$")
CONSTANT = re.compile(r"\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+$|\d+$")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []
        try:
            text = open(path).read()
        except OSError as error:
            raise SizeError(f"cannot read netlist {path}: {error.strerror}")
        self.newlines = [match.start() for match in re.finditer('\n', text)]
        self.tokens = []
        self.positions = []
        for match in NETLIST_TOKEN.finditer(text):
            if not match.group().startswith(('/*', '//')):
                self.tokens.append(match.group())
                self.positions.append(match.start())
        self.index = 0
        self.parse()

    def fail(self, message):
        position = self.positions[min(self.index, len(self.positions) - 1)] if self.positions else 0
        line = bisect.bisect_right(self.newlines, position) + 1
        raise SizeError(f"{self.path}:{line}: {message}")

    def parse(self):
        while self.index < len(self.tokens):
            self.take('module')
            if self.module is not None:
                self.fail("a second module, where a flat netlist has one")
            self.module = self.take()
            while self.take() != ';':
                pass
            while self.peek() != 'endmodule':
                self.statement()
            self.take()
        if self.module is None:
            raise SizeError(f"{self.path}: no module")
        if not self.instances:
            raise SizeError(f"{self.path}: no instances")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        return self.tokens[self.index]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            self.fail(f"expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def integer(self):
        token = self.take()
        if not token.isdigit():
            self.fail(f"expected a bit index, found {token!r}")
        return int(token)

    def name(self):
        token = self.take()
        if not IDENTIFIER.match(token):
            self.fail(f"expected a name, found {token!r}")
        return token[1:] if token.startswith('\\') else token

    def statement(self):
        keyword = self.peek()
        if keyword in ('input', 'output', 'inout', 'wire', 'tri'):
            self.take()
            bits = None
            if self.peek() == '[':
                self.take()
                msb = self.integer()
                self.take(':')
                bits = (msb, self.integer())
                self.take(']')
            while True:
                name = self.name()
                if bits is not None:
                    self.ranges[name] = bits
                if keyword in ('input', 'output', 'inout'):
                    self.ports[name] = keyword
                if self.take() == ';':
                    return

        if keyword == 'assign':
            self.take()
            left = self.expression()
            self.take('=')
            right = self.expression()
            self.take(';')
            if len(left) != len(right):
                self.fail("assign of unequal widths")
            self.aliases.extend(zip(left, right))
            return

        if not IDENTIFIER.match(keyword):
            self.fail(f"unparsed statement at {keyword!r}")
        kind = self.name()
        if self.peek() == '#':
            self.take()
            self.take('(')
            depth = 1
            while depth:
                depth += {'(': 1, ')': -1}.get(self.take(), 0)
        name = self.name()
        self.take('(')
        pins = []
        while self.peek() != ')':
            if self.peek() != '.':
                self.fail(f"instance {name} connects by position")
            self.take('.')
            pin = self.take()
            self.take('(')
            bits = self.expression() if self.peek() != ')' else []
            self.take(')')
            pins.append((pin, bits))
            if self.peek() == ',':
                self.take()
        self.take(')')
        self.take(';')
        self.instances.append((kind, name, pins))

    # bits of an expression, most significant first, with None for a constant bit
    def expression(self):
        token = self.peek()
        if token == '{':
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == '}':
                    return bits
        if CONSTANT.match(token):
            self.take()
            width = token.split("'")[0] if "'" in token else ''
            return [None] * (int(width) if width else 1)
        name = self.name()
        if self.peek() != '[':
            return self.bits(name)
        self.take()
        msb = lsb = self.integer()
        if self.peek() == ':':
            self.take()
            lsb = self.integer()
        self.take(']')
        return self.bits(name, (msb, lsb))

    def bits(self, name, selected=None):
        if selected is None and name not in self.ranges:
            return [name]
        msb, lsb = selected or self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# unit of every instance

def unit_of_path(name, path):
    top = name.split('.')[0]
    for pattern, unit in UNITS:
        if re.fullmatch(pattern, top):
            return unit
    if SRAM_WRAPPER.fullmatch(top) or TOP_WRAPPER.fullmatch(top):
        return None
    raise SizeError(f"{path}: instance {name} is in no known unit")


class Sizes:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.row = {}
        self.macros = collections.Counter()
        self.skipped = collections.Counter()
        self.rules = collections.Counter()
        self.check_cells()
        self.assign()
        self.count()

    def check_cells(self):
        unknown = sorted({kind for kind, _, _ in self.netlist.instances if kind not in self.cells})
        if unknown:
            more = f" and {len(unknown) - 10} more" if len(unknown) > 10 else ""
            raise SizeError(f"{self.netlist.path}: cell types not in the Liberty: {' '.join(unknown[:10])}{more}")
        for kind, name, pins in self.netlist.instances:
            for pin, _ in pins:
                if pin not in self.cells[kind]['pins']:
                    raise SizeError(f"{self.netlist.path}: instance {name} has a pin {pin}, which {kind} lacks")

    def assign(self):
        path = self.netlist.path
        instances = self.netlist.instances
        home = {}
        transparent = set()
        unnamed = []
        for index, (kind, name, pins) in enumerate(instances):
            cell = self.cells[kind]
            if cell['memory']:
                self.macros[kind] += 1
                home[index] = None
            elif FILL.match(kind):
                self.skipped[kind] += 1
            elif SPARE.match(name):
                self.row[index] = 'spare cells and their ties'
                home[index] = None
            elif kind == ANTENNA:
                self.row[index] = 'antenna diodes'
            elif TIE.match(kind):
                self.row[index] = 'tie cells'
            elif LAYOUT_BUFFER.match(name):
                directions = [direction for direction in cell['pins'].values() if direction in ('input', 'output')]
                if cell['flop'] or directions.count('input') != 1 or directions.count('output') != 1:
                    raise SizeError(f"{path}: {name} is named as a layout buffer but is a {kind}")
                self.row[index] = 'tree and hold buffers'
                transparent.add(index)
            elif '.' in name:
                unit = unit_of_path(name, path)
                home[index] = unit
                if any(WRAPPER.fullmatch(part) for part in name.split('.')[:-1]):
                    self.row[index] = 'clock gates and synchronizers'
                else:
                    self.row[index] = unit or 'top level / other'
            else:
                unnamed.append(index)

        # connectivity, through the netlist's assigns
        alias = {left: right for left, right in self.netlist.aliases if left is not None and right is not None}

        def net(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        drivers = collections.defaultdict(list)
        loads = collections.defaultdict(list)
        inputs = collections.defaultdict(list)
        outputs = collections.defaultdict(list)
        for index, (kind, name, pins) in enumerate(instances):
            directions = self.cells[kind]['pins']
            for pin, bits in pins:
                for bit in bits:
                    if bit is None:
                        continue
                    if directions[pin] == 'output':
                        drivers[net(bit)].append(index)
                        outputs[index].append(net(bit))
                    else:
                        loads[net(bit)].append(index)
                        inputs[index].append(net(bit))
        ports = {}
        for name, direction in self.netlist.ports.items():
            for bit in self.netlist.bits(name):
                ports[net(bit)] = direction

        unit_mask = {unit: 1 << number for number, (_, unit) in enumerate(UNITS)}
        outside = 1 << len(UNITS)
        passing = set(unnamed) | transparent

        # Units met ahead of a cell (its loads) or behind it (its drivers),
        # through unnamed logic and layout buffers, up to the first named
        # cell, macro or port.
        def cones(ahead):
            port_side = 'input' if ahead else 'output'
            found = {}
            for start in unnamed:
                stack = [(start, False)]
                while stack:
                    index, done = stack.pop()
                    if index in found and not done:
                        continue
                    mask = 0
                    neighbours = []
                    for bit in outputs[index] if ahead else inputs[index]:
                        if bit in ports and ports[bit] != port_side:
                            mask |= outside
                        for other in loads[bit] if ahead else drivers[bit]:
                            if other in passing:
                                neighbours.append(other)
                            elif other in home:
                                mask |= outside if home[other] is None else unit_mask[home[other]]
                    if done:
                        for other in neighbours:
                            mask |= found[other] or 0
                        found[index] = mask
                    else:
                        found[index] = None
                        stack.append((index, True))
                        stack.extend((other, False) for other in neighbours if other not in found)
            return found

        # Synthesis flattens the design and keeps the names of registers
        # alone. Unnamed logic goes to the unit whose registers it feeds; where
        # it feeds several, to the one unit that it also reads from, else to
        # the one unit that it reads from, else to the top level.
        fanout = cones(True)
        fanin = cones(False)
        single = {mask: unit for unit, mask in unit_mask.items()}
        for index in unnamed:
            shared = fanout[index] & fanin[index] & ~outside
            if fanout[index] in single:
                self.row[index] = single[fanout[index]]
                self.rules['fanout'] += 1
            elif shared in single:
                self.row[index] = single[shared]
                self.rules['shared'] += 1
            elif fanin[index] & ~outside in single:
                self.row[index] = single[fanin[index] & ~outside]
                self.rules['fanin'] += 1
            else:
                self.row[index] = 'top level / other'
                self.rules['top'] += 1

    def count(self):
        self.cells_in = collections.Counter()
        self.flops_in = collections.Counter()
        self.area_in = collections.Counter()
        for index, row in self.row.items():
            kind = self.netlist.instances[index][0]
            self.cells_in[row] += 1
            self.flops_in[row] += self.cells[kind]['flop']
            self.area_in[row] += self.cells[kind]['area']

        counted = [kind for kind, _, _ in self.netlist.instances
                   if not self.cells[kind]['memory'] and not FILL.match(kind)]
        self.total = (len(counted), sum(self.cells[kind]['flop'] for kind in counted),
                      sum(self.cells[kind]['area'] for kind in counted))
        rows = (sum(self.cells_in.values()), sum(self.flops_in.values()), sum(self.area_in.values()))
        if set(self.row.values()) - set(ROWS) or rows[:2] != self.total[:2] or \
                abs(rows[2] - self.total[2]) > 1e-6 * self.total[2]:
            raise SizeError(f"{self.netlist.path}: the rows add up to {rows[0]} cells, {rows[1]} flops and "
                            f"{rows[2]:.1f} um2, the netlist has {self.total[0]}, {self.total[1]} and "
                            f"{self.total[2]:.1f} um2")


# table

def number(value):
    return f"{round(value):,}"


def simple_table(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    border = ' '.join('=' * width for width in widths)

    def line(cells):
        return ' '.join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [border, line(header), border] + [line(row) for row in rows[:-1]] + ['', line(rows[-1]), border]


def report(sizes):
    header = ['unit']
    for label in sizes:
        header += [f"{label} cells", f"{label} flops", f"{label} area (um2)"]
    rows = []
    for row in ROWS:
        line = [row]
        for size in sizes.values():
            line += [number(size.cells_in[row]), number(size.flops_in[row]), number(size.area_in[row])]
        rows.append(line)
    total = ['total']
    for size in sizes.values():
        total += [number(value) for value in size.total]
    rows.append(total)

    macro_header = ['macro']
    for label in sizes:
        macro_header += [f"{label} count", f"{label} area (um2)"]
    macro_rows = []
    kinds = sorted(set().union(*(size.macros for size in sizes.values())))
    for kind in kinds:
        line = [kind]
        for size in sizes.values():
            line += [number(size.macros[kind]), number(size.macros[kind] * size.cells[kind]['area'])]
        macro_rows.append(line)
    total = ['total']
    for size in sizes.values():
        total += [number(sum(size.macros.values())),
                  number(sum(count * size.cells[kind]['area'] for kind, count in size.macros.items()))]
    macro_rows.append(total)

    sources = ' and '.join(size.netlist.path for size in sizes.values())
    lines = [f".. Generated by scripts/size_by_unit.py from {sources}.", '']
    lines += simple_table(header, rows) + ['']
    lines += simple_table(macro_header, macro_rows) + ['']
    for label, size in sizes.items():
        fill = sum(size.skipped.values())
        lines.append(f"The {label} netlist has {number(fill)} fill and decap cells, which are not counted."
                     if fill else f"The {label} netlist has no fill or decap cells.")
    lines.append(f"Antenna cells ({ANTENNA}) have a row of their own.")
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--liberty', action='append', required=True, help='Liberty file of cells or macros, repeatable')
    parser.add_argument('--synthesized', help='synthesized netlist')
    parser.add_argument('--placed', help='placed or routed netlist')
    parser.add_argument('--output', help='table file, else standard output')
    arguments = parser.parse_args()
    if not arguments.synthesized and not arguments.placed:
        parser.error('give --synthesized, --placed or both')

    # A failed run leaves no table behind.
    if arguments.output and os.path.exists(arguments.output):
        os.remove(arguments.output)

    try:
        cells = {}
        for path in arguments.liberty:
            cells.update(read_liberty(path))
        sizes = {}
        for label, path in (('synthesized', arguments.synthesized), ('placed', arguments.placed)):
            if path:
                sizes[label] = Sizes(Netlist(path), cells)
                rules = sizes[label].rules
                print(f"size {label}: {sizes[label].total[0]} cells, unnamed logic by fanout {rules['fanout']}, "
                      f"shared {rules['shared']}, fanin {rules['fanin']}, top level {rules['top']}", file=sys.stderr)
    except SizeError as error:
        print(f"FAIL size: {error}", file=sys.stderr)
        return 1

    text = report(sizes)
    if arguments.output:
        with open(arguments.output, 'w') as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main())
