#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_in_proof.py : netlist copies for the scan-in independence proof
# ----------------------------------------------------------------------------
"""python3 scripts/scan_in_proof.py tied|free|plant NETLIST OUT [options]

tied:  every read of the scan input ports becomes 1'b0 and the scan_en pin
       of every block becomes the scan_en port itself.
free:  the netlist as it is.

In both the scan outputs become inner wires (unless --keep-scan-out), and
the scan_in pins of every block instance (--block) are cut: each is driven
by a new input port of its own, so that both copies see the same free value
there.

plant: the netlist unchanged but for SE of the first chain head, the first
flop whose SI a scan input reaches through buffers, which is tied high.
"""

import argparse
import re
import sys

IDENT = r'(?:\\\S+|[A-Za-z_][\w$]*)'


def fail(message):
    sys.exit('SCAN-IN ERROR: ' + message)


def split_module(text):
    """Port list head and the body after it."""
    head, body = text.split(';', 1)
    return head, body


def drop_output(head, body, port):
    names = [name.strip() for name in head[head.index('(') + 1:head.rindex(')')].split(',')]
    if port not in names:
        fail('no port %s in the module header' % port)
    names = [name for name in names if name != port]
    head = head[:head.index('(') + 1] + ',\n    '.join(names) + ')'
    body, count = re.subn(r'^(\s*)output(\s.*\b%s;)' % re.escape(port), r'\1wire\2', body, flags=re.M)
    if count != 1:
        fail('no output declaration of %s' % port)
    return head, body


def add_input(head, body, name, width):
    head = head[:head.rindex(')')] + ',\n    %s)' % name
    body = '\n input [%d:0] %s;' % (width - 1, name) + body
    return head, body


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '(':
            depth += 1
        elif text[index] == ')':
            depth -= 1
            if depth == 0:
                return index
    fail('unbalanced parenthesis at offset %d' % start)


def block_instances(body, block):
    return re.findall(r'^\s*%s\s+(%s)\s*\(' % (re.escape(block), IDENT), body, flags=re.M)


def replace_pin(body, instance, pin, value):
    """Give PIN of INSTANCE the connection VALUE, return the body and the old one."""
    match = re.search(r'^\s*\S+\s+%s\s*\(' % re.escape(instance), body, flags=re.M)
    if not match:
        fail('no instance %s' % instance)
    end = body.index(';', match.end())
    pin_match = re.compile(r'\.%s\s*\(' % re.escape(pin)).search(body, match.end(), end)
    if not pin_match:
        fail('no pin %s on %s' % (pin, instance))
    close = matching_paren(body, pin_match.end() - 1)
    old = body[pin_match.end():close].strip()
    return body[:pin_match.end()] + value + body[close:], old


# Connectivity for the chain trace
def connections(body):
    """Instances as (cell, name, {pin: net}) and assigns as {lhs: rhs}."""
    instances = []
    for statement in body.split(';'):
        match = re.match(r'\s*(%s)\s+(%s)\s*\((.*)\)\s*$' % (IDENT, IDENT), statement, flags=re.S)
        if not match or match.group(1) in ('input', 'output', 'wire', 'assign'):
            continue
        pins = dict(re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s*|[^(){}\s])*)\s*\)', match.group(3)))
        instances.append((match.group(1), match.group(2), {pin: net.strip() for pin, net in pins.items()}))
    assigns = dict(re.findall(r'assign\s+(\S+)\s*=\s*(\S+)\s*;', body))
    return instances, assigns


def chain_heads(body, scan_in):
    """Scan input bit to the flop whose SI it reaches through buffers."""
    instances, assigns = connections(body)
    readers = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            readers.setdefault(net, []).append((cell, name, pin, pins))
    for lhs, rhs in assigns.items():
        readers.setdefault(rhs, []).append(('assign', lhs, 'A', {'Y': lhs}))
    heads = {}
    for net in sorted({net for net in readers if re.fullmatch(r'%s\[\d+\]' % re.escape(scan_in), net)},
                      key=lambda net: int(net[net.index('[') + 1:-1])):
        frontier = [net]
        while frontier:
            current = frontier.pop()
            for cell, name, pin, pins in readers.get(current, []):
                if pin == 'SI':
                    heads.setdefault(net, name)
                elif pin == 'A' and 'Y' in pins and re.match(r'(assign|BUF|HB)', cell):
                    frontier.append(pins['Y'])
    return heads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('copy', choices=['tied', 'free', 'plant'])
    parser.add_argument('netlist')
    parser.add_argument('out')
    parser.add_argument('--scan-in', default='scan_in')
    parser.add_argument('--scan-en', default='scan_en')
    parser.add_argument('--scan-out', default='scan_out')
    parser.add_argument('--block', default=None)
    parser.add_argument('--keep-scan-out', action='store_true')
    args = parser.parse_args()

    text = open(args.netlist).read()
    if text.count('endmodule') != 1:
        fail('%s must hold exactly one module' % args.netlist)
    head, body = split_module(text)

    if args.copy == 'plant':
        heads = chain_heads(body, args.scan_in)
        if not heads:
            fail('no chain head reached from %s' % args.scan_in)
        port, flop = next(iter(heads.items()))
        body, old = replace_pin(body, flop, 'SE', "1'b1")
        print('SE of chain head %s (from %s) tied high, was %s' % (flop, port, old))
        open(args.out, 'w').write(head + ';' + body)
        return

    if not args.keep_scan_out:
        head, body = drop_output(head, body, args.scan_out)

    # Block scan_in pins become cut points
    blocks = block_instances(body, args.block) if args.block else []
    if args.block and not blocks:
        fail('no instance of %s' % args.block)
    bits = 0
    for instance in blocks:
        cut = '%s_%s_cut' % (instance.lstrip('\\').replace('.', '_'), args.scan_in)
        body, old = replace_pin(body, instance, args.scan_in, cut)
        width = old.count(',') + 1 if old.startswith('{') else 1
        head, body = add_input(head, body, cut, width)
        bits += width
    print('cut points: %d block %s pins on %d instances' % (bits, args.scan_in, len(blocks)))

    if args.copy == 'tied':
        body, count = re.subn(r'(?<![\w$\\.])%s\s*\[\s*\d+\s*\]' % re.escape(args.scan_in), "1'b0", body)
        declaration = re.compile(r'^\s*input\s+\[\d+:\d+\]\s+%s\s*$' % re.escape(args.scan_in))
        for statement in body.split(';'):
            if re.search(r'(?<![\w$\\.])%s\b' % re.escape(args.scan_in), statement) and not declaration.match(statement):
                fail('scan input read as a whole or a range: %s' % statement.strip()[:120])
        print('%d reads of %s tied to 0' % (count, args.scan_in))
        for instance in blocks:
            body, old = replace_pin(body, instance, args.scan_en, args.scan_en)
            print('%s/%s: %s replaced by the port' % (instance, args.scan_en, old))

    open(args.out, 'w').write(head + ';' + body)


if __name__ == '__main__':
    main()
