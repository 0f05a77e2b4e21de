#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_clock_delay.py : routed netlist without the axil_clk root delay
# ----------------------------------------------------------------------------
"""python3 scripts/remove_clock_delay.py NETLIST OUT

Every axil_clk_delay<n> buffer is taken out of the netlist. The loads of
its output net move to the net that drives the first buffer of the chain,
and the output net's declaration goes. OUT may be NETLIST itself. The
script stops with an error, and writes nothing, when there is no such
buffer or a buffer is not a plain A to Y cell.
"""

import os
import re
import sys

DELAY = r'axil_clk_delay_?\d+'
INSTANCE = re.compile(r'^[ \t]*(\w+)[ \t]+\\?(' + DELAY + r')[ \t]*\((.*?)\);[ \t]*\n', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)')
WIRE = re.compile(r'^[ \t]*wire[ \t]+\\?(' + DELAY + r')[ \t]*;[ \t]*\n', re.M)


def plain(name):
    return name.strip().lstrip('\\')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    source, output = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # Delay buffers and their nets
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        if set(connections) != {'A', 'Y'} or cell.startswith('INV'):
            sys.exit(f'{name} is a {cell} with pins {sorted(connections)}, not a buffer from A to Y')
        drivers[plain(connections['Y'])] = connections['A']
    if not drivers:
        sys.exit(f'no axil_clk_delay<n> buffer in {source}')

    # Each removed net is joined to the chain's input
    joined = {}
    for net in drivers:
        root = drivers[net]
        while plain(root) in drivers:
            root = drivers[plain(root)]
        joined[net] = root

    edited = INSTANCE.sub('', text)
    edited = WIRE.sub(lambda match: '' if match.group(1) in joined else match.group(0), edited)
    names = '|'.join(sorted(joined, key=len, reverse=True))
    token = re.compile(r'(?<![\w$.\\])\\?(' + names + r')(?![\w$\[])')
    edited, moved = token.subn(lambda match: joined[match.group(1)], edited)

    left = token.findall(edited)
    if left:
        sys.exit(f'{len(left)} references to removed nets remain')

    temporary = output + '.partial'
    with open(temporary, 'w') as handle:
        handle.write(edited)
    os.replace(temporary, output)
    roots = sorted({plain(root) for root in joined.values()})
    print(f'removed {len(drivers)} axil_clk_delay buffers, {moved} pins moved to {" ".join(roots)}')


if __name__ == '__main__':
    main()
