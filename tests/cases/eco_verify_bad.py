#!/usr/bin/env python3
"""Spoiled copy of an ECO revision's netlist for make eco-verify-bad: one load
of entry 0's widened neighbour term goes back to the term of width 1, as a
clone of the term's gate that the change missed would leave it."""

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# the widening gate of entry 0 and its inputs
match = re.search(r'sg13g2_or2_2 spare_entry0_\d+ \((.*?)\);', text, re.S)
if not match:
    sys.exit('eco_verify_bad: the netlist has no widening gate for entry 0')
pins = dict(re.findall(r'\.(\w+)\((\S+?)\)', match.group(1)))
widened = pins['X']
narrow = pins['A']

# the first reader of the widened term that is no spare
for reader in re.finditer(r'^ (\w+) (\S+) \((.*?)\);', text, re.M | re.S):
    if reader.group(2).startswith('spare_'):
        continue
    body = reader.group(3)
    spoiled = re.sub(rf'\(({re.escape(widened)})\)', f'({narrow})', body, count=1)
    if spoiled != body:
        text = text[:reader.start(3)] + spoiled + text[reader.end(3):]
        print(f'eco_verify_bad: {reader.group(2)} reads {narrow} in place of {widened}')
        break
else:
    sys.exit(f'eco_verify_bad: no cell but the spares reads {widened}')

open(target, 'w').write(text)
