#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_fanout.py : placed DEF with one overloaded flop
# ----------------------------------------------------------------------------
"""python3 scripts/plant_fanout.py DEF OUT [LOADS]

The loads of gate-driven nets move onto the output net of one flop until it
drives LOADS inputs (default 30), as if the buffering after placement were
lost. Every pin stays on exactly one net.
"""

import re
import sys

PIN = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
FLOP = re.compile(r'^(SDF|DFF)')
SKIPPED_PINS = {'CLK', 'SI', 'SE'}


def sections(text):
    components = re.search(r'^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS', text, re.S | re.M)
    nets = re.search(r'^NETS \d+ ;\n(.*?)^END NETS', text, re.S | re.M)
    if not components or not nets:
        raise ValueError('no COMPONENTS or NETS section')
    return components, nets


def main():
    source, output = sys.argv[1:3]
    wanted = int(sys.argv[3]) if len(sys.argv) > 3 else 30
    with open(source) as handle:
        text = handle.read()
    components, nets = sections(text)

    masters = dict(re.findall(r'^\s*-\s+(\S+)\s+(\S+)', components.group(1), re.M))
    statements = re.findall(r'\s*-\s[^;]*;', nets.group(1))

    # Flop net: one flop output and a few loads, nothing else
    target = None
    for index, statement in enumerate(statements):
        pins = PIN.findall(statement)
        drivers = [(inst, pin) for inst, pin in pins if pin == 'QN' and FLOP.match(masters.get(inst, ''))]
        if len(drivers) == 1 and 1 < len(pins) < 5 and 'PIN' not in dict(pins) and '+ USE SIGNAL' in statement:
            target = index
            break
    if target is None:
        raise ValueError('no flop output net')

    # Loads of nets driven by a gate output Y, scan and clock pins left alone
    need = wanted - (len(PIN.findall(statements[target])) - 1)
    moved = []
    donors = {}
    for index, statement in enumerate(statements):
        if index == target or len(moved) >= need or '+ USE SIGNAL' not in statement:
            continue
        pins = PIN.findall(statement)
        if 'PIN' in dict(pins) or [pin for inst, pin in pins if pin == 'Y'] != ['Y']:
            continue
        loads = [(inst, pin) for inst, pin in pins if pin != 'Y']
        if not loads or any(pin in SKIPPED_PINS for inst, pin in loads):
            continue
        take = loads[:need - len(moved)]
        donors[index] = take
        moved += take
    if len(moved) < need:
        raise ValueError('found %d loads to move, %d wanted' % (len(moved), need))

    edited = list(statements)
    for index, take in donors.items():
        statement = edited[index]
        for inst, pin in take:
            statement = re.sub(r'\s*\(\s*%s\s+%s\s*\)' % (re.escape(inst), re.escape(pin)), '', statement, count=1)
        edited[index] = statement
    extra = ''.join(' ( %s %s )' % load for load in moved)
    edited[target] = re.sub(r'(\s*\+ USE SIGNAL)', extra + r'\1', edited[target], count=1)

    body = nets.group(1)
    for old, new in zip(statements, edited):
        if old != new:
            body = body.replace(old, new, 1)
    text = text[:nets.start(1)] + body + text[nets.end(1):]
    with open(output, 'w') as handle:
        handle.write(text)

    name = re.match(r'\s*-\s+(\S+)', statements[target]).group(1)
    loads = len(PIN.findall(edited[target])) - 1
    print('planted: net %s of a flop now has %d loads, taken from %d nets' % (name, loads, len(donors)))


if __name__ == '__main__':
    try:
        main()
    except (OSError, ValueError, IndexError) as error:
        print('FAULT NOT PLANTED: %s' % error)
        sys.exit(1)
