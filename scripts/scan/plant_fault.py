#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# plant_fault.py : broken copy of a stitched netlist for the scan check
# ----------------------------------------------------------------------------
"""python3 scripts/scan/plant_fault.py swap|cut NETLIST ORDER OUT [NTH]

The fault goes into the NTH chain listed in the order file (0 is the first).

swap: two neighbouring flops of a chain change places, so the chain keeps
its length and parity and only the flop contents show the fault.
cut: one flop's scan input is tied low, so the chain is broken.
"""

import re
import sys


def instance_span(text, name):
    """Start and end of the instance statement of a flop."""
    escaped = re.escape(name)
    match = re.search(r'(\\' + escaped + r'\s|\b' + escaped + r'\b)\s*\(', text)
    if not match:
        raise ValueError('no instance %s' % name)
    end = text.index(';', match.end())
    return match.start(), end


def scan_input(text, span):
    pin = re.search(r'\.SI\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)', text[span[0]:span[1]])
    if not pin:
        raise ValueError('no SI pin at %s' % text[span[0]:span[0] + 60])
    return span[0] + pin.start(1), span[0] + pin.end(1)


def main():
    kind, netlist, order, output = sys.argv[1:5]
    nth = int(sys.argv[5]) if len(sys.argv) > 5 else 0
    with open(netlist) as handle:
        text = handle.read()
    chains = {}
    with open(order) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0].isdigit():
                chains.setdefault(int(fields[0]), []).append(fields[1].strip().replace('\\', ''))
    if nth >= len(chains):
        raise ValueError('%s lists %d chains' % (order, len(chains)))
    chain = sorted(chains)[nth]
    names = chains[chain]
    if len(names) < 4:
        raise ValueError('chain %d has %d flops in %s' % (chain, len(names), order))

    middle = len(names) // 2
    if kind == 'swap':
        # A -> B -> C -> D becomes A -> C -> B -> D
        second, third, fourth = names[middle:middle + 3]
        pins = [scan_input(text, instance_span(text, name)) for name in (second, third, fourth)]
        nets = [text[start:end] for start, end in pins]
        edits = [(pins[1], nets[0]), (pins[0], nets[2]), (pins[2], nets[1])]
        detail = 'flops %d and %d of chain %d (%s, %s) swapped' % (middle + 1, middle + 2, chain, second, third)
    elif kind == 'cut':
        pin = scan_input(text, instance_span(text, names[middle]))
        edits = [(pin, "1'b0")]
        detail = 'scan input of flop %d of chain %d (%s) tied low' % (middle + 1, chain, names[middle])
    else:
        raise ValueError('unknown fault %s' % kind)

    for (start, end), net in sorted(edits, key=lambda edit: -edit[0][0]):
        text = text[:start] + net + text[end:]
    with open(output, 'w') as handle:
        handle.write(text)
    print('planted: %s' % detail)


if __name__ == '__main__':
    try:
        main()
    except (OSError, ValueError, IndexError) as error:
        print('FAULT NOT PLANTED: %s' % error)
        sys.exit(1)
