#!/usr/bin/env python3
"""Finds the nets of the routed base netlist that carry the path list's
neighbour terms, so that the OPTIONS.WIDE change can be wired in at them.
With --verify it looks for the neighbour terms of width 1 + WIDE in a changed
netlist instead, as a quick check of the ECO ahead of the equivalence proof."""

import argparse
import random
import re
import sys

ENTRIES = 16


# Liberty: output function of every combinational cell, sequential cells by name
def read_liberty(path):
    text = open(path).read()
    cells = {}
    sequential = set()
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth:
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        body = text[start:index]
        if re.search(r'\b(ff|latch|statetable)\s*\(', body):
            sequential.add(name)
            continue
        outputs = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            chunk = body[pin.end():pin.end() + 4000]
            function = re.search(r'function\s*:\s*"([^"]+)"', chunk.split('pin (')[0])
            if function and re.search(r'direction\s*:\s*"?output', chunk.split('pin (')[0]):
                outputs[pin.group(1)] = function.group(1)
        if outputs:
            cells[name] = outputs
    return cells, sequential


def to_python(function):
    expression = function.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').replace('^', ' ^ ')
    expression = re.sub(r'\b1\b', 'ONES', expression)
    expression = re.sub(r'\b0\b', '0', expression)
    return compile(expression.strip(), function, 'eval')


# flat Verilog netlist as the layout tool writes it
def read_netlist(path):
    text = open(path).read()
    instances = []
    for match in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ('module', 'input', 'output', 'wire', 'inout'):
            continue
        pins = dict(re.findall(r'\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)?\s*\)', body))
        instances.append((cell, name, pins))
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--patterns', type=int, default=4096)
    parser.add_argument('--out')
    parser.add_argument('--verify', action='store_true')
    parser.add_argument('--wide', type=int, choices=(0, 1), default=0)
    options = parser.parse_args()

    cells, sequential = read_liberty(options.liberty)
    instances = read_netlist(options.netlist)
    width = options.patterns
    ones = (1 << width) - 1
    rng = random.Random(1)

    def clean(net):
        return net.strip().lstrip('\\').strip()

    # register outputs are the free inputs
    drivers = {}
    state = {}
    for cell, name, pins in instances:
        if cell in sequential:
            for pin, net in pins.items():
                if pin in ('Q', 'Q_N') and net:
                    state[clean(net)] = (clean(name), pin)
        elif cell in cells:
            for pin, function in cells[cell].items():
                if pins.get(pin):
                    drivers[clean(pins[pin])] = (cell, clean(name), {p: clean(n) for p, n in pins.items() if n}, function)

    # patterns: candidate delays at random, entries mostly one to four half-chips below
    value = {}
    cand = [rng.randrange(256) for _ in range(width)]
    entry = [[0] * width for _ in range(ENTRIES)]
    valid = [[0] * width for _ in range(ENTRIES)]
    for bit in range(width):
        for i in range(ENTRIES):
            offset = rng.choice([0, 1, 2, 3, 4, 1, 2, 3, rng.randrange(256)])
            entry[i][bit] = (cand[bit] - offset) % 256
            valid[i][bit] = int(rng.random() < 0.7)

    def pack(bits):
        return sum(b << k for k, b in enumerate(bits))

    for b in range(8):
        value[f'u_pathlist.cand_delay_q[{b}]'] = pack([(c >> b) & 1 for c in cand])
        for i in range(ENTRIES):
            value[f'u_pathlist.entry_delay[{i}][{b}]'] = pack([(e >> b) & 1 for e in entry[i]])
    for i in range(ENTRIES):
        value[f'u_pathlist.entry_valid[{i}]'] = pack(valid[i])
    if options.verify:
        if 'u_seq.job_wide' not in state:
            sys.exit('eco_cut: FAIL the netlist has no register u_seq.job_wide')
        value['u_seq.job_wide'] = ones * options.wide
    for net in state:
        if net not in value:
            value[net] = rng.getrandbits(width)
    missing = [n for n in value if n.startswith('u_pathlist.') and n not in state]
    if missing:
        sys.exit(f'eco_cut: FAIL registers not found in the netlist: {missing[:4]}')

    # evaluation in topological order
    compiled = {}
    sys.setrecursionlimit(100000)

    def evaluate(net):
        if net in value:
            return value[net]
        if net in ('1\'b0', '1\'h0'):
            return 0
        if net in ('1\'b1', '1\'h1'):
            return ones
        if net not in drivers:
            value[net] = rng.getrandbits(width)
            return value[net]
        cell, name, pins, function = drivers[net]
        key = (cell, function)
        if key not in compiled:
            compiled[key] = to_python(function)
        scope = {'ONES': ones}
        for pin in re.findall(r'[A-Za-z_]\w*', function):
            if pin != 'ONES':
                scope[pin] = evaluate(pins[pin]) if pin in pins else 0
        value[net] = eval(compiled[key], {}, scope) & ones
        return value[net]

    order = list(drivers)
    for net in order:
        evaluate(net)

    def term(function):
        return pack([function(bit) for bit in range(width)])

    # neighbour terms of a changed netlist
    # With WIDE set, a net that still carries the term of width 1 may feed
    # only the change's own gates (the spares): any other load, such as a
    # clone of the term's gate that was left out, misses the second neighbour.
    if options.verify:
        span = 1 + options.wide
        signatures = set(value.values())
        readers = {}
        for cell, name, pins in instances:
            outputs = set(cells.get(cell, {})) | {'Q', 'Q_N'}
            for pin, net in pins.items():
                if net and pin not in outputs:
                    readers.setdefault(clean(net), []).append(clean(name))
        failed = 0
        for i in range(ENTRIES):
            def neighbour(width, i=i):
                return term(lambda bit: valid[i][bit] & int(1 <= (cand[bit] - entry[i][bit]) <= width
                                                            and entry[i][bit] < cand[bit]))
            wanted = neighbour(span)
            found = wanted in signatures or wanted ^ ones in signatures
            failed += not found
            print(f'eco_cut: entry {i}: neighbour term of width {span} {"found" if found else "FAIL not found"}')
            if options.wide:
                narrow = neighbour(1)
                for net, signature in value.items():
                    if signature in (narrow, narrow ^ ones):
                        others = [reader for reader in readers.get(net, []) if not reader.startswith('spare_')]
                        if others:
                            failed += 1
                            print(f'eco_cut: entry {i}: FAIL {net} still carries the term of width 1 to {others[0]}')
        print(f'eco_cut: {"FAIL" if failed else "PASS"} {ENTRIES - failed} of {ENTRIES} entries with WIDE = {options.wide}')
        sys.exit(1 if failed else 0)
    if not options.out:
        sys.exit('eco_cut: --out is needed')

    # terms of the RTL for W = 1 that the change reuses
    def previous_pair(bit):
        return ((cand[bit] >> 1) - 1) % 128

    targets = {'exists': term(lambda bit: int((cand[bit] >> 1) != 0))}
    for k in range(7):
        targets[f'borrow {k}'] = term(lambda bit, k=k: int(((cand[bit] >> 1) & ((1 << k) - 1)) == 0))
    for i in range(ENTRIES):
        def near(bit, i=i):
            c0 = cand[bit] & 1
            e0 = entry[i][bit] & 1
            if c0:
                return valid[i][bit] & int((entry[i][bit] >> 1) == (cand[bit] >> 1)) & (1 - e0)
            return valid[i][bit] & int((cand[bit] >> 1) != 0 and (entry[i][bit] >> 1) == previous_pair(bit)) & e0

        targets[f'near {i}'] = term(near)
        for k in range(7):
            targets[f'lower {i} {k}'] = term(lambda bit, i=i, k=k: ((entry[i][bit] >> (k + 1)) & 1) ^ ((previous_pair(bit) >> k) & 1))

    # The spare cells' tie nets stay with the spares.
    found = {}
    for net, signature in value.items():
        if net.startswith('spare_'):
            continue
        for target, wanted in targets.items():
            if signature == wanted:
                found.setdefault(target, []).append((net, 'true'))
            elif signature == wanted ^ ones:
                found.setdefault(target, []).append((net, 'inverted'))

    # The neighbour term is cut where it starts: at the nets among its copies
    # whose drivers read no other copy. Timing repair may have cloned the
    # term's gate, and then each clone is such a start and serves loads of its
    # own.
    def roots(matches):
        nets = {net for net, _ in matches}
        found = [(net, polarity) for net, polarity in matches
                 if net in drivers and not nets & set(drivers[net][2].values()) - {net}]
        return found or matches[:1]

    def tcl(net):
        return '{' + net + '}'

    # Every other term lists all of its copies, true polarity first, so that
    # the ECO script can take one with fanout to spare.
    with open(options.out, 'w') as out:
        out.write(f'# generated by scripts/eco_cut.py from {options.netlist}\n')
        for target, wanted in targets.items():
            matches = found.get(target, [])
            if target.startswith('near'):
                if not matches:
                    sys.exit(f'eco_cut: FAIL no net carries {target}')
                matches = roots(matches)
            elif not matches:
                print(f'eco_cut: no net carries {target}')
                continue
            matches = sorted(matches, key=lambda match: match[1] != 'true')
            key = ','.join(target.split())
            copies = ' '.join(f'[list {tcl(net)} {polarity}]' for net, polarity in matches)
            out.write(f'set eco_cut({key}) [list {copies}]\n')
            print(f'eco_cut: {target}: {", ".join(f"{net} ({polarity})" for net, polarity in matches)}')


if __name__ == '__main__':
    main()
