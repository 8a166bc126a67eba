#!/usr/bin/env python3
"""Activity and power behind each clock gate of srch, and power by unit, from a SAIF of the routed netlist."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

from size_by_unit import SRAM_WRAPPER, UNITS


class ActivityError(Exception):
    pass


# instances outside the size table's units
TOP_GATE = re.compile(r'u_gate_(\w+)')
RESET_SYNC = re.compile(r'u_\w+_reset_sync')
SIGNAL_TREE = re.compile(r'(scan_enable_buffer_\d|reset_\d+_buffer_\d)')

# top-level gates feed the unit of the same name
GATE_UNIT = {'lanes': 'lanes', 'window': 'window', 'rotator': 'rotator', 'energy': 'energy', 'pathlist': 'path list'}

# cells, by name in the IHP SG13G2 library
CLOCK_GATE = re.compile(r'sg13g2_slgcp_\d+$')
REGISTER = re.compile(r'sg13g2_(s?dfrbpq?|sdfbbp)_\d+$')
BUFFER = re.compile(r'sg13g2_(buf|inv|dlygate\w+|clkbuf|clkinv)_\d+$')
MACRO = re.compile(r'RM_IHPSG13_\w+$')
FILL = re.compile(r'sg13g2_(fill|decap)_\d+$')
OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'L_HI', 'L_LO'}
MACRO_OUTPUT = re.compile(r'A_DOUT$|A_BIST_DOUT$')
REGISTER_CLOCK_PIN = 'CLK'

POWER_GROUPS = ['registers', 'clock', 'combinational', 'macros']


# netlist

NETLIST_TOKEN = re.compile(r'\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+|//[^\n]*|/\*.*?\*/|\S', re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            raise ActivityError(f"cannot read netlist {path}: {error.strerror}")
        self.tokens = [token for token in NETLIST_TOKEN.findall(text) if not token.startswith(('//', '/*'))]
        self.index = 0
        self.buses = {}
        self.ports = {}
        self.instances = []
        self.parse()

    def fail(self, message):
        context = ' '.join(self.tokens[max(0, self.index - 3):self.index + 3])
        raise ActivityError(f"{self.path}: unparsed netlist, {message} near '{context}'")

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end")
        token = self.tokens[self.index]
        if expected is not None and token != expected:
            self.fail(f"expected '{expected}'")
        self.index += 1
        return token

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def parse(self):
        self.take('module')
        self.module = self.take()
        while self.take() != ';':
            pass
        while self.peek() != 'endmodule':
            keyword = self.take()
            if keyword in ('input', 'output', 'inout', 'wire'):
                msb = lsb = None
                if self.peek() == '[':
                    self.take('[')
                    msb = int(self.take())
                    self.take(':')
                    lsb = int(self.take())
                    self.take(']')
                while True:
                    name = self.take().lstrip('\\')
                    if msb is not None:
                        self.buses[name] = (msb, lsb)
                    if keyword != 'wire':
                        self.ports[name] = keyword
                    if self.take() == ';':
                        break
            elif keyword == 'assign':
                self.fail("assign statements are not handled")
            elif re.fullmatch(r'[A-Za-z_]\w*', keyword):
                self.instance(keyword)
            else:
                self.index -= 1
                self.fail("unknown statement")
        self.take('endmodule')
        if self.peek() is not None:
            self.fail("text after endmodule")

    def instance(self, cell):
        name = self.take().lstrip('\\')
        self.take('(')
        pins = {}
        while self.peek() != ')':
            self.take('.')
            pin = self.take()
            self.take('(')
            pins[pin] = self.expression()
            self.take(')')
            if self.peek() == ',':
                self.take(',')
        self.take(')')
        self.take(';')
        self.instances.append((cell, name, pins))

    def expression(self):
        if self.peek() == ')':
            return []
        if self.peek() == '{':
            self.take('{')
            bits = []
            while True:
                bits += self.expression()
                if self.take() == '}':
                    return bits
        token = self.take()
        if token.startswith('\\'):
            return [token[1:]]
        if not re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', token):
            self.index -= 1
            self.fail("unknown pin connection")
        if self.peek() == '[':
            self.take('[')
            bit = int(self.take())
            self.take(']')
            return [f"{token}[{bit}]"]
        if token in self.buses:
            msb, lsb = self.buses[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [token]


def is_output(cell, pin):
    return MACRO_OUTPUT.match(pin) is not None if MACRO.match(cell) else pin in OUTPUT_PINS


# SAIF, as the simulator writes it: one flat NET section under the bench and the design

SAIF_HEADER = re.compile(r'\((SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|VENDOR|VERSION|DATE|DIVIDER)\b.*\)$')
SAIF_NET = re.compile(r'\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)(?: \(IG \d+\))?\)$')


def read_saif(path, scope):
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        raise ActivityError(f"cannot read SAIF {path}: {error.strerror}")
    scale = duration = None
    nets = {}
    stack = []
    for number, line in enumerate(lines, 1):
        line = line.strip()
        match = SAIF_NET.match(line)
        if match and stack and stack[-1] == 'NET':
            name = match.group(1).replace('\\', '')
            low, high, unknown, toggles = (int(match.group(index)) for index in range(2, 6))
            nets['/'.join(stack[:-1]), name] = (low, high, unknown, toggles)
        elif line == '' or SAIF_HEADER.match(line):
            pass
        elif line == '(SAIFILE' and not stack:
            stack.append('SAIFILE')
        elif re.fullmatch(r'\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)', line):
            value, unit = re.fullmatch(r'\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)', line).groups()
            scale = int(value) * {'fs': 1e-15, 'ps': 1e-12, 'ns': 1e-9, 'us': 1e-6}[unit]
        elif re.fullmatch(r'\(DURATION (\d+)\)', line):
            duration = int(line[10:-1])
        elif re.fullmatch(r'\(INSTANCE (\S+)', line) and stack:
            stack.append(line.split()[1])
        elif line == '(NET' and len(stack) > 1:
            stack.append('NET')
        elif line == ')' and stack:
            stack.pop()
        else:
            raise ActivityError(f"{path}:{number}: unparsed SAIF line '{line[:120]}'")
    if stack:
        raise ActivityError(f"{path}: SAIF ends inside {stack[-1]}")
    if scale is None or duration is None:
        raise ActivityError(f"{path}: SAIF without TIMESCALE or DURATION")
    scoped = {name: value for (where, name), value in nets.items() if where == 'SAIFILE/' + scope.replace('.', '/')}
    if not scoped:
        raise ActivityError(f"{path}: no nets in the scope {scope}")
    for name, (low, high, unknown, toggles) in scoped.items():
        if low + high + unknown != duration:
            raise ActivityError(f"{path}: net {name} covers {low + high + unknown} of the duration {duration}")
    return scoped, duration * scale


# clock trees

class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.cell = {}
        self.pins = {}
        self.tree_parent = {}
        for cell, name, pins in netlist.instances:
            self.cell[name] = cell
            self.pins[name] = pins
            for pin, bits in pins.items():
                for bit in bits:
                    if is_output(cell, pin):
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))

    def output_net(self, name):
        nets = [bits[0] for pin, bits in self.pins[name].items() if is_output(self.cell[name], pin) and bits]
        if len(nets) != 1:
            raise ActivityError(f"{self.netlist.path}: clock buffer {name} has {len(nets)} outputs")
        return nets[0]

    def trace(self, root, owner):
        """Registers, gates, buffers and nets of the clock tree from a net, up to the next gates."""
        registers, gates, buffers, nets, macros, others = [], [], [], [root], [], []
        pending = [(root, owner)]
        while pending:
            net, driver = pending.pop()
            for name, pin in self.loads[net]:
                cell = self.cell[name]
                if CLOCK_GATE.match(cell) and pin == 'CLK':
                    gates.append(name)
                elif REGISTER.match(cell) and pin == REGISTER_CLOCK_PIN:
                    registers.append(name)
                elif BUFFER.match(cell) and pin == 'A':
                    buffers.append(name)
                    following = self.output_net(name)
                    nets.append(following)
                    pending.append((following, name))
                elif MACRO.match(cell) and pin == 'A_CLK':
                    macros.append(name)
                elif cell == 'sg13g2_antennanp':
                    continue
                else:
                    others.append(f"{name}/{pin} ({cell})")
                    continue
                self.tree_parent[name] = driver
        return registers, gates, buffers, nets, macros, others


def unit_of(name):
    top = name.split('.')[0]
    for pattern, unit in UNITS:
        if re.fullmatch(pattern, top):
            return unit
    if SRAM_WRAPPER.fullmatch(top):
        return 'memories'
    gate = TOP_GATE.fullmatch(top)
    if gate:
        return GATE_UNIT.get(gate.group(1), 'top level')
    if RESET_SYNC.fullmatch(top):
        return 'top level'
    return None


def assign_units(design, clock_unit):
    """Unit of every instance: by name, by its clock tree, or by the named cells that its output reaches."""
    unit = {}
    unnamed = []
    for cell, name, pins in design.netlist.instances:
        if name in clock_unit:
            unit[name] = clock_unit[name]
        elif cell == 'sg13g2_antennanp' or name.startswith('port_diode'):
            unit[name] = 'top level'
        elif SIGNAL_TREE.match(name):
            unit[name] = 'scan and reset trees'
        elif '.' in name and unit_of(name):
            unit[name] = unit_of(name)
        elif '.' in name:
            raise ActivityError(f"{design.netlist.path}: instance {name} is in no known unit")
        else:
            unnamed.append(name)

    # Unnamed logic and layout buffers take the units of the named cells
    # ahead of them, and are shared where that is more than one.
    reached = {}
    for start in unnamed:
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in reached and not done:
                continue
            following = set()
            ahead = []
            for pin, bits in design.pins[name].items():
                if not is_output(design.cell[name], pin):
                    continue
                for bit in bits:
                    for load, _ in design.loads[bit]:
                        if load in unit:
                            following.add(unit[load])
                        else:
                            ahead.append(load)
                    if bit in design.netlist.ports or bit.split('[')[0] in design.netlist.ports:
                        following.add('top level')
            if not done:
                reached[name] = None
                stack.append((name, True))
                stack += [(load, False) for load in ahead if load not in reached]
                continue
            for load in ahead:
                if reached.get(load):
                    following |= reached[load]
            reached[name] = frozenset(following) or frozenset({'top level'})
    for name in unnamed:
        units = reached[name]
        unit[name] = next(iter(units)) if len(units) == 1 else 'shared'
    return unit


# power by instance, from the timer

def run_power(arguments, activity_path, registers_path, output_path, log_path):
    environment = dict(os.environ)
    for variable in ('TECH_LEF', 'CELL_LEF', 'MACRO_LEFS', 'LIBS', 'SDC'):
        if not environment.get(variable):
            raise ActivityError(f"{variable} is not set")
    environment.update(NETLIST=arguments.netlist, ACTIVITY=activity_path, REGISTERS=registers_path,
                       OUTPUT=output_path)
    if arguments.spef:
        environment['SPEF'] = arguments.spef
    elif not environment.get('RC_FILE') or not arguments.def_file:
        raise ActivityError("without a SPEF, a DEF and RC_FILE are needed for parasitics")
    if arguments.def_file:
        environment['DEF'] = arguments.def_file
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'gate_activity.tcl')
    command = [arguments.openroad, '-threads', str(arguments.threads), '-exit', script]
    with open(log_path, 'w') as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    text = open(log_path).read()
    if status != 0 or 'FAIL' in text or 'power of' not in text:
        failures = [line for line in text.splitlines() if 'FAIL' in line or 'rror' in line][:5]
        raise ActivityError(f"the power run failed (exit {status}), see {log_path}: {' '.join(failures)}")

    design = None
    instances = {}
    clock_only = {}
    for number, line in enumerate(open(output_path), 1):
        fields = line.rstrip('\n').split('\t')
        try:
            if fields[0] == 'design' and len(fields) == 25:
                design = [float(value) for value in fields[1:]]
            elif fields[0] == 'instance' and len(fields) == 7:
                instances[fields[1]] = (fields[2], *(float(value) for value in fields[3:]))
            elif fields[0] == 'clock_only' and len(fields) == 6:
                clock_only[fields[1]] = tuple(float(value) for value in fields[2:])
            else:
                raise ValueError
        except ValueError:
            raise ActivityError(f"{output_path}:{number}: unparsed power line '{line.strip()[:120]}'")
    if design is None:
        raise ActivityError(f"{output_path}: no design power")
    return design, instances, clock_only


# report

def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    numeric = [all(re.fullmatch(r'[-0-9.]+', str(row[column])) for row in rows) for column in range(len(header))]
    lines = ['  '.join(str(cell).rjust(width) if numeric[column] else str(cell).ljust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, '  '.join('-' * width for width in widths))
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--saif', required=True)
    parser.add_argument('--spef')
    parser.add_argument('--def', dest='def_file')
    parser.add_argument('--scope', default='srch_tb.dut')
    parser.add_argument('--design', default=os.environ.get('DESIGN_JSON', 'design.json'),
                        help='design description with the clocks and their periods')
    parser.add_argument('--out', required=True)
    parser.add_argument('--openroad', default='openroad')
    parser.add_argument('--threads', type=int, default=4)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.saif, arguments.spef, arguments.def_file, arguments.design):
        if path is not None and not os.path.isfile(path):
            raise ActivityError(f"no file {path}")
    try:
        periods = {clock['port']: float(clock['period_ns']) for clock in json.load(open(arguments.design))['clocks']}
    except (ValueError, KeyError, TypeError):
        raise ActivityError(f"{arguments.design}: no clocks with port and period_ns")
    if not periods:
        raise ActivityError(f"{arguments.design}: no clocks")
    os.makedirs(arguments.out, exist_ok=True)

    netlist = Netlist(arguments.netlist)
    design = Design(netlist)
    nets, seconds = read_saif(arguments.saif, arguments.scope)
    print(f"gate_activity: {len(netlist.instances)} instances, {len(nets)} nets in the SAIF "
          f"over {seconds * 1e9:.0f} ns")

    def toggles(net, what):
        if net not in nets:
            raise ActivityError(f"{arguments.saif}: no activity for {what} {net}")
        return nets[net][3]

    # cycles of each clock, from its port
    cycles = {}
    for port, period in periods.items():
        if port not in netlist.ports:
            raise ActivityError(f"{arguments.netlist}: no clock port {port}")
        cycles[port] = toggles(port, 'clock port') / 2
        expected = seconds / (period * 1e-9)
        if abs(cycles[port] - expected) > 0.01 * expected + 2:
            raise ActivityError(f"clock {port} pulses {cycles[port]:.0f} times in the SAIF, "
                                f"{expected:.0f} expected at {period} ns")

    # domains: the free tree of each clock and the tree behind each gate
    domains = []
    pending = [(port, port, None) for port in periods]
    clock_unit = {}
    while pending:
        label, root, clock = pending.pop(0)
        clock = clock or root
        registers, gates, buffers, tree_nets, macros, others = design.trace(root, None if label == root else label)
        if others:
            raise ActivityError(f"clock tree of {label} reaches cells that are not buffers, gates or registers: "
                                f"{' '.join(others[:5])}")
        domain = dict(label=label, root=root, clock=clock, gate=None if label == root else label,
                      registers=registers, buffers=buffers, macros=macros, gates=gates, nets=tree_nets)
        domains.append(domain)
        if domain['gate']:
            unit = unit_of(domain['gate'])
            for name in [domain['gate']] + buffers:
                clock_unit[name] = unit
        else:
            for name in buffers:
                clock_unit[name] = 'free clock tree'
        for gate in sorted(gates):
            output = design.pins[gate].get('GCLK', [])
            if len(output) != 1:
                raise ActivityError(f"{arguments.netlist}: clock gate {gate} has no GCLK net")
            pending.append((gate, output[0], clock))
    gated = [domain for domain in domains if domain['gate']]
    if not gated:
        raise ActivityError(f"{arguments.netlist}: no clock gates behind {' '.join(periods)}")
    all_gates = {name for cell, name, pins in netlist.instances if CLOCK_GATE.match(cell)}
    missing = all_gates - {domain['gate'] for domain in gated}
    if missing:
        raise ActivityError(f"clock gates not on a traced clock: {' '.join(sorted(missing))}")

    # gate opening and register loading
    for domain in domains:
        clock_cycles = cycles[domain['clock']]
        pulses = toggles(domain['root'], 'gated clock net' if domain['gate'] else 'clock') / 2
        for net in domain['nets']:
            if toggles(net, 'clock tree net') != toggles(domain['root'], 'clock net'):
                raise ActivityError(f"clock tree net {net} toggles {toggles(net, 'net')} times, "
                                    f"its root {domain['root']} {toggles(domain['root'], 'net')}")
        domain['open'] = pulses / clock_cycles
        domain['pulses'] = pulses
        shares = []
        for register in domain['registers']:
            outputs = design.pins[register].get('Q', [])
            if len(outputs) != 1:
                raise ActivityError(f"{arguments.netlist}: register {register} has no Q net")
            shares.append(toggles(outputs[0], 'register output') / pulses if pulses else 0.0)
        domain['load'] = sum(shares) / len(shares) if shares else 0.0
        domain['loading'] = sum(1 for share in shares if share > 0)

    # power, with the activity of every net that the SAIF gives
    activity_path = os.path.join(arguments.out, 'activity.tsv')
    named = set(design.driver) | set(design.loads) | set(netlist.ports)
    with open(activity_path, 'w') as activity:
        for net, (low, high, unknown, count) in sorted(nets.items()):
            if net in named:
                activity.write(f"{net}\t{count / seconds:.6g}\t{high / (low + high + unknown):.6f}\n")
    registers_path = os.path.join(arguments.out, 'registers.tsv')
    with open(registers_path, 'w') as listing:
        for domain in domains:
            for register in domain['registers']:
                listing.write(f"{register}\t{REGISTER_CLOCK_PIN}\n")
    unannotated = sorted(net for net in design.driver if net not in nets)
    if len(unannotated) > 0.05 * len(design.driver):
        raise ActivityError(f"{len(unannotated)} of {len(design.driver)} driven nets lack activity, "
                            f"such as {' '.join(unannotated[:5])}")
    design_power, power, clock_only = run_power(arguments, activity_path, registers_path,
                                                os.path.join(arguments.out, 'power.tsv'),
                                                os.path.join(arguments.out, 'power.log'))
    absent = [name for cell, name, pins in netlist.instances if name not in power]
    if absent:
        raise ActivityError(f"no power for {len(absent)} instances, such as {' '.join(absent[:5])}")

    # The layout adds fill cells, which the netlist lacks.
    extra = [name for name, values in power.items() if name not in design.cell and not FILL.match(values[0])]
    if extra:
        raise ActivityError(f"{len(extra)} instances of the layout are not in the netlist, "
                            f"such as {' '.join(extra[:5])}")
    fill = sum(values[4] for name, values in power.items() if name not in design.cell)
    power = {name: values for name, values in power.items() if name in design.cell}

    # groups of the timer's report: registers, clock (tree buffers and gates), logic, macros
    group = {}
    clock_cells = {name for domain in domains for name in domain['buffers']} | all_gates
    for cell, name, pins in netlist.instances:
        if REGISTER.match(cell):
            group[name] = 'registers'
        elif name in clock_cells:
            group[name] = 'clock'
        elif MACRO.match(cell):
            group[name] = 'macros'
        else:
            group[name] = 'combinational'
    total = sum(values[4] for values in power.values()) + fill
    if abs(total - design_power[3]) > 1e-3 * design_power[3]:
        raise ActivityError(f"instance power sums to {milliwatts(total)} mW, "
                            f"the design {milliwatts(design_power[3])} mW")
    check = {'registers': design_power[7], 'combinational': design_power[11], 'clock': design_power[15],
             'macros': design_power[19]}
    summed = collections.Counter()
    for name, values in power.items():
        summed[group[name]] += values[4]

    # Clock tree power per register: each buffer's power, and that of the
    # gate at the root, is shared evenly by the registers, gates and macros
    # below it. The leaf share is that of the buffer driving the register.
    below = collections.Counter()
    tree_share = {}
    leaf_share = {}
    for domain in domains:
        def ancestors(leaf):
            node = design.tree_parent.get(leaf)
            while node is not None:
                yield node
                if node == domain['gate']:
                    break
                node = design.tree_parent.get(node)

        for leaf in domain['registers'] + domain['macros'] + domain['gates']:
            for node in ancestors(leaf):
                below[node] += 1
        for register in domain['registers']:
            nodes = list(ancestors(register))
            leaf_share[register] = power[nodes[0]][4] / below[nodes[0]] if nodes else 0.0
            tree_share[register] = sum(power[node][4] / below[node] for node in nodes)

    unit = assign_units(design, clock_unit)
    by_unit = collections.defaultdict(collections.Counter)
    for name, values in power.items():
        by_unit[unit[name]][group[name]] += values[4]
        by_unit[unit[name]]['internal ' + group[name]] += values[1]

    # report
    lines = [f"Activity of {arguments.saif} over {seconds * 1e9:.0f} ns, netlist {arguments.netlist}, "
             f"parasitics {arguments.spef or 'estimated from ' + str(arguments.def_file)}", '']
    for port in periods:
        lines.append(f"clock {port}: {cycles[port]:.0f} cycles of {periods[port]} ns")
    lines.append('')

    rows = []
    for domain in domains:
        registers = domain['registers']
        internal = sum(power[name][1] for name in registers)
        register_total = sum(power[name][4] for name in registers)
        clocked = sum(clock_only[name][0] for name in registers)
        tree = sum(power[name][4] for name in domain['buffers'] + ([domain['gate']] if domain['gate'] else []))
        label = domain['gate'] or f"free {domain['clock']}"
        row = [label, len(registers), len(domain['macros']), f"{domain['pulses']:.0f}",
               f"{domain['open']:.3f}", f"{domain['load']:.3f}",
               f"{domain['loading']}", milliwatts(internal), milliwatts(clocked), milliwatts(register_total),
               milliwatts(tree)]
        rows.append(row)
    gate_rows = rows
    lines.append("Clock gates and free clocks. Open is the share of the clock's cycles in which the gated clock "
                 "pulses. Load is the toggles of each register's Q over the gate's pulses, averaged over its "
                 "registers, and toggling counts the registers whose Q changed at all. Clocked is the registers' "
                 "internal power with their clock alone toggling. Tree is the gate and its buffers. Power in mW.")
    header = ['gate', 'registers', 'macros', 'pulses', 'open', 'load', 'toggling', 'internal', 'clocked',
              'registers total', 'tree']
    lines += [table(rows, header), '']

    # registers grouped by their RTL name, without bit and generate indices
    groups = collections.defaultdict(collections.Counter)
    for domain in domains:
        label = domain['gate'] or f"free {domain['clock']}"
        for register in domain['registers']:
            name = re.sub(r'\$_\w+$', '', register)
            name = re.sub(r'(\[\d+\])+$', '', name)
            name = re.sub(r'\[\d+\]', '[*]', name)
            values = groups[label, name]
            values['registers'] += 1
            values['toggles'] += nets[design.pins[register]['Q'][0]][3]
            values['pulses'] = domain['pulses']
            values['internal'] += power[register][1]
            values['clocked'] += clock_only[register][0]
            values['tree'] += tree_share[register]
    rows = []
    for (label, name), values in sorted(groups.items(), key=lambda item: -item[1]['clocked'] - item[1]['tree']):
        load = values['toggles'] / values['registers'] / values['pulses'] if values['pulses'] else 0.0
        rows.append([name, label, values['registers'], f"{load:.3f}", milliwatts(values['internal']),
                     milliwatts(values['clocked']), milliwatts(values['tree'])])
    group_rows = rows
    lines.append("Register groups by clocked power and tree share, the first 30. Tree shares each buffer's power "
                 "evenly among the registers, gates and macros below it. Power in mW.")
    group_header = ['register', 'gate', 'registers', 'load', 'internal', 'clocked', 'tree']
    lines += [table(rows[:30], group_header), '']

    rows = []
    for name in sorted(by_unit, key=lambda key: -sum(by_unit[key][group_name] for group_name in POWER_GROUPS)):
        values = by_unit[name]
        rows.append([name] + [milliwatts(values[group_name]) for group_name in POWER_GROUPS]
                    + [milliwatts(values['internal registers']),
                       milliwatts(sum(values[group_name] for group_name in POWER_GROUPS))])
    rows.append(['total'] + [milliwatts(summed[group_name]) for group_name in POWER_GROUPS]
                + [milliwatts(sum(values[1] for name, values in power.items() if group[name] == 'registers')),
                   milliwatts(total)])
    lines.append("Power by unit in mW. Clock holds the gates and tree buffers of each unit's gated trees; "
                 "unnamed logic goes to the unit of the cells that it drives, or to shared.")
    lines += [table(rows, ['unit'] + POWER_GROUPS + ['register internal', 'total']), '']
    lines.append("Timer's groups in mW: " + ', '.join(
        f"{name} {milliwatts(check[name])} (instances {milliwatts(summed[name])})" for name in POWER_GROUPS))
    report = '\n'.join(lines)
    print(report)
    open(os.path.join(arguments.out, 'gate_activity.rpt'), 'w').write(report + '\n')
    with open(os.path.join(arguments.out, 'gates.csv'), 'w') as output:
        output.write(','.join(header) + '\n')
        for row in gate_rows:
            output.write(','.join(str(cell) for cell in row) + '\n')
    with open(os.path.join(arguments.out, 'groups.csv'), 'w') as output:
        output.write(','.join(group_header) + '\n')
        for row in group_rows:
            output.write(','.join(str(cell) for cell in row) + '\n')
    with open(os.path.join(arguments.out, 'registers.csv'), 'w') as output:
        output.write('register,gate,unit,toggles,pulses,internal_mw,clocked_mw,total_mw,tree_mw,leaf_mw\n')
        for domain in domains:
            for register in domain['registers']:
                toggle_count = nets[design.pins[register]['Q'][0]][3]
                output.write(f"{register},{domain['gate'] or 'free ' + domain['clock']},{unit[register]},"
                             f"{toggle_count},{domain['pulses']:.0f},{power[register][1] * 1e3:.6f},"
                             f"{clock_only[register][0] * 1e3:.6f},{power[register][4] * 1e3:.6f},"
                             f"{tree_share[register] * 1e3:.6f},{leaf_share[register] * 1e3:.6f}\n")
    print("gate_activity: PASS")


if __name__ == '__main__':
    try:
        main()
    except ActivityError as error:
        print(f"FAIL gate_activity: {error}", file=sys.stderr)
        sys.exit(1)
