#!/usr/bin/env python3
"""Checks the block's hand-off views against each other: netlist, LEF, routed DEF and Liberty."""

import argparse
import os
import re
import sys

# The final netlist is written without supply connections, so VDD and VSS are
# no ports of its top module. They are checked by name instead: the LEF and
# DEF must have them as INOUT pins of this use, and the Liberty as pg_pins of
# this type. Should a netlist carry them as ports, they must be inout there.
SUPPLIES = {'VDD': 'POWER', 'VSS': 'GROUND'}
PG_TYPES = {'POWER': 'primary_power', 'GROUND': 'primary_ground'}
SIGNAL_USES = ('SIGNAL', 'CLOCK')


class ViewError(Exception):
    pass


def bits(name, msb, lsb):
    low, high = sorted((msb, lsb))
    return ['%s[%d]' % (name, index) for index in range(low, high + 1)]


def directions(pins):
    counts = {}
    for direction in pins.values():
        counts[direction] = counts.get(direction, 0) + 1
    return ', '.join('%d %s' % (counts[key], key.lower()) for key in ('INPUT', 'OUTPUT', 'INOUT') if key in counts)


def micron(value):
    text = ('%.4f' % value).rstrip('0').rstrip('.')
    return '0' if text == '-0' else text


def open_view(path):
    if not os.path.isfile(path):
        raise ViewError('%s: no such file' % path)
    return open(path, errors='replace')


# netlist: the top module's ports, buses expanded to name[i]
IDENTIFIER = r'(?:\\\S+|[A-Za-z_][\w$]*)'
DECLARATION = re.compile(r'(input|output|inout)\s+(?:(?:wire|reg|logic|tri|supply0|supply1)\s+)?(?:signed\s+)?'
                         r'(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(%s(?:\s*,\s*%s)*)$' % (IDENTIFIER, IDENTIFIER), re.S)


def plain(name):
    return name[1:] if name.startswith('\\') else name


def read_netlist(path, top):
    text = open_view(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    module = re.search(r'\bmodule\s+\\?%s(?![\w$])\s*(.*?)\bendmodule\b' % re.escape(top), text, re.S)
    if not module:
        raise ViewError('%s: no module %s' % (path, top))
    body = module.group(1)
    header = re.match(r'\((.*?)\)\s*;', body, re.S)
    if not header:
        raise ViewError('%s: module %s has no port list that this check reads' % (path, top))

    statements = []
    listed = []
    if re.search(r'\b(input|output|inout)\b', header.group(1)):
        # ANSI header: a declaration runs until the next direction keyword
        for chunk in re.split(r',\s*(?=(?:input|output|inout)\b)', header.group(1).strip()):
            statements.append(chunk.strip())
    else:
        for name in header.group(1).split(','):
            name = name.strip()
            if not re.fullmatch(IDENTIFIER, name):
                raise ViewError('%s: unparsed port %r in the header of %s' % (path, name, top))
            listed.append(plain(name))
    statements += [statement.strip() for statement in body[header.end():].split(';')
                   if re.match(r'\s*(input|output|inout)\b', statement)]

    ports = {}
    declared = set()
    declarations = 0
    for statement in statements:
        match = DECLARATION.fullmatch(statement)
        if not match:
            raise ViewError('%s: unparsed port declaration %r' % (path, ' '.join(statement.split())))
        declarations += 1
        direction, msb, lsb, names = match.groups()
        for name in re.split(r'\s*,\s*', names.strip()):
            name = plain(name)
            declared.add(name)
            expanded = bits(name, int(msb), int(lsb)) if msb is not None else [name]
            for bit in expanded:
                if bit in ports:
                    raise ViewError('%s: port %s declared twice' % (path, bit))
                ports[bit] = direction.upper()
            if listed and name not in listed:
                raise ViewError('%s: %s is declared %s but not in the port list' % (path, name, direction))
    for name in listed:
        if name not in declared:
            raise ViewError('%s: port %s has no direction' % (path, name))
    if not ports:
        raise ViewError('%s: module %s has no ports' % (path, top))
    return {'ports': ports, 'declarations': declarations}


# LEF: the macro's outline and its pins' direction, use and shapes
MACRO_STATEMENTS = ('CLASS', 'FOREIGN', 'ORIGIN', 'EEQ', 'LEQ', 'SIZE', 'SYMMETRY', 'SITE', 'PROPERTY', 'FIXEDMASK', 'SOURCE')
PIN_STATEMENTS = ('DIRECTION', 'USE', 'SHAPE', 'TAPERRULE', 'MUSTJOIN', 'NETEXPR', 'SUPPLYSENSITIVITY',
                  'GROUNDSENSITIVITY', 'PROPERTY')
HEADER_STATEMENTS = ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE', 'NOWIREEXTENSIONATPIN',
                     'MANUFACTURINGGRID', 'CLEARANCEMEASURE', 'USEMINSPACING', 'FIXEDMASK')


def bus_names(busbit):
    if len(busbit) != 2:
        raise ViewError('BUSBITCHARS %r' % busbit)
    opening, closing = map(re.escape, busbit)
    pattern = re.compile(r'^(.*)%s(\d+)%s$' % (opening, closing))
    return lambda name: pattern.sub(r'\1[\2]', name)


def read_lef(path, top):
    tokens = []
    for line in open_view(path):
        tokens += line.split('#', 1)[0].split()
    position = 0

    def statement():
        nonlocal position
        end = position
        while end < len(tokens) and tokens[end] != ';':
            end += 1
        if end == len(tokens):
            raise ViewError('%s: statement %s is not closed' % (path, tokens[position]))
        words = tokens[position:end]
        position = end + 1
        return words

    def skip_block():
        nonlocal position
        while position < len(tokens) and tokens[position] != 'END':
            statement()
        position += 1

    normal = bus_names('[]')
    macros = {}
    while position < len(tokens):
        keyword = tokens[position]
        if keyword in HEADER_STATEMENTS:
            words = statement()
            if keyword == 'BUSBITCHARS':
                normal = bus_names(words[1].strip('"'))
        elif keyword in ('UNITS', 'PROPERTYDEFINITIONS'):
            while tokens[position:position + 2] != ['END', keyword]:
                position += 1
                if position >= len(tokens):
                    raise ViewError('%s: %s is not closed' % (path, keyword))
            position += 2
        elif keyword == 'END' and tokens[position + 1:position + 2] == ['LIBRARY']:
            position += 2
        elif keyword == 'MACRO':
            name = tokens[position + 1]
            position += 2
            macro = {'pins': {}, 'origin': (0.0, 0.0), 'size': None}
            while tokens[position] != 'END':
                keyword = tokens[position]
                if keyword == 'PIN':
                    pin_name = tokens[position + 1]
                    position += 2
                    pin = {'direction': None, 'use': 'SIGNAL', 'rects': []}
                    while tokens[position] != 'END':
                        keyword = tokens[position]
                        if keyword == 'PORT':
                            position += 1
                            while tokens[position] != 'END':
                                words = statement()
                                if words[0] == 'RECT':
                                    coordinates = words[3:] if words[1] == 'MASK' else words[1:]
                                    pin['rects'].append(tuple(float(value) for value in coordinates))
                            position += 1
                        elif keyword in PIN_STATEMENTS or keyword.startswith('ANTENNA'):
                            words = statement()
                            if keyword == 'DIRECTION':
                                pin['direction'] = words[1]
                            elif keyword == 'USE':
                                pin['use'] = words[1]
                        else:
                            raise ViewError('%s: unparsed statement %s in pin %s' % (path, keyword, pin_name))
                    if tokens[position + 1] != pin_name:
                        raise ViewError('%s: pin %s ends as %s' % (path, pin_name, tokens[position + 1]))
                    position += 2
                    if normal(pin_name) in macro['pins']:
                        raise ViewError('%s: pin %s given twice' % (path, pin_name))
                    macro['pins'][normal(pin_name)] = pin
                elif keyword in ('OBS', 'DENSITY'):
                    position += 1
                    skip_block()
                elif keyword in MACRO_STATEMENTS:
                    words = statement()
                    if keyword == 'SIZE':
                        if len(words) != 4 or words[2] != 'BY':
                            raise ViewError('%s: unparsed SIZE %s' % (path, ' '.join(words[1:])))
                        macro['size'] = (float(words[1]), float(words[3]))
                    elif keyword == 'ORIGIN':
                        macro['origin'] = (float(words[1]), float(words[2]))
                else:
                    raise ViewError('%s: unparsed statement %s in macro %s' % (path, keyword, name))
                if position >= len(tokens):
                    raise ViewError('%s: macro %s is not closed' % (path, name))
            if tokens[position + 1] != name:
                raise ViewError('%s: macro %s ends as %s' % (path, name, tokens[position + 1]))
            position += 2
            macros[name] = macro
        else:
            raise ViewError('%s: unparsed statement %s' % (path, keyword))
    if top not in macros:
        raise ViewError('%s: no MACRO %s' % (path, top))
    macro = macros[top]
    if macro['size'] is None:
        raise ViewError('%s: macro %s has no SIZE' % (path, top))
    if not macro['pins']:
        raise ViewError('%s: macro %s has no pins' % (path, top))
    return macro


# DEF: units, die area and pins, read up to END PINS
DEF_HEADER = ('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'TECHNOLOGY', 'UNITS', 'HISTORY', 'DIEAREA', 'ROW',
              'TRACKS', 'GCELLGRID')
DEF_SECTIONS = ('PROPERTYDEFINITIONS', 'VIAS', 'STYLES', 'NONDEFAULTRULES', 'REGIONS', 'COMPONENTMASKSHIFT',
                'COMPONENTS', 'BLOCKAGES', 'SLOTS', 'FILLS', 'SPECIALNETS', 'NETS', 'SCANCHAINS', 'GROUPS', 'PINPROPERTIES')


def read_def(path):
    design = {'name': None, 'units': None, 'die': None, 'pins': None}
    normal = bus_names('[]')
    pending = []
    section = None
    with open_view(path) as lines:
        for line in lines:
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            if section and section != 'PINS':
                if words[:2] == ['END', section]:
                    section = None
                continue
            if not pending and words[0] in DEF_SECTIONS:
                section = words[0]
                continue
            if not pending and words[:2] == ['END', 'PINS']:
                if section != 'PINS':
                    raise ViewError('%s: END PINS without PINS' % path)
                if len(design['pins']) != declared_pins:
                    raise ViewError('%s: PINS declares %d pins, %d found' % (path, declared_pins, len(design['pins'])))
                section = None
                break
            pending += words
            if pending[-1] != ';':
                continue
            words, pending = pending[:-1], []

            if section == 'PINS':
                if words[0] != '-':
                    raise ViewError('%s: unparsed pin %s' % (path, ' '.join(words[:4])))
                pin = {'direction': None, 'use': 'SIGNAL'}
                for index, word in enumerate(words[:-1]):
                    if word == '+' and words[index + 1] in ('DIRECTION', 'USE'):
                        pin[words[index + 1].lower()] = words[index + 2]
                design['pins'][normal(words[1])] = pin
            elif words[0] == 'PINS':
                section = 'PINS'
                declared_pins = int(words[1])
                design['pins'] = {}
            elif words[0] == 'BUSBITCHARS':
                normal = bus_names(words[1].strip('"'))
            elif words[0] == 'DESIGN':
                design['name'] = words[1]
            elif words[0] == 'UNITS':
                if words[1:3] != ['DISTANCE', 'MICRONS']:
                    raise ViewError('%s: unparsed UNITS %s' % (path, ' '.join(words[1:])))
                design['units'] = int(words[3])
            elif words[0] == 'DIEAREA':
                points = re.findall(r'\(\s*(-?\d+)\s+(-?\d+)\s*\)', ' '.join(words[1:]))
                xs = sorted({int(x) for x, y in points})
                ys = sorted({int(y) for x, y in points})
                if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
                    raise ViewError('%s: DIEAREA %s is no rectangle' % (path, ' '.join(words[1:])))
                design['die'] = (xs[0], ys[0], xs[1], ys[1])
            elif words[0] not in DEF_HEADER:
                raise ViewError('%s: unparsed statement %s' % (path, words[0]))
    if section or pending:
        raise ViewError('%s: the file ends inside %s' % (path, section or pending[0]))
    design['missing'] = ['%s: no %s' % (path, label) for key, label in
                         (('name', 'DESIGN'), ('units', 'UNITS DISTANCE MICRONS'), ('die', 'DIEAREA'), ('pins', 'PINS'))
                         if design[key] is None]
    return design


# Liberty: a generic group parser, then the cell's pins, buses and bundles
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = open_view(path).read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ViewError('%s: file ends inside a group' % path)
        token = tokens[position]
        if expected and token != expected:
            raise ViewError('%s: unparsed Liberty near %r, expected %r' % (path, ' '.join(tokens[position - 3:position + 3]), expected))
        position += 1
        return token

    def group_body(group):
        while tokens[position] != '}':
            name = take()
            if tokens[position] == ':':
                take()
                words = []
                while tokens[position] != ';':
                    if tokens[position] in ':{}()':
                        raise ViewError('%s: unparsed Liberty attribute %s near %r' % (path, name, ' '.join(tokens[position - 3:position + 3])))
                    words.append(take())
                take(';')
                group.attributes[name] = ' '.join(word.strip('"') for word in words)
            elif tokens[position] == '(':
                take()
                # unquoted arguments such as d[3:2] come in several tokens
                arguments = ['']
                while tokens[position] != ')':
                    token = take()
                    if token == ',':
                        arguments.append('')
                    else:
                        arguments[-1] += token.strip('"')
                take(')')
                arguments = [argument for argument in arguments if argument]
                if tokens[position] == '{':
                    take()
                    child = Group(name, arguments)
                    group_body(child)
                    take('}')
                    group.groups.append(child)
                else:
                    take(';')
                    group.attributes[name] = arguments
            else:
                raise ViewError('%s: unparsed Liberty near %r' % (path, ' '.join(tokens[position - 3:position + 3])))
            if position >= len(tokens):
                raise ViewError('%s: file ends inside group %s' % (path, group.kind))

    if tokens[:1] != ['library']:
        raise ViewError('%s: no library group' % path)
    take()
    take('(')
    library = Group('library', [take()])
    take(')')
    take('{')
    group_body(library)
    take('}')
    if position != len(tokens):
        raise ViewError('%s: text after the library group' % path)
    return library


LIBERTY_DIRECTIONS = {'input': 'INPUT', 'output': 'OUTPUT', 'inout': 'INOUT'}


def liberty_pins(path, library, top):
    cells = [cell for cell in library.find('cell') if cell.names == [top]]
    if not cells:
        raise ViewError('%s: no cell %s' % (path, top))
    cell = cells[0]
    types = {group.names[0]: group for group in library.find('type') + cell.find('type')}
    pins = {}

    def direction_of(group, inherited=None):
        direction = group.attributes.get('direction', inherited)
        if direction is None:
            raise ViewError('%s: pin %s has no direction' % (path, ','.join(group.names)))
        if direction not in LIBERTY_DIRECTIONS and direction != 'internal':
            raise ViewError('%s: pin %s has direction %s' % (path, ','.join(group.names), direction))
        return direction

    def add(name, direction):
        if name in pins:
            raise ViewError('%s: pin %s given twice' % (path, name))
        if direction != 'internal':
            pins[name] = LIBERTY_DIRECTIONS[direction]

    for group in cell.find('pin'):
        for name in group.names:
            add(name, direction_of(group))

    grouped = 0

    for bus in cell.find('bus'):
        name = bus.names[0]
        kind = types.get(bus.attributes.get('bus_type'))
        if kind is None or 'bit_from' not in kind.attributes or 'bit_to' not in kind.attributes:
            raise ViewError('%s: bus %s has no type with bit_from and bit_to' % (path, name))
        first, last = int(kind.attributes['bit_from']), int(kind.attributes['bit_to'])
        if 'bit_width' in kind.attributes and int(kind.attributes['bit_width']) != abs(first - last) + 1:
            raise ViewError('%s: type %s has bit_width %s for bits %d to %d' % (path, kind.names[0], kind.attributes['bit_width'], first, last))
        members = {bit: bus.attributes.get('direction') for bit in bits(name, first, last)}
        for member in bus.find('pin'):
            for member_name in member.names:
                match = re.fullmatch(r'(?:%s)?\[?(\d+)(?::(\d+))?\]?' % re.escape(name), member_name)
                if not match:
                    raise ViewError('%s: unparsed pin %s in bus %s' % (path, member_name, name))
                low = int(match.group(1))
                high = int(match.group(2)) if match.group(2) else low
                for bit in bits(name, low, high):
                    if bit not in members:
                        raise ViewError('%s: pin %s lies outside bus %s' % (path, bit, name))
                    members[bit] = direction_of(member, bus.attributes.get('direction'))
        for bit, direction in members.items():
            if direction is None:
                raise ViewError('%s: pin %s has no direction' % (path, bit))
            add(bit, direction)
            grouped += 1

    for bundle in cell.find('bundle'):
        members = {member: bundle.attributes.get('direction') for member in bundle.attributes.get('members', [])}
        if not members:
            raise ViewError('%s: bundle %s has no members' % (path, bundle.names[0]))
        for member in bundle.find('pin'):
            for member_name in member.names:
                if member_name not in members:
                    raise ViewError('%s: pin %s is no member of bundle %s' % (path, member_name, bundle.names[0]))
                members[member_name] = direction_of(member, bundle.attributes.get('direction'))
        for name, direction in members.items():
            if direction is None:
                raise ViewError('%s: pin %s has no direction' % (path, name))
            add(name, direction)
            grouped += 1

    supplies = {group.names[0]: group.attributes.get('pg_type') for group in cell.find('pg_pin')}
    timing = sum(len(pin.find('timing')) for group in cell.find('pin') + cell.find('bus') + cell.find('bundle')
                 for pin in [group] + group.find('pin'))
    if not pins:
        raise ViewError('%s: cell %s has no pins' % (path, top))
    return {'pins': pins, 'supplies': supplies, 'buses': len(cell.find('bus')) + len(cell.find('bundle')),
            'members': grouped, 'timing': timing}


# comparisons, one fault a line
def compare_pins(faults, label, pins, reference, reference_label):
    for name in sorted(set(reference) - set(pins)):
        faults.append('%s has no pin %s, which is a %s' % (label, name, reference_label))
    for name in sorted(set(pins) - set(reference)):
        faults.append('%s pin %s is no %s' % (label, name, reference_label))
    for name in sorted(set(pins) & set(reference)):
        if pins[name] != reference[name]:
            faults.append('%s pin %s is %s, the %s is %s' % (label, name, pins[name], reference_label, reference[name]))


def check_layout_pins(faults, label, pins):
    for name, use in SUPPLIES.items():
        if name not in pins:
            faults.append('%s has no supply pin %s' % (label, name))
            continue
        if pins[name]['use'] != use:
            faults.append('%s supply pin %s is USE %s, expected %s' % (label, name, pins[name]['use'], use))
        if pins[name]['direction'] != 'INOUT':
            faults.append('%s supply pin %s is %s, expected INOUT' % (label, name, pins[name]['direction']))
    signals = {}
    for name, pin in pins.items():
        if name in SUPPLIES:
            continue
        if pin['use'] not in SIGNAL_USES:
            faults.append('%s pin %s is USE %s, but is no supply of the block' % (label, name, pin['use']))
        if pin['direction'] is None:
            faults.append('%s pin %s has no DIRECTION' % (label, name))
        signals[name] = (pin['direction'] or 'none').split()[0]
    return signals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lef', required=True)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--top', help='top module, macro and cell name; by default the DEF design')
    options = parser.parse_args()

    faults = []
    summary = []

    def view(reader, *arguments):
        try:
            return reader(*arguments)
        except ViewError as error:
            faults.append(str(error))
        except (OSError, ValueError, IndexError) as error:
            faults.append('%s: %s: %s' % (arguments[0], type(error).__name__, error))
        return None

    design = view(read_def, options.def_path)
    top = options.top or (design and design['name'])
    if not top:
        faults.append('no top name to look for, since the DEF gives none and --top is not given')
        print('FAIL views: ' + '\nFAIL views: '.join(faults))
        print('check_views: FAIL (%d faults)' % len(faults))
        return 1
    if design:
        faults += design['missing']
        if design['name'] and design['name'] != top:
            faults.append('DEF design is %s, not %s' % (design['name'], top))
    netlist = view(read_netlist, options.netlist, top)
    lef = view(read_lef, options.lef, top)

    # netlist ports without the supplies
    ports = None
    if netlist:
        ports = {name: direction for name, direction in netlist['ports'].items() if name not in SUPPLIES}
        supply_ports = sorted(set(netlist['ports']) & set(SUPPLIES))
        for name in supply_ports:
            if netlist['ports'][name] != 'INOUT':
                faults.append('netlist supply port %s is %s, expected INOUT' % (name, netlist['ports'][name]))
        summary.append('netlist %s: module %s, %d port bits (%s) from %d declarations, supplies %s' % (
            options.netlist, top, len(ports), directions(ports), netlist['declarations'],
            'among the ports: ' + ' '.join(supply_ports) if supply_ports else 'not among the ports (checked by name)'))

    # LEF pins and outline
    if lef:
        lef_signals = check_layout_pins(faults, 'LEF', lef['pins'])
        if ports is not None:
            compare_pins(faults, 'LEF', lef_signals, ports, 'netlist port')
        width, height = lef['size']
        origin_x, origin_y = lef['origin']

        # The abstract is written in the die's own coordinates, so the
        # outline that ORIGIN and SIZE give must be the DEF's die area itself.
        outline = (0.0 - origin_x, 0.0 - origin_y, width - origin_x, height - origin_y)
        for name, pin in sorted(lef['pins'].items()):
            for rect in pin['rects']:
                if len(rect) != 4 or rect[0] < outline[0] or rect[1] < outline[1] or rect[2] > outline[2] or rect[3] > outline[3]:
                    faults.append('LEF pin %s has a shape %s outside the outline' % (name, ' '.join(map(micron, rect))))
                    break
        if design and design['die'] and design['units']:
            units = design['units']
            die = design['die']
            lef_box = tuple(round(value * units) for value in outline)
            if (lef_box[2] - lef_box[0], lef_box[3] - lef_box[1]) != (die[2] - die[0], die[3] - die[1]):
                faults.append('LEF SIZE %s x %s um differs from DEF DIEAREA %s x %s um' % tuple(map(micron, (
                    width, height, (die[2] - die[0]) / units, (die[3] - die[1]) / units))))
            if lef_box[:2] != die[:2]:
                faults.append('LEF ORIGIN %s %s puts the outline at (%s, %s), DEF DIEAREA starts at (%s, %s) um' % tuple(map(micron, (
                    origin_x, origin_y, outline[0], outline[1], die[0] / units, die[1] / units))))
        summary.append('lef %s: macro %s, %d pins (%s), supplies %s, outline %s x %s um at (%s, %s)' % (
            options.lef, top, len(lef['pins']), directions({name: pin['direction'] for name, pin in lef['pins'].items()}),
            ' and '.join('%s (%s)' % (name, lef['pins'][name]['use']) for name in SUPPLIES if name in lef['pins']),
            *map(micron, (width, height, outline[0], outline[1]))))

    # DEF pins against the LEF
    if design and not design['missing']:
        def_signals = check_layout_pins(faults, 'DEF', design['pins'])
        if lef:
            compare_pins(faults, 'DEF', def_signals, lef_signals, 'LEF pin')
        die = design['die']
        summary.append('def %s: design %s, die %s x %s um at (%s, %s), %d units per um, %d pins' % (
            options.def_path, design['name'],
            *map(micron, ((die[2] - die[0]) / design['units'], (die[3] - die[1]) / design['units'],
                          die[0] / design['units'], die[1] / design['units'])),
            design['units'], len(design['pins'])))

    # Liberty views
    for path in options.lib:
        library = view(read_liberty, path)
        cell = library and view(liberty_pins, path, library, top)
        if not cell:
            continue
        label = '%s: cell %s' % (os.path.basename(path), top)
        if ports is not None:
            compare_pins(faults, label, cell['pins'], ports, 'netlist port')
        for name, use in SUPPLIES.items():
            if cell['supplies'].get(name) != PG_TYPES[use]:
                faults.append('%s pg_pin %s is %s, expected %s' % (label, name, cell['supplies'].get(name, 'missing'), PG_TYPES[use]))
        for name in sorted(set(cell['supplies']) - set(SUPPLIES)):
            faults.append('%s pg_pin %s is no supply of the block' % (label, name))
        summary.append('lib %s: library %s, cell %s, %d pins (%s), %d of them in %d buses or bundles, pg_pins %s, %d timing groups' % (
            path, library.names[0], top, len(cell['pins']), directions(cell['pins']), cell['members'], cell['buses'],
            ' '.join(sorted(cell['supplies'])), cell['timing']))

    for line in summary:
        print(line)
    for fault in faults:
        print('FAIL views: ' + fault)
    if faults:
        print('check_views: FAIL (%d faults)' % len(faults))
        return 1
    print('check_views: PASS')
    return 0


if __name__ == '__main__':
    sys.exit(main())
