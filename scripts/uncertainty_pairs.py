#!/usr/bin/env python3
"""Clock uncertainty of both checks on every object that has one.

A pin's set_clock_uncertainty replaces its clock's for both setup and hold,
so an object that takes -setup alone is timed for hold with no uncertainty
(and one that takes -hold alone, for setup). This reads resolved constraints
as write_sdc gives them (the delivered srch*_MODE_CORNER.sdc, one command a
line) and fails where an object has an uncertainty for one check and not the
other, where a set_clock_uncertainty line can't be read, and where a file
has no set_clock_uncertainty at all.

Usage: scripts/uncertainty_pairs.py FILE.sdc...
"""
import re
import sys

# set_clock_uncertainty [-rise|-fall] -setup|-hold VALUE OBJECTS
LINE = re.compile(r'^set_clock_uncertainty\s+((?:-(?:rise|fall)\s+)*)-(setup|hold)\s+(-?[0-9.eE+-]+)\s+(.+?)\s*$')
INTER = re.compile(r'^set_clock_uncertainty\s.*-(?:from|to|rise_from|fall_from|rise_to|fall_to)\s')


def objects(text):
    """The objects of one command: a [get_*] list or a bare clock name."""
    match = re.fullmatch(r'\[(get_\w+)\s+(?:\{(.*)\}|(\S+))\]', text)
    if match:
        names = match.group(2) if match.group(2) is not None else match.group(3)
        return [f'{match.group(1)} {name}' for name in names.split()]
    if re.fullmatch(r'[\w.$\[\]/]+', text):
        return [f'clock {text}']
    return None


def check(path):
    checks = {}
    faults = []
    count = 0
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            line = line.strip()
            if not line.startswith('set_clock_uncertainty'):
                continue
            count += 1
            if INTER.match(line):
                faults.append(f'{path}:{number}: an uncertainty between clocks, which this check does not read: {line}')
                continue
            match = LINE.match(line)
            names = objects(match.group(4)) if match else None
            if not names:
                faults.append(f'{path}:{number}: unread line: {line}')
                continue
            edges = match.group(1).split() or ['-rise', '-fall']
            for name in names:
                for edge in edges:
                    checks.setdefault((name, edge), set()).add(match.group(2))
    if count == 0:
        faults.append(f'{path}: no set_clock_uncertainty')
    lone = {}
    for (name, edge), kinds in sorted(checks.items()):
        if len(kinds) == 1:
            lone.setdefault(name, []).append((edge, next(iter(kinds))))
    for name in sorted(lone)[:5]:
        for edge, kind in lone[name]:
            other = 'hold' if kind == 'setup' else 'setup'
            faults.append(f'{path}: {name} ({edge[1:]}) has -{kind} and no -{other}')
    if len(lone) > 5:
        faults.append(f'{path}: and {len(lone) - 5} more objects with one check alone, {len(lone)} in all')
    objects_read = len({name for name, _ in checks})
    return faults, objects_read


def main():
    if len(sys.argv) < 2:
        print('usage: scripts/uncertainty_pairs.py FILE.sdc...', file=sys.stderr)
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            faults, read = check(path)
        except OSError as error:
            faults, read = [f'{path}: {error}'], 0
        for fault in faults:
            print(f'FAIL uncertainty_pairs: {fault}')
        if faults:
            status = 1
        else:
            print(f'uncertainty_pairs: {path}: {read} objects, each with -setup and -hold')
    print('uncertainty_pairs: ' + ('FAIL' if status else 'pass'))
    return status


if __name__ == '__main__':
    sys.exit(main())
